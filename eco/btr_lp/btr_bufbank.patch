# ==============================================================================
# btr_bufbank.patch : clock gates of the buffer bank
# ==============================================================================
--- a/rtl/btr_bufbank.sv
+++ b/rtl/btr_bufbank.sv
@@ -5,6 +5,7 @@
 module btr_bufbank (
   input  logic        clk,
   input  logic        rst_n,
+  input  logic        scan_en,
 
   // Write port from ingest
   input  logic        wr_en,
@@ -47,57 +48,87 @@
   end
 
   // ------------------------------------------------------------------
-  // SRAM pin registers
+  // Buffers, pin and capture registers
   // ------------------------------------------------------------------
-  logic [BUFFERS-1:0]       sram_men;
-  logic [BUFFERS-1:0]       sram_wen;
-  logic [BUFFERS-1:0]       sram_ren;
-  logic [BUFFERS-1:0][8:0]  sram_addr;
-  logic [31:0]              sram_din;
   logic [BUFFERS-1:0][31:0] sram_dout;
+  logic [BUFFERS-1:0][31:0] capture;
+  logic [BUFFERS-1:0]       capture_load;
+  logic [31:0]              sram_din;
 
-  always_ff @(posedge clk or negedge rst_n) begin
-    if (!rst_n) begin
-      sram_men <= '0;
-      sram_wen <= '0;
-      sram_ren <= '0;
-    end else begin
-      sram_men <= write_hit | core_hit | resamp_hit;
-      sram_wen <= write_hit;
-      sram_ren <= core_hit | resamp_hit;
-    end
-  end
-
-  // Address sources never meet on one buffer, so a one-hot AND-OR suffices
   always_ff @(posedge clk) begin
-    for (int b = 0; b < BUFFERS; b++) begin
-      sram_addr[b] <= ({9{write_hit[b]}} & wr_addr)
-                    | ({9{core_hit[b]}} & crd_addr)
-                    | ({9{resamp_hit[b]}} & rrd_addr);
-    end
     sram_din <= wr_data;
   end
 
-  // ------------------------------------------------------------------
-  // Buffers and capture registers
-  // ------------------------------------------------------------------
-  logic [BUFFERS-1:0][31:0] capture;
-
   for (genvar b = 0; b < BUFFERS; b++) begin : g_buf
+    logic        pin_clk;
+    logic        capture_clk;
+    logic        sram_men;
+    logic        sram_wen;
+    logic        sram_ren;
+    logic [8:0]  sram_addr;
+    logic        load;
+    logic [31:0] word;
+
+    // Pins, from an access until they have cleared, and in reset for the
+    // capture flag's reset value (two-state simulation has no reset edge
+    // when it starts in reset)
+    btr_clock_gate u_pin_gate (
+      .clk         (clk),
+      .enable      (write_hit[b] | core_hit[b] | resamp_hit[b] | sram_men | load | ~rst_n),
+      .test_enable (scan_en),
+      .gclk        (pin_clk)
+    );
+
+    // The capture flag is set in reset, so the capture register follows the
+    // SRAM output through a reset as it does when clocked in every cycle.
+    always_ff @(posedge pin_clk or negedge rst_n) begin
+      if (!rst_n) begin
+        sram_men <= 1'b0;
+        sram_wen <= 1'b0;
+        sram_ren <= 1'b0;
+        load     <= 1'b1;
+      end else begin
+        sram_men <= write_hit[b] | core_hit[b] | resamp_hit[b];
+        sram_wen <= write_hit[b];
+        sram_ren <= core_hit[b] | resamp_hit[b];
+        load     <= sram_ren;
+      end
+    end
+
+    // Address sources never meet on one buffer, so a one-hot AND-OR suffices
+    always_ff @(posedge pin_clk) begin
+      sram_addr <= ({9{write_hit[b]}} & wr_addr)
+                 | ({9{core_hit[b]}} & crd_addr)
+                 | ({9{resamp_hit[b]}} & rrd_addr);
+    end
+
     btr_sram_512x32 u_sram (
       .clk  (clk),
-      .men  (sram_men[b]),
-      .wen  (sram_wen[b]),
-      .ren  (sram_ren[b]),
-      .addr (sram_addr[b]),
+      .men  (sram_men),
+      .wen  (sram_wen),
+      .ren  (sram_ren),
+      .addr (sram_addr),
       .din  (sram_din),
       .dout (sram_dout[b])
     );
-  end
 
-  // Only this register may follow the SRAM output (6.4 ns access)
-  always_ff @(posedge clk) begin
-    capture <= sram_dout;
+    // The SRAM output changes only at a read edge, and the capture flag
+    // marks the edge after it. The flag is a register, so the gate never
+    // waits for the access.
+    btr_clock_gate u_capture_gate (
+      .clk         (clk),
+      .enable      (load),
+      .test_enable (scan_en),
+      .gclk        (capture_clk)
+    );
+
+    // Only this register may follow the SRAM output (6.4 ns access)
+    always_ff @(posedge capture_clk) begin
+      word <= sram_dout[b];
+    end
+
+    assign capture[b]      = word;
+    assign capture_load[b] = load;
   end
 
   // ------------------------------------------------------------------
@@ -115,8 +146,27 @@
   logic [BUFFERS-1:0] resamp_read_sel;
   logic [BUFFERS-1:0] resamp_word_sel;
 
+  logic               core_track_clk;
+  logic               resamp_track_clk;
+
+  // Each read stream is clocked from its request until the read has left.
+  // The leave flag also follows crd_leave between reads.
+  btr_clock_gate u_core_track_gate (
+    .clk         (clk),
+    .enable      (crd_en | core_issue | corr_read | leave_read | (crd_leave ^ core_issue_leave)),
+    .test_enable (scan_en),
+    .gclk        (core_track_clk)
+  );
+
+  btr_clock_gate u_resamp_track_gate (
+    .clk         (clk),
+    .enable      (rrd_en | resamp_issue | resamp_read | resamp_word | rrd_valid),
+    .test_enable (scan_en),
+    .gclk        (resamp_track_clk)
+  );
+
   // Selects hold the last buffer read, so idle cycles do not toggle the words
-  always_ff @(posedge clk or negedge rst_n) begin
+  always_ff @(posedge core_track_clk or negedge rst_n) begin
     if (!rst_n) begin
       core_issue       <= 1'b0;
       core_issue_leave <= 1'b0;
@@ -125,12 +175,6 @@
       core_word_sel    <= '0;
       corr_read        <= 1'b0;
       leave_read       <= 1'b0;
-      resamp_issue     <= 1'b0;
-      resamp_read      <= 1'b0;
-      resamp_word      <= 1'b0;
-      resamp_issue_sel <= '0;
-      resamp_read_sel  <= '0;
-      resamp_word_sel  <= '0;
     end else begin
       core_issue       <= crd_en;
       core_issue_leave <= crd_leave;
@@ -141,7 +185,20 @@
       core_word_sel    <= core_read_sel;
       corr_read        <= core_issue & ~core_issue_leave;
       leave_read       <= core_issue & core_issue_leave;
+    end
+  end
 
+  // Resampler word, four cycles after its request
+  always_ff @(posedge resamp_track_clk or negedge rst_n) begin
+    if (!rst_n) begin
+      resamp_issue     <= 1'b0;
+      resamp_read      <= 1'b0;
+      resamp_word      <= 1'b0;
+      resamp_issue_sel <= '0;
+      resamp_read_sel  <= '0;
+      resamp_word_sel  <= '0;
+      rrd_valid        <= 1'b0;
+    end else begin
       resamp_issue     <= rrd_en;
       resamp_read      <= resamp_issue;
       resamp_word      <= resamp_read;
@@ -150,6 +207,7 @@
       end
       resamp_read_sel  <= resamp_issue_sel;
       resamp_word_sel  <= resamp_read_sel;
+      rrd_valid        <= resamp_word;
     end
   end
 
@@ -167,16 +225,28 @@
     end
   end
 
-  // Resampler word, four cycles after its request
+  // The resampler's pick changes only on the edge after its select moves
+  // or its buffer's capture register loads. The flag marks that edge and
+  // is set in reset, as the register is clocked in every cycle there.
+  logic pick_load;
+  logic pick_clk;
+
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
-      rrd_valid <= 1'b0;
+      pick_load <= 1'b1;
     end else begin
-      rrd_valid <= resamp_word;
+      pick_load <= (resamp_read_sel != resamp_word_sel) | (|(resamp_read_sel & capture_load));
     end
   end
 
-  always_ff @(posedge clk) begin
+  btr_clock_gate u_pick_gate (
+    .clk         (clk),
+    .enable      (pick_load),
+    .test_enable (scan_en),
+    .gclk        (pick_clk)
+  );
+
+  always_ff @(posedge pick_clk) begin
     rrd_data <= resamp_pick;
   end
 
