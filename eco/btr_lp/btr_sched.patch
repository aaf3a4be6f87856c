--- a/rtl/btr_sched.sv
+++ b/rtl/btr_sched.sv
@@ -8,6 +8,7 @@
 ) (
   input  logic               clk,
   input  logic               rst_n,
+  input  logic               scan_en,
 
   // Status
   output logic [5:0]         buf_free,
