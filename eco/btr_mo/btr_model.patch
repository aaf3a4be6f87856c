# ==============================================================================
# btr_model.patch : BURSTS on detected bursts, REV, sum of the counts
# ==============================================================================
--- a/tb/btr_model.sv
+++ b/tb/btr_model.sv
@@ -16,6 +16,7 @@
   localparam bit [7:0] R_ID       = 8'h00;
   localparam bit [7:0] R_CTRL     = 8'h01;
   localparam bit [7:0] R_STATUS   = 8'h02;
+  localparam bit [7:0] R_REV      = 8'h03;
   localparam bit [7:0] R_THRESH0  = 8'h04;
   localparam bit [7:0] R_EMIN     = 8'h08;
   localparam bit [7:0] R_DROPS    = 8'h0C;
@@ -26,7 +27,8 @@
   localparam bit [7:0] R_TSTAGE   = 8'h12;
   localparam bit [7:0] R_TDATA_HI = 8'h13;
 
-  localparam bit [31:0] ID_VALUE = 32'h4254_5231;
+  localparam bit [31:0] ID_VALUE  = 32'h4254_5231;
+  localparam bit [31:0] REV_VALUE = 32'h0000_0001;
 
   // A buffer counts as certainly free this many cycles after the last
   // beat of its burst, or after its window was abandoned.
@@ -113,15 +115,17 @@
     longint    desc_lo, desc_hi;
     longint    last_lo, last_hi;
     longint    desc_seen;
+    longint    desc_taken;
     longint    last_seen;
 
     function new();
-      desc_seen = -1;
-      last_seen = -1;
-      has_alt   = 1'b0;
-      alt_word  = 0;
-      choice    = 0;
-      sent      = 0;
+      desc_seen  = -1;
+      desc_taken = -1;
+      last_seen  = -1;
+      has_alt    = 1'b0;
+      alt_word   = 0;
+      choice     = 0;
+      sent       = 0;
     endfunction
 
     function int beats();
@@ -175,6 +179,11 @@
     longint    misses_when [$];
     bit [31:0] misses_value [$];
 
+    // Descriptors sent since BURSTS and MISSES last stood at a known sum
+    int        sent_since;
+    longint    sum_base;
+    bit        sum_known;
+
     // Window trackers
     typedef enum {TRACK_IDLE, TRACK_WAIT, TRACK_OPEN} track_e;
     track_e    state   [CARRIERS];
@@ -248,6 +257,7 @@
       set_drops(cycle, 0);
       set_bursts(cycle, 0);
       set_misses(cycle, 0);
+      sum_restart();
       foreach (state[c]) begin
         state[c]  = TRACK_IDLE;
         entry[c]  = 0;
@@ -299,6 +309,18 @@
       end
     endfunction
 
+    function longint count_sum(int bursts_in, bit [31:0] misses_in);
+      return longint'(bursts_in) + misses_in[7:0] + misses_in[15:8] + misses_in[23:16] + misses_in[31:24];
+    endfunction
+
+    // The counts as they stand are the base that the descriptors sent
+    // from now on add to, until a count wraps or saturates
+    function void sum_restart();
+      sum_base   = count_sum(bursts, misses);
+      sent_since = 0;
+      sum_known  = 1'b1;
+    endfunction
+
     // Undetected burst of a carrier, the count stopping at FF
     function void count_miss(bit [1:0] carrier, longint cycle);
       bit [31:0] value = misses;
@@ -324,8 +346,14 @@
         8'h04, 8'h05, 8'h06, 8'h07: thresh[addr - R_THRESH0] = data[7:0];
         R_EMIN:   emin = data[23:0];
         R_DROPS:  set_drops(cycle, data[15:0]);
-        R_BURSTS: set_bursts(cycle, data[15:0]);
-        R_MISSES: set_misses(cycle, data);
+        R_BURSTS: begin
+          set_bursts(cycle, data[15:0]);
+          sum_restart();
+        end
+        R_MISSES: begin
+          set_misses(cycle, data);
+          sum_restart();
+        end
         R_TADDR: begin
           taddr       = data[10:0];
           taddr_known = 1'b1;
@@ -392,6 +420,7 @@
     function bit [31:0] reg_value(bit [7:0] addr);
       case (addr)
         R_ID:       return ID_VALUE;
+        R_REV:      return REV_VALUE;
         R_CTRL:     return {31'd0, enable};
         8'h04, 8'h05, 8'h06, 8'h07: return {24'd0, thresh[addr - R_THRESH0]};
         R_EMIN:     return {8'd0, emin};
@@ -803,9 +832,17 @@
     // --------------------------------------------------------------
     // What the demodulator port showed
     // --------------------------------------------------------------
+    // BURSTS counts detected bursts and MISSES undetected ones
     function void descriptor_sent(btr_burst burst, longint cycle);
-      set_bursts(cycle, bursts + 1);
-      if (burst.beats() == 1) count_miss(burst.desc[31:30], cycle);
+      burst.desc_taken = cycle;
+      sent_since++;
+      if (burst.beats() == 1) begin
+        if (misses[8 * burst.desc[31:30] +: 8] == 8'hFF) sum_known = 1'b0;
+        count_miss(burst.desc[31:30], cycle);
+      end else begin
+        if (bursts == 16'hFFFF) sum_known = 1'b0;
+        set_bursts(cycle, bursts + 1);
+      end
     endfunction
 
     function void burst_sent(btr_burst burst, longint cycle);
