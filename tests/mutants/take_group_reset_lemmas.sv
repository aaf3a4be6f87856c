// ======================================================================
// take_group_reset_lemmas.sv : lemmas for the proof of take_group_reset
// ======================================================================

// Without its reset, the correlator's group token keeps a group after a
// reset, and that group's last result passes into the peak unit through
// array_group and res_re/res_im. These lemmas follow that taint: the
// token is tainted only before the first readout after the reset, and each
// stage behind it only while no lag is at or ahead of that stage, so that
// the peak unit never takes a tainted sample as a lag. No other register
// is ever tainted.
//
// Each input is a net of the design (two underscores for a dot), or its
// taint (taint__NET); taint_rest is set while any register not named here
// holds a taint, and proof_start in the first cycle, when the token takes
// its free start value. The proof shows that all lemmas hold in every cycle.

module btr_lemmas (
  input  logic        core_clk,
  input  logic [7:0]  u_corr__take_lane,
  input  logic        u_sched__out_run,
  input  logic        u_sched__lag_hit,
  input  logic        u_sched__lag_valid,
  input  logic        u_peak__s1_valid,
  input  logic        u_peak__s2_valid,
  input  logic        u_peak__s3_valid,
  input  logic        u_peak__c_valid,
  input  logic [7:0]  taint__u_corr__take_group,
  input  logic [7:0]  taint__u_corr__array_group,
  input  logic [16:0] taint__u_corr__res_re,
  input  logic [16:0] taint__u_corr__res_im,
  input  logic [16:0] taint__u_peak__part_re_high,
  input  logic [17:0] taint__u_peak__part_re_cross,
  input  logic [15:0] taint__u_peak__part_re_low,
  input  logic [16:0] taint__u_peak__part_im_high,
  input  logic [17:0] taint__u_peak__part_im_cross,
  input  logic [15:0] taint__u_peak__part_im_low,
  input  logic [31:0] taint__u_peak__square_re,
  input  logic [31:0] taint__u_peak__square_im,
  input  logic [31:0] taint__u_peak__magnitude,
  input  logic [31:0] taint__u_peak__c_magnitude,
  input  logic        taint__u_peak__c_detect,
  input  logic        taint_rest,
  input  logic        proof_start,
  output logic        holds
);

  logic no_stage_valid;
  logic [7:0] lemma;

  assign no_stage_valid = !u_peak__s1_valid && !u_peak__s2_valid && !u_peak__s3_valid && !u_peak__c_valid;

  // The token is tainted only before the readout starts
  assign lemma[0] = (taint__u_corr__take_group == '0 && !proof_start)
                    || (u_corr__take_lane == 8'd0 && !u_sched__out_run && !u_sched__lag_hit
                        && !u_sched__lag_valid && no_stage_valid);

  // The group select one cycle later
  assign lemma[1] = taint__u_corr__array_group == '0 || (!u_sched__lag_hit && !u_sched__lag_valid && no_stage_valid);

  // The lane result into the peak unit
  assign lemma[2] = (taint__u_corr__res_re == '0 && taint__u_corr__res_im == '0)
                    || (!u_sched__lag_valid && no_stage_valid);

  // The squares, the magnitude and the compare, each ahead of any lag
  assign lemma[3] = (taint__u_peak__part_re_high == '0 && taint__u_peak__part_re_cross == '0
                     && taint__u_peak__part_re_low == '0 && taint__u_peak__part_im_high == '0
                     && taint__u_peak__part_im_cross == '0 && taint__u_peak__part_im_low == '0)
                    || no_stage_valid;
  assign lemma[4] = (taint__u_peak__square_re == '0 && taint__u_peak__square_im == '0)
                    || (!u_peak__s2_valid && !u_peak__s3_valid && !u_peak__c_valid);
  assign lemma[5] = taint__u_peak__magnitude == '0 || (!u_peak__s3_valid && !u_peak__c_valid);
  assign lemma[6] = (taint__u_peak__c_magnitude == '0 && !taint__u_peak__c_detect) || !u_peak__c_valid;

  // Nothing else is tainted
  assign lemma[7] = !taint_rest;

  assign holds = &lemma;

endmodule
