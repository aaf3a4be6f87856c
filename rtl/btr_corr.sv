// ======================================================================
// btr_corr.sv : correlator lane array and result readout
// ======================================================================

module btr_corr #(
  parameter int LANES = 64
) (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               scan_en,
  input  logic [LANES/8-1:0] group_enable,
  input  logic               readout_start,
  input  logic               corr_read,
  input  logic [31:0]        bank_word,
  input  logic [1:0]         ref_sym,
  input  logic               ref_valid,
  input  logic               ref_first,
  output logic [16:0]        res_re,
  output logic [16:0]        res_im
);

  localparam int GROUPS = LANES / 8;

  // ------------------------------------------------------------------
  // Sample broadcast
  // ------------------------------------------------------------------
  // Samples travel as xI + xQ and xI - xQ, from which every lane term is made
  logic                            word_valid;
  logic signed [7:0]               first_i;
  logic signed [7:0]               first_q;
  logic signed [7:0]               second_i;
  logic signed [7:0]               second_q;
  logic signed [8:0]               first_sum;
  logic signed [8:0]               first_diff;
  logic signed [8:0]               odd_sum;
  logic signed [8:0]               odd_diff;
  logic signed [8:0]               broadcast_sum;
  logic signed [8:0]               broadcast_diff;

  assign first_i  = bank_word[31:24];
  assign first_q  = bank_word[23:16];
  assign second_i = bank_word[15:8];
  assign second_q = bank_word[7:0];

  assign first_sum  = 9'(first_i) + 9'(first_q);
  assign first_diff = 9'(first_i) - 9'(first_q);

  // Word on the bank select one cycle after its read edge
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      word_valid <= 1'b0;
    end else begin
      word_valid <= corr_read;
    end
  end

  // Odd-half register
  always_ff @(posedge clk) begin
    odd_sum  <= 9'(second_i) + 9'(second_q);
    odd_diff <= 9'(second_i) - 9'(second_q);
  end

  assign broadcast_sum  = word_valid ? first_sum : odd_sum;
  assign broadcast_diff = word_valid ? first_diff : odd_diff;

  // ------------------------------------------------------------------
  // Readout tokens
  // ------------------------------------------------------------------
  logic [7:0]        take_lane;
  logic [GROUPS-1:0] take_group;
  logic [GROUPS-1:0] array_group;

  // One lane a cycle in lag order, starting with lane 0 of group 0
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      take_lane   <= 8'd0;
      take_group  <= '0;
      array_group <= '0;
    end else begin
      array_group <= take_group;
      if (readout_start) begin
        take_lane  <= 8'd1;
        take_group <= GROUPS'(1);
      end else begin
        take_lane <= {take_lane[6:0], take_lane[7] & ~take_group[GROUPS-1]};
        if (take_lane[7]) begin
          take_group <= take_group << 1;
        end
      end
    end
  end

  // ------------------------------------------------------------------
  // Lane groups
  // ------------------------------------------------------------------
  logic [LANES:0][1:0]      chain_sym;
  logic [LANES:0]           chain_valid;
  logic [LANES:0]           chain_first;
  logic [LANES-1:0][16:0]   lane_re;
  logic [LANES-1:0][16:0]   lane_im;
  logic [GROUPS-1:0][16:0]  group_re;
  logic [GROUPS-1:0][16:0]  group_im;
  logic [GROUPS-1:0][8:0]   group_sum;
  logic [GROUPS-1:0][8:0]   group_diff;

  assign chain_sym[0]   = ref_sym;
  assign chain_valid[0] = ref_valid;
  assign chain_first[0] = ref_first;

  for (genvar g = 0; g < GROUPS; g++) begin : g_group
    logic        group_clk;
    logic [8:0]  sample_sum;
    logic [8:0]  sample_diff;
    logic [16:0] pick_re;
    logic [16:0] pick_im;
    logic [16:0] result_re;
    logic [16:0] result_im;

    btr_clock_gate u_gate (
      .clk         (clk),
      .enable      (group_enable[g]),
      .test_enable (scan_en),
      .gclk        (group_clk)
    );

    // Group sample register
    always_ff @(posedge group_clk) begin
      sample_sum  <= broadcast_sum;
      sample_diff <= broadcast_diff;
    end

    assign group_sum[g]  = sample_sum;
    assign group_diff[g] = sample_diff;

    for (genvar l = 0; l < 8; l++) begin : g_lane
      btr_corr_lane u_lane (
        .clk          (group_clk),
        .rst_n        (rst_n),
        .sample_sum   (sample_sum),
        .sample_diff  (sample_diff),
        .ref_sym_in   (chain_sym[8*g+l]),
        .ref_valid_in (chain_valid[8*g+l]),
        .ref_first_in (chain_first[8*g+l]),
        .ref_sym      (chain_sym[8*g+l+1]),
        .ref_valid    (chain_valid[8*g+l+1]),
        .ref_first    (chain_first[8*g+l+1]),
        .acc_re       (lane_re[8*g+l]),
        .acc_im       (lane_im[8*g+l])
      );
    end

    // Group select, AND-OR on the lane token
    always_comb begin
      pick_re = 17'd0;
      pick_im = 17'd0;
      for (int l = 0; l < 8; l++) begin
        pick_re = pick_re | ({17{take_lane[l]}} & lane_re[8*g+l]);
        pick_im = pick_im | ({17{take_lane[l]}} & lane_im[8*g+l]);
      end
    end

    always_ff @(posedge group_clk) begin
      result_re <= pick_re;
      result_im <= pick_im;
    end

    assign group_re[g] = result_re;
    assign group_im[g] = result_im;
  end

  // ------------------------------------------------------------------
  // Array select into the peak unit
  // ------------------------------------------------------------------
  logic [16:0] array_re;
  logic [16:0] array_im;

  always_comb begin
    array_re = 17'd0;
    array_im = 17'd0;
    for (int g = 0; g < GROUPS; g++) begin
      array_re = array_re | ({17{array_group[g]}} & group_re[g]);
      array_im = array_im | ({17{array_group[g]}} & group_im[g]);
    end
  end

  always_ff @(posedge clk) begin
    res_re <= array_re;
    res_im <= array_im;
  end

  // ------------------------------------------------------------------
  // Assertions
  // ------------------------------------------------------------------
  logic [GROUPS-1:0]   group_ran;
  logic [LANES-1:0]    lane_taken;

  always_comb begin
    for (int k = 0; k < LANES; k++) begin
      lane_taken[k] = take_lane[k % 8] & take_group[k / 8];
    end
  end

  // Group clock enabled for the edge that opened this cycle
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      group_ran <= '0;
    end else begin
      group_ran <= group_enable;
    end
  end

  // A word read at edge 0 is in the group registers at edge 2 (first
  // sample) and edge 3 (second sample); the lanes add each sample at the
  // following edge (a_accumulate in the lane).
  for (genvar g = 0; g < GROUPS; g++) begin : g_check
    a_broadcast_latency: assert property (@(posedge clk) disable iff (!rst_n)
      $past(corr_read, 2) && group_ran[g] |->
        group_sum[g] === $past(9'($signed(bank_word[31:24])) + 9'($signed(bank_word[23:16])))
        && group_diff[g] === $past(9'($signed(bank_word[31:24])) - 9'($signed(bank_word[23:16]))));

    a_broadcast_second: assert property (@(posedge clk) disable iff (!rst_n)
      $past(corr_read, 3) && group_ran[g] |->
        group_sum[g] === $past(9'($signed(bank_word[15:8])) + 9'($signed(bank_word[7:0])), 2)
        && group_diff[g] === $past(9'($signed(bank_word[15:8])) - 9'($signed(bank_word[7:0])), 2));
  end

  // The first reference term of a pass meets the first sample of its first
  // word, so lane k of the pass ends its 2W terms at edge 2W + k + 2.
  a_reference_alignment: assert property (@(posedge clk) disable iff (!rst_n)
    chain_first[1] && group_ran[0] |-> $past(corr_read, 2));

  // Lane k is taken in the cycle after its last term, so its result enters
  // the group register at edge 2W + k + 3 after the pass's first read.
  for (genvar k = 0; k < LANES; k++) begin : g_readout
    a_readout_cycle: assert property (@(posedge clk) disable iff (!rst_n)
      $past(chain_valid[k+1]) && !chain_valid[k+1] |-> lane_taken[k]);
  end

  a_take_onehot: assert property (@(posedge clk) disable iff (!rst_n) $onehot0(lane_taken));

endmodule
