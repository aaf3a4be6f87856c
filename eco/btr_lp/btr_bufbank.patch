--- a/rtl/btr_bufbank.sv
+++ b/rtl/btr_bufbank.sv
@@ -5,6 +5,7 @@
 module btr_bufbank (
   input  logic        clk,
   input  logic        rst_n,
+  input  logic        scan_en,
 
   // Write port from ingest
   input  logic        wr_en,
