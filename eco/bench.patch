Release 1.1: the bench and reference model count SATURATED and check it

diff -ruN -x __pycache__ a/model/sdb_model.py b/model/sdb_model.py
--- a/model/sdb_model.py
+++ b/model/sdb_model.py
@@ -193,6 +193,33 @@
         return [self.shots_in, self.shots_dropped, self.clipped_shots, self.tiles_done]
 
 
+# Saturation count
+
+def saturated_in_order(values, stored=0):
+    """Additions that take the true sum of one cell past 65535, with the values added in the order given."""
+    count = 0
+    for value in values:
+        if stored + value > CELL_MAX:
+            count += 1
+        stored = min(stored + value, CELL_MAX)
+    return count
+
+
+def saturated_range(values):
+    """Fewest and most counts over every order of one cell's additions.
+
+    The count is the number of non-zero additions from the one whose running sum first passes 65535 on, so the
+    smallest values first give the fewest and the largest first the most. Swapping two neighbouring additions
+    changes the count by at most one, so every count in between comes from some order too.
+    """
+    values = [value for value in values if value]
+    if sum(values) <= CELL_MAX:
+        return 0, 0
+    ascending = sorted(values)
+    descending = ascending[::-1]
+    return saturated_in_order(ascending), saturated_in_order(descending)
+
+
 def screen_beat(beat):
     """Returns (is_marker, accepted shots in order, dropped slot count) for one input beat."""
     slot0 = Slot.decode(beat & SLOT_MASK)
@@ -221,6 +248,8 @@
     counters: Counters = field(default_factory=Counters)
     tile: list = field(default_factory=lambda: [[0] * TILE_CELLS for _ in range(TILE_CELLS)])
     tiles: list = field(default_factory=list)
+    additions: dict = field(default_factory=dict)
+    closed_saturated: tuple = (0, 0)
 
     def add_shot(self, slot):
         values = window_values(slot.shape, slot.cut, slot.x, slot.y, slot.w, slot.h)
@@ -230,10 +259,24 @@
                 clipped = clipped or value != 0
                 continue
             self.tile[row][column] = min(self.tile[row][column] + value, CELL_MAX)
+            if value:
+                self.additions.setdefault((column, row), []).append(value)
         self.counters.shots_in += 1
         self.counters.clipped_shots += clipped
 
+    def open_saturated(self):
+        ranges = [saturated_range(values) for values in self.additions.values()]
+        return sum(low for low, _ in ranges), sum(high for _, high in ranges)
+
+    def saturated(self):
+        """SATURATED as (fewest, most) over the orders in which the additions to each cell may be served."""
+        low, high = self.open_saturated()
+        return ((self.closed_saturated[0] + low) & 0xFFFFFFFF, (self.closed_saturated[1] + high) & 0xFFFFFFFF)
+
     def close_tile(self):
+        low, high = self.open_saturated()
+        self.closed_saturated = (self.closed_saturated[0] + low, self.closed_saturated[1] + high)
+        self.additions = {}
         self.tiles.append(self.tile)
         self.tile = [[0] * TILE_CELLS for _ in range(TILE_CELLS)]
         self.counters.tiles_done += 1
diff -ruN -x __pycache__ a/model/test_sdb_model.py b/model/test_sdb_model.py
--- a/model/test_sdb_model.py
+++ b/model/test_sdb_model.py
@@ -1,10 +1,16 @@
+import itertools
 import random
+import sys
+from pathlib import Path
 
 import pytest
 
 import closed_form
 import gen_cases
 import sdb_model as model
+sys.path.insert(0, str(Path(__file__).resolve().parent.parent / "tests" / "cases"))
+import saturation_case  # noqa: E402
+
 from sdb_model import CUT_NE, CUT_NW, CUT_SE, CUT_SW, SHAPE_RECTANGLE, SHAPE_TRAPEZOID, SHAPE_TRIANGLE
 
 
@@ -306,3 +312,86 @@
     assert len(binner.tiles) == 4
     assert [binner.tiles[2][40][column] for column in (40, 41, 42)] == [65535, 65535, 65534]
     assert len(gen_cases.stimulus()) < 2000
+
+
+# Saturation count
+
+def test_saturated_order_example():
+    # 60000 + 10000 passes 65535 and the cell then holds 65535, so the 1 passes it again: 2.
+    # With the 1 first, 60001 stays below and only the 10000 passes: 1.
+    assert model.saturated_in_order([60000, 10000, 1]) == 2
+    assert model.saturated_in_order([1, 60000, 10000]) == 1
+    assert model.saturated_in_order([10000, 1, 60000]) == 1
+    assert model.saturated_range([60000, 10000, 1]) == (1, 2)
+    # A 1 into a cell that holds 65535 counts, a 0 does not.
+    assert model.saturated_in_order([32768, 32768, 0, 1]) == 2
+
+
+@pytest.mark.parametrize("values, expected", [
+    ([32768, 32767], 0),             # 65535 exactly does not pass
+    ([32768, 32768], 1),             # 65536 does
+    ([32768] * 5, 4),                # every full cover after the first
+    ([771] * 85, 0),                 # 85 x 771 = 65535
+    ([771] * 87, 2),
+    ([16384] * 4, 1),                # 65536 on the fourth half cover
+    ([32768, 32768, 0, 0], 1),       # a zero into 65535 never passes
+    ([20000, 20000, 20000, 5535, 1], 1),
+])
+def test_saturated_hand_counts(values, expected):
+    assert model.saturated_in_order(values) == expected
+    assert model.saturated_range(values) == (expected, expected)
+
+
+def test_saturated_range_against_every_order():
+    rng = random.Random(1101)
+    for _ in range(300):
+        values = [rng.choice([0, 1, 771, 16384, 32768, rng.randint(1, 32768)]) for _ in range(rng.randint(1, 6))]
+        counts = {model.saturated_in_order(order) for order in itertools.permutations(values)}
+        low, high = model.saturated_range(values)
+        assert counts == set(range(low, high + 1)), values
+
+
+def test_binner_counts_saturated_lanes():
+    # A 768 x 768 rectangle on cell lines covers 9 cells fully: three covers give 2 counts in each.
+    full = shot_beat(SHAPE_RECTANGLE, 0, 18 * 256, 22 * 256, 768, 768)
+    binner = counters_after([full] * 3)
+    assert binner.saturated() == (18, 18)
+    # The next tile starts from zero, and the closed one keeps its count.
+    binner.take_beat(MARKER)
+    binner.take_beat(full)
+    assert binner.saturated() == (18, 18)
+    binner.take_beat(full)
+    assert binner.saturated() == (27, 27)
+
+
+def test_binner_counts_only_cells_inside_the_tile():
+    # From cell (62, 62) the rectangle keeps 2 x 2 of its 9 cells.
+    corner = shot_beat(SHAPE_RECTANGLE, 0, 62 * 256, 62 * 256, 768, 768)
+    binner = counters_after([corner] * 6 + [MARKER])
+    assert binner.saturated() == (20, 20)
+    assert binner.counters.clipped_shots == 6
+
+
+def test_binner_order_range():
+    # Cell (0, 0) takes 32768, 32640 and 256 x 1 = 128: 65536 in all, passed by the last addition alone in
+    # any order. With a second full cover the last two additions pass in one order and only one in another.
+    full = model.encode_slot(1, 0, 0, 0, 0, 256, 256)
+    most = model.encode_slot(1, 0, 0, 0, 0, 256, 255)
+    sliver = model.encode_slot(1, 0, 0, 0, 0, 256, 1)
+    assert counters_after([model.encode_beat(full, most), model.encode_beat(sliver, 0)]).saturated() == (1, 1)
+    assert counters_after([model.encode_beat(full, most), model.encode_beat(sliver, full)]).saturated() == (2, 3)
+
+
+def test_saturation_case_is_current(tmp_path):
+    saturation_case.main(["--out", str(tmp_path / "saturation_case.hex")])
+    assert (tmp_path / "saturation_case.hex").read_text() == saturation_case.CASE.read_text()
+
+
+def test_saturation_case_count():
+    values = model.read_hex(saturation_case.CASE)
+    binner = counters_after(values[1:])
+    assert binner.saturated() == (values[0], values[0])
+    assert len(binner.tiles) == 2
+    counts = saturation_case.counts_by_cell(values[1:])
+    assert sum(counts.values()) == values[0]
+    assert {model.bank_location(column, row)[0] for (_, column, row), count in counts.items() if count} == set(range(8))
diff -ruN -x __pycache__ a/tb/run_bench.py b/tb/run_bench.py
--- a/tb/run_bench.py
+++ b/tb/run_bench.py
@@ -11,16 +11,18 @@
 import sys
 import time
 
-ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
+TB = os.path.dirname(os.path.abspath(__file__))
+ROOT = os.path.dirname(TB)
 
 
-def load_design():
-    with open(os.path.join(ROOT, "design.json")) as stream:
+def load_design(path=None):
+    with open(path or os.path.join(ROOT, "design.json")) as stream:
         return json.load(stream)
 
 
 def source_files(design, rtl_root=None):
-    models = sorted(os.path.join("tb/models", name) for name in os.listdir(os.path.join(ROOT, "tb/models"))
+    folder = os.path.relpath(os.path.join(TB, "models"), ROOT)
+    models = sorted(os.path.join(folder, name) for name in os.listdir(os.path.join(TB, "models"))
                     if name.endswith(".v") or name.endswith(".sv"))
     files = design["files"]
     if rtl_root:
@@ -109,9 +111,14 @@
     parser.add_argument("--jobs", type=int, default=3)
     parser.add_argument("--limit", type=float, default=600.0, help="seconds a run may take")
     parser.add_argument("--rtl-root", help="folder of RTL to take instead of rtl/")
+    parser.add_argument("--design", help="design.json of a patched copy, whose paths start at the project's root")
     arguments = parser.parse_args()
 
-    design = load_design()
+    # A patched copy's runs start from the project's root, as the sign-off's do, and read its test cases there.
+    global ROOT
+    if arguments.design:
+        ROOT = os.getcwd()
+    design = load_design(arguments.design)
     out = os.path.abspath(arguments.out)
     os.makedirs(os.path.join(out, "logs"), exist_ok=True)
     rtl_root = os.path.abspath(arguments.rtl_root) if arguments.rtl_root else None
diff -ruN -x __pycache__ a/tb/sdb_tb.sv b/tb/sdb_tb.sv
--- a/tb/sdb_tb.sv
+++ b/tb/sdb_tb.sv
@@ -22,6 +22,7 @@
   localparam logic [11:0] ADDR_SHOTS_DROPPED = 12'h024;
   localparam logic [11:0] ADDR_CLIPPED_SHOTS = 12'h028;
   localparam logic [11:0] ADDR_TILES_DONE = 12'h02C;
+  localparam logic [11:0] ADDR_SATURATED = 12'h030;
   localparam logic [31:0] ID_VALUE = 32'h5344_4201;
 
   localparam int STATUS_CORE_READY = 0;
@@ -38,6 +39,8 @@
   localparam int LATENCY_LIMIT = 22;
   localparam real APB_PERIOD_NS = 10.0;
   localparam real RESET_MIN_NS = 4 * APB_PERIOD_NS;
+  // core cycles from a bank write to SATURATED
+  localparam int SATURATED_LAG = 4;
 
   // Ports
 
@@ -149,6 +152,21 @@
   bit          bist_pending = 1'b0;
   bit          bist_lost = 1'b0;
 
+  // Saturation count
+  // The count depends on the order in which the additions to one cell are served, which the interface leaves
+  // free. The reference keeps every non-zero addition to each cell of the open tile and bounds the count over
+  // all orders: fewest with the smallest values first, most with the largest first. Every count in between
+  // comes from some order, and cells are independent, so the bounds summed over cells give exactly the counts
+  // that some order gives.
+  int          cell_adds [TILE_CELLS * TILE_CELLS][$];
+  longint      saturated_low = 0;
+  longint      saturated_high = 0;
+  // fewest counts of the cells of each expected beat, and of the beats already taken
+  longint      beat_saturated_q [$];
+  longint      drained_saturated = 0;
+  longint      drained_history [8];
+  longint      first_beat_cycle = -1;
+
   typedef struct {
     longint cycle;
     bit     free;
@@ -159,6 +177,68 @@
 
   function automatic void ref_clear_tile();
     foreach (acc[i]) acc[i] = 0;
+    foreach (cell_adds[i]) cell_adds[i].delete();
+  endfunction
+
+  function automatic void cell_saturated(int position, output longint low, output longint high);
+    int     values [$];
+    longint sum;
+    int     kept;
+    values = cell_adds[position];
+    low = 0;
+    high = 0;
+    sum = 0;
+    foreach (values[i]) sum += values[i];
+    if (sum <= CELL_MAX) return;
+    values.sort();
+    sum = 0;
+    kept = 0;
+    for (int i = 0; i < values.size() && sum + values[i] <= CELL_MAX; i++) begin
+      sum += values[i];
+      kept++;
+    end
+    low = values.size() - kept;
+    values.rsort();
+    sum = 0;
+    kept = 0;
+    for (int i = 0; i < values.size() && sum <= CELL_MAX; i++) begin
+      sum += values[i];
+      kept++;
+    end
+    high = values.size() - kept + 1;
+  endfunction
+
+  function automatic void open_tile_saturated(output longint low, output longint high);
+    longint cell_low;
+    longint cell_high;
+    low = 0;
+    high = 0;
+    foreach (cell_adds[i]) begin
+      if (cell_adds[i].size() == 0) continue;
+      cell_saturated(i, cell_low, cell_high);
+      low += cell_low;
+      high += cell_high;
+    end
+  endfunction
+
+  // SATURATED once every addition so far has landed
+  function automatic void saturated_bounds(output longint low, output longint high);
+    longint open_low;
+    longint open_high;
+    open_tile_saturated(open_low, open_high);
+    low = saturated_low + open_low;
+    high = saturated_high + open_high;
+  endfunction
+
+  // The additions of a tile lost to BIST still happen.
+  function automatic void ref_lose_tile();
+    longint low;
+    longint high;
+    open_tile_saturated(low, high);
+    saturated_low += low;
+    saturated_high += high;
+    ref_clear_tile();
+    tile_open = 1'b0;
   endfunction
 
   function automatic void ref_core_reset();
@@ -171,6 +251,11 @@
     ref_tiles_done = 0;
     tile_open = 1'b0;
     bist_pending = 1'b0;
+    saturated_low = 0;
+    saturated_high = 0;
+    beat_saturated_q.delete();
+    drained_saturated = 0;
+    drained_history = '{default: 0};
   endfunction
 
   function automatic void ref_add_shot(slot_t slot);
@@ -192,6 +277,7 @@
           if (column < TILE_CELLS && row < TILE_CELLS) begin
             acc[row * TILE_CELLS + column] = (acc[row * TILE_CELLS + column] + value > CELL_MAX) ?
                                              CELL_MAX : acc[row * TILE_CELLS + column] + value;
+            cell_adds[row * TILE_CELLS + column].push_back(value);
           end else begin
             clipped = 1'b1;
           end
@@ -216,7 +302,20 @@
     info.cycle = marker_cycle;
     info.free = (expected_q.size() == 0) && !draining;
     marker_q.push_back(info);
-    for (int beat = 0; beat < TILE_BEATS; beat++) expected_q.push_back(tile_beat(beat));
+    for (int beat = 0; beat < TILE_BEATS; beat++) begin
+      longint beat_low;
+      beat_low = 0;
+      expected_q.push_back(tile_beat(beat));
+      for (int lane = 0; lane < 16; lane++) begin
+        longint low;
+        longint high;
+        cell_saturated(beat_row(beat, lane) * TILE_CELLS + beat_column(beat, lane), low, high);
+        beat_low += low;
+        saturated_low += low;
+        saturated_high += high;
+      end
+      beat_saturated_q.push_back(beat_low);
+    end
     ref_clear_tile();
     tile_open = 1'b0;
   endfunction
@@ -229,8 +328,7 @@
     slots[1] = beat[127:64];
     kept = 0;
     if (bist_pending) begin
-      ref_clear_tile();
-      tile_open = 1'b0;
+      ref_lose_tile();
       bist_pending = 1'b0;
     end
     if (slots[0][1:0] == OPCODE_MARKER && slots[1][1:0] != OPCODE_EMPTY) begin
@@ -276,6 +374,7 @@
       return;
     end
     expected = expected_q.pop_front();
+    if (beat_saturated_q.size() != 0) drained_saturated += beat_saturated_q.pop_front();
     if (data !== expected) begin
       for (int lane = 0; lane < 16; lane++) begin
         if (data[16 * lane +: 16] !== expected[16 * lane +: 16]) begin
@@ -388,6 +487,7 @@
       end
       if (dens_ready) begin
         if (first_drain_ns < 0.0) first_drain_ns = $realtime;
+        if (out_beat == 0) first_beat_cycle = cycle;
         check_beat(dens_data, dens_last);
         out_beat++;
         if (out_beat == TILE_BEATS) begin
@@ -407,6 +507,7 @@
     end
     if (draining) drain_edge++;
     core_reset_seen = 1'b0;
+    drained_history[cycle % 8] = drained_saturated;
 
     // sink drive
     if (draining) begin
@@ -664,11 +765,74 @@
     if (error) fail("STATUS read gave pslverr");
   endtask
 
+  // A count inside the bounds of the reference; where they differ, the order of two additions to one cell decides
+  function automatic void judge_saturated(logic [31:0] data, longint low, longint high, string what);
+    if (data < low || data > high) begin
+      if (low == high) begin
+        fail($sformatf("%s: SATURATED %0d, expected %0d (no order of the additions to a cell changes it)", what,
+                       data, low));
+      end else begin
+        fail($sformatf("%s: SATURATED %0d, expected %0d to %0d, the counts that some order of the additions to each cell gives",
+                       what, data, low, high));
+      end
+    end else if (low != high) begin
+      note($sformatf("%s: SATURATED %0d, within %0d to %0d, the counts that some order of the additions to each cell gives",
+                     what, data, low, high));
+    end
+  endfunction
+
+  task automatic check_saturated(input string what);
+    logic [31:0] data;
+    bit error;
+    longint low;
+    longint high;
+    apb_read(ADDR_SATURATED, data, error);
+    saturated_bounds(low, high);
+    if (error) fail($sformatf("%s: SATURATED read gave pslverr", what));
+    else judge_saturated(data, low, high, what);
+  endtask
+
+  // A read while shots are in flight. It may see the register at any time between its start and its end, and the
+  // count lags the bank writes. A cell's last write comes at least two cycles before its beat is taken, so the
+  // read holds at least the additions to the cells of every beat taken SATURATED_LAG - 1 cycles before its start,
+  // and at most every addition of the shots taken before its end.
+  task automatic read_saturated_in_traffic(input string what, inout logic [31:0] previous);
+    logic [31:0] data;
+    bit error;
+    longint drained;
+    longint low;
+    longint high;
+    drained = drained_history[(cycle - SATURATED_LAG + 1) % 8];
+    apb_read(ADDR_SATURATED, data, error);
+    saturated_bounds(low, high);
+    if (error) begin
+      fail($sformatf("%s: SATURATED read gave pslverr", what));
+    end else begin
+      if (data < drained || data > high) begin
+        fail($sformatf("%s: SATURATED %0d in traffic, expected %0d (cells of the beats drained) to %0d (shots taken)",
+                       what, data, drained, high));
+      end
+      if (data < previous) fail($sformatf("%s: SATURATED fell from %0d to %0d", what, previous, data));
+      previous = data;
+    end
+  endtask
+
+  task automatic note_saturated(input string what);
+    logic [31:0] data;
+    bit error;
+    longint low;
+    longint high;
+    apb_read(ADDR_SATURATED, data, error);
+    saturated_bounds(low, high);
+    note($sformatf("%s: SATURATED %0d, the reference %0d to %0d", what, data, low, high));
+  endtask
+
   task automatic check_counters(input string what);
     expect_read(ADDR_SHOTS_IN, ref_shots_in, {what, ": SHOTS_IN"});
     expect_read(ADDR_SHOTS_DROPPED, ref_dropped, {what, ": SHOTS_DROPPED"});
     expect_read(ADDR_CLIPPED_SHOTS, ref_clipped, {what, ": CLIPPED_SHOTS"});
     expect_read(ADDR_TILES_DONE, ref_tiles_done, {what, ": TILES_DONE"});
+    check_saturated(what);
   endtask
 
   // A BIST start loses the open tile; the reference drops it at the next beat taken or at the end
@@ -691,8 +855,7 @@
       end
     end while (status[STATUS_BIST_BUSY] || (done && !status[STATUS_BIST_DONE]));
     if (bist_pending) begin
-      ref_clear_tile();
-      tile_open = 1'b0;
+      ref_lose_tile();
       bist_pending = 1'b0;
     end
   endtask
@@ -918,6 +1081,7 @@
     if (rate < 750) fail($sformatf("sustained rate %0d per 1000 cycles per pipe, below 750", rate));
     print_power_window();
     check_counters("sustained");
+    note_saturated("sustained");
   endtask
 
   task automatic run_virus();
@@ -940,6 +1104,7 @@
     if (stall_cycles != 0) fail($sformatf("virus: the input stalled in %0d cycles", stall_cycles));
     print_power_window();
     check_counters("virus");
+    note_saturated("virus");
   endtask
 
   task automatic run_latency();
@@ -1307,6 +1472,8 @@
     if (apb_last_cycles > 8) fail($sformatf("TILES_DONE write: %0d wait states, at most 6 expected", apb_last_cycles - 2));
     expect_read(ADDR_BIST_CTRL, 32'h0, "BIST_CTRL reads 0");
     expect_read(ADDR_BIST_FAIL, 32'h0, "BIST_FAIL after reset");
+    expect_read(ADDR_SATURATED, 32'h0, "SATURATED after reset");
+    if (apb_last_cycles > 8) fail($sformatf("SATURATED read: %0d wait states, at most 6 expected", apb_last_cycles - 2));
     check_counters("after reset");
 
     // SCRATCH holds every bit both ways
@@ -1331,8 +1498,8 @@
     if (!completed || error || data !== 32'h2468_ACE0) fail($sformatf("back-to-back SCRATCH read gave 0x%08h", data));
 
     // unmapped addresses answer with pslverr and zero, and writes to them change nothing
-    unmapped = {12'h008, 12'h00C, 12'h01C, 12'h030, 12'h034, 12'h03C, 12'h040, 12'h100, 12'h404, 12'h800, 12'hFFC,
-                12'h001, 12'h002, 12'h003, 12'h005, 12'h013, 12'h02E};
+    unmapped = {12'h008, 12'h00C, 12'h01C, 12'h034, 12'h03C, 12'h040, 12'h100, 12'h404, 12'h800, 12'hFFC,
+                12'h001, 12'h002, 12'h003, 12'h005, 12'h013, 12'h02E, 12'h031, 12'h032, 12'h033};
     foreach (unmapped[i]) begin
       expect_read(unmapped[i], 32'h0, $sformatf("read of unmapped 0x%03h", unmapped[i]), '1, 1'b1);
       if (apb_last_cycles != 3) fail($sformatf("unmapped 0x%03h: %0d wait states, 1 expected", unmapped[i], apb_last_cycles - 2));
@@ -1350,6 +1517,7 @@
     expect_write(ADDR_SHOTS_DROPPED, 32'h1234, "write to SHOTS_DROPPED");
     expect_write(ADDR_CLIPPED_SHOTS, 32'h1234, "write to CLIPPED_SHOTS");
     expect_write(ADDR_TILES_DONE, 32'h1234, "write to TILES_DONE");
+    expect_write(ADDR_SATURATED, 32'hFFFF_FFFF, "write to SATURATED");
     expect_read(ADDR_ID, ID_VALUE, "ID after a write");
     expect_read(ADDR_STATUS, 32'h1, "STATUS after writes");
     expect_read(ADDR_BIST_FAIL, 32'h0, "BIST_FAIL after a write");
@@ -1803,10 +1971,154 @@
     check_counters("model, against the bench's reference");
   endtask
 
+  // The saturation case of tests/cases: its first value is SATURATED after it, then one beat a value
+  task automatic load_saturation_case(output beat_t beats [$], output longint expected);
+    logic [255:0] values [$];
+    bit found;
+    beats.delete();
+    expected = 0;
+    read_hex("tests/cases/saturation_case.hex", 32, values, found);
+    if (!found || values.size() < 2) begin
+      fail("tests/cases/saturation_case.hex is missing or holds no beats");
+      return;
+    end
+    expected = longint'(values[0][31:0]);
+    for (int i = 1; i < values.size(); i++) beats.push_back(values[i][127:0]);
+  endtask
+
+  // Reads SATURATED one after the other until the block is idle again
+  task automatic read_saturated_until_idle(input string what, inout logic [31:0] previous);
+    bit busy;
+    int reads;
+    busy = 1'b1;
+    reads = 0;
+    fork
+      begin
+        wait_idle(what);
+        busy = 1'b0;
+      end
+      while (busy) begin
+        read_saturated_in_traffic(what, previous);
+        reads++;
+      end
+    join
+    note($sformatf("%s: %0d reads of SATURATED in traffic, the last %0d", what, reads, previous));
+  endtask
+
+  // A read of SATURATED in the first APB cycle after a core reset. The core was cleared and has taken no shot
+  // since.
+  task automatic read_saturated_after_reset(input string what);
+    logic [31:0] data;
+    bit error;
+    bit completed;
+    apb_transfer(1'b0, ADDR_SATURATED, '0, data, error, completed);
+    if (!completed) fail({what, ": first access abandoned"});
+    else if (data !== 0) fail($sformatf("%s: SATURATED 0x%08h in the first cycle after the reset, 0 expected", what,
+                                        data));
+  endtask
+
+  task automatic run_saturation_case();
+    beat_t beats [$];
+    longint expected;
+    longint low;
+    longint high;
+    logic [31:0] previous;
+    logic [31:0] data;
+    bit error;
+    bit completed;
+    int transfer_cycles;
+
+    load_saturation_case(beats, expected);
+    note($sformatf("saturation case: %0d beats, SATURATED %0d after it", beats.size(), expected));
+
+    // the case from a cleared count, read all through its traffic
+    previous = '0;
+    foreach (beats[i]) send(beats[i]);
+    read_saturated_until_idle("saturation case", previous);
+    saturated_bounds(low, high);
+    if (low != expected || high != expected) begin
+      fail($sformatf("saturation case: the bench's reference gives %0d to %0d, the case %0d", low, high, expected));
+    end
+    expect_read(ADDR_SATURATED, expected, "SATURATED after the saturation case");
+    check_counters("saturation case");
+
+    // APB reset alone in each cycle of a SATURATED read; the count stays
+    apb_transfer(1'b0, ADDR_SATURATED, '0, data, error, completed);
+    transfer_cycles = apb_cycle;
+    for (int k = 0; k <= transfer_cycles + 1; k++) begin
+      transfer_with_reset(1'b0, ADDR_SATURATED, '0, k, 1.3 + 0.9 * k, 1'b0, 1'b1, data, error, completed);
+      if (completed && (error || data !== expected)) begin
+        fail($sformatf("APB reset in APB cycle %0d of a SATURATED read: read %0d with pslverr %b, expected %0d", k,
+                       data, error, expected));
+      end
+      expect_read(ADDR_SATURATED, expected, $sformatf("SATURATED after an APB reset in APB cycle %0d of its read", k));
+    end
+
+    // the case again, with an APB reset alone during a SATURATED read in its traffic
+    foreach (beats[i]) send(beats[i]);
+    wait (source_q.size() < beats.size() / 2);
+    transfer_with_reset(1'b0, ADDR_SATURATED, '0, 2, 2.9, 1'b0, 1'b1, data, error, completed);
+    if (completed) fail("a SATURATED read completed across rst_apb_n");
+    read_saturated_until_idle("saturation case after an APB reset", previous);
+    expect_read(ADDR_SATURATED, 2 * expected, "SATURATED after the case twice, an APB reset between");
+    check_counters("saturation case twice");
+
+    // A read that starts SATURATED_LAG - 1 cycles after a tile's first beat is taken must hold the additions to
+    // that beat's cells, written just before the marker. The core clock is slowed, so that the request reaches the
+    // core within a few of its cycles and a longer lag shows.
+    begin
+      real fast_period_ns;
+      longint drained;
+      fast_period_ns = core_period_ns;
+      core_period_ns = 5.5;
+      repeat (4) @(posedge clk_core);
+      first_beat_cycle = -1;
+      for (int b = 0; b < 8; b++) begin
+        send(make_beat(make_shot(SHAPE_RECTANGLE, CUT_NE, 0, 0, 768, 768), make_shot(SHAPE_RECTANGLE, CUT_NE, 0, 0, 768, 768)));
+      end
+      send_marker();
+      wait (first_beat_cycle >= 0);
+      repeat (SATURATED_LAG - 1) @(posedge clk_core);
+      #0.1;
+      drained = drained_history[first_beat_cycle % 8];
+      read_saturated_in_traffic("a read just after the first beat", previous);
+      note($sformatf("SATURATED %0d in a read from %0d core cycles after the first beat was taken, %0d drained then",
+                     previous, SATURATED_LAG - 1, drained));
+      core_period_ns = fast_period_ns;
+      wait_idle("a read just after the first beat");
+      check_counters("a read just after the first beat");
+    end
+
+    // a core reset in mid-count and a read in the first cycle after it
+    foreach (beats[i]) send(beats[i]);
+    wait (source_q.size() < beats.size() / 2);
+    read_saturated_in_traffic("before a core reset in mid-count", previous);
+    if (previous == 2 * expected) fail("no addition of the third case counted yet, so the core reset would not land in mid-count");
+    @(posedge clk_core);
+    #(0.3 * core_period_ns);
+    source_hold = 1'b1;
+    pulse_reset(1'b1, 1'b0);
+    read_saturated_after_reset("core reset in mid-count");
+    wait_core_ready();
+    repeat (40) @(posedge clk_core);
+    check_saturated("core reset in mid-count, no shot since");
+    source_hold = 1'b0;
+    wait_idle("core reset in mid-count");
+    check_counters("core reset in mid-count, the rest of the case after it");
+
+    // and the whole case once more
+    saturated_bounds(low, high);
+    previous = low;
+    foreach (beats[i]) send(beats[i]);
+    read_saturated_until_idle("saturation case after a core reset", previous);
+    check_counters("saturation case after a core reset");
+  endtask
+
   // Saturation and read-modify-write forwarding: both pipes keep hitting the same words
   task automatic run_saturation();
     power_on_reset();
     ready_permille = 1000;
+    run_saturation_case();
 
     // the same small shot in both slots: 128 a shot, 480 shots stay under the limit
     for (int b = 0; b < 240; b++) begin
