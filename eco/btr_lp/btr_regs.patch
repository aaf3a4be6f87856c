--- a/rtl/btr_regs.sv
+++ b/rtl/btr_regs.sv
@@ -10,6 +10,7 @@
   // Register port, cfg side
   input  logic        cfg_clk,
   input  logic        cfg_rst_n,
+  input  logic        scan_en,
   input  logic        reg_req,
   output logic        reg_ack,
   input  logic        reg_wr,
