# ==============================================================================
# btr_resamp.patch : clock gates of the resampler
# ==============================================================================
--- a/rtl/btr_resamp.sv
+++ b/rtl/btr_resamp.sv
@@ -62,6 +62,7 @@
   logic [31:0] descriptor;
   logic        descriptor_pending;
   logic        beat_taken;
+  logic [8:0]  base_sample;
 
   assign accept     = job_valid & job_ready;
   assign beat_taken = dmd_valid & dmd_ready;
@@ -88,13 +89,21 @@
 
   assign resamp_busy = busy;
 
-  always_ff @(posedge clk) begin
-    if (accept) begin
-      detected   <= job_detected;
-      rrd_buf    <= job_buf;
-      descriptor <= {job_info[1:0], job_info[7:2], job_info[11:8], job_detected,
-                     job_info[33:29], job_epoch};
-    end
+  logic job_clk;
+
+  btr_clock_gate u_job_gate (
+    .clk         (clk),
+    .enable      (accept),
+    .test_enable (scan_en),
+    .gclk        (job_clk)
+  );
+
+  always_ff @(posedge job_clk) begin
+    detected   <= job_detected;
+    parity     <= base_sample[0];
+    rrd_buf    <= job_buf;
+    descriptor <= {job_info[1:0], job_info[7:2], job_info[11:8], job_detected,
+                   job_info[33:29], job_epoch};
   end
 
   // ------------------------------------------------------------------
@@ -129,7 +138,18 @@
   assign grant_phase = accept & job_detected;
   assign grant_table = cf_req & ~table_busy & ~grant_phase;
 
-  always_ff @(posedge clk or negedge rst_n) begin
+  // Pins and read flags run from an access until its completion has left
+  logic port_clk;
+
+  btr_clock_gate u_port_gate (
+    .clk         (clk),
+    .enable      (grant_phase | grant_table | coef_men | issue_phase | issue_table | read_phase | read_table
+                  | cf_done),
+    .test_enable (scan_en),
+    .gclk        (port_clk)
+  );
+
+  always_ff @(posedge port_clk or negedge rst_n) begin
     if (!rst_n) begin
       coef_men    <= 1'b0;
       coef_wen    <= 1'b0;
@@ -161,20 +181,41 @@
     end
   end
 
-  always_ff @(posedge clk) begin
-    if (grant_phase) begin
-      coef_addr <= job_epoch[5:0];
-    end else if (grant_table) begin
-      coef_addr <= cf_addr;
-    end
+  logic address_clk;
+  logic din_clk;
+  logic rdata_clk;
 
-    if (grant_table && cf_wr) begin
-      coef_din <= cf_wdata;
-    end
+  btr_clock_gate u_address_gate (
+    .clk         (clk),
+    .enable      (grant_phase | grant_table),
+    .test_enable (scan_en),
+    .gclk        (address_clk)
+  );
 
-    if (read_table) begin
-      cf_rdata <= coef_dout;
-    end
+  always_ff @(posedge address_clk) begin
+    coef_addr <= grant_phase ? job_epoch[5:0] : cf_addr;
+  end
+
+  btr_clock_gate u_din_gate (
+    .clk         (clk),
+    .enable      (grant_table & cf_wr),
+    .test_enable (scan_en),
+    .gclk        (din_clk)
+  );
+
+  always_ff @(posedge din_clk) begin
+    coef_din <= cf_wdata;
+  end
+
+  btr_clock_gate u_rdata_gate (
+    .clk         (clk),
+    .enable      (read_table),
+    .test_enable (scan_en),
+    .gclk        (rdata_clk)
+  );
+
+  always_ff @(posedge rdata_clk) begin
+    cf_rdata <= coef_dout;
   end
 
   // ------------------------------------------------------------------
@@ -189,7 +230,6 @@
   logic        issue_read;
   logic        output_read;
   logic        pop;
-  logic [8:0]  base_sample;
 
   // Output m takes samples n0 - 3 + 2m onwards, n0 = 4 + epoch / 64
   assign base_sample = {1'b0, job_epoch[13:6]} + 9'd1;
@@ -198,7 +238,22 @@
   assign issue_read  = reading & (priming | (pending < 4'(FIFO_DEPTH)));
   assign output_read = issue_read & ~priming;
 
-  always_ff @(posedge clk or negedge rst_n) begin
+  // Read control, tags, stage flags and FIFO pointers run from a job's
+  // start until its reads have left the FIFO. The gate is also open in
+  // reset: a two-state simulation that starts in reset sees no reset edge,
+  // and the slot pointers take their nonzero reset values only from a
+  // clock edge.
+  logic stream_clk;
+  logic stream_active;
+
+  btr_clock_gate u_stream_gate (
+    .clk         (clk),
+    .enable      (stream_active),
+    .test_enable (scan_en),
+    .gclk        (stream_clk)
+  );
+
+  always_ff @(posedge stream_clk or negedge rst_n) begin
     if (!rst_n) begin
       reading    <= 1'b0;
       prime_left <= 3'd0;
@@ -224,26 +279,42 @@
     end
   end
 
-  always_ff @(posedge clk) begin
+  logic count_clk;
+  logic address_out_clk;
+
+  btr_clock_gate u_count_gate (
+    .clk         (clk),
+    .enable      (accept | issue_read),
+    .test_enable (scan_en),
+    .gclk        (count_clk)
+  );
+
+  always_ff @(posedge count_clk) begin
     if (accept) begin
       read_addr  <= {1'b0, base_sample[8:1]};
-      parity     <= base_sample[0];
       reads_left <= {1'b0, job_info[28:20]} + 10'd5;
-    end else if (issue_read) begin
+    end else begin
       read_addr  <= read_addr + 9'd1;
       reads_left <= reads_left - 10'd1;
     end
+  end
 
-    if (issue_read) begin
-      rrd_addr <= read_addr;
-    end
+  btr_clock_gate u_read_address_gate (
+    .clk         (clk),
+    .enable      (issue_read),
+    .test_enable (scan_en),
+    .gclk        (address_out_clk)
+  );
+
+  always_ff @(posedge address_out_clk) begin
+    rrd_addr <= read_addr;
   end
 
   // Output and last flags follow each read to its data
   logic [4:0] tag_output;
   logic [4:0] tag_last;
 
-  always_ff @(posedge clk or negedge rst_n) begin
+  always_ff @(posedge stream_clk or negedge rst_n) begin
     if (!rst_n) begin
       tag_output <= 5'd0;
       tag_last   <= 5'd0;
@@ -256,23 +327,46 @@
   // ------------------------------------------------------------------
   // Datapath, on the gated clock
   // ------------------------------------------------------------------
+  // The products and the adder stage follow the coefficients and taps
+  // without an enable. Each flag marks a stage whose input has changed
+  // since the stage last loaded. Both are set in reset, where the stage
+  // contents are unknown, and hold while the unit is idle.
+  logic window_stale;
+  logic product_stale;
+  logic half_output;
   logic gclk;
 
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      window_stale  <= 1'b1;
+      product_stale <= 1'b1;
+    end else if (busy) begin
+      window_stale  <= read_phase | rrd_valid;
+      product_stale <= window_stale;
+    end
+  end
+
   btr_clock_gate u_gate (
     .clk         (clk),
-    .enable      (busy),
+    .enable      (busy & (read_phase | rrd_valid | window_stale | product_stale | half_output)),
     .test_enable (scan_en),
     .gclk        (gclk)
   );
 
   // Phase coefficients
   logic signed [7:0] coef [TAPS];
+  logic              coef_clk;
 
-  always_ff @(posedge gclk) begin
-    if (read_phase) begin
-      for (int i = 0; i < TAPS; i++) begin
-        coef[i] <= coef_dout[8*i +: 8];
-      end
+  btr_clock_gate u_coef_gate (
+    .clk         (gclk),
+    .enable      (read_phase),
+    .test_enable (scan_en),
+    .gclk        (coef_clk)
+  );
+
+  always_ff @(posedge coef_clk) begin
+    for (int i = 0; i < TAPS; i++) begin
+      coef[i] <= coef_dout[8*i +: 8];
     end
   end
 
@@ -281,16 +375,22 @@
   // off the multiplier path.
   logic [15:0] taps [TAPS];
   logic [31:0] newest;
+  logic        window_clk;
 
-  always_ff @(posedge gclk) begin
-    if (rrd_valid) begin
-      for (int i = 0; i < TAPS - 2; i++) begin
-        taps[i] <= taps[i+2];
-      end
-      taps[TAPS-2] <= parity ? newest[15:0] : newest[31:16];
-      taps[TAPS-1] <= parity ? rrd_data[31:16] : newest[15:0];
-      newest       <= rrd_data;
-    end
+  btr_clock_gate u_window_gate (
+    .clk         (gclk),
+    .enable      (rrd_valid),
+    .test_enable (scan_en),
+    .gclk        (window_clk)
+  );
+
+  always_ff @(posedge window_clk) begin
+    for (int i = 0; i < TAPS - 2; i++) begin
+      taps[i] <= taps[i+2];
+    end
+    taps[TAPS-2] <= parity ? newest[15:0] : newest[31:16];
+    taps[TAPS-1] <= parity ? rrd_data[31:16] : newest[15:0];
+    newest       <= rrd_data;
   end
 
   logic signed [7:0] tap_i [TAPS];
@@ -306,8 +406,16 @@
   // Products
   logic signed [15:0] product_i [TAPS];
   logic signed [15:0] product_q [TAPS];
+  logic               product_clk;
+
+  btr_clock_gate u_product_gate (
+    .clk         (gclk),
+    .enable      (window_stale),
+    .test_enable (scan_en),
+    .gclk        (product_clk)
+  );
 
-  always_ff @(posedge gclk) begin
+  always_ff @(posedge product_clk) begin
     for (int i = 0; i < TAPS; i++) begin
       product_i[i] <= coef[i] * tap_i[i];
       product_q[i] <= coef[i] * tap_q[i];
@@ -317,8 +425,16 @@
   // Adder tree, two levels a stage
   logic signed [17:0] half_i [2];
   logic signed [17:0] half_q [2];
+  logic               half_clk;
 
-  always_ff @(posedge gclk) begin
+  btr_clock_gate u_half_gate (
+    .clk         (gclk),
+    .enable      (product_stale),
+    .test_enable (scan_en),
+    .gclk        (half_clk)
+  );
+
+  always_ff @(posedge half_clk) begin
     for (int h = 0; h < 2; h++) begin
       half_i[h] <= 18'(17'(product_i[4*h]) + 17'(product_i[4*h+1])) +
                    18'(17'(product_i[4*h+2]) + 17'(product_i[4*h+3]));
@@ -339,10 +455,9 @@
   logic window_last;
   logic product_output;
   logic product_last;
-  logic half_output;
   logic half_last;
 
-  always_ff @(posedge clk or negedge rst_n) begin
+  always_ff @(posedge stream_clk or negedge rst_n) begin
     if (!rst_n) begin
       window_output  <= 1'b0;
       window_last    <= 1'b0;
@@ -363,25 +478,34 @@
   // ------------------------------------------------------------------
   // Output FIFO
   // ------------------------------------------------------------------
-  logic [11:0]           fifo_i    [FIFO_DEPTH];
-  logic [11:0]           fifo_q    [FIFO_DEPTH];
-  logic                  fifo_last [FIFO_DEPTH];
+  // Each slot is written on a gated clock of its own, so the slots are
+  // packed arrays, which read as registers and not as one memory.
+  logic [FIFO_DEPTH-1:0][11:0]   fifo_i;
+  logic [FIFO_DEPTH-1:0][11:0]   fifo_q;
+  logic [FIFO_DEPTH-1:0]         fifo_last;
   logic [FIFO_DEPTH-1:0] write_slot;
   logic [FIFO_DEPTH-1:0] read_slot;
   logic [3:0]            fifo_count;
   logic                  fifo_ready;
 
-  always_ff @(posedge gclk) begin
-    for (int s = 0; s < FIFO_DEPTH; s++) begin
-      if (half_output && write_slot[s]) begin
-        fifo_i[s]    <= sum_i[18:7];
-        fifo_q[s]    <= sum_q[18:7];
-        fifo_last[s] <= half_last;
-      end
+  for (genvar s = 0; s < FIFO_DEPTH; s++) begin : g_slot
+    logic slot_clk;
+
+    btr_clock_gate u_gate (
+      .clk         (gclk),
+      .enable      (half_output & write_slot[s]),
+      .test_enable (scan_en),
+      .gclk        (slot_clk)
+    );
+
+    always_ff @(posedge slot_clk) begin
+      fifo_i[s]    <= sum_i[18:7];
+      fifo_q[s]    <= sum_q[18:7];
+      fifo_last[s] <= half_last;
     end
   end
 
-  always_ff @(posedge clk or negedge rst_n) begin
+  always_ff @(posedge stream_clk or negedge rst_n) begin
     if (!rst_n) begin
       write_slot <= FIFO_DEPTH'(1);
       read_slot  <= FIFO_DEPTH'(1);
@@ -401,6 +525,9 @@
 
   assign fifo_ready = fifo_count != 4'd0;
 
+  assign stream_active = ~rst_n | accept | reading | rrd_en | rrd_valid | fifo_ready | (|tag_output) | (|tag_last)
+                       | window_output | window_last | product_output | product_last | half_output | half_last;
+
   // Head of the FIFO, AND-OR select
   logic [11:0] head_i;
   logic [11:0] head_q;
@@ -429,7 +556,17 @@
   assign send_descriptor = out_load & descriptor_pending & (~detected | fifo_ready);
   assign pop             = out_load & ~descriptor_pending & fifo_ready;
 
-  always_ff @(posedge clk or negedge rst_n) begin
+  // Output registers, from a job's start until its last beat has left
+  logic out_clk;
+
+  btr_clock_gate u_out_gate (
+    .clk         (clk),
+    .enable      (accept | descriptor_pending | fifo_ready | dmd_valid),
+    .test_enable (scan_en),
+    .gclk        (out_clk)
+  );
+
+  always_ff @(posedge out_clk or negedge rst_n) begin
     if (!rst_n) begin
       descriptor_pending <= 1'b0;
       dmd_valid          <= 1'b0;
