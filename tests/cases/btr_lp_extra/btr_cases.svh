// ======================================================================
// btr_cases.svh : further test cases, run by tb/btr_lp_extra_tb.sv
// ======================================================================

  // This file takes the place of tests/cases/btr_cases.svh in the locked
  // env, through the include path of its own bench.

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
  // Dispatch
  // ====================================================================
  task automatic run_case(string name);
    case (name)
      "stale_parts": case_stale_parts();
      default:       fail($sformatf("unknown test %s", name));
    endcase
  endtask
