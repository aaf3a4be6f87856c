// ======================================================================
// streaming_held_lemmas.sv : lemmas for the proof of streaming_held
// ======================================================================

// The mutant keeps the unique-word unit streaming after a pass's last
// symbol, so that the reference chain carries a valid flag (tainted) from
// then on until the next pass starts, and each lane goes on adding terms
// after its last one. These lemmas show that no such term is ever read:
//
// - the unit streams, untainted, exactly from step 4 to step 2W + 2 of a
//   pass, and while its flag is tainted its symbol counter and symbol
//   tokens rest at their end values;
// - from the step at which a pass's first reference reaches lane j until
//   the readout starts, lane j holds a valid untainted reference, and after
//   its first term an untainted sum;
// - during the readout, every lane in range after the token's, up to the
//   one holding the pass's first reference, does the same (the segment),
//   so the lane at the token holds an untainted sum;
// - a group result is tainted only while it is not selected for a lag in
//   range, and each stage of the peak unit holds a taint only while its
//   valid flag is low;
// - no other register is ever tainted.
//
// Each input is a net of the design (two underscores for a dot), or its
// taint (taint__NET); taint_rest is set while any register not named here
// holds a taint. The scheduler's invariants come from sched_lemmas.sv.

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
  input  logic          u_sched__pass_start,
  input  logic [7:0]    u_sched__pass_groups,
  input  logic [7:0]    u_sched__out_groups,
  input  logic [7:0]    u_sched__group_enable,
  input  logic [7:0]    u_corr__take_lane,
  input  logic [7:0]    u_corr__take_group,
  input  logic [7:0]    u_corr__array_group,
  input  logic [64:0]   u_corr__chain_valid,
  input  logic [64:0]   u_corr__chain_first,
  input  logic          u_uw__streaming,
  input  logic          u_uw__half,
  input  logic [5:0]    u_uw__symbols_left,
  input  logic [7:0]    u_uw__slot,
  input  logic [7:0]    u_uw__chunk,
  input  logic          u_uw__ref_valid,
  input  logic          u_uw__ref_first,
  input  logic          taint__u_uw__streaming,
  input  logic          taint__u_uw__half,
  input  logic [64:0]   taint__u_corr__chain_valid,
  input  logic [1087:0] taint__u_corr__lane_re,
  input  logic [1087:0] taint__u_corr__lane_im,
  input  logic [135:0]  taint__u_corr__group_re,
  input  logic [135:0]  taint__u_corr__group_im,
  input  logic [16:0]   taint__u_corr__res_re,
  input  logic [16:0]   taint__u_corr__res_im,
  input  logic [16:0]   taint__u_peak__part_re_high,
  input  logic [17:0]   taint__u_peak__part_re_cross,
  input  logic [15:0]   taint__u_peak__part_re_low,
  input  logic [16:0]   taint__u_peak__part_im_high,
  input  logic [17:0]   taint__u_peak__part_im_cross,
  input  logic [15:0]   taint__u_peak__part_im_low,
  input  logic [31:0]   taint__u_peak__square_re,
  input  logic [31:0]   taint__u_peak__square_im,
  input  logic [31:0]   taint__u_peak__magnitude,
  input  logic [31:0]   taint__u_peak__c_magnitude,
  input  logic          taint__u_peak__c_detect,
  input  logic          taint_rest,
  output logic          holds
);

  logic       sched_holds;
  logic [8:0] s;
  logic [8:0] w;
  logic       streams;

  btr_sched_lemmas u_sched_lemmas (.holds(sched_holds), .*);

  assign s = 9'(u_sched__step);
  assign w = 9'(u_sched__two_w);

  // Steps 4 to 2W + 2 of a pass: the unit streams the pass's W symbols,
  // two steps each
  assign streams = u_sched__running && s >= 9'd4 && s <= w + 9'd2;

  // Lane groups that hold a lag of the running pass
  logic [7:0] used;
  always_comb begin
    for (int g = 0; g < 8; g++) begin
      used[g] = {2'd0, u_sched__lag_base} + 10'(8 * g) <= {2'd0, u_sched__burst_lags_m1};
    end
  end

  // Chain positions: 0 is the unit's output, p the registers of lane p - 1.
  // A position holds the pass's block when its valid flag is set and
  // untainted; a lane's sum is tainted when any bit of it is.
  logic [64:0] block;
  logic [63:0] sum_tainted;
  logic [63:0] token;
  logic [7:0]  result_tainted;

  assign block = u_corr__chain_valid & ~taint__u_corr__chain_valid;

  always_comb begin
    for (int k = 0; k < 64; k++) begin
      sum_tainted[k] = |taint__u_corr__lane_re[17*k +: 17] || |taint__u_corr__lane_im[17*k +: 17];
      token[k]       = u_corr__take_lane[k % 8] && u_corr__take_group[k / 8];
    end
    for (int g = 0; g < 8; g++) begin
      result_tainted[g] = |taint__u_corr__group_re[17*g +: 17] || |taint__u_corr__group_im[17*g +: 17];
    end
  end

  // The segment: the lanes after the token's up to the first one holding a
  // pass's first reference, that one included
  logic [63:0] segment;
  always_comb begin
    segment[0] = 1'b0;
    for (int j = 1; j < 64; j++) begin
      segment[j] = token[j - 1] || (segment[j - 1] && !u_corr__chain_first[j]);
    end
  end

  logic [15:0] lemma;
  logic [7:0]  out_used;
  logic [63:0] before_readout;
  logic [63:0] in_segment;
  logic [63:0] at_token;

  assign lemma[0] = sched_holds;

  // The scheduler: pass start at step 3, group enables and the readout's
  // groups and token
  assign lemma[1] = u_sched__pass_start == (u_sched__running && s == 9'd3)
                    && (!(u_sched__running && s != 9'd0) || (u_sched__pass_groups & ~u_sched__group_enable) == '0)
                    && (!u_sched__running || u_sched__pass_groups == used);
  always_comb begin
    for (int g = 0; g < 8; g++) begin
      out_used[g] = 7'(8 * g) <= u_sched__out_limit;
    end
  end
  assign lemma[2] = !u_sched__out_run || u_sched__out_groups == out_used;
  assign lemma[3] = !u_sched__out_run || (u_sched__out_groups & ~u_sched__group_enable) == '0;
  assign lemma[4] = u_sched__out_run
                    ? (u_corr__take_lane == 8'd1 << u_sched__out_lane[2:0]
                       && u_corr__take_group == 8'd1 << u_sched__out_lane[5:3])
                    : (u_corr__take_lane == '0 && u_corr__take_group == '0);

  // The unit streams, untainted, exactly at steps 4 to 2W + 2, with its
  // half-symbol flag and symbol count following the step
  assign lemma[5] = (u_uw__streaming && !taint__u_uw__streaming) == streams
                    && (!streams || (u_uw__half == !s[0] && !taint__u_uw__half
                                     && 9'(u_uw__symbols_left) == (w + 9'd2 - s) >> 1));
  // Its valid flag is untainted and set at steps 4 to 2W + 3, its first
  // flag at step 4
  assign lemma[6] = (u_uw__ref_valid && !taint__u_corr__chain_valid[0])
                    == (u_sched__running && s >= 9'd4 && s <= w + 9'd3)
                    && u_uw__ref_first == (u_sched__running && s == 9'd4);
  // A tainted stream rests at its end values
  assign lemma[7] = !taint__u_uw__streaming
                    || (u_uw__symbols_left == 6'd0 && u_uw__slot == 8'd1 && u_uw__chunk == 8'd1);
  assign lemma[8] = !taint__u_uw__half || taint__u_uw__streaming;

  // Lane j from its first reference, at step j + 5, to the readout's start
  always_comb begin
    for (int j = 0; j < 64; j++) begin
      before_readout[j] = !(u_sched__running && s >= 9'(j + 5) && s <= w + 9'd4 && used[j / 8])
                          || (block[j + 1] && u_corr__chain_first[j + 1] == (s == 9'(j + 5))
                              && (s == 9'(j + 5) || !sum_tainted[j]));
    end
  end
  assign lemma[9] = &before_readout;

  // During the readout, the segment
  always_comb begin
    for (int j = 0; j < 64; j++) begin
      in_segment[j] = !(segment[j] && 7'(j) <= u_sched__out_limit)
                      || (block[j + 1] && (!sum_tainted[j] || u_corr__chain_first[j + 1]));
      at_token[j]   = !(token[j] && 7'(j) <= u_sched__out_limit) || !sum_tainted[j];
    end
  end
  assign lemma[10] = &in_segment;
  assign lemma[11] = &at_token;

  // A tainted group result is never selected for a lag in range
  assign lemma[12] = (u_corr__array_group & result_tainted) == '0 || !u_sched__lag_hit;

  // The peak unit, one stage each
  assign lemma[13] = ((taint__u_corr__res_re == '0 && taint__u_corr__res_im == '0) || !u_sched__lag_valid)
                     && ((taint__u_peak__part_re_high == '0 && taint__u_peak__part_re_cross == '0
                          && taint__u_peak__part_re_low == '0 && taint__u_peak__part_im_high == '0
                          && taint__u_peak__part_im_cross == '0 && taint__u_peak__part_im_low == '0)
                         || !u_peak__s1_valid);
  assign lemma[14] = ((taint__u_peak__square_re == '0 && taint__u_peak__square_im == '0) || !u_peak__s2_valid)
                     && (taint__u_peak__magnitude == '0 || !u_peak__s3_valid)
                     && ((taint__u_peak__c_magnitude == '0 && !taint__u_peak__c_detect) || !u_peak__c_valid);

  // Nothing else is tainted
  assign lemma[15] = !taint_rest;

  assign holds = &lemma;

endmodule
