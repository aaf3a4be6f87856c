# ==============================================================================
# btr_sched.patch : clock gates of the scheduler
# ==============================================================================
--- a/rtl/btr_sched.sv
+++ b/rtl/btr_sched.sv
@@ -8,6 +8,7 @@
 ) (
   input  logic               clk,
   input  logic               rst_n,
+  input  logic               scan_en,
 
   // Status
   output logic [5:0]         buf_free,
@@ -120,11 +121,24 @@
   logic [2:0]                      queue_kept;
   logic [INFO_W-1:0]               head_info;
   logic                            burst_begin;
+  logic                            queue_clk;
 
-  always_ff @(posedge clk) begin
-    if (full_valid) begin
-      info_store[full_buf] <= full_info;
+  for (genvar b = 0; b < BUFFERS; b++) begin : g_info
+    logic              info_clk;
+    logic [INFO_W-1:0] info;
+
+    btr_clock_gate u_gate (
+      .clk         (clk),
+      .enable      (full_valid && full_buf == 3'(b)),
+      .test_enable (scan_en),
+      .gclk        (info_clk)
+    );
+
+    always_ff @(posedge info_clk) begin
+      info <= full_info;
     end
+
+    assign info_store[b] = info;
   end
 
   always_comb begin
@@ -149,7 +163,14 @@
     end
   end
 
-  always_ff @(posedge clk or negedge rst_n) begin
+  btr_clock_gate u_queue_gate (
+    .clk         (clk),
+    .enable      (burst_begin | full_valid),
+    .test_enable (scan_en),
+    .gclk        (queue_clk)
+  );
+
+  always_ff @(posedge queue_clk or negedge rst_n) begin
     if (!rst_n) begin
       queue_sel   <= '0;
       queue_count <= 3'd0;
@@ -166,12 +187,20 @@
   logic uw_ready;
   logic fetch_head;
   logic fetch_push;
+  logic fetch_clk;
 
   // An empty queue takes the word of the window completing now, saving a cycle
   assign fetch_head = queue_count != 3'd0 && !burst_begin && !uw_loading && !uw_ready;
   assign fetch_push = queue_count == 3'd0 && full_valid && !uw_loading && !uw_ready;
 
-  always_ff @(posedge clk or negedge rst_n) begin
+  btr_clock_gate u_fetch_gate (
+    .clk         (clk),
+    .enable      (fetch_head | fetch_push | ref_load | ref_loaded | burst_begin),
+    .test_enable (scan_en),
+    .gclk        (fetch_clk)
+  );
+
+  always_ff @(posedge fetch_clk or negedge rst_n) begin
     if (!rst_n) begin
       ref_load   <= 1'b0;
       ref_sel    <= 5'd0;
@@ -212,6 +241,9 @@
   logic [7:0]          lags_left;
   logic [7:0]          read_last;
   logic                corr_reading;
+  logic                sequence_clk;
+  logic                burst_clk;
+  logic                pass_clk;
 
   assign two_w        = {1'b0, burst_uwlen_m1, 1'b0} + 8'd2;
   assign pass_len_m1  = two_w + 8'(LANES - 1);
@@ -235,40 +267,69 @@
   assign start_ready = queue_count != 3'd0 && (uw_ready || ref_loaded);
   assign burst_begin = start_ready && (!running || burst_end) && held < 2'd2;
 
-  always_ff @(posedge clk or negedge rst_n) begin
+  always_ff @(posedge sequence_clk or negedge rst_n) begin
+    if (!rst_n) begin
+      running <= 1'b0;
+      step    <= 8'd0;
+    end else if (burst_begin) begin
+      running <= 1'b1;
+      step    <= 8'd0;
+    end else if (next_pass) begin
+      step <= 8'd0;
+    end else if (burst_end) begin
+      running <= 1'b0;
+      step    <= 8'd0;
+    end else if (running) begin
+      step <= step + 8'd1;
+    end
+  end
+
+  // Burst fields
+  btr_clock_gate u_burst_gate (
+    .clk         (clk),
+    .enable      (burst_begin),
+    .test_enable (scan_en),
+    .gclk        (burst_clk)
+  );
+
+  always_ff @(posedge burst_clk or negedge rst_n) begin
     if (!rst_n) begin
-      running        <= 1'b0;
       corr_sel       <= '0;
-      step           <= 8'd0;
-      pass_base      <= 9'd0;
-      lag_base       <= 8'd0;
-      pass_last      <= 1'b0;
-      pass_groups    <= '0;
       burst_lags_m1  <= 8'd0;
       burst_uwlen_m1 <= 6'd0;
       burst_carrier  <= 4'd0;
-    end else if (burst_begin) begin
-      running        <= 1'b1;
+    end else begin
       corr_sel       <= queue_sel[0];
-      step           <= 8'd0;
-      pass_base      <= 9'd2;
-      lag_base       <= 8'd0;
-      pass_last      <= {2'd0, head_lags_m1} < 10'(LANES);
-      pass_groups    <= used_groups(10'd0, head_lags_m1);
       burst_lags_m1  <= head_lags_m1;
       burst_uwlen_m1 <= head_info[UWLEN_LSB +: 6];
       burst_carrier  <= 4'd1 << head_info[CARRIER_LSB +: 2];
-    end else if (next_pass) begin
-      step        <= 8'd0;
+    end
+  end
+
+  // Pass fields
+  btr_clock_gate u_pass_gate (
+    .clk         (clk),
+    .enable      (burst_begin | next_pass),
+    .test_enable (scan_en),
+    .gclk        (pass_clk)
+  );
+
+  always_ff @(posedge pass_clk or negedge rst_n) begin
+    if (!rst_n) begin
+      pass_base   <= 9'd0;
+      lag_base    <= 8'd0;
+      pass_last   <= 1'b0;
+      pass_groups <= '0;
+    end else if (burst_begin) begin
+      pass_base   <= 9'd2;
+      lag_base    <= 8'd0;
+      pass_last   <= {2'd0, head_lags_m1} < 10'(LANES);
+      pass_groups <= used_groups(10'd0, head_lags_m1);
+    end else begin
       pass_base   <= pass_base + 9'(LANES / 2);
       lag_base    <= next_lag_base[7:0];
       pass_last   <= next_lag_base + 10'(LANES) > {2'd0, burst_lags_m1};
       pass_groups <= used_groups(next_lag_base, burst_lags_m1);
-    end else if (burst_end) begin
-      running <= 1'b0;
-      step    <= 8'd0;
-    end else if (running) begin
-      step <= step + 8'd1;
     end
   end
 
@@ -279,7 +340,7 @@
   // edge of the pass's first read. Even steps read word 2 + p LANES / 2 + t / 2
   // for the lanes; odd steps after 2W read the word W words earlier for the
   // energy's leaving samples.
-  always_ff @(posedge clk or negedge rst_n) begin
+  always_ff @(posedge sequence_clk or negedge rst_n) begin
     if (!rst_n) begin
       crd_en        <= 1'b0;
       crd_leave     <= 1'b0;
@@ -311,15 +372,43 @@
   logic [GROUPS-1:0] out_groups;
   logic              lag_hit;
   logic              lag_end;
+  logic              readout_clk;
+
+  // Sequencer, reads and readout run from a burst's start until its last
+  // lag has left. The readout of the last pass outlasts the pass by a few
+  // cycles, which clears the read registers before the gate closes.
+  btr_clock_gate u_sequence_gate (
+    .clk         (clk),
+    .enable      (burst_begin | running | crd_en | out_run | lag_hit | lag_valid | (|group_enable)),
+    .test_enable (scan_en),
+    .gclk        (sequence_clk)
+  );
+
+  // Readout fields
+  btr_clock_gate u_readout_gate (
+    .clk         (clk),
+    .enable      (readout_start),
+    .test_enable (scan_en),
+    .gclk        (readout_clk)
+  );
+
+  always_ff @(posedge readout_clk or negedge rst_n) begin
+    if (!rst_n) begin
+      out_limit  <= 7'd0;
+      out_final  <= 1'b0;
+      out_groups <= '0;
+    end else begin
+      out_limit  <= (lags_left < 8'(LANES)) ? lags_left[6:0] : 7'(LANES - 1);
+      out_final  <= pass_last;
+      out_groups <= pass_groups;
+    end
+  end
 
   // Lane k of a pass reaches the peak unit 2W + k + 4 cycles after the first read
-  always_ff @(posedge clk or negedge rst_n) begin
+  always_ff @(posedge sequence_clk or negedge rst_n) begin
     if (!rst_n) begin
       out_run      <= 1'b0;
       out_lane     <= 7'd0;
-      out_limit    <= 7'd0;
-      out_final    <= 1'b0;
-      out_groups   <= '0;
       lag_hit      <= 1'b0;
       lag_end      <= 1'b0;
       lag_valid    <= 1'b0;
@@ -329,9 +418,6 @@
       if (readout_start) begin
         out_run    <= 1'b1;
         out_lane   <= 7'd0;
-        out_limit  <= (lags_left < 8'(LANES)) ? lags_left[6:0] : 7'(LANES - 1);
-        out_final  <= pass_last;
-        out_groups <= pass_groups;
       end else if (out_run) begin
         out_lane <= out_lane + 7'd1;
         if (out_lane == 7'(LANES - 1)) begin
@@ -359,6 +445,8 @@
   wait_entry_t                   push_entry;
   logic                          job_take;
   logic                          result_move;
+  logic                          result_clk;
+  logic                          peak_clk;
 
   always_comb begin
     result_info = '0;
@@ -412,22 +500,45 @@
     end
   end
 
-  always_ff @(posedge clk or negedge rst_n) begin
+  // Result and wait registers change only on these events. A finished
+  // result opens the gate ahead of its move condition, which keeps the
+  // correlator's read count off the enable path.
+  btr_clock_gate u_result_gate (
+    .clk         (clk),
+    .enable      (peak_done | burst_begin | job_take | (result_valid[0] & result_done)),
+    .test_enable (scan_en),
+    .gclk        (result_clk)
+  );
+
+  btr_clock_gate u_peak_gate (
+    .clk         (clk),
+    .enable      (peak_done),
+    .test_enable (scan_en),
+    .gclk        (peak_clk)
+  );
+
+  always_ff @(posedge peak_clk or negedge rst_n) begin
     if (!rst_n) begin
-      result_valid    <= 2'd0;
-      result_sel      <= '0;
-      result_done     <= 1'b0;
       result_detected <= 1'b0;
       result_epoch    <= 14'd0;
-      wait_valid      <= 2'd0;
-      resamp_sel      <= '0;
+    end else begin
+      result_detected <= peak_detected;
+      result_epoch    <= peak_epoch;
+    end
+  end
+
+  always_ff @(posedge result_clk or negedge rst_n) begin
+    if (!rst_n) begin
+      result_valid <= 2'd0;
+      result_sel   <= '0;
+      result_done  <= 1'b0;
+      wait_valid   <= 2'd0;
+      resamp_sel   <= '0;
     end else begin
       result_valid <= result_valid_next;
       result_sel   <= result_sel_next;
       if (peak_done) begin
-        result_done     <= 1'b1;
-        result_detected <= peak_detected;
-        result_epoch    <= peak_epoch;
+        result_done <= 1'b1;
       end else if (result_move) begin
         result_done <= 1'b0;
       end
@@ -438,7 +549,7 @@
     end
   end
 
-  always_ff @(posedge clk) begin
+  always_ff @(posedge result_clk) begin
     wait_entry <= wait_entry_next;
   end
 
@@ -451,14 +562,32 @@
   // ------------------------------------------------------------------
   // Free buffers and status
   // ------------------------------------------------------------------
+  logic free_clk;
+
+  // Open in reset: a two-state simulation that starts in reset sees no
+  // reset edge, and a register with a nonzero reset value then takes it
+  // only from a clock edge.
+  btr_clock_gate u_free_gate (
+    .clk         (clk),
+    .enable      (alloc_valid | (|abandon_mask) | job_done | ~rst_n),
+    .test_enable (scan_en),
+    .gclk        (free_clk)
+  );
+
+  always_ff @(posedge free_clk or negedge rst_n) begin
+    if (!rst_n) begin
+      buf_free <= 6'h3f;
+    end else begin
+      buf_free <= (buf_free & ~({6{alloc_valid}} & decode(alloc_buf)))
+                | abandon_mask
+                | ({6{job_done}} & resamp_sel);
+    end
+  end
+
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
-      buf_free  <= 6'h3f;
       corr_busy <= 1'b0;
     end else begin
-      buf_free  <= (buf_free & ~({6{alloc_valid}} & decode(alloc_buf)))
-                 | abandon_mask
-                 | ({6{job_done}} & resamp_sel);
       corr_busy <= running | result_valid[0];
     end
   end
