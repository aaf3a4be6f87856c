# ==============================================================================
# btr.patch : miss event wired from resampler to registers
# ==============================================================================
--- a/rtl/btr.sv
+++ b/rtl/btr.sv
@@ -75,6 +75,8 @@
   logic [23:0]        emin;
   logic [2:0]         drop_inc;
   logic               burst_event;
+  logic               miss_event;
+  logic [1:0]         miss_carrier;
   logic [5:0]         buf_busy;
   logic               corr_busy;
   logic               resamp_busy;
@@ -183,6 +185,8 @@
     .emin          (emin),
     .drop_inc      (drop_inc),
     .burst_event   (burst_event),
+    .miss_event    (miss_event),
+    .miss_carrier  (miss_carrier),
     .buf_busy      (buf_busy),
     .corr_busy     (corr_busy),
     .resamp_busy   (resamp_busy),
@@ -385,6 +389,8 @@
     .job_done     (job_done),
     .resamp_busy  (resamp_busy),
     .burst_event  (burst_event),
+    .miss_event   (miss_event),
+    .miss_carrier (miss_carrier),
     .rrd_en       (rrd_en),
     .rrd_buf      (rrd_buf),
     .rrd_addr     (rrd_addr),
