# ==============================================================================
# btr_resamp.patch : miss event and carrier for MISSES
# ==============================================================================
--- a/rtl/btr_resamp.sv
+++ b/rtl/btr_resamp.sv
@@ -19,6 +19,8 @@
   output logic              job_done,
   output logic              resamp_busy,
   output logic              burst_event,
+  output logic              miss_event,
+  output logic [1:0]        miss_carrier,
 
   // Buffer read port
   output logic              rrd_en,
@@ -72,9 +74,11 @@
       job_ready   <= 1'b1;
       job_done    <= 1'b0;
       burst_event <= 1'b0;
+      miss_event  <= 1'b0;
     end else begin
       job_done    <= beat_taken & dmd_eob;
       burst_event <= beat_taken & dmd_sob;
+      miss_event  <= beat_taken & dmd_sob & dmd_eob;
 
       if (accept) begin
         busy      <= 1'b1;
@@ -88,6 +92,10 @@
 
   assign resamp_busy = busy;
 
+  // The descriptor holds the carrier until the next job, which is
+  // accepted at the earliest in the cycle of the miss event.
+  assign miss_carrier = descriptor[31:30];
+
   always_ff @(posedge clk) begin
     if (accept) begin
       detected   <= job_detected;
