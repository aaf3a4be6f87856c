// ======================================================================
// btr_ingest.sv : stream input, window trackers and time plan
// ======================================================================

module btr_ingest #(
  parameter int INFO_W = 40
) (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              scan_en,

  // Channelizer stream
  input  logic              chn_valid,
  output logic              chn_ready,
  input  logic [31:0]       chn_data,
  input  logic [5:0]        chn_tag,
  input  logic              chn_sob,
  input  logic              chn_eob,
  input  logic [23:0]       sfc_count,

  // Configuration and counters
  input  logic              ctrl_enable,
  output logic [2:0]        drop_inc,

  // Table port
  input  logic              tp_req,
  input  logic              tp_wr,
  input  logic [8:0]        tp_addr,
  input  logic [31:0]       tp_wdata,
  output logic              tp_done,
  output logic [31:0]       tp_rdata,

  // Buffer allocation
  input  logic [5:0]        buf_free,
  output logic              alloc_valid,
  output logic [2:0]        alloc_buf,
  output logic [5:0]        abandon_mask,
  output logic              full_valid,
  output logic [2:0]        full_buf,
  output logic [INFO_W-1:0] full_info,

  // Buffer write port
  output logic              wr_en,
  output logic [2:0]        wr_buf,
  output logic [8:0]        wr_addr,
  output logic [31:0]       wr_data
);

  localparam int TRACKERS = 4;

  // A table access that has waited this long behind tracker fetches
  // takes the SRAM, which bounds a table read to 11 cycles.
  localparam logic [3:0] TABLE_PATIENCE = 4'd8;

  typedef enum logic [1:0] {
    TRACK_STOP,
    TRACK_FETCH,
    TRACK_ARMED,
    TRACK_OPEN
  } track_state_t;

  // ------------------------------------------------------------------
  // Input beat register
  // ------------------------------------------------------------------
  logic        beat_valid;
  logic [31:0] beat_data;
  logic [1:0]  beat_carrier;
  logic [3:0]  beat_tag;
  logic        beat_sob;
  logic        beat_eob;
  logic [23:0] beat_count;

  // Ready rises on the first edge after the core leaves reset. It comes
  // from a register so that no port path runs from the reset bypass.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      chn_ready <= 1'b0;
    end else begin
      chn_ready <= 1'b1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      beat_valid <= 1'b0;
    end else begin
      beat_valid <= chn_valid & chn_ready;
    end
  end

  always_ff @(posedge clk) begin
    beat_data    <= chn_data;
    beat_carrier <= chn_tag[5:4];
    beat_tag     <= chn_tag[3:0];
    beat_sob     <= chn_sob;
    beat_eob     <= chn_eob;
    beat_count   <= sfc_count;
  end

  // ------------------------------------------------------------------
  // Tracker state
  // ------------------------------------------------------------------
  track_state_t state      [TRACKERS];
  logic [5:0]   entry      [TRACKERS];
  logic [1:0]   need_word  [TRACKERS];
  logic [1:0]   got_word   [TRACKERS];
  logic [8:0]   word_count [TRACKERS];
  logic [2:0]   buffer     [TRACKERS];
  logic [3:0]   first_tag  [TRACKERS];

  // Entry fields, on the gated clock
  logic [23:0]  field_start [TRACKERS];
  logic [7:0]   field_lags  [TRACKERS];
  logic [8:0]   field_len   [TRACKERS];
  logic [8:0]   field_blen  [TRACKERS];
  logic [4:0]   field_uwsel [TRACKERS];
  logic [5:0]   field_uwlen [TRACKERS];
  logic         field_valid [TRACKERS];

  // ------------------------------------------------------------------
  // Time plan port
  // ------------------------------------------------------------------
  logic        plan_men;
  logic        plan_wen;
  logic        plan_ren;
  logic [8:0]  plan_addr;
  logic [31:0] plan_din;
  logic [31:0] plan_dout;

  btr_sram_512x32 u_plan (
    .clk  (clk),
    .men  (plan_men),
    .wen  (plan_wen),
    .ren  (plan_ren),
    .addr (plan_addr),
    .din  (plan_din),
    .dout (plan_dout)
  );

  // Read tags at the pins, at the read edge and at capture
  logic        issue_func;
  logic        issue_table;
  logic [1:0]  issue_tracker;
  logic [5:0]  issue_entry;
  logic        issue_word;

  logic        read_func;
  logic        read_table;
  logic [1:0]  read_tracker;
  logic [5:0]  read_entry;
  logic        read_word;

  logic        capture_func;
  logic [1:0]  capture_tracker;
  logic [5:0]  capture_entry;
  logic        capture_word;
  logic [31:0] capture_data;

  // ------------------------------------------------------------------
  // Arbitration, tracker fetches before table access
  // ------------------------------------------------------------------
  logic [TRACKERS-1:0] fetch_request;
  logic                fetch_any;
  logic [1:0]          fetch_tracker;
  logic                fetch_word;
  logic [8:0]          fetch_addr;

  logic                table_busy;
  logic [3:0]          table_wait;
  logic                table_pending;
  logic                grant_table;
  logic                grant_fetch;

  always_comb begin
    fetch_tracker = 2'd0;
    for (int t = TRACKERS - 1; t >= 0; t--) begin
      fetch_request[t] = |need_word[t];
      if (fetch_request[t]) begin
        fetch_tracker = 2'(t);
      end
    end
  end

  assign fetch_any  = |fetch_request;
  assign fetch_word = ~need_word[fetch_tracker][0];
  assign fetch_addr = {fetch_tracker, entry[fetch_tracker], fetch_word};

  assign table_pending = tp_req & ~table_busy;
  assign grant_table   = table_pending & (~fetch_any | (table_wait == TABLE_PATIENCE));
  assign grant_fetch   = fetch_any & ~grant_table;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      table_busy <= 1'b0;
      table_wait <= 4'd0;
      tp_done    <= 1'b0;
    end else begin
      if (grant_table) begin
        table_busy <= 1'b1;
      end else if (tp_done) begin
        table_busy <= 1'b0;
      end

      if (table_pending && !grant_table) begin
        table_wait <= table_wait + 4'd1;
      end else begin
        table_wait <= 4'd0;
      end

      // A write is done once issued, a read once captured
      tp_done <= (grant_table & tp_wr) | read_table;
    end
  end

  // SRAM pins
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      plan_men <= 1'b0;
      plan_wen <= 1'b0;
      plan_ren <= 1'b0;
    end else begin
      plan_men <= grant_table | grant_fetch;
      plan_wen <= grant_table & tp_wr;
      plan_ren <= grant_fetch | (grant_table & ~tp_wr);
    end
  end

  always_ff @(posedge clk) begin
    if (grant_table) begin
      plan_addr <= tp_addr;
    end else if (grant_fetch) begin
      plan_addr <= fetch_addr;
    end

    if (grant_table && tp_wr) begin
      plan_din <= tp_wdata;
    end
  end

  // Read tags
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      issue_func   <= 1'b0;
      issue_table  <= 1'b0;
      read_func    <= 1'b0;
      read_table   <= 1'b0;
      capture_func <= 1'b0;
    end else begin
      issue_func   <= grant_fetch;
      issue_table  <= grant_table & ~tp_wr;
      read_func    <= issue_func;
      read_table   <= issue_table;
      capture_func <= read_func;
    end
  end

  always_ff @(posedge clk) begin
    issue_tracker   <= fetch_tracker;
    issue_entry     <= entry[fetch_tracker];
    issue_word      <= fetch_word;
    read_tracker    <= issue_tracker;
    read_entry      <= issue_entry;
    read_word       <= issue_word;
    capture_tracker <= read_tracker;
    capture_entry   <= read_entry;
    capture_word    <= read_word;

    if (read_func || read_table) begin
      capture_data <= plan_dout;
    end
  end

  assign tp_rdata = capture_data;

  // ------------------------------------------------------------------
  // Returned entry words
  // ------------------------------------------------------------------
  logic [TRACKERS-1:0] return_hit;
  logic [TRACKERS-1:0] return_ready;
  logic [TRACKERS-1:0] return_valid;

  always_comb begin
    for (int t = 0; t < TRACKERS; t++) begin
      return_hit[t]   = capture_func && capture_tracker == 2'(t) &&
                        state[t] == TRACK_FETCH && capture_entry == entry[t];
      return_ready[t] = return_hit[t] &&
                        (got_word[t][0] || !capture_word) &&
                        (got_word[t][1] || capture_word);
      return_valid[t] = capture_word ? capture_data[31] : field_valid[t];
    end
  end

  // Entry fields change only when a fetched word returns
  logic gclk;

  btr_clock_gate u_gate (
    .clk         (clk),
    .enable      (capture_func),
    .test_enable (scan_en),
    .gclk        (gclk)
  );

  always_ff @(posedge gclk) begin
    for (int t = 0; t < TRACKERS; t++) begin
      if (return_hit[t] && !capture_word) begin
        field_start[t] <= capture_data[23:0];
        field_lags[t]  <= capture_data[31:24];
      end

      if (return_hit[t] && capture_word) begin
        field_len[t]   <= capture_data[8:0];
        field_blen[t]  <= capture_data[17:9];
        field_uwsel[t] <= capture_data[22:18];
        field_uwlen[t] <= capture_data[28:23];
        field_valid[t] <= capture_data[31];
      end
    end
  end

  // ------------------------------------------------------------------
  // Free buffer choice
  // ------------------------------------------------------------------
  // The scheduler shows an allocation as busy only from the next cycle.
  // The buffer claimed in this cycle is masked here. It shows a buffer
  // freed by an abandon only from the cycle after abandon_mask, so the
  // mask is taken here too and the buffer is free on the next beat.
  logic [5:0] claimed;
  logic [5:0] free_now;
  logic       have_free;
  logic [2:0] lowest_free;

  always_comb begin
    claimed = 6'd0;
    if (alloc_valid) begin
      claimed[alloc_buf] = 1'b1;
    end
  end

  assign free_now  = (buf_free | abandon_mask) & ~claimed;
  assign have_free = |free_now;

  always_comb begin
    lowest_free = 3'd0;
    for (int b = 5; b >= 0; b--) begin
      if (free_now[b]) begin
        lowest_free = 3'(b);
      end
    end
  end

  // ------------------------------------------------------------------
  // Beat decisions
  // ------------------------------------------------------------------
  logic [TRACKERS-1:0] beat_hit;
  logic [TRACKERS-1:0] restart;
  logic [TRACKERS-1:0] opening;
  logic [TRACKERS-1:0] allocate;
  logic [TRACKERS-1:0] drop;
  logic [TRACKERS-1:0] in_window;
  logic [TRACKERS-1:0] last_word;
  logic [TRACKERS-1:0] complete;
  logic [TRACKERS-1:0] abandon;
  logic [TRACKERS-1:0] advance;
  logic [TRACKERS-1:0] frame_end;

  always_comb begin
    for (int t = 0; t < TRACKERS; t++) begin
      beat_hit[t]  = ctrl_enable && beat_valid && beat_carrier == 2'(t);
      restart[t]   = beat_hit[t] && beat_sob;
      opening[t]   = beat_hit[t] && !beat_sob && state[t] == TRACK_ARMED &&
                     beat_count >= field_start[t];
      in_window[t] = beat_hit[t] && !beat_sob && state[t] == TRACK_OPEN;
      last_word[t] = word_count[t] == field_len[t];

      // A window that opens on the last beat of the superframe and
      // would stay open is counted at once and takes no buffer.
      allocate[t]  = opening[t] && have_free && (field_len[t] == 9'd0 || !beat_eob);
      drop[t]      = opening[t] && !allocate[t];

      complete[t]  = (allocate[t] && field_len[t] == 9'd0) || (in_window[t] && last_word[t]);
      advance[t]   = complete[t] || drop[t];
      // A beat with both flags restarts the tracker and then stops it.
      frame_end[t] = beat_hit[t] && beat_eob;
      abandon[t]   = state[t] == TRACK_OPEN &&
                     (!ctrl_enable || restart[t] || (frame_end[t] && !complete[t]));
    end
  end

  // ------------------------------------------------------------------
  // Trackers
  // ------------------------------------------------------------------
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int t = 0; t < TRACKERS; t++) begin
        state[t]     <= TRACK_STOP;
        need_word[t] <= 2'b00;
        got_word[t]  <= 2'b00;
      end
    end else begin
      for (int t = 0; t < TRACKERS; t++) begin
        if (grant_fetch && fetch_tracker == 2'(t)) begin
          need_word[t][fetch_word] <= 1'b0;
        end

        if (return_hit[t]) begin
          got_word[t][capture_word] <= 1'b1;
        end

        if (return_ready[t]) begin
          state[t] <= return_valid[t] ? TRACK_ARMED : TRACK_STOP;
        end

        if (!ctrl_enable || frame_end[t]) begin
          state[t]     <= TRACK_STOP;
          need_word[t] <= 2'b00;
        end else if (restart[t] || (advance[t] && entry[t] != 6'd63)) begin
          state[t]     <= TRACK_FETCH;
          need_word[t] <= 2'b11;
          got_word[t]  <= 2'b00;
        end else if (advance[t]) begin
          state[t]     <= TRACK_STOP;
        end else if (allocate[t]) begin
          state[t]     <= TRACK_OPEN;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int t = 0; t < TRACKERS; t++) begin
      if (restart[t]) begin
        entry[t] <= 6'd0;
      end else if (advance[t]) begin
        entry[t] <= entry[t] + 6'd1;
      end

      if (allocate[t]) begin
        word_count[t] <= 9'd1;
        buffer[t]     <= lowest_free;
        first_tag[t]  <= beat_tag;
      end else if (in_window[t]) begin
        word_count[t] <= word_count[t] + 9'd1;
      end
    end
  end

  // ------------------------------------------------------------------
  // Beat write and window completion
  // ------------------------------------------------------------------
  logic                write_any;
  logic                allocate_any;
  logic                complete_any;
  logic [2:0]          write_buf;
  logic [8:0]          write_addr;
  logic [3:0]          window_tag;
  logic [INFO_W-1:0]   window_info;
  logic [5:0]          abandon_now;
  logic [2:0]          drop_now;

  assign write_any    = |allocate | |in_window;
  assign allocate_any = |allocate;
  assign complete_any = |complete;

  // Selects by one-hot tracker, written as AND-OR
  always_comb begin
    write_buf   = allocate_any ? lowest_free : 3'd0;
    write_addr  = 9'd0;
    window_tag  = allocate_any ? beat_tag : 4'd0;
    window_info = {INFO_W{1'b0}};
    abandon_now = 6'd0;
    drop_now    = 3'd0;

    for (int t = 0; t < TRACKERS; t++) begin
      if (in_window[t]) begin
        write_buf  = write_buf | buffer[t];
        write_addr = write_addr | word_count[t];
        window_tag = window_tag | first_tag[t];
      end

      if (beat_hit[t]) begin
        window_info = window_info | {field_uwlen[t], field_uwsel[t], field_blen[t], field_lags[t],
                                     4'd0, entry[t], 2'(t)};
      end

      if (abandon[t]) begin
        abandon_now[buffer[t]] = 1'b1;
      end

      drop_now = drop_now + {2'd0, abandon[t] | drop[t]};
    end

    window_info[11:8] = window_tag;
  end

  // Outputs to the scheduler and buffers. A one-word window claims its
  // buffer and completes on one beat, and completion then reaches the
  // scheduler a cycle after the allocation.
  logic              complete_valid;
  logic [2:0]        complete_buf;
  logic [INFO_W-1:0] complete_info;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      alloc_valid    <= 1'b0;
      abandon_mask   <= 6'd0;
      drop_inc       <= 3'd0;
      wr_en          <= 1'b0;
      complete_valid <= 1'b0;
      full_valid     <= 1'b0;
    end else begin
      alloc_valid    <= allocate_any;
      abandon_mask   <= abandon_now;
      drop_inc       <= drop_now;
      wr_en          <= write_any;
      complete_valid <= complete_any;
      full_valid     <= complete_valid;
    end
  end

  always_ff @(posedge clk) begin
    alloc_buf     <= lowest_free;
    wr_buf        <= write_buf;
    wr_addr       <= write_addr;
    wr_data       <= beat_data;
    complete_buf  <= write_buf;
    complete_info <= window_info;
    full_buf      <= complete_buf;
    full_info     <= complete_info;
  end

endmodule
