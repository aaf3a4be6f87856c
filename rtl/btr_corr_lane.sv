// ======================================================================
// btr_corr_lane.sv : correlator lane with shifted reference
// ======================================================================

module btr_corr_lane (
  input  logic               clk,
  input  logic               rst_n,
  input  logic signed [8:0]  sample_sum,
  input  logic signed [8:0]  sample_diff,
  input  logic [1:0]         ref_sym_in,
  input  logic               ref_valid_in,
  input  logic               ref_first_in,
  output logic [1:0]         ref_sym,
  output logic               ref_valid,
  output logic               ref_first,
  output logic signed [16:0] acc_re,
  output logic signed [16:0] acc_im
);

  logic               same_sign;
  logic               re_negate;
  logic               im_negate;
  logic signed [8:0]  re_pick;
  logic signed [8:0]  im_pick;
  logic [8:0]         re_addend;
  logic [8:0]         im_addend;
  logic               re_sign;
  logic               im_sign;
  logic signed [16:0] re_base;
  logic signed [16:0] im_base;
  logic               re_carry;
  logic               im_carry;
  logic [9:0]         re_low;
  logic [9:0]         im_low;
  logic [7:0]         re_step;
  logic [7:0]         im_step;

  // Reference shift register
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ref_sym   <= 2'b00;
      ref_valid <= 1'b0;
      ref_first <= 1'b0;
    end else begin
      ref_sym   <= ref_sym_in;
      ref_valid <= ref_valid_in;
      ref_first <= ref_first_in;
    end
  end

  // Term selection
  // With rI and rQ of +1 or -1, Re = rI xI + rQ xQ and Im = rI xQ - rQ xI
  // reduce to plus or minus (xI + xQ) or (xI - xQ).
  assign same_sign = ref_sym[1] ~^ ref_sym[0];
  assign re_pick   = same_sign ? sample_sum : sample_diff;
  assign im_pick   = same_sign ? sample_diff : sample_sum;
  assign re_negate = ref_sym[1];
  assign im_negate = ~ref_sym[0];

  // Negation as inversion plus carry into the accumulator adder
  assign re_addend = ref_valid ? (re_pick ^ {9{re_negate}}) : 9'd0;
  assign im_addend = ref_valid ? (im_pick ^ {9{im_negate}}) : 9'd0;
  assign re_sign   = re_addend[8];
  assign im_sign   = im_addend[8];
  assign re_carry  = ref_valid & re_negate;
  assign im_carry  = ref_valid & im_negate;

  // Accumulator, loaded by the first term
  assign re_base = ref_first ? 17'sd0 : acc_re;
  assign im_base = ref_first ? 17'sd0 : acc_im;

  // Only the low nine bits see the term; above them the addend is its sign,
  // so the upper bits just step by -1, 0 or +1, which is smaller and faster
  // than a 17-bit adder.
  assign re_low  = {1'b0, re_base[8:0]} + {1'b0, re_addend} + {9'd0, re_carry};
  assign im_low  = {1'b0, im_base[8:0]} + {1'b0, im_addend} + {9'd0, im_carry};
  assign re_step = {{7{re_sign & ~re_low[9]}}, re_sign ^ re_low[9]};
  assign im_step = {{7{im_sign & ~im_low[9]}}, im_sign ^ im_low[9]};

  always_ff @(posedge clk) begin
    acc_re <= {re_base[16:9] + re_step, re_low[8:0]};
    acc_im <= {im_base[16:9] + im_step, im_low[8:0]};
  end

  // ------------------------------------------------------------------
  // Assertions
  // ------------------------------------------------------------------
  // Every edge with a valid reference adds the sample that the group
  // register held before it, checked against x * conj(r) written out.
  logic signed [9:0]  check_i;
  logic signed [9:0]  check_q;
  logic signed [16:0] check_re;
  logic signed [16:0] check_im;

  assign check_i  = (10'(sample_sum) + 10'(sample_diff)) >>> 1;
  assign check_q  = (10'(sample_sum) - 10'(sample_diff)) >>> 1;
  assign check_re = (ref_sym[1] ? -17'(check_i) : 17'(check_i)) + (ref_sym[0] ? -17'(check_q) : 17'(check_q));
  assign check_im = (ref_sym[1] ? -17'(check_q) : 17'(check_q)) - (ref_sym[0] ? -17'(check_i) : 17'(check_i));

  a_accumulate: assert property (@(posedge clk) disable iff (!rst_n)
    ref_valid |=> acc_re === $past(re_base + check_re) && acc_im === $past(im_base + check_im));

endmodule
