# ==============================================================================
# btr_cases.patch : REV, BURSTS by burst kind, races, wrap and resets
# ==============================================================================
--- a/tests/cases/btr_cases.svh
+++ b/tests/cases/btr_cases.svh
@@ -90,6 +90,7 @@
     end
     drain();
     final_counters();
+    if (sum_checks == 0) fail("workload: BURSTS and MISSES not summed; the case is mis-built");
     check_truth(16, "workload");
 
     figure = mean_spacing(4);
@@ -109,13 +110,14 @@
   // Registers, tables and read-back
   // ====================================================================
   task automatic case_registers();
-    bit [7:0]  listed [$] = '{R_ID, R_CTRL, R_STATUS, 8'h04, 8'h05, 8'h06, 8'h07, R_EMIN, R_DROPS, R_BURSTS,
+    bit [7:0]  listed [$] = '{R_ID, R_CTRL, R_STATUS, R_REV, 8'h04, 8'h05, 8'h06, 8'h07, R_EMIN, R_DROPS, R_BURSTS,
                               R_MISSES, R_TADDR, R_TDATA, R_TSTAGE, R_TDATA_HI};
     bit [7:0]  writable [$] = '{R_CTRL, 8'h04, 8'h05, 8'h06, 8'h07, R_EMIN, R_DROPS, R_BURSTS, R_MISSES,
                                 R_TADDR, R_TSTAGE};
 
     // Values after reset
     reg_expect(R_ID, ID_VALUE);
+    reg_expect(R_REV, REV_VALUE);
     reg_expect(R_CTRL, 32'd0);
     reg_expect(R_STATUS, 32'd0);
     for (int c = 0; c < CARRIERS; c++) reg_expect(8'(8'h04 + c), 32'h80);
@@ -138,6 +140,10 @@
     reg_write(R_TDATA_HI, 32'hFFFF_FFFF);
     reg_check(R_ID);
     reg_check(R_STATUS);
+    for (int n = 0; n < 4; n++) begin
+      reg_write(R_REV, (n == 0) ? 32'd0 : (n == 1) ? 32'hFFFF_FFFE : (n == 2) ? 32'hFFFF_FFFF : rand32());
+      reg_expect(R_REV, REV_VALUE);
+    end
 
     // Unlisted addresses read 0 and ignore writes
     for (int a = 0; a < 256; a++) begin
@@ -214,6 +220,7 @@
     reg_expect(8'h04, 32'h80);
     reg_expect(R_EMIN, 32'd1);
     reg_expect(R_MISSES, 32'd0);
+    reg_expect(R_REV, REV_VALUE);
     for (int n = 0; n < 32; n++) begin
       int t = rand_range(0, 2);
       reg_write(R_TADDR, {21'd0, 2'(t), 9'(rand_range(0, 511))});
@@ -226,15 +233,15 @@
   endtask
 
   // ====================================================================
-  // MISSES by carrier, at saturation and against a write
+  // MISSES and BURSTS by burst kind, at saturation, wrap and against a write
   // ====================================================================
 
   // Carrier c leaves its first c + 1 windows silent, which leave
   // undetected, and carries a burst in the others
   task automatic miss_pattern(int tag);
     for (int c = 0; c < CARRIERS; c++) begin
-      sf_open(c, 64 + 300 * 4 + 64, 0.0);
-      for (int e = c + 1; e < 4; e++) place_burst(c, tag, e, 64 + 300 * e, 3.0 + 2.0 * rand_unit(), c, 8, 8, 45.0);
+      sf_open(c, 64 + 300 * 5 + 64, 0.0);
+      for (int e = c + 1; e < 5; e++) place_burst(c, tag, e, 64 + 300 * e, 3.0 + 2.0 * rand_unit(), c, 8, 8, 45.0);
       sf_close(c, tag, 1'b1, 1'b1);
     end
     interleave();
@@ -247,43 +254,69 @@
     return count;
   endfunction
 
+  // Detected (D) and undetected (U) bursts in the order they left
+  function automatic string kinds_of(int first);
+    string kinds = "";
+    for (int i = first; i < seen_bursts.size(); i++) kinds = {kinds, seen_bursts[i].detected ? "D" : "U"};
+    return kinds;
+  endfunction
+
+  task automatic pattern_counts(int first);
+    if (misses_of(first) != 32'h0403_0201 || kinds_of(first) != "UUUUDUUUDDUUDDDUDDDD")
+      fail($sformatf("registers: bursts %s, undetected by carrier %h, built for UUUUDUUUDDUUDDDUDDDD and 04030201; the case is mis-built",
+                     kinds_of(first), misses_of(first)));
+  endtask
+
   task automatic misses_carriers();
-    int first;
+    int        first;
+    int        checks;
+    bit [31:0] start = rand32() & 32'h7FFF;
 
     for (int u = 0; u < CARRIERS; u++) uw_random(u);
     for (int c = 0; c < CARRIERS; c++) begin
-      for (int e = 0; e < 4; e++) plan_set(c, e, 64 + 300 * e, 8, 22, 8, c, 8);
-      plan_end(c, 4);
+      for (int e = 0; e < 5; e++) plan_set(c, e, 64 + 300 * e, 8, 22, 8, c, 8);
+      plan_end(c, 5);
     end
     load_tables();
     set_thresholds(110, 16);
     set_enable(1'b1);
 
-    // Counts 1 to 4, read while they rise
+    // Counts 1 to 4 and ten detected bursts, read while they rise
     reg_write(R_MISSES, 32'd0);
+    reg_write(R_BURSTS, start);
     first = seen_bursts.size();
     miss_pattern(1);
-    while (chn_q.size() > 0) begin
+    while (chn_q.size() > 0 || model.pending.size() > 0) begin
       core_cycles(40);
       reg_check(R_MISSES);
+      reg_check(R_BURSTS);
     end
     drain();
-    if (misses_of(first) != 32'h0403_0201)
-      fail($sformatf("registers: undetected bursts by carrier %h, built for 04030201; the case is mis-built", misses_of(first)));
+    pattern_counts(first);
     reg_expect(R_MISSES, 32'h0403_0201);
+    reg_expect(R_BURSTS, start + 32'd10);
+    checks = sum_checks;
+    counts_sum_check();
+    if (sum_checks == checks) fail("registers: BURSTS and MISSES not summed after the first pattern; the case is mis-built");
 
-    // Counts stopping at FF
+    // Counts stopping at FF, and BURSTS wrapping between undetected bursts
     reg_write(R_MISSES, 32'hFDFE_FF00);
+    reg_write(R_BURSTS, 32'h0000_FFFE);
     first = seen_bursts.size();
     miss_pattern(2);
+    while (chn_q.size() > 0 || model.pending.size() > 0) begin
+      core_cycles(40);
+      reg_check(R_BURSTS);
+      reg_check(R_MISSES);
+    end
     drain();
-    if (misses_of(first) != 32'h0403_0201)
-      fail($sformatf("registers: undetected bursts by carrier %h, built for 04030201; the case is mis-built", misses_of(first)));
+    pattern_counts(first);
     reg_expect(R_MISSES, 32'hFFFF_FF01);
+    reg_expect(R_BURSTS, 32'h0000_0008);
     final_counters();
   endtask
 
-  // Request time of a MISSES access that races an event, given after a
+  // Request time of a counter access that races an event, given after a
   // core falling edge. The request must rise clear of the falling edges
   // that count cyc, and the cfg edge that takes it clear of a core rising
   // edge. The access then executes a fixed number of core edges after
@@ -296,10 +329,11 @@
     return since_fall > 1.0 && since_fall < core_period - 1.0 && since_rise > 1.0 && since_rise < core_period - 1.0;
   endfunction
 
-  // An undetected descriptor held on the stopped port is taken in the
-  // cycle that offset places against the request. A MISSES race starts
-  // from MISSES = start.
-  task automatic misses_race(bit write, bit [7:0] addr, int offset, bit [31:0] start, bit [31:0] data,
+  // The descriptor held on the stopped port is taken in the cycle that
+  // offset places against the request. A MISSES race starts from
+  // MISSES = start. The samples of a detected burst follow once the
+  // access is judged.
+  task automatic misses_race(bit write, bit [7:0] addr, bit detected, int offset, bit [31:0] start, bit [31:0] data,
                              output bit [31:0] result, output int carrier);
     btr_burst head;
     realtime  fall_time;
@@ -324,7 +358,8 @@
     end
     head    = model.pending[0];
     carrier = head.desc[31:30];
-    if (head.beats() != 1) fail($sformatf("registers: %s is detected; the case is mis-built", burst_name(head)));
+    if (head.detected && !detected) fail($sformatf("registers: %s is detected; the case is mis-built", burst_name(head)));
+    if (!head.detected && detected) fail($sformatf("registers: %s is undetected; the case is mis-built", burst_name(head)));
     if (addr == R_MISSES) reg_write(R_MISSES, start);
 
     // Phase from a falling edge seen here, because a clock that starts
@@ -356,10 +391,15 @@
     if (c0 != predicted)
       fail($sformatf("registers: %s request at cycle %0d, predicted %0d; the case is mis-built", reg_name(addr), c0, predicted));
     while (cyc <= release_cycle + 1) @(core_tick);
-    if (head.last_seen != release_cycle + 1)
-      fail($sformatf("registers: %s taken at cycle %0d, released for cycle %0d; the case is mis-built",
-                     burst_name(head), head.last_seen, release_cycle + 1));
+    if (head.desc_taken != release_cycle + 1 || head.sent != 1)
+      fail($sformatf("registers: descriptor of %s taken at cycle %0d with %0d beats, released for cycle %0d alone; the case is mis-built",
+                     burst_name(head), head.desc_taken, head.sent, release_cycle + 1));
     if (write) raw_read(addr, result);
+    if (detected) begin
+      ready_pct = 100;
+      while (head.last_seen < 0) @(core_tick);
+      ready_pct = 0;
+    end
   endtask
 
   function automatic bit [31:0] misses_bump(bit [31:0] value, int carrier);
@@ -367,19 +407,43 @@
     return value;
   endfunction
 
-  // Reads of MISSES find the offset from which an event is no longer
-  // seen, and reads of BURSTS must find the same one. A write at that
-  // offset meets the event in the same cycle and must keep the written
-  // value. From the next offset on, the event adds to it.
+  // What each race point accesses and which burst kind meets it. Sweeps
+  // of six offsets come first, then accesses at the turn.
+  function automatic void race_point(int point, output bit write, output bit [7:0] addr, output bit detected,
+                                     output bit sweep);
+    int step = point / 6;
+    sweep = (step < 6);
+    if (!sweep) step = 6 + point % 4;
+    write    = !(step inside {0, 1, 2});
+    addr     = (step inside {0, 3, 6, 9}) ? R_MISSES : R_BURSTS;
+    detected = (step inside {1, 4, 7, 9});
+  endfunction
+
+  // Reads of MISSES against undetected bursts and of BURSTS against
+  // detected ones find the offset from which an event is no longer seen.
+  // Both must keep btr_fe's offset, and BURSTS never sees an undetected
+  // burst. A write at that offset meets the event in the same cycle and
+  // must keep the written value. From the next offset on, the event adds
+  // to it. An event on the other counter is counted whatever the write.
+  localparam int FE_TURN = 0;
+
   task automatic misses_collide();
     int        offsets [6] = '{-2, -1, 0, 1, 2, 3};
+    int        points = 44;
     bit        seen [2][6];
     int        turn [2] = '{99, 99};
     int        point = 0;
+    bit        write;
+    bit [7:0]  addr;
+    bit        detected;
+    bit        sweep;
     bit [31:0] start;
     bit [31:0] data;
     bit [31:0] result;
     bit [31:0] want;
+    bit [31:0] other;
+    bit [31:0] held_bursts;
+    bit [31:0] held_misses;
     int        carrier;
 
     for (int c = 0; c < CARRIERS; c++) begin
@@ -390,48 +454,72 @@
     ready_pct     = 0;
     timing_checks = 1'b0;
 
-    for (int round = 0; round < 6; round++) begin
+    for (int round = 0; round < (points + CARRIERS - 1) / CARRIERS; round++) begin
       if (model.pending.size() != 0) fail("registers: bursts left from an earlier round; the case is mis-built");
       for (int c = 0; c < CARRIERS; c++) begin
+        race_point(CARRIERS * round + c, write, addr, detected, sweep);
         sf_open(c, 64 + 44 + 64, 0.0);
+        if (detected) place_burst(c, 3 + round, 0, 64, 3.0 + 2.0 * rand_unit(), c, 8, 8, 45.0);
         sf_close(c, 3 + round, 1'b1, 1'b1);
       end
       interleave();
       wait_stream();
 
-      for (int k = 0; k < CARRIERS; k++) begin
-        int step = point / 6;
-        int offset = (step < 3) ? offsets[point % 6] : turn[0];
-        start = rand32() & 32'hFEFE_FEFE;
-        data  = rand32() & 32'hFEFE_FEFE;
-        case (step)
-          0: begin
-            misses_race(1'b0, R_MISSES, offset, start, 32'd0, result, carrier);
-            if (result !== start && result !== misses_bump(start, carrier))
-              fail($sformatf("MISSES read against an event of carrier %0d at offset %0d: expected %h or %h, seen %h",
-                             carrier, offset, start, misses_bump(start, carrier), result));
-            seen[0][point % 6] = (result === misses_bump(start, carrier));
-          end
-          1: begin
-            start = model.bursts;
-            misses_race(1'b0, R_BURSTS, offset, start, 32'd0, result, carrier);
-            if (result !== start && result !== 32'((start + 1) & 16'hFFFF))
-              fail($sformatf("BURSTS read against an event at offset %0d: expected %h or %h, seen %h",
-                             offset, start, (start + 1) & 16'hFFFF, result));
-            seen[1][point % 6] = (result !== start);
-          end
-          default: begin
-            string order = "same cycle";
-            if (offset < turn[0]) order = "event first";
-            if (offset > turn[0]) order = "write first";
-            misses_race(1'b1, R_MISSES, offset, start, data, result, carrier);
-            want = (offset <= turn[0]) ? data : misses_bump(data, carrier);
-            if (result !== want)
-              fail($sformatf("MISSES write of %h against an event of carrier %0d at offset %0d (%s): expected %h, seen %h",
-                             data, carrier, offset, order, want, result));
-            model.set_misses(cyc, want);
-          end
-        endcase
+      for (int k = 0; k < CARRIERS && point < points; k++) begin
+        int    offset;
+        int    event_turn;
+        string order = "same cycle";
+        string kind = "an undetected";
+        string other_name = "BURSTS";
+
+        race_point(point, write, addr, detected, sweep);
+        event_turn = turn[detected];
+        offset     = sweep ? offsets[point % 6] : event_turn;
+        if (offset < event_turn) order = "event first";
+        if (offset > event_turn) order = "write first";
+        if (detected) kind = "a detected";
+        if (addr == R_BURSTS) other_name = "MISSES";
+        start      = rand32() & 32'hFEFE_FEFE;
+        data       = rand32() & ((addr == R_MISSES) ? 32'hFEFE_FEFE : 32'hFFFF_FFFF);
+
+        // The count that the write leaves alone is taken from a known value
+        if (write && addr == R_BURSTS && !detected) reg_write(R_MISSES, rand32() & 32'h7F7F_7F7F);
+        other = (addr == R_BURSTS) ? model.misses : model.bursts;
+        if (!write && addr == R_BURSTS) start = model.bursts;
+
+        misses_race(write, addr, detected, offset, start, data, result, carrier);
+        if (!write && addr == R_MISSES) begin
+          if (result !== start && result !== misses_bump(start, carrier))
+            fail($sformatf("MISSES read against an undetected burst of carrier %0d at offset %0d: expected %h or %h, seen %h",
+                           carrier, offset, start, misses_bump(start, carrier), result));
+          seen[0][point % 6] = (result === misses_bump(start, carrier));
+        end else if (!write && detected) begin
+          if (result !== start && result !== 32'((start + 1) & 16'hFFFF))
+            fail($sformatf("BURSTS read against a detected burst at offset %0d: expected %h or %h, seen %h",
+                           offset, start, (start + 1) & 16'hFFFF, result));
+          seen[1][point % 6] = (result !== start);
+        end else if (!write) begin
+          if (result !== start)
+            fail($sformatf("BURSTS read against an undetected burst of carrier %0d at offset %0d: expected %h, seen %h",
+                           carrier, offset, start, result));
+        end else begin
+          if (addr == R_MISSES) want = (offset > event_turn && !detected) ? misses_bump(data, carrier) : data;
+          else                  want = (offset > event_turn && detected) ? 32'((data + 1) & 16'hFFFF) : data & 32'hFFFF;
+          if (result !== want)
+            fail($sformatf("%s write of %h against %s burst of carrier %0d at offset %0d (%s): expected %h, seen %h",
+                           reg_name(addr), data, kind, carrier, offset, order, want, result));
+          if (addr == R_MISSES) model.set_misses(cyc, want);
+          else                  model.set_bursts(cyc, want);
+          model.sum_restart();
+
+          // The event lands in the other counter
+          if (addr == R_MISSES) other = detected ? 32'((other + 1) & 16'hFFFF) : other;
+          else                  other = detected ? other : misses_bump(other, carrier);
+          raw_read((addr == R_MISSES) ? R_BURSTS : R_MISSES, result);
+          if (result !== other)
+            fail($sformatf("%s after a %s write against %s burst of carrier %0d at offset %0d (%s): expected %h, seen %h",
+                           other_name, reg_name(addr), kind, carrier, offset, order, other, result));
+        end
         point++;
 
         // The event is seen up to one offset and never after
@@ -443,23 +531,32 @@
                            r ? "BURSTS" : "MISSES", offsets[i], turn[r]));
           if (turn[r] == 99 || turn[r] == offsets[0])
             fail("registers: the race offsets do not span the execute cycle; the case is mis-built");
+          if (turn[r] != FE_TURN)
+            fail($sformatf("%s counts an event from offset %0d, btr_fe from offset %0d", r ? "BURSTS" : "MISSES", turn[r], FE_TURN));
         end
-        if (point == 12) begin
-          if (turn[1] != turn[0])
-            fail($sformatf("MISSES counts an event from offset %0d, BURSTS from offset %0d", turn[0], turn[1]));
+        if (point == 12)
           note($sformatf("registers: MISSES and BURSTS reads miss the event from offsets %0d and %0d", turn[0], turn[1]));
-        end
       end
     end
 
-    // Counts held through to a core reset
+    // Counts held through a cfg reset, and cleared by a core reset
     ready_pct = 100;
     drain();
+    reg_check(R_BURSTS);
     reg_check(R_MISSES);
-    if (model.misses == 32'd0) fail("registers: MISSES is 0 before the core reset; the case is mis-built");
+    held_bursts = model.bursts;
+    held_misses = model.misses;
+    if (held_bursts == 32'd0 || held_misses == 32'd0)
+      fail("registers: BURSTS or MISSES is 0 before the resets; the case is mis-built");
+    cfg_reset_cycles(cfg_min_cycles());
+    reg_expect(R_BURSTS, held_bursts);
+    reg_expect(R_MISSES, held_misses);
+    reg_expect(R_REV, REV_VALUE);
     core_reset_cycles(core_min_cycles());
     core_cycles(6);
+    reg_expect(R_BURSTS, 32'd0);
     reg_expect(R_MISSES, 32'd0);
+    reg_expect(R_REV, REV_VALUE);
   endtask
 
   // ====================================================================
@@ -747,6 +844,7 @@
       drain();
     end
     final_counters();
+    if (sum_checks == 0) fail("backpressure: BURSTS and MISSES not summed; the case is mis-built");
     check_truth(48, "backpressure");
     note($sformatf("backpressure: %0d bursts, %0d windows dropped", bursts_seen, model.drops));
   endtask
@@ -781,6 +879,7 @@
     reg_expect(R_DROPS, 32'd0);
     reg_expect(R_BURSTS, 32'd0);
     reg_expect(R_MISSES, 32'd0);
+    reg_expect(R_REV, REV_VALUE);
     reg_expect(R_EMIN, 32'd1);
     for (int c = 0; c < CARRIERS; c++) reg_expect(8'(8'h04 + c), 32'h80);
     reg_expect(R_TADDR, {21'd0, taddr});
@@ -832,7 +931,9 @@
     // Core reset alone in mid-traffic, then a read in the first cfg cycle after release
     core_cycles(2200);
     reg_check(R_MISSES);
+    reg_check(R_BURSTS);
     if (model.misses == 32'd0) fail("resets: no undetected burst before the core reset; the case is mis-built");
+    if (model.bursts == 0) fail("resets: no detected burst before the core reset; the case is mis-built");
     note("core reset in traffic");
     @(core_tick);
     core_drive = 1'b0;
@@ -845,6 +946,10 @@
 
     // cfg reset alone in mid-traffic: core untouched
     core_cycles(1500);
+    reg_check(R_BURSTS);
+    reg_check(R_MISSES);
+    if (model.bursts == 0 || model.misses == 32'd0)
+      fail("resets: BURSTS or MISSES is 0 before the cfg reset; the case is mis-built");
     note("cfg reset in traffic");
     fork
       begin
@@ -872,10 +977,12 @@
     end
     reg_check(R_BURSTS);
     reg_check(R_MISSES);
+    reg_expect(R_REV, REV_VALUE);
     reg_check(R_CTRL);
     reg_check(R_TADDR);
     drain();
     final_counters();
+    if (sum_checks == 0) fail("resets: BURSTS and MISSES not summed after the cfg reset; the case is mis-built");
 
     // Shortest resets, alone and together, from random states
     for (int n = 0; n < 9; n++) begin
@@ -1816,6 +1923,7 @@
     ready_pct = 100;
     drain();
     final_counters();
+    if (sum_checks == 0) fail("random: BURSTS and MISSES not summed; the case is mis-built");
     note($sformatf("random: %0d windows, %0d bursts, %0d detected", model.completed, bursts_seen, count_detected()));
   endtask
 
