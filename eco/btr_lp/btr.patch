# ==============================================================================
# btr.patch : scan enable to the units with new clock gates
# ==============================================================================
--- a/rtl/btr.sv
+++ b/rtl/btr.sv
@@ -172,6 +172,7 @@
     .core_rst_n    (core_rst_sync_n),
     .cfg_clk       (cfg_clk),
     .cfg_rst_n     (cfg_rst_sync_n),
+    .scan_en       (scan_en),
     .reg_req       (reg_req),
     .reg_ack       (reg_ack),
     .reg_wr        (reg_wr),
@@ -245,6 +246,7 @@
   btr_bufbank u_bufbank (
     .clk        (core_clk),
     .rst_n      (core_rst_sync_n),
+    .scan_en    (scan_en),
     .wr_en      (wr_en),
     .wr_buf     (wr_buf),
     .wr_addr    (wr_addr),
@@ -270,6 +272,7 @@
   ) u_sched (
     .clk            (core_clk),
     .rst_n          (core_rst_sync_n),
+    .scan_en        (scan_en),
     .buf_free       (buf_free),
     .buf_busy       (buf_busy),
     .corr_busy      (corr_busy),
@@ -311,6 +314,7 @@
   btr_uw u_uw (
     .clk        (core_clk),
     .rst_n      (core_rst_sync_n),
+    .scan_en    (scan_en),
     .uw_req     (uw_req),
     .uw_wr      (uw_wr),
     .uw_addr    (uw_addr),
