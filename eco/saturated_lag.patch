Release 1.1 bench: a white-box check of SATURATED's four-cycle lag, bound into the banks and core registers

diff -ruN a/design.json b/design.json
--- a/design.json
+++ b/design.json
@@ -52,6 +52,7 @@
     "top": "sdb_tb",
     "files": [
       "tb/sdb_ref_pkg.sv",
+      "tb/sdb_lag_check.sv",
       "tb/sdb_tb.sv"
     ],
     "inc": [],
diff -ruN a/tb/sdb_lag_check.sv b/tb/sdb_lag_check.sv
--- a/tb/sdb_lag_check.sv
+++ b/tb/sdb_lag_check.sv
@@ -0,0 +1,157 @@
+// White-box check of SATURATED's lag behind the banks' write stage
+
+package sdb_lag_check_pkg;
+
+  // core cycles from a bank write to the count
+  localparam int LAG = 4;
+  localparam int BANKS = 8;
+  localparam int REPORTED_MISMATCHES = 5;
+
+  // Saturated lanes that the bank probes saw at each clk_core edge, kept by the parity of the edge. The checker
+  // reads the previous edge's entry, which every probe has written by then, whatever order they ran in.
+  int unsigned edge_lanes [2] = '{0, 0};
+  int          edge_reports [2] = '{0, 0};
+  bit          edge_unknown [2] = '{1'b0, 1'b0};
+
+  int          banks_bound = 0;
+  int          checkers_bound = 0;
+  longint      cycles_compared = 0;
+  longint      lanes_written = 0;
+  longint      mismatches = 0;
+
+  function automatic void mismatch(string message);
+    mismatches++;
+    if (mismatches <= REPORTED_MISMATCHES) $display("BENCH FAIL: %0.3f ns: lag check: %s", $realtime, message);
+  endfunction
+
+  // The check's line, and its failures for the bench's count
+  function automatic longint report();
+`ifndef SDB_LAG_CHECK
+    $display("lag check: not run, as SDB_LAG_CHECK is not defined");
+    return 0;
+`else
+    if (checkers_bound == 0 && banks_bound == 0) begin
+      $display("lag check: not run, as the design has no sdb_core_regs or sdb_bank to bind to (a flat netlist)");
+      return 0;
+    end
+    if (checkers_bound != 1 || banks_bound != BANKS) begin
+      mismatch($sformatf("bound to %0d core register blocks and %0d banks, 1 and %0d expected", checkers_bound,
+                         banks_bound, BANKS));
+    end else if (cycles_compared == 0) begin
+      mismatch("no core cycle compared, as no core reset was seen");
+    end
+    $display("lag check: SATURATED compared in %0d core cycles with the saturated lanes written %0d or more cycles before, %0d lanes in all, %0d cycles failed",
+             cycles_compared, LAG, lanes_written, mismatches);
+    return mismatches;
+`endif
+  endfunction
+
+endpackage
+
+// Saturated lanes of one bank's write stage at each edge
+module sdb_lag_lanes (
+  input logic       clk,
+  input logic       s2_valid,
+  input logic [3:0] s2_carry
+);
+
+  import sdb_lag_check_pkg::*;
+
+  longint edges = 0;
+
+  initial banks_bound++;
+
+  always @(posedge clk) begin
+    logic [3:0] lanes;
+    lanes = s2_carry & {4{s2_valid}};
+    edge_lanes[edges % 2] += $countones(lanes);
+    if ($isunknown(lanes)) edge_unknown[edges % 2] = 1'b1;
+    edge_reports[edges % 2]++;
+    edges++;
+  end
+
+endmodule
+
+// The count in every core cycle against the lanes written since the last core reset, up to LAG cycles before
+module sdb_lag_check (
+  input logic        clk,
+  input logic        rst,
+  input logic [31:0] count
+);
+
+  import sdb_lag_check_pkg::*;
+
+  // Cycle k ends at the k-th clk edge, counted from 0. Both rings are indexed by the cycle modulo 8.
+  longint    edges = 0;
+  bit        armed = 1'b0;
+  longint    last_reset = 0;
+  bit        reset_in [8];
+  bit [31:0] written_through [8];
+
+  initial checkers_bound++;
+
+  always @(posedge clk) begin
+    longint    cycle;
+    longint    previous;
+    int        slot;
+    bit [31:0] expected;
+
+    cycle = edges;
+    edges++;
+
+    // lanes of the cycle before, from every bank
+    if (cycle >= 1) begin
+      previous = cycle - 1;
+      slot = int'(previous % 2);
+      if (armed && edge_reports[slot] != banks_bound) begin
+        mismatch($sformatf("%0d of %0d banks reported cycle %0d", edge_reports[slot], banks_bound, previous));
+      end
+      if (reset_in[previous % 8]) begin
+        written_through[previous % 8] = '0;
+      end else begin
+        if (armed && edge_unknown[slot]) mismatch($sformatf("unknown saturated lane in core cycle %0d", previous));
+        written_through[previous % 8] = (previous == 0 ? '0 : written_through[(previous - 1) % 8]) + edge_lanes[slot];
+        if (armed) lanes_written += edge_lanes[slot];
+      end
+      edge_lanes[slot] = 0;
+      edge_reports[slot] = 0;
+      edge_unknown[slot] = 1'b0;
+    end
+
+    // the count of this cycle
+    if (armed) begin
+      expected = (last_reset > cycle - LAG) ? '0 : written_through[(cycle - LAG) % 8];
+      cycles_compared++;
+      if (count !== expected) begin
+        mismatch($sformatf("SATURATED %0d in core cycle %0d, expected %0d, the lanes written in cycles %0d to %0d",
+                           count, cycle, expected, last_reset + 1, cycle - LAG));
+      end
+    end
+
+    // A core reset in this cycle clears all before it. An unknown one leaves nothing to compare with until the next.
+    reset_in[cycle % 8] = (rst !== 1'b0);
+    if (rst === 1'b1) begin
+      armed = 1'b1;
+      last_reset = cycle;
+    end else if (rst !== 1'b0) begin
+      armed = 1'b0;
+    end
+  end
+
+endmodule
+
+// The project's own runs and the sign-off's extra bench define SDB_LAG_CHECK. The sign-off's own bench must not
+// reach inside the design, and a netlist has neither module, so the binds find nothing there.
+`ifdef SDB_LAG_CHECK
+bind sdb_bank sdb_lag_lanes u_lag_lanes (
+  .clk      (clk),
+  .s2_valid (s2_valid),
+  .s2_carry (s2_carry)
+);
+
+bind sdb_core_regs sdb_lag_check u_lag_check (
+  .clk   (clk),
+  .rst   (rst),
+  .count (saturated_count)
+);
+`endif
diff -ruN a/tb/sdb_tb.sv b/tb/sdb_tb.sv
--- a/tb/sdb_tb.sv
+++ b/tb/sdb_tb.sv
@@ -2258,6 +2258,7 @@
     if (tile_errors > 5) fail($sformatf("%0d bank queue faults in all", tile_errors));
     note($sformatf("%0d bank updates checked against the accumulating buffer", updates_checked));
 `endif
+    if (sdb_lag_check_pkg::report() != 0) fail("the lag check of SATURATED failed");
     $display("FIGURE cycles %0d", cycle);
     if (errors == 0) $display("BENCH PASS");
     else $display("BENCH FAIL: %0d errors", errors);
