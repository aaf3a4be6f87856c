# ==============================================================================
# btr_regs.patch : clock gates of the core-side registers
# ==============================================================================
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
@@ -224,22 +225,49 @@
   // ------------------------------------------------------------------
   always_ff @(posedge core_clk or negedge core_rst_n) begin
     if (!core_rst_n) begin
-      ctrl_enable       <= 1'b0;
-      thresh_carrier[0] <= 8'h80;
-      thresh_carrier[1] <= 8'h80;
-      thresh_carrier[2] <= 8'h80;
-      thresh_carrier[3] <= 8'h80;
-      emin              <= 24'd1;
-    end else if (register_write) begin
-      case (hold_addr)
-        ADDR_CTRL:    ctrl_enable       <= hold_wdata[0];
-        ADDR_THRESH0: thresh_carrier[0] <= hold_wdata[7:0];
-        ADDR_THRESH1: thresh_carrier[1] <= hold_wdata[7:0];
-        ADDR_THRESH2: thresh_carrier[2] <= hold_wdata[7:0];
-        ADDR_THRESH3: thresh_carrier[3] <= hold_wdata[7:0];
-        ADDR_EMIN:    emin              <= hold_wdata[23:0];
-        default:      ;
-      endcase
+      ctrl_enable <= 1'b0;
+    end else if (register_write && hold_addr == ADDR_CTRL) begin
+      ctrl_enable <= hold_wdata[0];
+    end
+  end
+
+  // One gate a threshold, each loaded by its own write. These gates and
+  // the minimum energy's are also open in reset: a two-state simulation
+  // that starts in reset sees no reset edge, and a nonzero reset value is
+  // then taken only from a clock edge.
+  for (genvar c = 0; c < 4; c++) begin : g_thresh
+    logic thresh_clk;
+
+    btr_clock_gate u_gate (
+      .clk         (core_clk),
+      .enable      ((register_write && hold_addr == ADDR_THRESH0 + 8'(c)) || !core_rst_n),
+      .test_enable (scan_en),
+      .gclk        (thresh_clk)
+    );
+
+    always_ff @(posedge thresh_clk or negedge core_rst_n) begin
+      if (!core_rst_n) begin
+        thresh_carrier[c] <= 8'h80;
+      end else begin
+        thresh_carrier[c] <= hold_wdata[7:0];
+      end
+    end
+  end
+
+  logic emin_clk;
+
+  btr_clock_gate u_emin_gate (
+    .clk         (core_clk),
+    .enable      ((register_write && hold_addr == ADDR_EMIN) || !core_rst_n),
+    .test_enable (scan_en),
+    .gclk        (emin_clk)
+  );
+
+  always_ff @(posedge emin_clk or negedge core_rst_n) begin
+    if (!core_rst_n) begin
+      emin <= 24'd1;
+    end else begin
+      emin <= hold_wdata[23:0];
     end
   end
 
@@ -248,9 +276,20 @@
   // ------------------------------------------------------------------
   logic [16:0] drops_sum;
 
+  logic        drops_clk;
+  logic        bursts_clk;
+
   assign drops_sum = {1'b0, drops} + {14'd0, drop_inc};
 
-  always_ff @(posedge core_clk or negedge core_rst_n) begin
+  // The drop count changes only on its write or on a drop
+  btr_clock_gate u_drops_gate (
+    .clk         (core_clk),
+    .enable      ((register_write && hold_addr == ADDR_DROPS) || drop_inc != 3'd0),
+    .test_enable (scan_en),
+    .gclk        (drops_clk)
+  );
+
+  always_ff @(posedge drops_clk or negedge core_rst_n) begin
     if (!core_rst_n) begin
       drops <= 16'd0;
     end else if (register_write && hold_addr == ADDR_DROPS) begin
@@ -262,12 +301,19 @@
     end
   end
 
-  always_ff @(posedge core_clk or negedge core_rst_n) begin
+  btr_clock_gate u_bursts_gate (
+    .clk         (core_clk),
+    .enable      ((register_write && hold_addr == ADDR_BURSTS) || burst_event),
+    .test_enable (scan_en),
+    .gclk        (bursts_clk)
+  );
+
+  always_ff @(posedge bursts_clk or negedge core_rst_n) begin
     if (!core_rst_n) begin
       bursts <= 16'd0;
     end else if (register_write && hold_addr == ADDR_BURSTS) begin
       bursts <= hold_wdata[15:0];
-    end else if (burst_event) begin
+    end else begin
       bursts <= bursts + 16'd1;
     end
   end
@@ -275,14 +321,29 @@
   // ------------------------------------------------------------------
   // Table address and staging, kept through a core reset
   // ------------------------------------------------------------------
-  always_ff @(posedge core_clk) begin
-    if (register_write && hold_addr == ADDR_TADDR) begin
-      taddr <= hold_wdata[10:0];
-    end
+  logic taddr_clk;
+  logic tstage_clk;
 
-    if (register_write && hold_addr == ADDR_TSTAGE) begin
-      tstage <= hold_wdata;
-    end
+  btr_clock_gate u_taddr_gate (
+    .clk         (core_clk),
+    .enable      (register_write && hold_addr == ADDR_TADDR),
+    .test_enable (scan_en),
+    .gclk        (taddr_clk)
+  );
+
+  always_ff @(posedge taddr_clk) begin
+    taddr <= hold_wdata[10:0];
+  end
+
+  btr_clock_gate u_tstage_gate (
+    .clk         (core_clk),
+    .enable      (register_write && hold_addr == ADDR_TSTAGE),
+    .test_enable (scan_en),
+    .gclk        (tstage_clk)
+  );
+
+  always_ff @(posedge tstage_clk) begin
+    tstage <= hold_wdata;
   end
 
   // ------------------------------------------------------------------
@@ -293,13 +354,19 @@
   logic [31:0] table_wdata;
   logic        table_done;
   logic [31:0] table_rdata;
+  logic        table_clk;
 
-  always_ff @(posedge core_clk) begin
-    if (start_table) begin
-      table_wr    <= hold_wr;
-      table_high  <= (hold_addr == ADDR_TDATA_HI);
-      table_wdata <= hold_wdata;
-    end
+  btr_clock_gate u_table_gate (
+    .clk         (core_clk),
+    .enable      (start_table),
+    .test_enable (scan_en),
+    .gclk        (table_clk)
+  );
+
+  always_ff @(posedge table_clk) begin
+    table_wr    <= hold_wr;
+    table_high  <= (hold_addr == ADDR_TDATA_HI);
+    table_wdata <= hold_wdata;
   end
 
   always_ff @(posedge core_clk or negedge core_rst_n) begin
@@ -391,13 +458,18 @@
     end
   end
 
-  // Read data for the cfg side
-  always_ff @(posedge core_clk) begin
-    if (register_read) begin
-      core_rdata <= read_value;
-    end else if (table_done) begin
-      core_rdata <= table_rdata;
-    end
+  // Read data for the cfg side, on register reads and table completions
+  logic rdata_clk;
+
+  btr_clock_gate u_rdata_gate (
+    .clk         (core_clk),
+    .enable      (register_read | table_done),
+    .test_enable (scan_en),
+    .gclk        (rdata_clk)
+  );
+
+  always_ff @(posedge rdata_clk) begin
+    core_rdata <= register_read ? read_value : table_rdata;
   end
 
 endmodule
