# ==============================================================================
# btr_cases.patch : MISSES checks by carrier, saturation, races, resets
# ==============================================================================
--- a/tests/cases/btr_cases.svh
+++ b/tests/cases/btr_cases.svh
@@ -110,8 +110,9 @@
   // ====================================================================
   task automatic case_registers();
     bit [7:0]  listed [$] = '{R_ID, R_CTRL, R_STATUS, 8'h04, 8'h05, 8'h06, 8'h07, R_EMIN, R_DROPS, R_BURSTS,
-                              R_TADDR, R_TDATA, R_TSTAGE, R_TDATA_HI};
-    bit [7:0]  writable [$] = '{R_CTRL, 8'h04, 8'h05, 8'h06, 8'h07, R_EMIN, R_DROPS, R_BURSTS, R_TADDR, R_TSTAGE};
+                              R_MISSES, R_TADDR, R_TDATA, R_TSTAGE, R_TDATA_HI};
+    bit [7:0]  writable [$] = '{R_CTRL, 8'h04, 8'h05, 8'h06, 8'h07, R_EMIN, R_DROPS, R_BURSTS, R_MISSES,
+                                R_TADDR, R_TSTAGE};
 
     // Values after reset
     reg_expect(R_ID, ID_VALUE);
@@ -121,6 +122,7 @@
     reg_expect(R_EMIN, 32'd1);
     reg_expect(R_DROPS, 32'd0);
     reg_expect(R_BURSTS, 32'd0);
+    reg_expect(R_MISSES, 32'd0);
 
     // Unused bits read as 0, read-only registers ignore writes
     foreach (writable[i]) begin
@@ -203,6 +205,7 @@
     // The register port keeps the tables through a core reset
     reg_write(R_TADDR, 32'h0000_0155);
     reg_write(R_TSTAGE, 32'hA5C3_0F96);
+    reg_write(R_MISSES, 32'h5AC3_0FF1);
     core_reset_cycles(core_min_cycles());
     core_cycles(6);
     reg_check(R_TADDR);
@@ -210,12 +213,253 @@
     reg_check(R_TDATA);
     reg_expect(8'h04, 32'h80);
     reg_expect(R_EMIN, 32'd1);
+    reg_expect(R_MISSES, 32'd0);
     for (int n = 0; n < 32; n++) begin
       int t = rand_range(0, 2);
       reg_write(R_TADDR, {21'd0, 2'(t), 9'(rand_range(0, 511))});
       reg_check(R_TDATA);
       reg_check(R_TDATA_HI);
     end
+
+    misses_carriers();
+    misses_collide();
+  endtask
+
+  // ====================================================================
+  // MISSES by carrier, at saturation and against a write
+  // ====================================================================
+
+  // Carrier c leaves its first c + 1 windows silent, which leave
+  // undetected, and carries a burst in the others
+  task automatic miss_pattern(int tag);
+    for (int c = 0; c < CARRIERS; c++) begin
+      sf_open(c, 64 + 300 * 4 + 64, 0.0);
+      for (int e = c + 1; e < 4; e++) place_burst(c, tag, e, 64 + 300 * e, 3.0 + 2.0 * rand_unit(), c, 8, 8, 45.0);
+      sf_close(c, tag, 1'b1, 1'b1);
+    end
+    interleave();
+  endtask
+
+  function automatic bit [31:0] misses_of(int first);
+    bit [31:0] count = '0;
+    for (int i = first; i < seen_bursts.size(); i++)
+      if (!seen_bursts[i].detected) count[8 * seen_bursts[i].carrier +: 8] += 8'd1;
+    return count;
+  endfunction
+
+  task automatic misses_carriers();
+    int first;
+
+    for (int u = 0; u < CARRIERS; u++) uw_random(u);
+    for (int c = 0; c < CARRIERS; c++) begin
+      for (int e = 0; e < 4; e++) plan_set(c, e, 64 + 300 * e, 8, 22, 8, c, 8);
+      plan_end(c, 4);
+    end
+    load_tables();
+    set_thresholds(110, 16);
+    set_enable(1'b1);
+
+    // Counts 1 to 4, read while they rise
+    reg_write(R_MISSES, 32'd0);
+    first = seen_bursts.size();
+    miss_pattern(1);
+    while (chn_q.size() > 0) begin
+      core_cycles(40);
+      reg_check(R_MISSES);
+    end
+    drain();
+    if (misses_of(first) != 32'h0403_0201)
+      fail($sformatf("registers: undetected bursts by carrier %h, built for 04030201; the case is mis-built", misses_of(first)));
+    reg_expect(R_MISSES, 32'h0403_0201);
+
+    // Counts stopping at FF
+    reg_write(R_MISSES, 32'hFDFE_FF00);
+    first = seen_bursts.size();
+    miss_pattern(2);
+    drain();
+    if (misses_of(first) != 32'h0403_0201)
+      fail($sformatf("registers: undetected bursts by carrier %h, built for 04030201; the case is mis-built", misses_of(first)));
+    reg_expect(R_MISSES, 32'hFFFF_FF01);
+    final_counters();
+  endtask
+
+  // Request time of a MISSES access that races an event, given after a
+  // core falling edge. The request must rise clear of the falling edges
+  // that count cyc, and the cfg edge that takes it clear of a core rising
+  // edge. The access then executes a fixed number of core edges after
+  // the rises counted here.
+  function automatic bit race_phase(real since, output int rises);
+    real since_fall = since - core_period * $floor(since / core_period);
+    real take       = since_fall + cfg_period / 2.0;
+    real since_rise = (take - core_period / 2.0) - core_period * $floor((take - core_period / 2.0) / core_period);
+    rises = int'($floor((take - core_period / 2.0) / core_period)) + 1;
+    return since_fall > 1.0 && since_fall < core_period - 1.0 && since_rise > 1.0 && since_rise < core_period - 1.0;
+  endfunction
+
+  // An undetected descriptor held on the stopped port is taken in the
+  // cycle that offset places against the request. A MISSES race starts
+  // from MISSES = start.
+  task automatic misses_race(bit write, bit [7:0] addr, int offset, bit [31:0] start, bit [31:0] data,
+                             output bit [31:0] result, output int carrier);
+    btr_burst head;
+    realtime  fall_time;
+    longint   fall_cycle;
+    realtime  request;
+    int       rises;
+    int       waited = 0;
+    longint   predicted;
+    longint   release_cycle;
+    longint   c0, c1;
+    bit       ok;
+
+    result  = '0;
+    carrier = 0;
+    while ((model.pending.size() == 0 || model.pending[0].desc_seen < 0) && waited < 2000) begin
+      core_cycles(1);
+      waited++;
+    end
+    if (model.pending.size() == 0 || model.pending[0].desc_seen < 0) begin
+      fail("registers: no descriptor held on the port for a race; the case is mis-built");
+      return;
+    end
+    head    = model.pending[0];
+    carrier = head.desc[31:30];
+    if (head.beats() != 1) fail($sformatf("registers: %s is detected; the case is mis-built", burst_name(head)));
+    if (addr == R_MISSES) reg_write(R_MISSES, start);
+
+    // Phase from a falling edge seen here, because a clock that starts
+    // high gives cyc one more edge at time 0
+    @(core_tick);
+    fall_time  = $realtime;
+    fall_cycle = cyc;
+    waited     = 0;
+    do begin
+      @(cfg_tick);
+      request = $realtime + cfg_period;
+      waited++;
+    end while (!race_phase(request - fall_time, rises) && waited < 100);
+    if (!race_phase(request - fall_time, rises))
+      fail("registers: the clocks never give a request phase clear of the core edges; the case is mis-built");
+    predicted     = fall_cycle + longint'($floor((request - fall_time) / core_period));
+    release_cycle = predicted + rises + offset;
+    if (release_cycle <= cyc) fail($sformatf("registers: race at offset %0d starts too late; the case is mis-built", offset));
+    fork
+      begin
+        while (cyc < release_cycle) @(core_tick);
+        ready_pct = 100;
+        @(core_tick);
+        ready_pct = 0;
+      end
+    join_none
+    reg_xfer(write, addr, data, 1'b0, result, ok, c0, c1);
+    if (!ok) fail($sformatf("registers: %s %s in a race did not complete", reg_name(addr), write ? "write" : "read"));
+    if (c0 != predicted)
+      fail($sformatf("registers: %s request at cycle %0d, predicted %0d; the case is mis-built", reg_name(addr), c0, predicted));
+    while (cyc <= release_cycle + 1) @(core_tick);
+    if (head.last_seen != release_cycle + 1)
+      fail($sformatf("registers: %s taken at cycle %0d, released for cycle %0d; the case is mis-built",
+                     burst_name(head), head.last_seen, release_cycle + 1));
+    if (write) raw_read(addr, result);
+  endtask
+
+  function automatic bit [31:0] misses_bump(bit [31:0] value, int carrier);
+    value[8 * carrier +: 8] += 8'd1;
+    return value;
+  endfunction
+
+  // Reads of MISSES find the offset from which an event is no longer
+  // seen, and reads of BURSTS must find the same one. A write at that
+  // offset meets the event in the same cycle and must keep the written
+  // value. From the next offset on, the event adds to it.
+  task automatic misses_collide();
+    int        offsets [6] = '{-2, -1, 0, 1, 2, 3};
+    bit        seen [2][6];
+    int        turn [2] = '{99, 99};
+    int        point = 0;
+    bit [31:0] start;
+    bit [31:0] data;
+    bit [31:0] result;
+    bit [31:0] want;
+    int        carrier;
+
+    for (int c = 0; c < CARRIERS; c++) begin
+      plan_set(c, 0, 64, 8, 22, 8, c, 8);
+      plan_end(c, 1);
+    end
+    load_tables();
+    ready_pct     = 0;
+    timing_checks = 1'b0;
+
+    for (int round = 0; round < 6; round++) begin
+      if (model.pending.size() != 0) fail("registers: bursts left from an earlier round; the case is mis-built");
+      for (int c = 0; c < CARRIERS; c++) begin
+        sf_open(c, 64 + 44 + 64, 0.0);
+        sf_close(c, 3 + round, 1'b1, 1'b1);
+      end
+      interleave();
+      wait_stream();
+
+      for (int k = 0; k < CARRIERS; k++) begin
+        int step = point / 6;
+        int offset = (step < 3) ? offsets[point % 6] : turn[0];
+        start = rand32() & 32'hFEFE_FEFE;
+        data  = rand32() & 32'hFEFE_FEFE;
+        case (step)
+          0: begin
+            misses_race(1'b0, R_MISSES, offset, start, 32'd0, result, carrier);
+            if (result !== start && result !== misses_bump(start, carrier))
+              fail($sformatf("MISSES read against an event of carrier %0d at offset %0d: expected %h or %h, seen %h",
+                             carrier, offset, start, misses_bump(start, carrier), result));
+            seen[0][point % 6] = (result === misses_bump(start, carrier));
+          end
+          1: begin
+            start = model.bursts;
+            misses_race(1'b0, R_BURSTS, offset, start, 32'd0, result, carrier);
+            if (result !== start && result !== 32'((start + 1) & 16'hFFFF))
+              fail($sformatf("BURSTS read against an event at offset %0d: expected %h or %h, seen %h",
+                             offset, start, (start + 1) & 16'hFFFF, result));
+            seen[1][point % 6] = (result !== start);
+          end
+          default: begin
+            string order = "same cycle";
+            if (offset < turn[0]) order = "event first";
+            if (offset > turn[0]) order = "write first";
+            misses_race(1'b1, R_MISSES, offset, start, data, result, carrier);
+            want = (offset <= turn[0]) ? data : misses_bump(data, carrier);
+            if (result !== want)
+              fail($sformatf("MISSES write of %h against an event of carrier %0d at offset %0d (%s): expected %h, seen %h",
+                             data, carrier, offset, order, want, result));
+            model.set_misses(cyc, want);
+          end
+        endcase
+        point++;
+
+        // The event is seen up to one offset and never after
+        if (point == 6 || point == 12) begin
+          int r = point / 6 - 1;
+          for (int i = 0; i < 6; i++) if (!seen[r][i] && turn[r] == 99) turn[r] = offsets[i];
+          for (int i = 0; i < 6; i++) if (seen[r][i] != (offsets[i] < turn[r]))
+            fail($sformatf("%s reads against an event: seen at offset %0d after it was missed at offset %0d",
+                           r ? "BURSTS" : "MISSES", offsets[i], turn[r]));
+          if (turn[r] == 99 || turn[r] == offsets[0])
+            fail("registers: the race offsets do not span the execute cycle; the case is mis-built");
+        end
+        if (point == 12) begin
+          if (turn[1] != turn[0])
+            fail($sformatf("MISSES counts an event from offset %0d, BURSTS from offset %0d", turn[0], turn[1]));
+          note($sformatf("registers: MISSES and BURSTS reads miss the event from offsets %0d and %0d", turn[0], turn[1]));
+        end
+      end
+    end
+
+    // Counts held through to a core reset
+    ready_pct = 100;
+    drain();
+    reg_check(R_MISSES);
+    if (model.misses == 32'd0) fail("registers: MISSES is 0 before the core reset; the case is mis-built");
+    core_reset_cycles(core_min_cycles());
+    core_cycles(6);
+    reg_expect(R_MISSES, 32'd0);
   endtask
 
   // ====================================================================
@@ -272,6 +516,7 @@
         8: begin
           reg_check(R_BURSTS);
           reg_check(R_DROPS);
+          reg_check(R_MISSES);
         end
         default: begin
           reg_write(R_TADDR, {21'd0, 2'(rand_range(0, 2)), 9'(rand_range(0, 511))});
@@ -496,6 +741,7 @@
       core_cycles(1000);
       if (model.drops == 0) fail("backpressure: the stopped port caused no drop in the model; the case is mis-built");
       reg_check(R_DROPS);
+      reg_check(R_MISSES);
       reg_check(R_STATUS);
       ready_pct = 100;
       drain();
@@ -514,7 +760,8 @@
     for (int c = 0; c < CARRIERS; c++) begin
       int tag = (tag_base + c) & 15;
       sf_open(c, 64 + spacing * entries + 64, 4.0);
-      for (int e = 0; e < entries; e++) place_burst(c, tag, e, 64 + spacing * e, 2.0 + 40.0 * rand_unit(), c, 16, 96, 40.0);
+      for (int e = 0; e < entries; e++)
+        if ((e + c) % 2 == 0) place_burst(c, tag, e, 64 + spacing * e, 2.0 + 40.0 * rand_unit(), c, 16, 96, 40.0);
       sf_close(c, tag, 1'b1, 1'b1);
     end
     foreach (car_delay[c]) car_delay[c] = 40 * c;
@@ -533,6 +780,7 @@
     reg_expect(R_CTRL, 32'd0);
     reg_expect(R_DROPS, 32'd0);
     reg_expect(R_BURSTS, 32'd0);
+    reg_expect(R_MISSES, 32'd0);
     reg_expect(R_EMIN, 32'd1);
     for (int c = 0; c < CARRIERS; c++) reg_expect(8'(8'h04 + c), 32'h80);
     reg_expect(R_TADDR, {21'd0, taddr});
@@ -583,6 +831,8 @@
 
     // Core reset alone in mid-traffic, then a read in the first cfg cycle after release
     core_cycles(2200);
+    reg_check(R_MISSES);
+    if (model.misses == 32'd0) fail("resets: no undetected burst before the core reset; the case is mis-built");
     note("core reset in traffic");
     @(core_tick);
     core_drive = 1'b0;
@@ -621,6 +871,7 @@
         fail($sformatf("access in the first cycle after a cfg reset: THRESH2 expected 6e, seen %h (completed %0b)", m_rdata, m_ok));
     end
     reg_check(R_BURSTS);
+    reg_check(R_MISSES);
     reg_check(R_CTRL);
     reg_check(R_TADDR);
     drain();
@@ -658,6 +909,7 @@
         reg_check(R_CTRL);
         reg_check(R_TADDR);
         reg_check(R_TSTAGE);
+        reg_check(R_MISSES);
         drain();
       end
     end
@@ -878,6 +1130,7 @@
     for (int c = 0; c < CARRIERS; c++) reg_check(8'(8'h04 + c));
     reg_check(R_CTRL);
     reg_check(R_DROPS);
+    reg_check(R_MISSES);
   endtask
 
   // ====================================================================
@@ -1211,6 +1464,7 @@
     end
     if (bursts_seen - first_count != 2 * rounds)
       fail($sformatf("lags: %0d bursts from %0d back-to-back pairs", bursts_seen - first_count, rounds));
+    reg_check(R_MISSES);
   endtask
 
   // ====================================================================
@@ -1311,6 +1565,7 @@
     wait_stream();
     drain();
     reg_check(R_DROPS);
+    reg_check(R_MISSES);
 
     // chn_eob inside an open window on carrier 1; beats after it open nothing
     sf_open(1, 64 + 300, 4.0);
@@ -1322,6 +1577,7 @@
     core_cycles(20);
     status_expect(32'h000, "after an abandoned window");
     reg_check(R_DROPS);
+    reg_check(R_MISSES);
 
     // A window due on the eob beat itself is dropped
     sf_open(1, 66, 4.0);
@@ -1347,6 +1603,7 @@
     core_cycles(10);
     status_expect(32'h000, "after ENABLE cleared");
     reg_expect(R_DROPS, 32'hFFFF);
+    reg_expect(R_MISSES, 32'd0);
 
     // Beats while disabled, then enabled without chn_sob: nothing opens
     sf_open(2, 2 * words + 300, 4.0);
@@ -1392,8 +1649,13 @@
       fail($sformatf("abandon: %0d windows abandoned and %0d dropped in the model, built for 4 and 1",
                      model.abandoned_windows, model.dropped_windows));
 
+    // Silent windows take MISSES to FF on three carriers
+    reg_write(R_MISSES, 32'h00F5_F9FB);
     eob_after_window();
     abandon_last_free();
+    if (model.misses != 32'h0AFF_FFFF)
+      fail($sformatf("abandon: model MISSES %h, built for 0AFFFFFF; the case is mis-built", model.misses));
+    reg_expect(R_MISSES, 32'h0AFF_FFFF);
   endtask
 
   task automatic status_buffers_expect(bit [5:0] want, string when);
@@ -1434,6 +1696,7 @@
       fail($sformatf("abandon: %0d bursts from %0d superframes that end after their first window",
                      bursts_seen - first_count, CARRIERS * gaps));
     reg_check(R_DROPS);
+    reg_check(R_MISSES);
   endtask
 
   // Four bursts held by a stopped demodulator port, so the next window
@@ -1545,7 +1808,10 @@
     while (chn_q.size() > 0) begin
       ready_pct = rand_range(60, 100);
       core_cycles(rand_range(50, 600));
-      if (rand_range(0, 3) == 0) reg_check(R_BURSTS);
+      if (rand_range(0, 3) == 0) begin
+        reg_check(R_BURSTS);
+        reg_check(R_MISSES);
+      end
     end
     ready_pct = 100;
     drain();
