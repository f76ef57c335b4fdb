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
