# ==============================================================================
# btr_regs.patch : REV register, BURSTS on detected bursts only
# ==============================================================================
--- a/rtl/btr_regs.sv
+++ b/rtl/btr_regs.sv
@@ -60,6 +60,7 @@
   localparam logic [7:0]  ADDR_ID       = 8'h00;
   localparam logic [7:0]  ADDR_CTRL     = 8'h01;
   localparam logic [7:0]  ADDR_STATUS   = 8'h02;
+  localparam logic [7:0]  ADDR_REV      = 8'h03;
   localparam logic [7:0]  ADDR_THRESH0  = 8'h04;
   localparam logic [7:0]  ADDR_THRESH1  = 8'h05;
   localparam logic [7:0]  ADDR_THRESH2  = 8'h06;
@@ -265,12 +266,19 @@
     end
   end
 
+  // Only detected bursts count here, since an undetected burst's beat
+  // counts in MISSES. The term is kept as a wire for the metal-only ECO,
+  // which moves every load of burst_event onto it.
+  (* keep *) logic count_event;
+
+  assign count_event = burst_event && !miss_event;
+
   always_ff @(posedge core_clk or negedge core_rst_n) begin
     if (!core_rst_n) begin
       bursts <= 16'd0;
     end else if (register_write && hold_addr == ADDR_BURSTS) begin
       bursts <= hold_wdata[15:0];
-    end else if (burst_event) begin
+    end else if (count_event) begin
       bursts <= bursts + 16'd1;
     end
   end
@@ -295,6 +303,12 @@
 
   assign misses_read = {32{register_read && hold_addr == ADDR_MISSES}} & misses;
 
+  // Revision 1 reads as bit 0 alone, joined at the read register's input
+  // beside the read select and the MISSES term. Writes are ignored.
+  (* keep *) logic rev_read;
+
+  assign rev_read = register_read && hold_addr == ADDR_REV;
+
   // ------------------------------------------------------------------
   // Table address and staging, kept through a core reset
   // ------------------------------------------------------------------
@@ -417,7 +431,7 @@
   // Read data for the cfg side
   always_ff @(posedge core_clk) begin
     if (register_read) begin
-      core_rdata <= read_value | misses_read;
+      core_rdata <= read_value | misses_read | {31'd0, rev_read};
     end else if (table_done) begin
       core_rdata <= table_rdata;
     end
