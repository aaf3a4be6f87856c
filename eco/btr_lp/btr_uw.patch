--- a/rtl/btr_uw.sv
+++ b/rtl/btr_uw.sv
@@ -5,6 +5,7 @@
 module btr_uw (
   input  logic        clk,
   input  logic        rst_n,
+  input  logic        scan_en,
 
   // Table port
   input  logic        uw_req,
