// ======================================================================
// result_done_pulse_lemmas.sv : lemmas for the proof of result_done_pulse
// ======================================================================

// The mutant clears the scheduler's result flag in the cycle after the peak
// result instead of when the result moves on. It changes nothing if the
// result always moves on in that cycle, which the first of the scheduler's
// invariants states (sched_lemmas.sv). With it the choice never taints a
// register, which the last lemma states.
//
// Each input is a net of the design (two underscores for a dot);
// taint_any is set while any register holds a taint.

module btr_lemmas (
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
  input  logic       taint_any,
  input  logic       u_peak__gate_enable,
  output logic       holds
);

  logic sched_holds;

  btr_sched_lemmas u_sched_lemmas (.holds(sched_holds), .*);

  assign holds = sched_holds && !taint_any;

endmodule
