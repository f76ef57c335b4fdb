Release 1.1: the saturation count, read as SATURATED at 0x030

diff -ru a/rtl/sdb.sv b/rtl/sdb.sv
--- a/rtl/sdb.sv
+++ b/rtl/sdb.sv
@@ -59,6 +59,7 @@
   logic       input_block;
   logic [7:0] bank_closed;
   logic [7:0] bank_idle;
+  logic [7:0][2:0] bank_saturated_lanes;
   logic       drain_busy;
   logic       draining;
 
@@ -284,6 +285,7 @@
       .clear_en      (clear_en),
       .clear_addr    (clear_addr),
       .idle          (bank_idle[b]),
+      .saturated_lanes (bank_saturated_lanes[b]),
       .mem_rd_en     (mem_rd_en),
       .mem_rd_addr   (mem_rd_addr),
       .mem_rd_data   (mem_rd_data),
@@ -419,6 +421,7 @@
     .ev_dropped    (ev_dropped),
     .ev_clipped    (ev_clipped),
     .ev_tile_done  (ev_tile_done),
+    .ev_saturated  (bank_saturated_lanes),
     .core_ready    (core_ready),
     .tile_lost     (tile_lost),
     .draining      (draining),
diff -ru a/rtl/sdb_apb_regs.sv b/rtl/sdb_apb_regs.sv
--- a/rtl/sdb_apb_regs.sv
+++ b/rtl/sdb_apb_regs.sv
@@ -81,7 +81,7 @@
 
   always_comb begin
     case (apb_paddr)
-      12'h010, 12'h014, 12'h018, 12'h020, 12'h024, 12'h028, 12'h02C: core_access = 1'b1;
+      12'h010, 12'h014, 12'h018, 12'h020, 12'h024, 12'h028, 12'h02C, 12'h030: core_access = 1'b1;
       default: core_access = 1'b0;
     endcase
   end
diff -ru a/rtl/sdb_bank.sv b/rtl/sdb_bank.sv
--- a/rtl/sdb_bank.sv
+++ b/rtl/sdb_bank.sv
@@ -30,6 +30,7 @@
   input  logic                   clear_en,
   input  logic [6:0]             clear_addr,
   output logic                   idle,
+  output logic [2:0]             saturated_lanes,
 
   output logic [1:0]             mem_rd_en,
   output logic [1:0][6:0]        mem_rd_addr,
@@ -340,4 +341,23 @@
 
   assign idle = !(|queue_busy) & !s1_valid & !s2_valid & !drain_clear;
 
+  // Saturated lanes of the write stage, counted on the free-running clock. On gclk the count would
+  // hold its last value while the bank's clock is stopped.
+  logic [2:0] saturated_sum;
+
+  always_comb begin
+    saturated_sum = 3'd0;
+    for (int c = 0; c < 4; c++) begin
+      saturated_sum = saturated_sum + 3'(s2_valid & s2_carry[c]);
+    end
+  end
+
+  always_ff @(posedge clk) begin
+    if (rst) begin
+      saturated_lanes <= 3'd0;
+    end else begin
+      saturated_lanes <= saturated_sum;
+    end
+  end
+
 endmodule
diff -ru a/rtl/sdb_core_regs.sv b/rtl/sdb_core_regs.sv
--- a/rtl/sdb_core_regs.sv
+++ b/rtl/sdb_core_regs.sv
@@ -25,6 +25,7 @@
   input  logic [1:0]       ev_dropped,
   input  logic [PIPES-1:0] ev_clipped,
   input  logic             ev_tile_done,
+  input  logic [7:0][2:0]  ev_saturated,
   input  logic             core_ready,
   input  logic             tile_lost,
   input  logic             draining,
@@ -40,6 +41,7 @@
   localparam logic [3:0] SHOTS_DROPPED = 4'h9;
   localparam logic [3:0] CLIPPED_SHOTS = 4'hA;
   localparam logic [3:0] TILES_DONE = 4'hB;
+  localparam logic [3:0] SATURATED = 4'hC;
 
   logic        apb_rst_n;
   logic        pair_rst;
@@ -59,6 +61,10 @@
   logic [31:0] dropped_count;
   logic [31:0] clipped_count;
   logic [31:0] tiles_done_count;
+  logic [5:0]  saturated_sum;
+  logic [5:0]  saturated_total;
+  logic [5:0]  saturated_event;
+  logic [31:0] saturated_count;
 
   // request toggle crossing
   // The synchronizer is a scan register in test mode as well, so it needs no bypass.
@@ -98,6 +104,7 @@
       SHOTS_DROPPED: read_word = dropped_count;
       CLIPPED_SHOTS: read_word = clipped_count;
       TILES_DONE:    read_word = tiles_done_count;
+      SATURATED:     read_word = saturated_count;
       default:       read_word = 32'd0;
     endcase
   end
@@ -136,6 +143,28 @@
     end
   end
 
+  // saturation count
+  // The banks' sum is registered twice, once by the bank field and once beside the counter, because the two lie
+  // about 140 um apart. SATURATED therefore lags the bank writes by four cycles.
+  always_comb begin
+    saturated_sum = 6'd0;
+    for (int b = 0; b < 8; b++) begin
+      saturated_sum = saturated_sum + 6'(ev_saturated[b]);
+    end
+  end
+
+  always_ff @(posedge clk) begin
+    if (rst) begin
+      saturated_total <= 6'd0;
+      saturated_event <= 6'd0;
+      saturated_count <= 32'd0;
+    end else begin
+      saturated_total <= saturated_sum;
+      saturated_event <= saturated_total;
+      saturated_count <= saturated_count + 32'(saturated_event);
+    end
+  end
+
   always_ff @(posedge clk) begin
     if (rst) begin
       shots_in_event <= 2'd0;
