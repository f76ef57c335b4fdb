Release 1.3 base: every ID bit from a pair of tie cells that a metal change can swap

diff -ruN a/design.json b/design.json
--- a/design.json
+++ b/design.json
@@ -20,6 +20,7 @@
     "rtl/sdb_drain.sv",
     "rtl/sdb_mbist.sv",
     "rtl/sdb_core_regs.sv",
+    "rtl/sdb_metal_bit.sv",
     "rtl/sdb_apb_regs.sv",
     "rtl/sdb.sv"
   ],
diff -ruN a/rtl/sdb_apb_regs.sv b/rtl/sdb_apb_regs.sv
--- a/rtl/sdb_apb_regs.sv
+++ b/rtl/sdb_apb_regs.sv
@@ -49,6 +49,7 @@
   logic        pslverr_q;
   logic [31:0] prdata_q;
   logic [31:0] scratch;
+  logic [31:0] id_word;
 
   // resets and acknowledge crossing
   sdb_reset_sync u_apb_reset_sync (
@@ -75,6 +76,15 @@
     .q     (ack_seen)
   );
 
+  // ID, one metal-programmable bit each
+  for (genvar b = 0; b < 32; b++) begin : g_id
+    sdb_metal_bit #(
+      .VALUE (ID_VALUE[b])
+    ) u_bit (
+      .q (id_word[b])
+    );
+  end
+
   // address decode
   assign start = apb_psel & apb_penable & !pending & !pready_q;
   assign local_access = (apb_paddr == 12'h000) | (apb_paddr == 12'h004);
@@ -124,7 +134,7 @@
           scratch <= apb_pwdata;
         end
         if (!apb_pwrite) begin
-          prdata_q <= apb_paddr[2] ? scratch : ID_VALUE;
+          prdata_q <= apb_paddr[2] ? scratch : id_word;
         end
       end
 
diff -ruN a/rtl/sdb_metal_bit.sv b/rtl/sdb_metal_bit.sv
--- a/rtl/sdb_metal_bit.sv
+++ b/rtl/sdb_metal_bit.sv
@@ -0,0 +1,26 @@
+// Metal-programmable constant bit on a pair of kit tie cells
+
+module sdb_metal_bit #(
+  parameter logic VALUE = 1'b0
+) (
+  output logic q
+);
+
+  logic high;
+  logic low;
+
+  // Both cells are held, the unread one too, because synthesis drops a cell that nothing reads and a metal change
+  // needs the other value at hand.
+  (* dont_touch = "true" *)
+  TIEHIx1_ASAP7_75t_R u_high (
+    .H (high)
+  );
+
+  (* dont_touch = "true" *)
+  TIELOx1_ASAP7_75t_R u_low (
+    .L (low)
+  );
+
+  assign q = VALUE ? high : low;
+
+endmodule
diff -ruN a/tb/models/TIEHIx1_ASAP7_75t_R.v b/tb/models/TIEHIx1_ASAP7_75t_R.v
--- a/tb/models/TIEHIx1_ASAP7_75t_R.v
+++ b/tb/models/TIEHIx1_ASAP7_75t_R.v
@@ -0,0 +1,9 @@
+// Simulation model of the ASAP7 tie-high cell
+
+module TIEHIx1_ASAP7_75t_R (
+  output H
+);
+
+  assign H = 1'b1;
+
+endmodule
diff -ruN a/tb/models/TIELOx1_ASAP7_75t_R.v b/tb/models/TIELOx1_ASAP7_75t_R.v
--- a/tb/models/TIELOx1_ASAP7_75t_R.v
+++ b/tb/models/TIELOx1_ASAP7_75t_R.v
@@ -0,0 +1,9 @@
+// Simulation model of the ASAP7 tie-low cell
+
+module TIELOx1_ASAP7_75t_R (
+  output L
+);
+
+  assign L = 1'b0;
+
+endmodule
