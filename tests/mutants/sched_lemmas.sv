// ======================================================================
// sched_lemmas.sv : invariants of the scheduler's passes and the peak unit
// ======================================================================

// Invariants that hold in every cycle of the frozen RTL, from the reset on.
// They count each burst's final lag as a token from the readout to the
// scheduler's result flag, against the bursts the scheduler holds and the
// bursts the peak unit's clock runs for, and tie the readout counter to the
// pass step. The first of them states that a peak result always moves on
// in the cycle after it arrives. Mutant proofs read them through their own
// lemma modules; each input is a net of the design (two underscores for a
// dot).

module btr_sched_lemmas (
  input  logic       core_clk,
  input  logic       u_sched__running,
  input  logic [7:0] u_sched__step,
  input  logic       u_sched__pass_last,
  input  logic [7:0] u_sched__two_w,
  input  logic [7:0] u_sched__read_last,
  input  logic       u_sched__corr_reading,
  input  logic [7:0] u_sched__pass_len_m1,
  input  logic [7:0] u_sched__lags_left,
  input  logic [7:0] u_sched__lag_base,
  input  logic [7:0] u_sched__burst_lags_m1,
  input  logic [1:0] u_sched__result_valid,
  input  logic       u_sched__result_done,
  input  logic [1:0] u_sched__wait_valid,
  input  logic       u_sched__result_move,
  input  logic       u_sched__out_run,
  input  logic [6:0] u_sched__out_lane,
  input  logic [6:0] u_sched__out_limit,
  input  logic       u_sched__out_final,
  input  logic       u_sched__lag_hit,
  input  logic       u_sched__lag_end,
  input  logic       u_sched__lag_valid,
  input  logic       u_sched__lag_last,
  input  logic       u_sched__readout_start,
  input  logic       u_sched__burst_start,
  input  logic       u_peak__s1_valid,
  input  logic       u_peak__s1_last,
  input  logic       u_peak__s2_valid,
  input  logic       u_peak__s2_last,
  input  logic       u_peak__s3_valid,
  input  logic       u_peak__s3_last,
  input  logic       u_peak__c_valid,
  input  logic       u_peak__c_last,
  input  logic       u_peak__search_end,
  input  logic       u_peak__hold_valid,
  input  logic       u_peak__frac_busy,
  input  logic       u_peak__frac_go,
  input  logic       u_peak__shape_go,
  input  logic [2:0] u_peak__div_count,
  input  logic       u_peak__peak_done,
  input  logic [1:0] u_peak__bursts_open,
  input  logic       u_peak__gate_enable,
  output logic       holds
);

  // Final-lag tokens, from the readout to the scheduler's result flag
  logic [3:0] peak_tokens;
  logic [3:0] tokens;
  logic       pending;
  logic [3:0] held;
  logic       not_reading;
  logic       before_final;
  logic       started;
  logic [8:0] readout_step;

  assign peak_tokens = 4'(u_peak__s1_valid & u_peak__s1_last) + 4'(u_peak__s2_valid & u_peak__s2_last)
                     + 4'(u_peak__s3_valid & u_peak__s3_last) + 4'(u_peak__c_valid & u_peak__c_last)
                     + 4'(u_peak__search_end) + 4'(u_peak__hold_valid) + 4'(u_peak__frac_busy);
  assign tokens      = peak_tokens + 4'(u_sched__lag_end) + 4'(u_sched__lag_valid & u_sched__lag_last)
                     + 4'(u_peak__peak_done) + 4'(u_sched__result_done);

  // The final pass's readout before its last lag
  assign pending = u_sched__out_run && u_sched__out_final && u_sched__out_lane <= u_sched__out_limit;

  assign held = 4'(u_sched__result_valid[0]) + 4'(u_sched__result_valid[1]);

  assign not_reading  = !u_sched__running || (u_sched__pass_last && u_sched__step > u_sched__read_last);
  assign readout_step = 9'(u_sched__two_w) + 9'd5 + 9'(u_sched__out_lane);
  assign before_final = u_sched__running && !(u_sched__pass_last && 9'(u_sched__step) >= 9'(u_sched__two_w) + 9'd5);
  assign started      = u_sched__running && !(u_sched__lag_base == 8'd0 && u_sched__step < 8'd3);

  // Step at which readout lane k is in the readout counter: five steps
  // behind the pass step, or past the end of the pass
  function automatic logic at_readout(input logic [6:0] k);
    at_readout = (u_sched__running && 9'(u_sched__step) == 9'(u_sched__two_w) + 9'd5 + 9'(k))
                 || (k >= 7'd59 && (!u_sched__running || 9'(u_sched__step) + 9'd59 <= 9'(k)));
  endfunction

  logic [31:0] lemma;

  // The result moves on in the cycle after it arrives
  assign lemma[0] = !u_sched__result_done
                    || (u_sched__result_valid[0] && (u_sched__result_valid[1] || !u_sched__corr_reading));

  // Held bursts fill from the oldest entry
  assign lemma[1] = !u_sched__result_valid[1] || u_sched__result_valid[0];

  // At most one token or pending readout for each held burst
  assign lemma[2] = tokens + 4'(pending) <= held;

  // When every held burst has its token, the correlator has stopped reading
  assign lemma[3] = !(tokens + 4'(pending) == held && tokens != 4'd0 && !pending) || not_reading;

  // A pending readout of the only unfinished burst follows the pass step
  assign lemma[4] = !(pending && tokens + 4'd1 == held) || !u_sched__running
                    || (u_sched__pass_last && u_sched__out_limit == u_sched__lags_left[6:0]
                        && u_sched__lags_left < 8'd64 && 9'(u_sched__step) == readout_step);

  // A running burst before its final readout has no token yet
  assign lemma[5] = !before_final || tokens + 4'(pending) + 4'd1 <= held;

  // The readout counter runs five steps behind the pass step, past its end
  assign lemma[6] = !u_sched__out_run || (u_sched__out_lane <= 7'd63 && at_readout(u_sched__out_lane));

  // The readout starts at step 2W + 4
  assign lemma[7] = !u_sched__readout_start
                    || (u_sched__running && 9'(u_sched__step) == 9'(u_sched__two_w) + 9'd4);

  // A pass ends at its last step
  assign lemma[8] = !u_sched__running || u_sched__step <= u_sched__pass_len_m1;

  // The last lag is a valid lag
  assign lemma[9] = (!u_sched__lag_end || u_sched__lag_hit) && (!u_sched__lag_last || u_sched__lag_valid);

  // The final readout belongs to the last pass, and covers its lags
  assign lemma[10] = !(u_sched__out_run && u_sched__out_final && u_sched__running
                       && 9'(u_sched__step) == readout_step)
                     || (u_sched__pass_last && u_sched__out_limit == u_sched__lags_left[6:0]
                         && u_sched__lags_left < 8'd64);

  // The fraction stages run only for a held peak, one stage at a time
  assign lemma[11] = u_peak__frac_busy == (u_peak__frac_go || u_peak__shape_go || u_peak__div_count != 3'd0)
                     && !(u_peak__frac_go && (u_peak__shape_go || u_peak__div_count != 3'd0))
                     && !(u_peak__shape_go && u_peak__div_count != 3'd0);

  // The peak unit's clock runs for every burst it holds
  assign lemma[12] = 4'(u_peak__bursts_open) + 4'(u_sched__burst_start)
                     == peak_tokens + 4'(u_sched__lag_valid & u_sched__lag_last) + 4'(u_sched__lag_end)
                        + 4'(pending) + 4'(started && before_final);
  assign lemma[13] = !(peak_tokens != 4'd0 || u_peak__frac_go || u_peak__shape_go || u_peak__div_count != 3'd0)
                     || u_peak__gate_enable;
  assign lemma[14] = 4'(u_peak__bursts_open) + 4'(u_sched__burst_start) + 4'(u_peak__peak_done)
                     + 4'(u_sched__result_done) <= held;

  // The burst start comes at step 3 of the first pass
  assign lemma[15] = !u_sched__burst_start
                     || (u_sched__running && u_sched__step == 8'd3 && u_sched__lag_base == 8'd0);

  // A readout lane is taken in the cycle after the counter held it
  assign lemma[16] = !u_sched__lag_hit
                     || (u_sched__out_lane >= 7'd1 && u_sched__out_lane <= 7'd64
                         && u_sched__out_lane - 7'd1 <= u_sched__out_limit && at_readout(u_sched__out_lane));
  assign lemma[17] = !u_sched__lag_end
                     || (u_sched__out_final && u_sched__out_lane - 7'd1 == u_sched__out_limit);

  // The lag range of the running burst
  assign lemma[18] = !u_sched__running
                     || (u_sched__lag_base <= u_sched__burst_lags_m1
                         && u_sched__pass_last == (u_sched__lags_left < 8'd64));

  // Lag flags travel with their valid flags
  assign lemma[19] = (!u_peak__s1_last || u_peak__s1_valid) && (!u_peak__s2_last || u_peak__s2_valid)
                     && (!u_peak__s3_last || u_peak__s3_valid) && (!u_peak__c_last || u_peak__c_valid);

  // The search ends in the cycle after the last lag, with no lag behind it
  assign lemma[20] = !u_peak__search_end || !u_peak__c_valid;

  // No lag follows a last lag
  assign lemma[21] = (!u_sched__lag_end || !pending) && (!u_sched__lag_last || !u_sched__lag_hit)
                     && (!u_peak__s1_last || !u_sched__lag_valid) && (!u_peak__s2_last || !u_peak__s1_valid)
                     && (!u_peak__s3_last || !u_peak__s2_valid) && (!u_peak__c_last || !u_peak__s3_valid);

  // At most two bursts are held, correlated or waiting for the resampler
  assign lemma[22] = held + 4'(u_sched__wait_valid[0]) + 4'(u_sched__wait_valid[1]) <= 4'd2
                     && (!u_sched__wait_valid[1] || u_sched__wait_valid[0]);

  // From step 2W + 4 on, the pass's readout has started
  assign lemma[23] = !(u_sched__running && 9'(u_sched__step) == 9'(u_sched__two_w) + 9'd4) || u_sched__readout_start;
  assign lemma[24] = !(u_sched__running && 9'(u_sched__step) >= 9'(u_sched__two_w) + 9'd5)
                     || (u_sched__out_run && 9'(u_sched__step) == readout_step
                         && u_sched__out_final == u_sched__pass_last);

  // The readout limit is a lane
  assign lemma[25] = u_sched__out_limit <= 7'd63;

  assign lemma[31:26] = '1;

  assign holds = &lemma;

endmodule
