# ==============================================================================
# btr_uw.patch : clock gates of the unique-word store
# ==============================================================================
--- a/rtl/btr_uw.sv
+++ b/rtl/btr_uw.sv
@@ -5,6 +5,7 @@
 module btr_uw (
   input  logic        clk,
   input  logic        rst_n,
+  input  logic        scan_en,
 
   // Table port
   input  logic        uw_req,
@@ -44,7 +45,16 @@
   assign fetch_addr  = ref_load ? {ref_sel, 3'd0} : {fetch_sel, fetch_index};
   assign table_issue = uw_req & ~table_busy & ~fetch_issue;
 
-  always_ff @(posedge clk or negedge rst_n) begin
+  logic fetch_clk;
+
+  btr_clock_gate u_fetch_gate (
+    .clk         (clk),
+    .enable      (fetch_issue),
+    .test_enable (scan_en),
+    .gclk        (fetch_clk)
+  );
+
+  always_ff @(posedge fetch_clk or negedge rst_n) begin
     if (!rst_n) begin
       fetch_active <= 1'b0;
       fetch_sel    <= 5'd0;
@@ -53,7 +63,7 @@
       fetch_active <= 1'b1;
       fetch_sel    <= ref_sel;
       fetch_index  <= 3'd1;
-    end else if (fetch_active) begin
+    end else begin
       fetch_index <= fetch_index + 3'd1;
       if (fetch_index == 3'd7) begin
         fetch_active <= 1'b0;
@@ -70,8 +80,11 @@
   logic [7:0]  sram_addr;
   logic [15:0] sram_din;
   logic [15:0] sram_dout;
+  logic        track_clk;
+  logic        address_clk;
+  logic        din_clk;
 
-  always_ff @(posedge clk or negedge rst_n) begin
+  always_ff @(posedge track_clk or negedge rst_n) begin
     if (!rst_n) begin
       sram_men <= 1'b0;
       sram_wen <= 1'b0;
@@ -83,15 +96,26 @@
     end
   end
 
-  always_ff @(posedge clk) begin
-    if (fetch_issue) begin
-      sram_addr <= fetch_addr;
-    end else if (table_issue) begin
-      sram_addr <= uw_addr;
-    end
-    if (table_issue) begin
-      sram_din <= uw_wdata;
-    end
+  btr_clock_gate u_address_gate (
+    .clk         (clk),
+    .enable      (fetch_issue | table_issue),
+    .test_enable (scan_en),
+    .gclk        (address_clk)
+  );
+
+  always_ff @(posedge address_clk) begin
+    sram_addr <= fetch_issue ? fetch_addr : uw_addr;
+  end
+
+  btr_clock_gate u_din_gate (
+    .clk         (clk),
+    .enable      (table_issue),
+    .test_enable (scan_en),
+    .gclk        (din_clk)
+  );
+
+  always_ff @(posedge din_clk) begin
+    sram_din <= uw_wdata;
   end
 
   btr_sram_256x16 u_sram (
@@ -115,7 +139,15 @@
   logic [2:0] out_index;
   logic       out_table_read;
 
-  always_ff @(posedge clk or negedge rst_n) begin
+  // Pins and read tracking run from an access until its completion has left
+  btr_clock_gate u_track_gate (
+    .clk         (clk),
+    .enable      (fetch_issue | table_issue | sram_men | out_fetch | out_table_read | ref_loaded | uw_done),
+    .test_enable (scan_en),
+    .gclk        (track_clk)
+  );
+
+  always_ff @(posedge track_clk or negedge rst_n) begin
     if (!rst_n) begin
       pin_fetch       <= 1'b0;
       pin_index       <= 3'd0;
@@ -147,10 +179,17 @@
     end
   end
 
-  always_ff @(posedge clk) begin
-    if (out_table_read) begin
-      uw_rdata <= sram_dout;
-    end
+  logic rdata_clk;
+
+  btr_clock_gate u_rdata_gate (
+    .clk         (clk),
+    .enable      (out_table_read),
+    .test_enable (scan_en),
+    .gclk        (rdata_clk)
+  );
+
+  always_ff @(posedge rdata_clk) begin
+    uw_rdata <= sram_dout;
   end
 
   // ------------------------------------------------------------------
@@ -160,18 +199,32 @@
   logic [7:0][15:0] current_word;
 
   // Next burst's word, one SRAM word a cycle
-  always_ff @(posedge clk) begin
-    for (int c = 0; c < 8; c++) begin
-      if (out_fetch && out_index == 3'(c)) begin
-        next_word[c] <= sram_dout;
-      end
+  for (genvar c = 0; c < 8; c++) begin : g_next
+    logic next_clk;
+
+    btr_clock_gate u_gate (
+      .clk         (clk),
+      .enable      (out_fetch && out_index == 3'(c)),
+      .test_enable (scan_en),
+      .gclk        (next_clk)
+    );
+
+    always_ff @(posedge next_clk) begin
+      next_word[c] <= sram_dout;
     end
   end
 
-  always_ff @(posedge clk) begin
-    if (ref_swap) begin
-      current_word <= next_word;
-    end
+  logic current_clk;
+
+  btr_clock_gate u_current_gate (
+    .clk         (clk),
+    .enable      (ref_swap),
+    .test_enable (scan_en),
+    .gclk        (current_clk)
+  );
+
+  always_ff @(posedge current_clk) begin
+    current_word <= next_word;
   end
 
   // ------------------------------------------------------------------
@@ -197,7 +250,19 @@
     end
   end
 
-  always_ff @(posedge clk or negedge rst_n) begin
+  logic stream_clk;
+
+  // Open in reset: a two-state simulation that starts in reset sees no
+  // reset edge, and a register with a nonzero reset value then takes it
+  // only from a clock edge.
+  btr_clock_gate u_stream_gate (
+    .clk         (clk),
+    .enable      (pass_start | streaming | ref_valid | ~rst_n),
+    .test_enable (scan_en),
+    .gclk        (stream_clk)
+  );
+
+  always_ff @(posedge stream_clk or negedge rst_n) begin
     if (!rst_n) begin
       streaming    <= 1'b0;
       half         <= 1'b0;
