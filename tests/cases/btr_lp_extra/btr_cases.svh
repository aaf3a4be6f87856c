// ======================================================================
// btr_cases.svh : further test cases, run by tb/btr_lp_extra_tb.sv
// ======================================================================

  // This file takes the place of tests/cases/btr_cases.svh in the locked
  // env, through the include path of its own bench.

  // ====================================================================
  // Locked cases
  // ====================================================================
  // The locked cases sit in a block of their own, so that their dispatch
  // does not clash with the one below, which hands them every test it does
  // not hold itself.
  if (1) begin : g_locked
    `include "../btr_cases.svh"
  end

  // ====================================================================
  // Zero window after a core reset in a readout
  // ====================================================================
  // A core reset during a readout leaves the peak unit's squares holding
  // a lag's result. The first window after the reset is all zeros with
  // EMIN at 0, so its lag results stay zero and its energy is 0. The
  // squares must still start from that zero result, or the stale
  // magnitude beats T * 2W * E = 0 and the window shows as detected. The
  // reset is swept across the first window's processing so that several
  // land inside its readout.
  task automatic case_stale_parts();
    int tag = 0;
    int samples = 64 + 2 * 110 + 64;
    int syms [$];
    bit zero_tag [16];
    int zero_seen = 0;

    coef_interp(110.0);
    uw_random(0);
    plan_set(0, 0, 64, 64, 110, 64, 0, 64);
    plan_end(0, 1);
    load_tables();

    for (int offset = 60; offset <= 260; offset += 10) begin
      // Strong burst, reset while it is processed
      set_thresholds(100, 16);
      set_enable(1'b1);
      tag = (tag + 1) & 15;
      zero_tag[tag] = 1'b0;
      sf_open(0, samples, 4.0);
      burst_symbols(0, 64, 64, syms);
      sf_burst(0, 68.0 + 3.0 + 40.0 * rand_unit(), syms, 40.0);
      sf_close(0, tag, 1'b1, 1'b1);
      stream_one(0);
      wait_stream();
      core_cycles(offset);
      core_reset_cycles(core_min_cycles());
      core_cycles(8);

      // Zero window, which must leave undetected
      set_thresholds(100, 0);
      set_enable(1'b1);
      tag = (tag + 1) & 15;
      zero_tag[tag] = 1'b1;
      sf_open(0, samples, 0.0);
      sf_close(0, tag, 1'b1, 1'b1);
      stream_one(0);
      drain();
    end
    final_counters();

    foreach (seen_bursts[i]) begin
      if (!zero_tag[seen_bursts[i].tag]) continue;
      zero_seen++;
      if (seen_bursts[i].detected) fail($sformatf("stale_parts: %s of a zero window detected", burst_name(seen_bursts[i])));
    end
    if (zero_seen != 21) fail($sformatf("stale_parts: %0d descriptors of zero windows seen, 21 sent", zero_seen));
    note($sformatf("stale_parts: %0d zero windows after a core reset, %0d descriptors in all", zero_seen, bursts_seen));
  endtask

  // ====================================================================
  // SRAM accesses and the idle block
  // ====================================================================
  // Windows on every carrier at once keep all six buffers in use, and
  // words of the three tables are read back over the register port. The
  // monitors of the bench check every enabled SRAM cycle. Once the last
  // descriptor has left and the register port is quiet, the block is idle
  // with its enable set, and for the next 1024 cycles no SRAM may be
  // enabled and no clock gate may pass an edge.
  task automatic case_quiet();
    int slots = 2;
    int sf_len = 768 * slots;
    int quiet_cycles = 1024;
    longint sram_before;
    longint edges_before [string];

    coef_interp(120.0);
    for (int u = 0; u < 8; u++) uw_random(u);
    for (int c = 0; c < CARRIERS; c++) begin
      for (int e = 0; e < slots; e++) plan_set(c, e, 64 + 768 * e, 128, 328, 256, 2 * c + (e & 1), 64);
      plan_end(c, slots);
    end
    load_tables();
    set_thresholds(128, 64);
    set_enable(1'b1);

    for (int c = 0; c < CARRIERS; c++) begin
      int tag = c + 1;
      sf_open(c, sf_len, 4.0);
      for (int e = 0; e < slots; e++)
        g_locked.place_burst(c, tag, e, 64 + 768 * e, 8.0 + 110.0 * rand_unit(), 2 * c + (e & 1), 64, 256, 40.0);
      sf_close(c, tag, 1'b1, 1'b1);
    end
    foreach (car_delay[c]) car_delay[c] = 96 * c;
    interleave();
    drain();
    final_counters();
    g_locked.check_truth(16, "quiet");

    // Table read-back, one word of each table
    for (int t = 0; t < 3; t++) begin
      reg_write(R_TADDR, {21'd0, 2'(t), 9'(rand_range(0, 63))});
      reg_check(R_TDATA);
      reg_check(R_TDATA_HI);
    end

    // Idle window
    sram_before  = btr_lp_monitor_pkg::sram_total;
    edges_before = btr_lp_monitor_pkg::gate_edges;
    core_cycles(quiet_cycles);
    if (btr_lp_monitor_pkg::sram_total != sram_before)
      fail($sformatf("quiet: %0d SRAM cycles enabled in %0d idle cycles", btr_lp_monitor_pkg::sram_total - sram_before,
                     quiet_cycles));
    foreach (edges_before[name]) begin
      longint edges = btr_lp_monitor_pkg::gate_edges[name] - edges_before[name];
      if (edges != 0) fail($sformatf("quiet: gate %s passed %0d edges in %0d idle cycles", name, edges, quiet_cycles));
    end
    note($sformatf("quiet: %0d descriptors, then %0d idle cycles", bursts_seen, quiet_cycles));
  endtask

  // ====================================================================
  // Dispatch
  // ====================================================================
  task automatic run_case(string name);
    case (name)
      "stale_parts": case_stale_parts();
      "quiet":       case_quiet();
      default:       g_locked.run_case(name);
    endcase
    btr_lp_monitor_pkg::report();
  endtask
