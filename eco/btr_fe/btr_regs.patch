# ==============================================================================
# btr_regs.patch : MISSES register, counts and read term
# ==============================================================================
--- a/rtl/btr_regs.sv
+++ b/rtl/btr_regs.sv
@@ -23,6 +23,8 @@
   output logic [23:0] emin,
   input  logic [2:0]  drop_inc,
   input  logic        burst_event,
+  input  logic        miss_event,
+  input  logic [1:0]  miss_carrier,
   input  logic [5:0]  buf_busy,
   input  logic        corr_busy,
   input  logic        resamp_busy,
@@ -65,6 +67,7 @@
   localparam logic [7:0]  ADDR_EMIN     = 8'h08;
   localparam logic [7:0]  ADDR_DROPS    = 8'h0C;
   localparam logic [7:0]  ADDR_BURSTS   = 8'h0D;
+  localparam logic [7:0]  ADDR_MISSES   = 8'h0E;
   localparam logic [7:0]  ADDR_TADDR    = 8'h10;
   localparam logic [7:0]  ADDR_TDATA    = 8'h11;
   localparam logic [7:0]  ADDR_TSTAGE   = 8'h12;
@@ -272,6 +275,26 @@
     end
   end
 
+  // Undetected bursts by carrier, each count stopping at 0xFF
+  logic [3:0][7:0] misses;
+
+  always_ff @(posedge core_clk or negedge core_rst_n) begin
+    if (!core_rst_n) begin
+      misses <= '0;
+    end else if (register_write && hold_addr == ADDR_MISSES) begin
+      misses <= hold_wdata;
+    end else if (miss_event && misses[miss_carrier] != 8'hFF) begin
+      misses[miss_carrier] <= misses[miss_carrier] + 8'd1;
+    end
+  end
+
+  // The counts join the read register beside the released read select,
+  // so the read select keeps its gates. The term is kept as a wire for
+  // the ECO, which joins it at the register's input.
+  (* keep *) logic [31:0] misses_read;
+
+  assign misses_read = {32{register_read && hold_addr == ADDR_MISSES}} & misses;
+
   // ------------------------------------------------------------------
   // Table address and staging, kept through a core reset
   // ------------------------------------------------------------------
@@ -394,7 +417,7 @@
   // Read data for the cfg side
   always_ff @(posedge core_clk) begin
     if (register_read) begin
-      core_rdata <= read_value;
+      core_rdata <= read_value | misses_read;
     end else if (table_done) begin
       core_rdata <= table_rdata;
     end
