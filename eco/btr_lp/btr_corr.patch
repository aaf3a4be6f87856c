# ==============================================================================
# btr_corr.patch : clock gates of the lanes, results and readout
# ==============================================================================
--- a/rtl/btr_corr.sv
+++ b/rtl/btr_corr.sv
@@ -69,9 +69,19 @@
   logic [7:0]        take_lane;
   logic [GROUPS-1:0] take_group;
   logic [GROUPS-1:0] array_group;
+  logic              readout_clk;
+
+  // The tokens hold while none is out, and the result register once it
+  // has taken the zero that the array select then gives.
+  btr_clock_gate u_readout_gate (
+    .clk         (clk),
+    .enable      (readout_start | (|take_lane) | (|take_group) | (|array_group) | (|res_re) | (|res_im)),
+    .test_enable (scan_en),
+    .gclk        (readout_clk)
+  );
 
   // One lane a cycle in lag order, starting with lane 0 of group 0
-  always_ff @(posedge clk or negedge rst_n) begin
+  always_ff @(posedge readout_clk or negedge rst_n) begin
     if (!rst_n) begin
       take_lane   <= 8'd0;
       take_group  <= '0;
@@ -109,6 +119,7 @@
 
   for (genvar g = 0; g < GROUPS; g++) begin : g_group
     logic        group_clk;
+    logic        result_clk;
     logic [8:0]  sample_sum;
     logic [8:0]  sample_diff;
     logic [16:0] pick_re;
@@ -133,8 +144,24 @@
     assign group_diff[g] = sample_diff;
 
     for (genvar l = 0; l < 8; l++) begin : g_lane
+      logic lane_enable;
+      logic lane_clk;
+
+      // Accumulators change only on a reference term, reference registers
+      // only when their input differs.
+      assign lane_enable = chain_valid[8*g+l] | chain_valid[8*g+l+1]
+                         | chain_first[8*g+l] | chain_first[8*g+l+1]
+                         | (chain_sym[8*g+l] != chain_sym[8*g+l+1]);
+
+      btr_clock_gate u_lane_gate (
+        .clk         (group_clk),
+        .enable      (lane_enable),
+        .test_enable (scan_en),
+        .gclk        (lane_clk)
+      );
+
       btr_corr_lane u_lane (
-        .clk          (group_clk),
+        .clk          (lane_clk),
         .rst_n        (rst_n),
         .sample_sum   (sample_sum),
         .sample_diff  (sample_diff),
@@ -159,7 +186,15 @@
       end
     end
 
-    always_ff @(posedge group_clk) begin
+    // A zero result holds while no lane token is out
+    btr_clock_gate u_result_gate (
+      .clk         (group_clk),
+      .enable      ((|take_lane) | (|result_re) | (|result_im)),
+      .test_enable (scan_en),
+      .gclk        (result_clk)
+    );
+
+    always_ff @(posedge result_clk) begin
       result_re <= pick_re;
       result_im <= pick_im;
     end
@@ -183,7 +218,7 @@
     end
   end
 
-  always_ff @(posedge clk) begin
+  always_ff @(posedge readout_clk) begin
     res_re <= array_re;
     res_im <= array_im;
   end
