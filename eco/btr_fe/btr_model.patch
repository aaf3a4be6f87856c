# ==============================================================================
# btr_model.patch : MISSES counts, their history and read check
# ==============================================================================
--- a/tb/btr_model.sv
+++ b/tb/btr_model.sv
@@ -20,6 +20,7 @@
   localparam bit [7:0] R_EMIN     = 8'h08;
   localparam bit [7:0] R_DROPS    = 8'h0C;
   localparam bit [7:0] R_BURSTS   = 8'h0D;
+  localparam bit [7:0] R_MISSES   = 8'h0E;
   localparam bit [7:0] R_TADDR    = 8'h10;
   localparam bit [7:0] R_TDATA    = 8'h11;
   localparam bit [7:0] R_TSTAGE   = 8'h12;
@@ -160,6 +161,7 @@
     bit [23:0] emin;
     int        drops;
     int        bursts;
+    bit [31:0] misses;
     bit [10:0] taddr;
     bit [31:0] tstage;
     bit        taddr_known;
@@ -170,6 +172,8 @@
     int        drops_value [$];
     longint    bursts_when [$];
     int        bursts_value [$];
+    longint    misses_when [$];
+    bit [31:0] misses_value [$];
 
     // Window trackers
     typedef enum {TRACK_IDLE, TRACK_WAIT, TRACK_OPEN} track_e;
@@ -243,6 +247,7 @@
       emin   = 24'd1;
       set_drops(cycle, 0);
       set_bursts(cycle, 0);
+      set_misses(cycle, 0);
       foreach (state[c]) begin
         state[c]  = TRACK_IDLE;
         entry[c]  = 0;
@@ -284,6 +289,24 @@
       end
     endfunction
 
+    function void set_misses(longint cycle, bit [31:0] value);
+      misses = value;
+      misses_when.push_back(cycle);
+      misses_value.push_back(value);
+      while (misses_when.size() > 64) begin
+        void'(misses_when.pop_front());
+        void'(misses_value.pop_front());
+      end
+    endfunction
+
+    // Undetected burst of a carrier, the count stopping at FF
+    function void count_miss(bit [1:0] carrier, longint cycle);
+      bit [31:0] value = misses;
+      if (value[8 * carrier +: 8] == 8'hFF) return;
+      value[8 * carrier +: 8] = value[8 * carrier +: 8] + 8'd1;
+      set_misses(cycle, value);
+    endfunction
+
     function void count_drop(longint cycle);
       if (verbose) $display("model: cycle %0d window dropped or abandoned", cycle);
       if (drops < 16'hFFFF) set_drops(cycle, drops + 1);
@@ -302,6 +325,7 @@
         R_EMIN:   emin = data[23:0];
         R_DROPS:  set_drops(cycle, data[15:0]);
         R_BURSTS: set_bursts(cycle, data[15:0]);
+        R_MISSES: set_misses(cycle, data);
         R_TADDR: begin
           taddr       = data[10:0];
           taddr_known = 1'b1;
@@ -373,6 +397,7 @@
         R_EMIN:     return {8'd0, emin};
         R_DROPS:    return drops;
         R_BURSTS:   return bursts;
+        R_MISSES:   return misses;
         R_TADDR:    return {21'd0, taddr};
         R_TDATA:    return table_word() & 64'hFFFF_FFFF;
         R_TSTAGE:   return tstage;
@@ -402,6 +427,18 @@
       return earlier == value;
     endfunction
 
+    // The four counts are read together, so a read must show all of
+    // them as they stood in one cycle between the request and the
+    // acknowledge
+    function bit misses_fit(bit [31:0] value, longint from_cycle, longint to_cycle);
+      bit [31:0] earlier = misses_value[0];
+      foreach (misses_when[i]) begin
+        if (misses_when[i] < from_cycle) earlier = misses_value[i];
+        else if (misses_when[i] <= to_cycle && misses_value[i] == value) return 1'b1;
+      end
+      return earlier == value;
+    endfunction
+
     // STATUS when nothing is in correlation or resampling
     // STATUS of a read that executes at cycle or later, when nothing has
     // changed since and no burst is in correlation or resampling
@@ -768,6 +805,7 @@
     // --------------------------------------------------------------
     function void descriptor_sent(btr_burst burst, longint cycle);
       set_bursts(cycle, bursts + 1);
+      if (burst.beats() == 1) count_miss(burst.desc[31:30], cycle);
     endfunction
 
     function void burst_sent(btr_burst burst, longint cycle);
