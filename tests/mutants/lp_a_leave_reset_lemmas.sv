// ======================================================================
// lp_a_leave_reset_lemmas.sv : lemmas for a_leave_reset on btr_lp
// ======================================================================

// The lemmas of a_leave_reset_lemmas.sv, for the clock-gated peak unit.
// The stale leaving-word flag also holds the unit gate's enable, but only
// while the window is shut or a read flag holds the gate open anyway. The
// product and weighted-energy stages load only on their stale flags, which
// the spurious energy steps taint at steps 6 to 8, and the pass's first
// leaving word sets the product's flag again at step 2W + 8. The proof
// takes three-step induction, which needs neither the released lemmas on
// the read request, the pass start and the w_leave and b_leave flags, nor
// one on the weighted-energy flag.
//
// Each input is a net of the design (two underscores for a dot), or its
// taint (taint__NET); taint_rest is set while any register not named here
// holds a taint, and proof_start in the first cycle, when the flag takes its
// free start value.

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
  input  logic       u_peak__gate_enable,
  input  logic       u_sched__crd_en,
  input  logic       u_bufbank__core_issue,
  input  logic       u_bufbank__core_issue_leave,
  input  logic       u_bufbank__corr_read,
  input  logic       u_bufbank__leave_read,
  input  logic       u_peak__leave_seen,
  input  logic       u_peak__w_leave,
  input  logic       u_peak__a_leave,
  input  logic       u_peak__a_leave_first,
  input  logic [2:0] u_peak__drain,
  input  logic       u_peak__rst_n,
  input  logic        taint__u_peak__a_leave,
  input  logic        taint__u_peak__b_leave,
  input  logic        taint__u_peak__delta_first,
  input  logic        taint__u_peak__delta_second,
  input  logic [16:0] taint__u_peak__delta0,
  input  logic [16:0] taint__u_peak__delta1,
  input  logic [22:0] taint__u_peak__energy,
  input  logic [26:0] taint__u_peak__product_low,
  input  logic [25:0] taint__u_peak__product_high,
  input  logic        taint__u_peak__s2_energy_ok,
  input  logic        taint__u_peak__s3_energy_ok,
  input  logic [37:0] taint__u_peak__weighted_energy,
  input  logic        taint__u_peak__c_detect,
  input  logic        u_peak__product_stale,
  input  logic        taint__u_peak__product_stale,
  input  logic        taint__u_peak__weighted_stale,
  input  logic        taint_rest,
  input  logic        proof_start,
  output logic       holds
);

  logic       sched_holds;
  logic [8:0] s;
  logic [8:0] w;
  logic       no_reads;
  logic       no_lags;
  logic       peak_empty;
  logic       idle;
  logic       first;
  logic       resetting;
  logic       fresh = 1'b1;

  btr_sched_lemmas u_sched_lemmas (.holds(sched_holds), .*);

  assign s = 9'(u_sched__step);
  assign w = 9'(u_sched__two_w);

  // Reads: a step's read reaches the peak unit three steps later
  function automatic logic reads(input logic [8:0] t);
    reads = t <= 9'(u_sched__read_last) && (!t[0] || t > w);
  endfunction

  // After a reset: no read in flight but of the running pass, no lag
  // anywhere, no result in the peak unit's later stages, and its clock open
  // for the running burst alone
  assign no_reads   = (!u_sched__crd_en || (u_sched__running && s >= 9'd1))
                      && (!u_bufbank__core_issue || (u_sched__running && s >= 9'd2))
                      && (!(u_bufbank__corr_read || u_bufbank__leave_read) || (u_sched__running && s >= 9'd3));
  assign no_lags    = !u_sched__out_run && !u_sched__lag_hit && !u_sched__lag_valid
                      && !u_peak__s1_valid && !u_peak__s2_valid && !u_peak__s3_valid && !u_peak__c_valid;
  assign peak_empty = !u_peak__search_end && !u_peak__hold_valid && !u_peak__frac_busy
                      && !u_peak__peak_done;
  assign idle       = fresh && !u_sched__running && no_lags && no_reads && peak_empty
                      && u_peak__bursts_open == 2'd0 && u_peak__drain == 3'd0;

  // The first pass of the first burst after a reset, up to the step at
  // which its lane 0 has passed the energy's stage: its own lags only, at
  // the steps the readout gives them
  assign first = fresh && u_sched__running && u_sched__lag_base == 8'd0 && s <= w + 9'd11 && no_reads && peak_empty
                 && u_peak__bursts_open == (s >= 9'd4 ? 2'd1 : 2'd0) && (s >= 9'd4 || u_peak__drain == 3'd0)
                 && (!u_sched__out_run || s >= w + 9'd5) && (!u_sched__lag_hit || s >= w + 9'd6)
                 && (!u_sched__lag_valid || s >= w + 9'd7) && (!u_peak__s1_valid || s >= w + 9'd8)
                 && (!u_peak__s2_valid || s >= w + 9'd9) && (!u_peak__s3_valid || s >= w + 9'd10)
                 && (!u_peak__c_valid || s >= w + 9'd11);

  assign resetting = !u_peak__rst_n;

  // Set by a reset (and at the start, which is a reset state), held while
  // idle and through the first pass's window, cleared after it
  always_ff @(posedge core_clk) begin
    fresh <= resetting || (fresh && (!u_sched__running || (u_sched__lag_base == 8'd0 && s < w + 9'd11)));
  end

  // A taint held while idle, or until a given step of that first pass
  function automatic logic early(input logic [8:0] upper);
    early = idle || (first && s <= upper);
  endfunction

  logic [17:0] lemma;

  assign lemma[0] = sched_holds;

  // The read pipeline from the scheduler through the buffers
  assign lemma[1] = !(u_sched__running && s >= 9'd2)
                    || (u_bufbank__core_issue == reads(s - 9'd2) && u_bufbank__core_issue_leave == s[0]);
  assign lemma[2] = !(u_sched__running && s >= 9'd3)
                    || (u_bufbank__leave_read == (reads(s - 9'd3) && !s[0])
                        && u_bufbank__corr_read == (reads(s - 9'd3) && s[0]));
  // After a reset the block is idle, or in that first pass
  assign lemma[3] = !fresh || resetting || idle || first;

  // The leaving-word flags of that first pass: none before its first
  // leaving word, which comes at step 2W + 4, reaches a_leave at 2W + 6
  // and loads the energy at 2W + 7
  assign lemma[4] = !(first && s >= 9'd4 && s <= w + 9'd4) || !u_peak__leave_seen;
  assign lemma[5] = !(first && s >= 9'd6 && s <= w + 9'd6)
                    || (u_peak__a_leave == (s == w + 9'd6) && (s != w + 9'd6 || u_peak__a_leave_first));

  // The flag is tainted only during a reset, or while the peak clock is
  // shut after it, before the first burst's start at step 3
  assign lemma[6] = (!taint__u_peak__a_leave && !proof_start) || resetting
                    || ((idle || (first && s <= 9'd3)) && !u_peak__w_leave);

  // The spurious leaving word and the two energy steps it makes, unless a
  // reset clears them
  assign lemma[7] = !taint__u_peak__b_leave || resetting || (first && s == 9'd4);
  assign lemma[8] = !taint__u_peak__delta_first || resetting || (first && s == 9'd5);
  assign lemma[9] = !taint__u_peak__delta_second || resetting || (first && s == 9'd6);

  // Registers without a reset keep their taint through a reset, until the
  // first pass after it loads them afresh
  assign lemma[10] = (taint__u_peak__delta0 == '0 && taint__u_peak__delta1 == '0) || early(w + 9'd7);

  // The energy until the pass's first leaving word loads it afresh
  assign lemma[11] = taint__u_peak__energy == '0 || early(w + 9'd7);

  // What is made from the energy, one stage each
  assign lemma[12] = (taint__u_peak__product_low == '0 && taint__u_peak__product_high == '0
                      && !taint__u_peak__s2_energy_ok)
                     || early(w + 9'd8);
  assign lemma[13] = (taint__u_peak__weighted_energy == '0 && !taint__u_peak__s3_energy_ok) || early(w + 9'd9);
  assign lemma[14] = !taint__u_peak__c_detect || early(w + 9'd10);

  // The stale flags of the product and weighted-energy stages, tainted by
  // the spurious energy steps only, and the product's set by the pass's
  // first leaving word
  assign lemma[15] = (!taint__u_peak__product_stale || early(w + 9'd7))
                     && (!taint__u_peak__weighted_stale || early(w + 9'd8));
  assign lemma[16] = !(first && s == w + 9'd8) || (u_peak__product_stale && !taint__u_peak__product_stale);

  // Nothing else is tainted
  assign lemma[17] = !taint_rest;

  assign holds = &lemma;

endmodule
