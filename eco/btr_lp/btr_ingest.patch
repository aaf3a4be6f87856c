# ==============================================================================
# btr_ingest.patch : clock gates of ingest and the time plan
# ==============================================================================
--- a/rtl/btr_ingest.sv
+++ b/rtl/btr_ingest.sv
@@ -100,22 +100,26 @@
   // ------------------------------------------------------------------
   // Tracker state
   // ------------------------------------------------------------------
+  // entry, word_count, buffer and first_tag are packed arrays, since each
+  // tracker writes them on gates of its own.
   track_state_t state      [TRACKERS];
-  logic [5:0]   entry      [TRACKERS];
+  logic [TRACKERS-1:0][5:0]        entry;
   logic [1:0]   need_word  [TRACKERS];
   logic [1:0]   got_word   [TRACKERS];
-  logic [8:0]   word_count [TRACKERS];
-  logic [2:0]   buffer     [TRACKERS];
-  logic [3:0]   first_tag  [TRACKERS];
-
-  // Entry fields, on the gated clock
-  logic [23:0]  field_start [TRACKERS];
-  logic [7:0]   field_lags  [TRACKERS];
-  logic [8:0]   field_len   [TRACKERS];
-  logic [8:0]   field_blen  [TRACKERS];
-  logic [4:0]   field_uwsel [TRACKERS];
-  logic [5:0]   field_uwlen [TRACKERS];
-  logic         field_valid [TRACKERS];
+  logic [TRACKERS-1:0][8:0]        word_count;
+  logic [TRACKERS-1:0][2:0]        buffer;
+  logic [TRACKERS-1:0][3:0]        first_tag;
+
+  // Entry fields, on the gated clock. Fields that each tracker writes on a
+  // gated clock of its own are packed arrays, so that they read as
+  // registers and not as one memory with a write port a clock.
+  logic [TRACKERS-1:0][23:0]       field_start;
+  logic [TRACKERS-1:0][7:0]        field_lags;
+  logic [TRACKERS-1:0][8:0]        field_len;
+  logic [TRACKERS-1:0][8:0]        field_blen;
+  logic [TRACKERS-1:0][4:0]        field_uwsel;
+  logic [TRACKERS-1:0][5:0]        field_uwlen;
+  logic [TRACKERS-1:0]             field_valid;
 
   // ------------------------------------------------------------------
   // Time plan port
@@ -189,7 +193,18 @@
   assign grant_table   = table_pending & (~fetch_any | (table_wait == TABLE_PATIENCE));
   assign grant_fetch   = fetch_any & ~grant_table;
 
-  always_ff @(posedge clk or negedge rst_n) begin
+  // Arbiter, pins and read flags run from a request until its read has left
+  logic port_clk;
+
+  btr_clock_gate u_port_gate (
+    .clk         (clk),
+    .enable      (tp_req | fetch_any | tp_done | (table_wait != 4'd0) | plan_men
+                  | issue_func | issue_table | read_func | read_table | capture_func),
+    .test_enable (scan_en),
+    .gclk        (port_clk)
+  );
+
+  always_ff @(posedge port_clk or negedge rst_n) begin
     if (!rst_n) begin
       table_busy <= 1'b0;
       table_wait <= 4'd0;
@@ -213,7 +228,7 @@
   end
 
   // SRAM pins
-  always_ff @(posedge clk or negedge rst_n) begin
+  always_ff @(posedge port_clk or negedge rst_n) begin
     if (!rst_n) begin
       plan_men <= 1'b0;
       plan_wen <= 1'b0;
@@ -225,20 +240,33 @@
     end
   end
 
-  always_ff @(posedge clk) begin
-    if (grant_table) begin
-      plan_addr <= tp_addr;
-    end else if (grant_fetch) begin
-      plan_addr <= fetch_addr;
-    end
+  logic address_clk;
+  logic din_clk;
 
-    if (grant_table && tp_wr) begin
-      plan_din <= tp_wdata;
-    end
+  btr_clock_gate u_address_gate (
+    .clk         (clk),
+    .enable      (grant_table | grant_fetch),
+    .test_enable (scan_en),
+    .gclk        (address_clk)
+  );
+
+  always_ff @(posedge address_clk) begin
+    plan_addr <= grant_table ? tp_addr : fetch_addr;
+  end
+
+  btr_clock_gate u_din_gate (
+    .clk         (clk),
+    .enable      (grant_table & tp_wr),
+    .test_enable (scan_en),
+    .gclk        (din_clk)
+  );
+
+  always_ff @(posedge din_clk) begin
+    plan_din <= tp_wdata;
   end
 
   // Read tags
-  always_ff @(posedge clk or negedge rst_n) begin
+  always_ff @(posedge port_clk or negedge rst_n) begin
     if (!rst_n) begin
       issue_func   <= 1'b0;
       issue_table  <= 1'b0;
@@ -254,20 +282,80 @@
     end
   end
 
-  always_ff @(posedge clk) begin
-    issue_tracker   <= fetch_tracker;
-    issue_entry     <= entry[fetch_tracker];
-    issue_word      <= fetch_word;
-    read_tracker    <= issue_tracker;
-    read_entry      <= issue_entry;
-    read_word       <= issue_word;
+  // The tags follow the arbiter's choice in every cycle, which changes only
+  // around a fetch. The first stage loads on a compare, each later stage
+  // on a flag set by the stage before, which is set in reset as the stages
+  // are clocked in every cycle there.
+  logic issue_change;
+  logic read_stale;
+  logic capture_stale;
+  logic issue_clk;
+  logic read_clk;
+  logic capture_tag_clk;
+
+  assign issue_change = fetch_tracker != issue_tracker || entry[fetch_tracker] != issue_entry
+                     || fetch_word != issue_word;
+
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      read_stale    <= 1'b1;
+      capture_stale <= 1'b1;
+    end else begin
+      read_stale    <= issue_change;
+      capture_stale <= read_stale;
+    end
+  end
+
+  btr_clock_gate u_issue_gate (
+    .clk         (clk),
+    .enable      (issue_change),
+    .test_enable (scan_en),
+    .gclk        (issue_clk)
+  );
+
+  always_ff @(posedge issue_clk) begin
+    issue_tracker <= fetch_tracker;
+    issue_entry   <= entry[fetch_tracker];
+    issue_word    <= fetch_word;
+  end
+
+  btr_clock_gate u_read_gate (
+    .clk         (clk),
+    .enable      (read_stale),
+    .test_enable (scan_en),
+    .gclk        (read_clk)
+  );
+
+  always_ff @(posedge read_clk) begin
+    read_tracker <= issue_tracker;
+    read_entry   <= issue_entry;
+    read_word    <= issue_word;
+  end
+
+  btr_clock_gate u_capture_tag_gate (
+    .clk         (clk),
+    .enable      (capture_stale),
+    .test_enable (scan_en),
+    .gclk        (capture_tag_clk)
+  );
+
+  always_ff @(posedge capture_tag_clk) begin
     capture_tracker <= read_tracker;
     capture_entry   <= read_entry;
     capture_word    <= read_word;
+  end
 
-    if (read_func || read_table) begin
-      capture_data <= plan_dout;
-    end
+  logic capture_clk;
+
+  btr_clock_gate u_capture_gate (
+    .clk         (clk),
+    .enable      (read_func | read_table),
+    .test_enable (scan_en),
+    .gclk        (capture_clk)
+  );
+
+  always_ff @(posedge capture_clk) begin
+    capture_data <= plan_dout;
   end
 
   assign tp_rdata = capture_data;
@@ -300,20 +388,36 @@
     .gclk        (gclk)
   );
 
-  always_ff @(posedge gclk) begin
-    for (int t = 0; t < TRACKERS; t++) begin
-      if (return_hit[t] && !capture_word) begin
-        field_start[t] <= capture_data[23:0];
-        field_lags[t]  <= capture_data[31:24];
-      end
-
-      if (return_hit[t] && capture_word) begin
-        field_len[t]   <= capture_data[8:0];
-        field_blen[t]  <= capture_data[17:9];
-        field_uwsel[t] <= capture_data[22:18];
-        field_uwlen[t] <= capture_data[28:23];
-        field_valid[t] <= capture_data[31];
-      end
+  // One gate a word and tracker, behind the unit gate
+  for (genvar t = 0; t < TRACKERS; t++) begin : g_field
+    logic first_clk;
+    logic second_clk;
+
+    btr_clock_gate u_first_gate (
+      .clk         (gclk),
+      .enable      (return_hit[t] & ~capture_word),
+      .test_enable (scan_en),
+      .gclk        (first_clk)
+    );
+
+    btr_clock_gate u_second_gate (
+      .clk         (gclk),
+      .enable      (return_hit[t] & capture_word),
+      .test_enable (scan_en),
+      .gclk        (second_clk)
+    );
+
+    always_ff @(posedge first_clk) begin
+      field_start[t] <= capture_data[23:0];
+      field_lags[t]  <= capture_data[31:24];
+    end
+
+    always_ff @(posedge second_clk) begin
+      field_len[t]   <= capture_data[8:0];
+      field_blen[t]  <= capture_data[17:9];
+      field_uwsel[t] <= capture_data[22:18];
+      field_uwlen[t] <= capture_data[28:23];
+      field_valid[t] <= capture_data[31];
     end
   end
 
@@ -423,21 +527,44 @@
     end
   end
 
-  always_ff @(posedge clk) begin
-    for (int t = 0; t < TRACKERS; t++) begin
-      if (restart[t]) begin
-        entry[t] <= 6'd0;
-      end else if (advance[t]) begin
-        entry[t] <= entry[t] + 6'd1;
-      end
-
-      if (allocate[t]) begin
-        word_count[t] <= 9'd1;
-        buffer[t]     <= lowest_free;
-        first_tag[t]  <= beat_tag;
-      end else if (in_window[t]) begin
-        word_count[t] <= word_count[t] + 9'd1;
-      end
+  // Entry, window count and window fields, one gate each a tracker
+  for (genvar t = 0; t < TRACKERS; t++) begin : g_window
+    logic entry_clk;
+    logic count_clk;
+    logic open_clk;
+
+    btr_clock_gate u_entry_gate (
+      .clk         (clk),
+      .enable      (restart[t] | advance[t]),
+      .test_enable (scan_en),
+      .gclk        (entry_clk)
+    );
+
+    always_ff @(posedge entry_clk) begin
+      entry[t] <= restart[t] ? 6'd0 : entry[t] + 6'd1;
+    end
+
+    btr_clock_gate u_count_gate (
+      .clk         (clk),
+      .enable      (allocate[t] | in_window[t]),
+      .test_enable (scan_en),
+      .gclk        (count_clk)
+    );
+
+    always_ff @(posedge count_clk) begin
+      word_count[t] <= allocate[t] ? 9'd1 : word_count[t] + 9'd1;
+    end
+
+    btr_clock_gate u_open_gate (
+      .clk         (clk),
+      .enable      (allocate[t]),
+      .test_enable (scan_en),
+      .gclk        (open_clk)
+    );
+
+    always_ff @(posedge open_clk) begin
+      buffer[t]    <= lowest_free;
+      first_tag[t] <= beat_tag;
     end
   end
 
@@ -514,10 +641,34 @@
     end
   end
 
+  // Write buffer and address are zero between writes. The flag marks the
+  // edge after a write, which clears them, and is set in reset, as both
+  // are clocked in every cycle there.
+  logic write_clear;
+  logic write_clk;
+
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      write_clear <= 1'b1;
+    end else begin
+      write_clear <= write_any;
+    end
+  end
+
+  btr_clock_gate u_write_gate (
+    .clk         (clk),
+    .enable      (write_any | write_clear),
+    .test_enable (scan_en),
+    .gclk        (write_clk)
+  );
+
+  always_ff @(posedge write_clk) begin
+    wr_buf  <= write_buf;
+    wr_addr <= write_addr;
+  end
+
   always_ff @(posedge clk) begin
     alloc_buf     <= lowest_free;
-    wr_buf        <= write_buf;
-    wr_addr       <= write_addr;
     wr_data       <= beat_data;
     complete_buf  <= write_buf;
     complete_info <= window_info;
