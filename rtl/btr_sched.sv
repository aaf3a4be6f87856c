// ======================================================================
// btr_sched.sv : buffer states, burst queue and pass sequencing
// ======================================================================

module btr_sched #(
  parameter int LANES  = 64,
  parameter int INFO_W = 40
) (
  input  logic               clk,
  input  logic               rst_n,

  // Status
  output logic [5:0]         buf_free,
  output logic [5:0]         buf_busy,
  output logic               corr_busy,

  // Buffer allocation and completion from ingest
  input  logic               alloc_valid,
  input  logic [2:0]         alloc_buf,
  input  logic [5:0]         abandon_mask,
  input  logic               full_valid,
  input  logic [2:0]         full_buf,
  input  logic [INFO_W-1:0]  full_info,

  // Correlator and energy reads
  output logic               crd_en,
  output logic               crd_leave,
  output logic [2:0]         crd_buf,
  output logic [8:0]         crd_addr,

  // Unique-word prefetch
  output logic               ref_load,
  output logic [4:0]         ref_sel,
  input  logic               ref_loaded,
  output logic               ref_swap,

  // Pass control
  output logic               pass_start,
  output logic [LANES/8-1:0] group_enable,
  output logic               readout_start,
  output logic               burst_start,
  output logic [3:0]         burst_carrier,
  output logic [5:0]         burst_uwlen_m1,
  output logic               lag_valid,
  output logic               lag_last,

  // Peak result
  input  logic               peak_done,
  input  logic               peak_detected,
  input  logic [13:0]        peak_epoch,

  // Resampler jobs
  output logic               job_valid,
  input  logic               job_ready,
  output logic [2:0]         job_buf,
  output logic [INFO_W-1:0]  job_info,
  output logic               job_detected,
  output logic [13:0]        job_epoch,
  input  logic               job_done
);

  localparam int GROUPS  = LANES / 8;
  localparam int BUFFERS = 6;

  // Burst information fields
  localparam int CARRIER_LSB = 0;
  localparam int LAGS_LSB    = 12;
  localparam int UWSEL_LSB   = 29;
  localparam int UWLEN_LSB   = 34;

  // Correlated burst waiting for the resampler
  typedef struct packed {
    logic [2:0]        buf_index;
    logic [INFO_W-1:0] info;
    logic              detected;
    logic [13:0]       epoch;
  } wait_entry_t;

  function automatic logic [2:0] encode(input logic [BUFFERS-1:0] onehot);
    encode = 3'd0;
    for (int b = 0; b < BUFFERS; b++) begin
      encode = encode | ({3{onehot[b]}} & 3'(b));
    end
  endfunction

  function automatic logic [BUFFERS-1:0] decode(input logic [2:0] index);
    decode = BUFFERS'(1) << index;
  endfunction

  // Lane groups holding a lag below the count, for a pass starting at base
  function automatic logic [GROUPS-1:0] used_groups(input logic [9:0] base, input logic [7:0] lags_m1);
    for (int g = 0; g < GROUPS; g++) begin
      used_groups[g] = base + 10'(8 * g) <= {2'd0, lags_m1};
    end
  endfunction

  // ------------------------------------------------------------------
  // Buffer states
  // ------------------------------------------------------------------
  // A buffer is free (buf_free), filling (allocated by ingest), queued
  // (queue_sel), correlating (corr_sel) and awaiting its peak result
  // (result_sel), waiting for the resampler (wait_entry) or resampling
  // (resamp_sel).
  logic [1:0]                      result_valid;
  logic [1:0][BUFFERS-1:0]         result_sel;
  logic                            result_done;
  logic                            result_detected;
  logic [13:0]                     result_epoch;
  logic [1:0]                      wait_valid;
  wait_entry_t [1:0]               wait_entry;
  logic [BUFFERS-1:0]              resamp_sel;

  // ------------------------------------------------------------------
  // Buffer information and the queue of full buffers
  // ------------------------------------------------------------------
  logic [BUFFERS-1:0][INFO_W-1:0]  info_store;
  logic [BUFFERS-1:0][BUFFERS-1:0] queue_sel;
  logic [BUFFERS-1:0][BUFFERS-1:0] queue_next;
  logic [2:0]                      queue_count;
  logic [2:0]                      queue_kept;
  logic [INFO_W-1:0]               head_info;
  logic                            burst_begin;

  always_ff @(posedge clk) begin
    if (full_valid) begin
      info_store[full_buf] <= full_info;
    end
  end

  always_comb begin
    head_info = '0;
    for (int b = 0; b < BUFFERS; b++) begin
      head_info = head_info | ({INFO_W{queue_sel[0][b]}} & info_store[b]);
    end
  end

  // Pop at the head when a burst begins, push behind the last entry
  always_comb begin
    queue_kept = queue_count - 3'(burst_begin);
    for (int i = 0; i < BUFFERS; i++) begin
      if (burst_begin) begin
        queue_next[i] = (i < BUFFERS - 1) ? queue_sel[i+1] : '0;
      end else begin
        queue_next[i] = queue_sel[i];
      end
      if (full_valid && queue_kept == 3'(i)) begin
        queue_next[i] = decode(full_buf);
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      queue_sel   <= '0;
      queue_count <= 3'd0;
    end else begin
      queue_sel   <= queue_next;
      queue_count <= queue_kept + 3'(full_valid);
    end
  end

  // ------------------------------------------------------------------
  // Unique-word prefetch for the head of the queue
  // ------------------------------------------------------------------
  logic uw_loading;
  logic uw_ready;
  logic fetch_head;
  logic fetch_push;

  // An empty queue takes the word of the window completing now, saving a cycle
  assign fetch_head = queue_count != 3'd0 && !burst_begin && !uw_loading && !uw_ready;
  assign fetch_push = queue_count == 3'd0 && full_valid && !uw_loading && !uw_ready;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ref_load   <= 1'b0;
      ref_sel    <= 5'd0;
      uw_loading <= 1'b0;
      uw_ready   <= 1'b0;
    end else begin
      ref_load   <= fetch_head | fetch_push;
      uw_loading <= (uw_loading & ~ref_loaded) | fetch_head | fetch_push;
      uw_ready   <= (uw_ready | ref_loaded) & ~burst_begin;
      if (fetch_head) begin
        ref_sel <= head_info[UWSEL_LSB +: 5];
      end else if (fetch_push) begin
        ref_sel <= full_info[UWSEL_LSB +: 5];
      end
    end
  end

  // ------------------------------------------------------------------
  // Pass sequencing
  // ------------------------------------------------------------------
  logic                running;
  logic [BUFFERS-1:0]  corr_sel;
  logic [7:0]          step;
  logic [8:0]          pass_base;
  logic [7:0]          lag_base;
  logic                pass_last;
  logic [GROUPS-1:0]   pass_groups;
  logic [7:0]          burst_lags_m1;
  logic [7:0]          two_w;
  logic [7:0]          pass_len_m1;
  logic                pass_end;
  logic                burst_end;
  logic                next_pass;
  logic [1:0]          held;
  logic                start_ready;
  logic [7:0]          head_lags_m1;
  logic [9:0]          next_lag_base;
  logic [7:0]          lags_left;
  logic [7:0]          read_last;
  logic                corr_reading;

  assign two_w        = {1'b0, burst_uwlen_m1, 1'b0} + 8'd2;
  assign pass_len_m1  = two_w + 8'(LANES - 1);
  assign pass_end     = running && step == pass_len_m1;
  assign burst_end    = pass_end && pass_last;
  assign next_pass    = pass_end && !pass_last;
  assign head_lags_m1 = head_info[LAGS_LSB +: 8];
  assign next_lag_base = {2'd0, lag_base} + 10'(LANES);
  assign lags_left     = burst_lags_m1 - lag_base;

  // The last pass stops reading after the samples of the burst's last lag,
  // which frees the buffer for the resampler early when that lag is low.
  // The read after them is kept: the energy of lag 0 starts at the first
  // leaving word.
  assign read_last    = pass_last ? two_w + lags_left + 8'd1 : pass_len_m1;
  assign corr_reading = running && step <= read_last;

  // Bursts begun and not yet taken by the resampler, the running one
  // included; at most two, so the queue to the resampler never overflows
  assign held        = 2'(result_valid[0]) + 2'(result_valid[1]) + 2'(wait_valid[0]) + 2'(wait_valid[1]);
  assign start_ready = queue_count != 3'd0 && (uw_ready || ref_loaded);
  assign burst_begin = start_ready && (!running || burst_end) && held < 2'd2;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      running        <= 1'b0;
      corr_sel       <= '0;
      step           <= 8'd0;
      pass_base      <= 9'd0;
      lag_base       <= 8'd0;
      pass_last      <= 1'b0;
      pass_groups    <= '0;
      burst_lags_m1  <= 8'd0;
      burst_uwlen_m1 <= 6'd0;
      burst_carrier  <= 4'd0;
    end else if (burst_begin) begin
      running        <= 1'b1;
      corr_sel       <= queue_sel[0];
      step           <= 8'd0;
      pass_base      <= 9'd2;
      lag_base       <= 8'd0;
      pass_last      <= {2'd0, head_lags_m1} < 10'(LANES);
      pass_groups    <= used_groups(10'd0, head_lags_m1);
      burst_lags_m1  <= head_lags_m1;
      burst_uwlen_m1 <= head_info[UWLEN_LSB +: 6];
      burst_carrier  <= 4'd1 << head_info[CARRIER_LSB +: 2];
    end else if (next_pass) begin
      step        <= 8'd0;
      pass_base   <= pass_base + 9'(LANES / 2);
      lag_base    <= next_lag_base[7:0];
      pass_last   <= next_lag_base + 10'(LANES) > {2'd0, burst_lags_m1};
      pass_groups <= used_groups(next_lag_base, burst_lags_m1);
    end else if (burst_end) begin
      running <= 1'b0;
      step    <= 8'd0;
    end else if (running) begin
      step <= step + 8'd1;
    end
  end

  // ------------------------------------------------------------------
  // Reads and stream starts
  // ------------------------------------------------------------------
  // Step t issues the SRAM read three edges later, so pass_start marks the
  // edge of the pass's first read. Even steps read word 2 + p LANES / 2 + t / 2
  // for the lanes; odd steps after 2W read the word W words earlier for the
  // energy's leaving samples.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      crd_en        <= 1'b0;
      crd_leave     <= 1'b0;
      crd_buf       <= 3'd0;
      crd_addr      <= 9'd0;
      pass_start    <= 1'b0;
      burst_start   <= 1'b0;
      readout_start <= 1'b0;
      ref_swap      <= 1'b0;
    end else begin
      crd_en        <= corr_reading && (!step[0] || step > two_w);
      crd_leave     <= step[0];
      crd_buf       <= encode(corr_sel);
      crd_addr      <= pass_base + 9'(step[7:1]) - (step[0] ? 9'(two_w[7:1]) : 9'd0);
      pass_start    <= running && step == 8'd2;
      burst_start   <= running && step == 8'd2 && lag_base == 8'd0;
      readout_start <= running && step == two_w + 8'd3;
      ref_swap      <= burst_begin;
    end
  end

  // ------------------------------------------------------------------
  // Readout timing and lane-group enables
  // ------------------------------------------------------------------
  logic              out_run;
  logic [6:0]        out_lane;
  logic [6:0]        out_limit;
  logic              out_final;
  logic [GROUPS-1:0] out_groups;
  logic              lag_hit;
  logic              lag_end;

  // Lane k of a pass reaches the peak unit 2W + k + 4 cycles after the first read
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_run      <= 1'b0;
      out_lane     <= 7'd0;
      out_limit    <= 7'd0;
      out_final    <= 1'b0;
      out_groups   <= '0;
      lag_hit      <= 1'b0;
      lag_end      <= 1'b0;
      lag_valid    <= 1'b0;
      lag_last     <= 1'b0;
      group_enable <= '0;
    end else begin
      if (readout_start) begin
        out_run    <= 1'b1;
        out_lane   <= 7'd0;
        out_limit  <= (lags_left < 8'(LANES)) ? lags_left[6:0] : 7'(LANES - 1);
        out_final  <= pass_last;
        out_groups <= pass_groups;
      end else if (out_run) begin
        out_lane <= out_lane + 7'd1;
        if (out_lane == 7'(LANES - 1)) begin
          out_run <= 1'b0;
        end
      end
      lag_hit   <= out_run && out_lane <= out_limit;
      lag_end   <= out_run && out_final && out_lane == out_limit;
      lag_valid <= lag_hit;
      lag_last  <= lag_end;

      // A group runs from its pass's first read until its last lane is taken
      group_enable <= ({GROUPS{running}} & pass_groups) | ({GROUPS{out_run}} & out_groups);
    end
  end

  // ------------------------------------------------------------------
  // Peak result and the queue to the resampler
  // ------------------------------------------------------------------
  logic [INFO_W-1:0]             result_info;
  logic [1:0]                    wait_valid_next;
  logic [1:0]                    result_valid_next;
  logic [1:0][BUFFERS-1:0]       result_sel_next;
  wait_entry_t [1:0]             wait_entry_next;
  wait_entry_t                   push_entry;
  logic                          job_take;
  logic                          result_move;

  always_comb begin
    result_info = '0;
    for (int b = 0; b < BUFFERS; b++) begin
      result_info = result_info | ({INFO_W{result_sel[0][b]}} & info_store[b]);
    end
  end

  assign push_entry = '{buf_index: encode(result_sel[0]), info: result_info, detected: result_detected, epoch: result_epoch};
  assign job_take   = wait_valid[0] & job_ready;

  // A short lag range has its result before the pass ends, so a result
  // moves on only once its buffer is no longer read by the correlator.
  // The oldest entry is the running burst exactly when it is alone.
  assign result_move = result_valid[0] && result_done && !(corr_reading && !result_valid[1]);

  // Results arrive in the order the bursts began
  always_comb begin
    result_valid_next = result_valid;
    result_sel_next   = result_sel;
    if (result_move) begin
      result_valid_next = {1'b0, result_valid[1]};
      result_sel_next[0] = result_sel[1];
    end
    if (burst_begin) begin
      if (!result_valid_next[0]) begin
        result_valid_next[0] = 1'b1;
        result_sel_next[0]   = queue_sel[0];
      end else begin
        result_valid_next[1] = 1'b1;
        result_sel_next[1]   = queue_sel[0];
      end
    end
  end

  always_comb begin
    wait_valid_next = wait_valid;
    wait_entry_next = wait_entry;
    if (job_take) begin
      wait_valid_next = {1'b0, wait_valid[1]};
      wait_entry_next[0] = wait_entry[1];
    end
    if (result_move) begin
      if (!wait_valid_next[0]) begin
        wait_valid_next[0] = 1'b1;
        wait_entry_next[0] = push_entry;
      end else begin
        wait_valid_next[1] = 1'b1;
        wait_entry_next[1] = push_entry;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      result_valid    <= 2'd0;
      result_sel      <= '0;
      result_done     <= 1'b0;
      result_detected <= 1'b0;
      result_epoch    <= 14'd0;
      wait_valid      <= 2'd0;
      resamp_sel      <= '0;
    end else begin
      result_valid <= result_valid_next;
      result_sel   <= result_sel_next;
      if (peak_done) begin
        result_done     <= 1'b1;
        result_detected <= peak_detected;
        result_epoch    <= peak_epoch;
      end else if (result_move) begin
        result_done <= 1'b0;
      end
      wait_valid <= wait_valid_next;
      if (job_take) begin
        resamp_sel <= decode(wait_entry[0].buf_index);
      end
    end
  end

  always_ff @(posedge clk) begin
    wait_entry <= wait_entry_next;
  end

  assign job_valid    = wait_valid[0];
  assign job_buf      = wait_entry[0].buf_index;
  assign job_info     = wait_entry[0].info;
  assign job_detected = wait_entry[0].detected;
  assign job_epoch    = wait_entry[0].epoch;

  // ------------------------------------------------------------------
  // Free buffers and status
  // ------------------------------------------------------------------
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      buf_free  <= 6'h3f;
      corr_busy <= 1'b0;
    end else begin
      buf_free  <= (buf_free & ~({6{alloc_valid}} & decode(alloc_buf)))
                 | abandon_mask
                 | ({6{job_done}} & resamp_sel);
      corr_busy <= running | result_valid[0];
    end
  end

  assign buf_busy = ~buf_free;

  // ------------------------------------------------------------------
  // Assertions
  // ------------------------------------------------------------------
  a_alloc_free: assert property (@(posedge clk) disable iff (!rst_n) alloc_valid |-> buf_free[alloc_buf]);

  a_queue_room: assert property (@(posedge clk) disable iff (!rst_n) full_valid |-> queue_kept < 3'(BUFFERS));

  a_peak_pending: assert property (@(posedge clk) disable iff (!rst_n) peak_done |-> result_valid[0] && !result_done);

  a_wait_room: assert property (@(posedge clk) disable iff (!rst_n) result_move |-> !(wait_valid[1] && !job_take));

  a_job_done: assert property (@(posedge clk) disable iff (!rst_n) job_done |-> $onehot(resamp_sel));

endmodule
