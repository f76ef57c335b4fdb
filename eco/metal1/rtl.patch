Release 1.3 metal change: ID revision 2, and STATUS bit 6 high while SATURATED is non-zero

diff -ruN a/rtl/sdb_apb_regs.sv b/rtl/sdb_apb_regs.sv
--- a/rtl/sdb_apb_regs.sv
+++ b/rtl/sdb_apb_regs.sv
@@ -33,7 +33,7 @@
   input  logic [31:0] rsp_rdata
 );
 
-  localparam logic [31:0] ID_VALUE = 32'h5344_4201;
+  localparam logic [31:0] ID_VALUE = 32'h5344_4202;
 
   logic        apb_rst_n;
   logic        core_up;
diff -ruN a/rtl/sdb_core_regs.sv b/rtl/sdb_core_regs.sv
--- a/rtl/sdb_core_regs.sv
+++ b/rtl/sdb_core_regs.sv
@@ -94,7 +94,7 @@
   end
 
   // register read
-  assign status_word = {26'd0, draining, tile_lost, |bist_fail_map, bist_finished, bist_busy, core_ready};
+  assign status_word = {25'd0, |saturated_count, draining, tile_lost, |bist_fail_map, bist_finished, bist_busy, core_ready};
 
   always_comb begin
     case (req_addr)
