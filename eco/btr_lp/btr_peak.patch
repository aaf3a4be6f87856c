# ==============================================================================
# btr_peak.patch : clock gates of the peak unit
# ==============================================================================
--- a/rtl/btr_peak.sv
+++ b/rtl/btr_peak.sv
@@ -40,6 +40,7 @@
   logic [1:0] bursts_open;
   logic [2:0] drain;
   logic       gate_enable;
+  logic       unit_enable;
   logic       peak_clk;
   logic       finish;
 
@@ -64,11 +65,13 @@
 
   assign gate_enable = burst_start | (bursts_open != 2'd0) | (drain != 3'd0);
 
-  // Registers behind the gate reset to zero: the gate is shut during reset,
-  // and a two-state simulation without a reset edge keeps their start value.
+  // Within that window the unit gate runs only while a read, a lag or a
+  // result is on its way (unit_enable, below the stage flags). Registers
+  // behind the gate reset to zero: the gate is shut during reset, and a
+  // two-state simulation without a reset edge keeps their start value.
   btr_clock_gate u_gate (
     .clk         (clk),
-    .enable      (gate_enable),
+    .enable      (gate_enable & unit_enable),
     .test_enable (scan_en),
     .gclk        (peak_clk)
   );
@@ -87,10 +90,17 @@
     end
   end
 
-  always_ff @(posedge peak_clk) begin
-    if (burst_start) begin
-      tw_front <= 15'(threshold * {7'(burst_uwlen_m1) + 7'd1, 1'b0});
-    end
+  logic front_clk;
+
+  btr_clock_gate u_front_gate (
+    .clk         (peak_clk),
+    .enable      (burst_start),
+    .test_enable (scan_en),
+    .gclk        (front_clk)
+  );
+
+  always_ff @(posedge front_clk) begin
+    tw_front <= 15'(threshold * {7'(burst_uwlen_m1) + 7'd1, 1'b0});
   end
 
   // ------------------------------------------------------------------
@@ -179,12 +189,45 @@
     end
   end
 
+  // Datapath stages without an enable load only when their input has
+  // changed: the word register on a compare with the bank select, the
+  // stages after it on a flag set by the stage before. A flag holds while
+  // the window is shut and is set in reset, where the contents are unknown.
+  logic word_change;
+  logic power_stale;
+  logic word_clk;
+  logic power_clk;
+
+  assign word_change = a_word != bank_word;
+
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      power_stale <= 1'b1;
+    end else if (gate_enable) begin
+      power_stale <= word_change;
+    end
+  end
+
   // Input register ahead of the squarers, the bank select is far away
-  always_ff @(posedge peak_clk) begin
+  btr_clock_gate u_word_gate (
+    .clk         (clk),
+    .enable      (gate_enable & word_change),
+    .test_enable (scan_en),
+    .gclk        (word_clk)
+  );
+
+  always_ff @(posedge word_clk) begin
     a_word <= bank_word;
   end
 
-  always_ff @(posedge peak_clk) begin
+  btr_clock_gate u_power_gate (
+    .clk         (clk),
+    .enable      (gate_enable & power_stale),
+    .test_enable (scan_en),
+    .gclk        (power_clk)
+  );
+
+  always_ff @(posedge power_clk) begin
     power0 <= 16'($signed(a_word[31:24]) * $signed(a_word[31:24])) + 16'($signed(a_word[23:16]) * $signed(a_word[23:16]));
     power1 <= 16'($signed(a_word[15:8]) * $signed(a_word[15:8])) + 16'($signed(a_word[7:0]) * $signed(a_word[7:0]));
   end
@@ -201,19 +244,45 @@
   logic [22:0]        energy_init;
   logic [22:0]        energy;
 
+  logic               enter_clk;
+  logic               init_clk;
+  logic               delta_clk;
+  logic               energy_clk;
+
   // Entering pair, held for its leaving pair one cycle later
-  always_ff @(posedge peak_clk) begin
-    if (b_enter) begin
-      enter0 <= power0;
-      enter1 <= power1;
-    end
-    if (b_enter && b_init) begin
-      energy_init <= (b_first ? 23'd0 : energy_init) + 23'(power0) + 23'(power1);
-    end
-    if (b_leave) begin
-      delta0 <= 17'(enter0) - 17'(power0);
-      delta1 <= 17'(enter1) - 17'(power1);
-    end
+  btr_clock_gate u_enter_gate (
+    .clk         (peak_clk),
+    .enable      (b_enter),
+    .test_enable (scan_en),
+    .gclk        (enter_clk)
+  );
+
+  always_ff @(posedge enter_clk) begin
+    enter0 <= power0;
+    enter1 <= power1;
+  end
+
+  btr_clock_gate u_init_gate (
+    .clk         (peak_clk),
+    .enable      (b_enter & b_init),
+    .test_enable (scan_en),
+    .gclk        (init_clk)
+  );
+
+  always_ff @(posedge init_clk) begin
+    energy_init <= (b_first ? 23'd0 : energy_init) + 23'(power0) + 23'(power1);
+  end
+
+  btr_clock_gate u_delta_gate (
+    .clk         (peak_clk),
+    .enable      (b_leave),
+    .test_enable (scan_en),
+    .gclk        (delta_clk)
+  );
+
+  always_ff @(posedge delta_clk) begin
+    delta0 <= 17'(enter0) - 17'(power0);
+    delta1 <= 17'(enter1) - 17'(power1);
   end
 
   always_ff @(posedge peak_clk or negedge rst_n) begin
@@ -227,13 +296,22 @@
   end
 
   // Lag j of a pass has its energy here 2W + j + 5 cycles after the first read
-  always_ff @(posedge peak_clk) begin
+  logic energy_load;
+
+  assign energy_load = (b_leave & b_leave_first) | delta_first | delta_second;
+
+  btr_clock_gate u_energy_gate (
+    .clk         (peak_clk),
+    .enable      (energy_load),
+    .test_enable (scan_en),
+    .gclk        (energy_clk)
+  );
+
+  always_ff @(posedge energy_clk) begin
     if (b_leave && b_leave_first) begin
       energy <= energy_init;
-    end else if (delta_first) begin
-      energy <= energy + 23'(delta0);
-    end else if (delta_second) begin
-      energy <= energy + 23'(delta1);
+    end else begin
+      energy <= energy + 23'(delta_first ? delta0 : delta1);
     end
   end
 
@@ -300,30 +378,154 @@
 
   // The threshold product changes at the burst's first lag, so the last
   // lags of the previous burst still use their own
-  always_ff @(posedge peak_clk) begin
-    if (lag_valid && !inside_burst) begin
-      tw_back <= tw_front;
+  logic back_clk;
+  logic back_load;
+
+  assign back_load = lag_valid & ~inside_burst;
+
+  btr_clock_gate u_back_gate (
+    .clk         (peak_clk),
+    .enable      (back_load),
+    .test_enable (scan_en),
+    .gclk        (back_clk)
+  );
+
+  always_ff @(posedge back_clk) begin
+    tw_back <= tw_front;
+  end
+
+  // Squares, magnitude, T * 2W * E and the compare, one stage each. The
+  // lane results are zero between readouts, so two zero cycles in a row
+  // mean no change. Each stage loads while its input may have changed
+  // since it last loaded, the first one also where a change fell outside
+  // the window (res_dirty).
+  logic res_zero;
+  logic res_zero_last;
+  logic res_change;
+  logic res_dirty;
+  logic square_stale;
+  logic magnitude_stale;
+  logic pick_stale;
+  logic product_stale;
+  logic weighted_stale;
+  logic part_clk;
+  logic square_clk;
+  logic magnitude_clk;
+  logic pick_clk;
+  logic product_clk;
+  logic weighted_clk;
+  logic check_clk;
+
+  assign res_zero    = res_re == 17'd0 && res_im == 17'd0;
+  assign res_change  = ~(res_zero & res_zero_last);
+
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      res_zero_last   <= 1'b0;
+      res_dirty       <= 1'b1;
+      square_stale    <= 1'b1;
+      magnitude_stale <= 1'b1;
+      pick_stale      <= 1'b1;
+      product_stale   <= 1'b1;
+      weighted_stale  <= 1'b1;
+    end else begin
+      res_zero_last <= res_zero;
+      res_dirty     <= ~gate_enable & (res_dirty | res_change);
+      if (gate_enable) begin
+        square_stale    <= res_change | res_dirty;
+        magnitude_stale <= square_stale;
+        pick_stale      <= magnitude_stale;
+        product_stale   <= back_load | energy_load;
+        weighted_stale  <= product_stale;
+      end
     end
   end
 
-  // Squares, magnitude, T * 2W * E and the compare, one stage each
-  always_ff @(posedge peak_clk) begin
-    part_re_high    <= 17'($signed(res_re[16:8]) * $signed(res_re[16:8]));
-    part_re_cross   <= 18'($signed(res_re[16:8]) * $signed({1'b0, res_re[7:0]}));
-    part_re_low     <= res_re[7:0] * res_re[7:0];
-    part_im_high    <= 17'($signed(res_im[16:8]) * $signed(res_im[16:8]));
-    part_im_cross   <= 18'($signed(res_im[16:8]) * $signed({1'b0, res_im[7:0]}));
-    part_im_low     <= res_im[7:0] * res_im[7:0];
-    square_re       <= sum_re;
-    square_im       <= sum_im;
-    magnitude       <= square_re + square_im;
-    product_low     <= tw_back * energy[11:0];
-    product_high    <= tw_back * energy[22:12];
-    s2_energy_ok    <= {1'b0, energy} >= emin;
-    s3_energy_ok    <= s2_energy_ok;
+  btr_clock_gate u_part_gate (
+    .clk         (clk),
+    .enable      (gate_enable & (res_change | res_dirty)),
+    .test_enable (scan_en),
+    .gclk        (part_clk)
+  );
+
+  always_ff @(posedge part_clk) begin
+    part_re_high  <= 17'($signed(res_re[16:8]) * $signed(res_re[16:8]));
+    part_re_cross <= 18'($signed(res_re[16:8]) * $signed({1'b0, res_re[7:0]}));
+    part_re_low   <= res_re[7:0] * res_re[7:0];
+    part_im_high  <= 17'($signed(res_im[16:8]) * $signed(res_im[16:8]));
+    part_im_cross <= 18'($signed(res_im[16:8]) * $signed({1'b0, res_im[7:0]}));
+    part_im_low   <= res_im[7:0] * res_im[7:0];
+  end
+
+  btr_clock_gate u_square_gate (
+    .clk         (clk),
+    .enable      (gate_enable & square_stale),
+    .test_enable (scan_en),
+    .gclk        (square_clk)
+  );
+
+  always_ff @(posedge square_clk) begin
+    square_re <= sum_re;
+    square_im <= sum_im;
+  end
+
+  btr_clock_gate u_magnitude_gate (
+    .clk         (clk),
+    .enable      (gate_enable & magnitude_stale),
+    .test_enable (scan_en),
+    .gclk        (magnitude_clk)
+  );
+
+  always_ff @(posedge magnitude_clk) begin
+    magnitude <= square_re + square_im;
+  end
+
+  btr_clock_gate u_pick_gate (
+    .clk         (clk),
+    .enable      (gate_enable & pick_stale),
+    .test_enable (scan_en),
+    .gclk        (pick_clk)
+  );
+
+  always_ff @(posedge pick_clk) begin
+    c_magnitude <= magnitude;
+  end
+
+  btr_clock_gate u_product_gate (
+    .clk         (clk),
+    .enable      (gate_enable & product_stale),
+    .test_enable (scan_en),
+    .gclk        (product_clk)
+  );
+
+  always_ff @(posedge product_clk) begin
+    product_low  <= tw_back * energy[11:0];
+    product_high <= tw_back * energy[22:12];
+  end
+
+  btr_clock_gate u_weighted_gate (
+    .clk         (clk),
+    .enable      (gate_enable & weighted_stale),
+    .test_enable (scan_en),
+    .gclk        (weighted_clk)
+  );
+
+  always_ff @(posedge weighted_clk) begin
     weighted_energy <= 38'(product_low) + {product_high, 12'd0};
-    c_detect        <= ({magnitude, 7'd0} > {1'b0, weighted_energy}) && s3_energy_ok;
-    c_magnitude     <= magnitude;
+  end
+
+  // The energy check also follows emin, so it runs with the whole window
+  btr_clock_gate u_check_gate (
+    .clk         (clk),
+    .enable      (gate_enable),
+    .test_enable (scan_en),
+    .gclk        (check_clk)
+  );
+
+  always_ff @(posedge check_clk) begin
+    s2_energy_ok <= {1'b0, energy} >= emin;
+    s3_energy_ok <= s2_energy_ok;
+    c_detect     <= ({magnitude, 7'd0} > {1'b0, weighted_energy}) && s3_energy_ok;
   end
 
   // ------------------------------------------------------------------
@@ -366,17 +568,43 @@
     end
   end
 
-  always_ff @(posedge peak_clk) begin
-    if (c_valid) begin
-      previous_magnitude <= c_magnitude;
-    end
-    if (new_best) begin
-      best_lag       <= lag_index;
-      best_magnitude <= c_magnitude;
-      best_before    <= previous_magnitude;
-    end else if (c_valid && need_next) begin
-      best_after <= c_magnitude;
-    end
+  logic previous_clk;
+  logic best_clk;
+  logic after_clk;
+
+  btr_clock_gate u_previous_gate (
+    .clk         (peak_clk),
+    .enable      (c_valid),
+    .test_enable (scan_en),
+    .gclk        (previous_clk)
+  );
+
+  always_ff @(posedge previous_clk) begin
+    previous_magnitude <= c_magnitude;
+  end
+
+  btr_clock_gate u_best_gate (
+    .clk         (peak_clk),
+    .enable      (new_best),
+    .test_enable (scan_en),
+    .gclk        (best_clk)
+  );
+
+  always_ff @(posedge best_clk) begin
+    best_lag       <= lag_index;
+    best_magnitude <= c_magnitude;
+    best_before    <= previous_magnitude;
+  end
+
+  btr_clock_gate u_after_gate (
+    .clk         (peak_clk),
+    .enable      (c_valid & need_next & ~new_best),
+    .test_enable (scan_en),
+    .gclk        (after_clk)
+  );
+
+  always_ff @(posedge after_clk) begin
+    best_after <= c_magnitude;
   end
 
   // ------------------------------------------------------------------
@@ -412,15 +640,22 @@
     end
   end
 
-  always_ff @(posedge peak_clk) begin
-    if (hold_load) begin
-      hold_found <= found;
-      hold_edge  <= search_edge;
-      hold_lag   <= best_lag;
-      hold_y0    <= best_magnitude;
-      hold_ym    <= best_before;
-      hold_yp    <= best_after;
-    end
+  logic hold_clk;
+
+  btr_clock_gate u_hold_gate (
+    .clk         (peak_clk),
+    .enable      (hold_load),
+    .test_enable (scan_en),
+    .gclk        (hold_clk)
+  );
+
+  always_ff @(posedge hold_clk) begin
+    hold_found <= found;
+    hold_edge  <= search_edge;
+    hold_lag   <= best_lag;
+    hold_y0    <= best_magnitude;
+    hold_ym    <= best_before;
+    hold_yp    <= best_after;
   end
 
   // ------------------------------------------------------------------
@@ -456,26 +691,39 @@
   // Peak and neighbours, from the hold first. A peak at either end of the
   // lag range takes fraction 0; need_next still set means that no lag
   // followed it.
-  always_ff @(posedge peak_clk) begin
-    if (frac_load) begin
-      frac_found <= hold_valid ? hold_found     : found;
-      frac_edge  <= hold_valid ? hold_edge      : search_edge;
-      frac_lag   <= hold_valid ? hold_lag       : best_lag;
-      y0         <= hold_valid ? hold_y0        : best_magnitude;
-      ym         <= hold_valid ? hold_ym        : best_before;
-      yp         <= hold_valid ? hold_yp        : best_after;
-    end
+  logic frac_clk;
+  logic shape_clk;
+
+  btr_clock_gate u_frac_gate (
+    .clk         (peak_clk),
+    .enable      (frac_load),
+    .test_enable (scan_en),
+    .gclk        (frac_clk)
+  );
+
+  always_ff @(posedge frac_clk) begin
+    frac_found <= hold_valid ? hold_found     : found;
+    frac_edge  <= hold_valid ? hold_edge      : search_edge;
+    frac_lag   <= hold_valid ? hold_lag       : best_lag;
+    y0         <= hold_valid ? hold_y0        : best_magnitude;
+    ym         <= hold_valid ? hold_ym        : best_before;
+    yp         <= hold_valid ? hold_yp        : best_after;
   end
 
   // Neighbour comparisons and the parabola's terms, ym - yp and 2 y0 - ym - yp
-  always_ff @(posedge peak_clk) begin
-    if (frac_go) begin
-      right_up         <= yp > y0 && yp >= ym;
-      left_up          <= ym > y0 && ym > yp;
-      left_minus_right <= {1'b0, ym} - {1'b0, yp};
-      right_minus_left <= yp - ym;
-      curve            <= {1'b0, y0, 1'b0} - 34'(ym) - 34'(yp);
-    end
+  btr_clock_gate u_shape_gate (
+    .clk         (peak_clk),
+    .enable      (frac_go),
+    .test_enable (scan_en),
+    .gclk        (shape_clk)
+  );
+
+  always_ff @(posedge shape_clk) begin
+    right_up         <= yp > y0 && yp >= ym;
+    left_up          <= ym > y0 && ym > yp;
+    left_minus_right <= {1'b0, ym} - {1'b0, yp};
+    right_minus_left <= yp - ym;
+    curve            <= {1'b0, y0, 1'b0} - 34'(ym) - 34'(yp);
   end
 
   assign spread = left_minus_right[32] ? right_minus_left : left_minus_right[31:0];
@@ -519,13 +767,33 @@
     end
   end
 
-  always_ff @(posedge peak_clk) begin
+  logic divisor_clk;
+  logic step_clk;
+
+  btr_clock_gate u_divisor_gate (
+    .clk         (peak_clk),
+    .enable      (shape_go),
+    .test_enable (scan_en),
+    .gclk        (divisor_clk)
+  );
+
+  always_ff @(posedge divisor_clk) begin
+    div_den      <= curve;
+    div_negative <= ~left_minus_right[32];
+  end
+
+  btr_clock_gate u_step_gate (
+    .clk         (peak_clk),
+    .enable      (shape_go | (div_count != 3'd0)),
+    .test_enable (scan_en),
+    .gclk        (step_clk)
+  );
+
+  always_ff @(posedge step_clk) begin
     if (shape_go) begin
-      div_rem      <= 35'(spread);
-      div_den      <= curve;
-      div_quot     <= 5'd0;
-      div_negative <= ~left_minus_right[32];
-    end else if (div_count != 3'd0) begin
+      div_rem  <= 35'(spread);
+      div_quot <= 5'd0;
+    end else begin
       div_rem  <= 35'({(div_take ? div_trial[34:0] : div_rem), 1'b0});
       div_quot <= quotient[4:0];
     end
@@ -541,14 +809,31 @@
                        : div_negative ? 7'd32 - 7'(quotient)
                        : 7'd32 + 7'(quotient);
 
-  always_ff @(posedge peak_clk) begin
-    if (finish) begin
-      peak_detected <= frac_found;
-      peak_epoch    <= frac_found ? {frac_lag, 6'd0} + 14'(result_offset) : 14'd0;
-    end
+  logic result_clk;
+
+  btr_clock_gate u_result_gate (
+    .clk         (peak_clk),
+    .enable      (finish),
+    .test_enable (scan_en),
+    .gclk        (result_clk)
+  );
+
+  always_ff @(posedge result_clk) begin
+    peak_detected <= frac_found;
+    peak_epoch    <= frac_found ? {frac_lag, 6'd0} + 14'(result_offset) : 14'd0;
   end
 
   // ------------------------------------------------------------------
+  // Unit gate
+  // ------------------------------------------------------------------
+  // Every register behind the unit gate loads only on these events or
+  // while one of the stage flags is set
+  assign unit_enable = burst_start | pass_start | corr_read | leave_read | lag_valid
+                     | w_enter | w_leave | w_first | a_enter | a_leave | a_first | b_enter | b_leave | b_first
+                     | delta_first | delta_second | s1_valid | s2_valid | s3_valid | c_valid | search_end
+                     | hold_valid | frac_busy | frac_go | shape_go | (div_count != 3'd0);
+
+  // ------------------------------------------------------------------
   // Assertions
   // ------------------------------------------------------------------
   a_gate_idle: assert property (@(posedge clk) disable iff (!rst_n)
