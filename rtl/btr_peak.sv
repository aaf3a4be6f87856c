// ======================================================================
// btr_peak.sv : magnitude, energy, detection and peak interpolation
// ======================================================================

module btr_peak (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  // Configuration
  input  logic [31:0] thresh,
  input  logic [23:0] emin,

  // Burst and pass control
  input  logic        burst_start,
  input  logic [3:0]  burst_carrier,
  input  logic [5:0]  burst_uwlen_m1,
  input  logic        pass_start,

  // Buffered samples
  input  logic        corr_read,
  input  logic        leave_read,
  input  logic [31:0] bank_word,

  // Lane results
  input  logic [16:0] res_re,
  input  logic [16:0] res_im,
  input  logic        lag_valid,
  input  logic        lag_last,

  // Burst result
  output logic        peak_done,
  output logic        peak_detected,
  output logic [13:0] peak_epoch
);

  // ------------------------------------------------------------------
  // Clock gate
  // ------------------------------------------------------------------
  logic [1:0] bursts_open;
  logic [2:0] drain;
  logic       gate_enable;
  logic       peak_clk;
  logic       finish;

  // Open from a burst's first pass until its result leaves. A short lag
  // range finishes before the pass has read all its words, so the gate
  // also stays open until the energy stages have drained.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bursts_open <= 2'd0;
      drain       <= 3'd0;
      peak_done   <= 1'b0;
    end else begin
      bursts_open <= bursts_open + 2'(burst_start) - 2'(finish);
      if (corr_read || leave_read) begin
        drain <= 3'd6;
      end else if (drain != 3'd0) begin
        drain <= drain - 3'd1;
      end
      peak_done <= finish;
    end
  end

  assign gate_enable = burst_start | (bursts_open != 2'd0) | (drain != 3'd0);

  // Registers behind the gate reset to zero: the gate is shut during reset,
  // and a two-state simulation without a reset edge keeps their start value.
  btr_clock_gate u_gate (
    .clk         (clk),
    .enable      (gate_enable),
    .test_enable (scan_en),
    .gclk        (peak_clk)
  );

  // ------------------------------------------------------------------
  // Threshold product T * 2W of the burst
  // ------------------------------------------------------------------
  logic [7:0]  threshold;
  logic [14:0] tw_front;
  logic [14:0] tw_back;

  always_comb begin
    threshold = 8'd0;
    for (int c = 0; c < 4; c++) begin
      threshold = threshold | ({8{burst_carrier[c]}} & thresh[8*c +: 8]);
    end
  end

  always_ff @(posedge peak_clk) begin
    if (burst_start) begin
      tw_front <= 15'(threshold * {7'(burst_uwlen_m1) + 7'd1, 1'b0});
    end
  end

  // ------------------------------------------------------------------
  // Word flags, in the cycle of the read edge
  // ------------------------------------------------------------------
  logic [5:0] init_left;
  logic       leave_seen;
  logic       word_init;

  // The first W words of a pass give the energy of its lag 0
  assign word_init = pass_start | (init_left != 6'd0);

  always_ff @(posedge peak_clk or negedge rst_n) begin
    if (!rst_n) begin
      init_left  <= 6'd0;
      leave_seen <= 1'b0;
    end else begin
      if (pass_start) begin
        init_left <= burst_uwlen_m1;
      end else if (corr_read && init_left != 6'd0) begin
        init_left <= init_left - 6'd1;
      end
      if (pass_start) begin
        leave_seen <= 1'b0;
      end else if (leave_read) begin
        leave_seen <= 1'b1;
      end
    end
  end

  // ------------------------------------------------------------------
  // Sample powers
  // ------------------------------------------------------------------
  logic        w_enter;
  logic        w_leave;
  logic        w_first;
  logic        w_init;
  logic        w_leave_first;
  logic        a_enter;
  logic        a_leave;
  logic        a_first;
  logic        a_init;
  logic        a_leave_first;
  logic        b_enter;
  logic        b_leave;
  logic        b_first;
  logic        b_init;
  logic        b_leave_first;
  logic [31:0] a_word;
  logic [15:0] power0;
  logic [15:0] power1;

  always_ff @(posedge peak_clk or negedge rst_n) begin
    if (!rst_n) begin
      w_enter       <= 1'b0;
      w_leave       <= 1'b0;
      w_first       <= 1'b0;
      w_init        <= 1'b0;
      w_leave_first <= 1'b0;
      a_enter       <= 1'b0;
      a_leave       <= 1'b0;
      a_first       <= 1'b0;
      a_init        <= 1'b0;
      a_leave_first <= 1'b0;
      b_enter       <= 1'b0;
      b_leave       <= 1'b0;
      b_first       <= 1'b0;
      b_init        <= 1'b0;
      b_leave_first <= 1'b0;
    end else begin
      w_enter       <= corr_read;
      w_leave       <= leave_read;
      w_first       <= pass_start;
      w_init        <= corr_read & word_init;
      w_leave_first <= leave_read & ~leave_seen;
      a_enter       <= w_enter;
      a_leave       <= w_leave;
      a_first       <= w_first;
      a_init        <= w_init;
      a_leave_first <= w_leave_first;
      b_enter       <= a_enter;
      b_leave       <= a_leave;
      b_first       <= a_first;
      b_init        <= a_init;
      b_leave_first <= a_leave_first;
    end
  end

  // Input register ahead of the squarers, the bank select is far away
  always_ff @(posedge peak_clk) begin
    a_word <= bank_word;
  end

  always_ff @(posedge peak_clk) begin
    power0 <= 16'($signed(a_word[31:24]) * $signed(a_word[31:24])) + 16'($signed(a_word[23:16]) * $signed(a_word[23:16]));
    power1 <= 16'($signed(a_word[15:8]) * $signed(a_word[15:8])) + 16'($signed(a_word[7:0]) * $signed(a_word[7:0]));
  end

  // ------------------------------------------------------------------
  // Running window energy
  // ------------------------------------------------------------------
  logic [15:0]        enter0;
  logic [15:0]        enter1;
  logic signed [16:0] delta0;
  logic signed [16:0] delta1;
  logic               delta_first;
  logic               delta_second;
  logic [22:0]        energy_init;
  logic [22:0]        energy;

  // Entering pair, held for its leaving pair one cycle later
  always_ff @(posedge peak_clk) begin
    if (b_enter) begin
      enter0 <= power0;
      enter1 <= power1;
    end
    if (b_enter && b_init) begin
      energy_init <= (b_first ? 23'd0 : energy_init) + 23'(power0) + 23'(power1);
    end
    if (b_leave) begin
      delta0 <= 17'(enter0) - 17'(power0);
      delta1 <= 17'(enter1) - 17'(power1);
    end
  end

  always_ff @(posedge peak_clk or negedge rst_n) begin
    if (!rst_n) begin
      delta_first  <= 1'b0;
      delta_second <= 1'b0;
    end else begin
      delta_first  <= b_leave;
      delta_second <= delta_first;
    end
  end

  // Lag j of a pass has its energy here 2W + j + 5 cycles after the first read
  always_ff @(posedge peak_clk) begin
    if (b_leave && b_leave_first) begin
      energy <= energy_init;
    end else if (delta_first) begin
      energy <= energy + 23'(delta0);
    end else if (delta_second) begin
      energy <= energy + 23'(delta1);
    end
  end

  // ------------------------------------------------------------------
  // Magnitude and detection
  // ------------------------------------------------------------------
  logic        inside_burst;
  logic        s1_valid;
  logic        s1_last;
  logic        s2_valid;
  logic        s2_last;
  logic        s3_valid;
  logic        s3_last;
  logic        c_valid;
  logic        c_last;
  logic [16:0] part_re_high;
  logic [17:0] part_re_cross;
  logic [15:0] part_re_low;
  logic [16:0] part_im_high;
  logic [17:0] part_im_cross;
  logic [15:0] part_im_low;
  logic [31:0] sum_re;
  logic [31:0] sum_im;
  logic [31:0] square_re;
  logic [31:0] square_im;
  logic [31:0] magnitude;
  logic [26:0] product_low;
  logic [25:0] product_high;
  logic        s2_energy_ok;
  logic        s3_energy_ok;
  logic [37:0] weighted_energy;
  logic        c_detect;
  logic [31:0] c_magnitude;

  always_ff @(posedge peak_clk or negedge rst_n) begin
    if (!rst_n) begin
      inside_burst <= 1'b0;
      s1_valid     <= 1'b0;
      s1_last      <= 1'b0;
      s2_valid     <= 1'b0;
      s2_last      <= 1'b0;
      s3_valid     <= 1'b0;
      s3_last      <= 1'b0;
      c_valid      <= 1'b0;
      c_last       <= 1'b0;
    end else begin
      if (lag_valid) begin
        inside_burst <= ~lag_last;
      end
      s1_valid <= lag_valid;
      s1_last  <= lag_last;
      s2_valid <= s1_valid;
      s2_last  <= s1_last;
      s3_valid <= s2_valid;
      s3_last  <= s2_last;
      c_valid  <= s3_valid;
      c_last   <= s3_last;
    end
  end

  // Squares in two steps: with C = 256 H + L, C^2 = H^2 2^16 + H L 2^9 + L^2
  assign sum_re = 32'({part_re_high, 16'd0} + (34'($signed(part_re_cross)) << 9) + 34'(part_re_low));
  assign sum_im = 32'({part_im_high, 16'd0} + (34'($signed(part_im_cross)) << 9) + 34'(part_im_low));

  // The threshold product changes at the burst's first lag, so the last
  // lags of the previous burst still use their own
  always_ff @(posedge peak_clk) begin
    if (lag_valid && !inside_burst) begin
      tw_back <= tw_front;
    end
  end

  // Squares, magnitude, T * 2W * E and the compare, one stage each
  always_ff @(posedge peak_clk) begin
    part_re_high    <= 17'($signed(res_re[16:8]) * $signed(res_re[16:8]));
    part_re_cross   <= 18'($signed(res_re[16:8]) * $signed({1'b0, res_re[7:0]}));
    part_re_low     <= res_re[7:0] * res_re[7:0];
    part_im_high    <= 17'($signed(res_im[16:8]) * $signed(res_im[16:8]));
    part_im_cross   <= 18'($signed(res_im[16:8]) * $signed({1'b0, res_im[7:0]}));
    part_im_low     <= res_im[7:0] * res_im[7:0];
    square_re       <= sum_re;
    square_im       <= sum_im;
    magnitude       <= square_re + square_im;
    product_low     <= tw_back * energy[11:0];
    product_high    <= tw_back * energy[22:12];
    s2_energy_ok    <= {1'b0, energy} >= emin;
    s3_energy_ok    <= s2_energy_ok;
    weighted_energy <= 38'(product_low) + {product_high, 12'd0};
    c_detect        <= ({magnitude, 7'd0} > {1'b0, weighted_energy}) && s3_energy_ok;
    c_magnitude     <= magnitude;
  end

  // ------------------------------------------------------------------
  // Peak search in lag order
  // ------------------------------------------------------------------
  logic        found;
  logic        need_next;
  logic        search_end;
  logic [7:0]  lag_index;
  logic [7:0]  best_lag;
  logic [31:0] best_magnitude;
  logic [31:0] best_before;
  logic [31:0] best_after;
  logic [31:0] previous_magnitude;
  logic        new_best;

  // Strictly larger only, so the lower lag keeps a tie
  assign new_best = c_valid && c_detect && (!found || c_magnitude > best_magnitude);

  always_ff @(posedge peak_clk or negedge rst_n) begin
    if (!rst_n) begin
      found      <= 1'b0;
      need_next  <= 1'b0;
      search_end <= 1'b0;
      lag_index  <= 8'd0;
    end else begin
      search_end <= c_valid & c_last;
      if (search_end) begin
        found     <= 1'b0;
        need_next <= 1'b0;
      end else if (new_best) begin
        found     <= 1'b1;
        need_next <= 1'b1;
      end else if (c_valid) begin
        need_next <= 1'b0;
      end
      if (c_valid) begin
        lag_index <= c_last ? 8'd0 : lag_index + 8'd1;
      end
    end
  end

  always_ff @(posedge peak_clk) begin
    if (c_valid) begin
      previous_magnitude <= c_magnitude;
    end
    if (new_best) begin
      best_lag       <= lag_index;
      best_magnitude <= c_magnitude;
      best_before    <= previous_magnitude;
    end else if (c_valid && need_next) begin
      best_after <= c_magnitude;
    end
  end

  // ------------------------------------------------------------------
  // Peak hold
  // ------------------------------------------------------------------
  // A burst of few lags after a full last pass ends its search three
  // cycles after the previous burst, while that burst may still be in the
  // divider. Its peak waits here until the fraction stage is free, so the
  // results leave in burst order.
  logic        frac_busy;
  logic        frac_load;
  logic        hold_valid;
  logic        hold_load;
  logic        hold_found;
  logic        hold_edge;
  logic [7:0]  hold_lag;
  logic [31:0] hold_y0;
  logic [31:0] hold_ym;
  logic [31:0] hold_yp;
  logic        search_edge;

  assign search_edge = best_lag == 8'd0 || need_next;
  assign hold_load   = search_end && (frac_busy || hold_valid);
  assign frac_load   = (search_end || hold_valid) && !frac_busy;

  always_ff @(posedge peak_clk or negedge rst_n) begin
    if (!rst_n) begin
      hold_valid <= 1'b0;
      frac_busy  <= 1'b0;
    end else begin
      hold_valid <= hold_load || (hold_valid && frac_busy);
      frac_busy  <= frac_load || (frac_busy && !finish);
    end
  end

  always_ff @(posedge peak_clk) begin
    if (hold_load) begin
      hold_found <= found;
      hold_edge  <= search_edge;
      hold_lag   <= best_lag;
      hold_y0    <= best_magnitude;
      hold_ym    <= best_before;
      hold_yp    <= best_after;
    end
  end

  // ------------------------------------------------------------------
  // Fraction and epoch
  // ------------------------------------------------------------------
  logic        frac_go;
  logic        shape_go;
  logic        frac_found;
  logic        frac_edge;
  logic [7:0]  frac_lag;
  logic [31:0] y0;
  logic [31:0] ym;
  logic [31:0] yp;
  logic        right_up;
  logic        left_up;
  logic [32:0] left_minus_right;
  logic [31:0] right_minus_left;
  logic [31:0] spread;
  logic [33:0] curve;
  logic        use_divider;
  logic [6:0]  immediate_offset;

  always_ff @(posedge peak_clk or negedge rst_n) begin
    if (!rst_n) begin
      frac_go  <= 1'b0;
      shape_go <= 1'b0;
    end else begin
      frac_go  <= frac_load;
      shape_go <= frac_go;
    end
  end

  // Peak and neighbours, from the hold first. A peak at either end of the
  // lag range takes fraction 0; need_next still set means that no lag
  // followed it.
  always_ff @(posedge peak_clk) begin
    if (frac_load) begin
      frac_found <= hold_valid ? hold_found     : found;
      frac_edge  <= hold_valid ? hold_edge      : search_edge;
      frac_lag   <= hold_valid ? hold_lag       : best_lag;
      y0         <= hold_valid ? hold_y0        : best_magnitude;
      ym         <= hold_valid ? hold_ym        : best_before;
      yp         <= hold_valid ? hold_yp        : best_after;
    end
  end

  // Neighbour comparisons and the parabola's terms, ym - yp and 2 y0 - ym - yp
  always_ff @(posedge peak_clk) begin
    if (frac_go) begin
      right_up         <= yp > y0 && yp >= ym;
      left_up          <= ym > y0 && ym > yp;
      left_minus_right <= {1'b0, ym} - {1'b0, yp};
      right_minus_left <= yp - ym;
      curve            <= {1'b0, y0, 1'b0} - 34'(ym) - 34'(yp);
    end
  end

  assign spread = left_minus_right[32] ? right_minus_left : left_minus_right[31:0];

  // Fraction plus 32, for the cases decided without dividing
  always_comb begin
    use_divider      = 1'b0;
    immediate_offset = 7'd32;
    if (frac_edge) begin
      immediate_offset = 7'd32;
    end else if (right_up) begin
      immediate_offset = 7'd64;
    end else if (left_up) begin
      immediate_offset = 7'd0;
    end else if (curve != 34'd0) begin
      use_divider = 1'b1;
    end
  end

  // Serial divider, one quotient bit a step: floor(32 spread / curve)
  logic [2:0]  div_count;
  logic [34:0] div_rem;
  logic [33:0] div_den;
  logic [4:0]  div_quot;
  logic        div_negative;
  logic [35:0] div_trial;
  logic        div_take;
  logic [5:0]  quotient;

  assign div_trial = {1'b0, div_rem} - {2'd0, div_den};
  assign div_take  = ~div_trial[35];
  assign quotient  = {div_quot, div_take};

  always_ff @(posedge peak_clk or negedge rst_n) begin
    if (!rst_n) begin
      div_count <= 3'd0;
    end else if (shape_go && frac_found && use_divider) begin
      div_count <= 3'd6;
    end else if (div_count != 3'd0) begin
      div_count <= div_count - 3'd1;
    end
  end

  always_ff @(posedge peak_clk) begin
    if (shape_go) begin
      div_rem      <= 35'(spread);
      div_den      <= curve;
      div_quot     <= 5'd0;
      div_negative <= ~left_minus_right[32];
    end else if (div_count != 3'd0) begin
      div_rem  <= 35'({(div_take ? div_trial[34:0] : div_rem), 1'b0});
      div_quot <= quotient[4:0];
    end
  end

  // Result, epoch = 64 k + f + 32
  logic       immediate;
  logic [6:0] result_offset;

  assign immediate     = shape_go && !(frac_found && use_divider);
  assign finish        = immediate || div_count == 3'd1;
  assign result_offset = immediate ? immediate_offset
                       : div_negative ? 7'd32 - 7'(quotient)
                       : 7'd32 + 7'(quotient);

  always_ff @(posedge peak_clk) begin
    if (finish) begin
      peak_detected <= frac_found;
      peak_epoch    <= frac_found ? {frac_lag, 6'd0} + 14'(result_offset) : 14'd0;
    end
  end

  // ------------------------------------------------------------------
  // Assertions
  // ------------------------------------------------------------------
  a_gate_idle: assert property (@(posedge clk) disable iff (!rst_n)
    !gate_enable |-> !(corr_read || leave_read || lag_valid || w_enter || w_leave || a_enter || a_leave
                       || b_enter || b_leave || delta_first || delta_second || s1_valid || s2_valid
                       || s3_valid || c_valid || search_end || hold_valid || frac_busy || frac_go || shape_go
                       || div_count != 3'd0));

  a_bursts_open: assert property (@(posedge clk) disable iff (!rst_n) burst_start |-> bursts_open != 2'd3);

  a_search_gap: assert property (@(posedge clk) disable iff (!rst_n) search_end |-> !c_valid);

  a_hold_room: assert property (@(posedge clk) disable iff (!rst_n) search_end |-> !(hold_valid && frac_busy));

endmodule
