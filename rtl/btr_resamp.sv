// ======================================================================
// btr_resamp.sv : polyphase resampler and demodulator stream
// ======================================================================

module btr_resamp #(
  parameter int INFO_W = 40
) (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              scan_en,

  // Jobs from the scheduler
  input  logic              job_valid,
  output logic              job_ready,
  input  logic [2:0]        job_buf,
  input  logic [INFO_W-1:0] job_info,
  input  logic              job_detected,
  input  logic [13:0]       job_epoch,
  output logic              job_done,
  output logic              resamp_busy,
  output logic              burst_event,

  // Buffer read port
  output logic              rrd_en,
  output logic [2:0]        rrd_buf,
  output logic [8:0]        rrd_addr,
  input  logic              rrd_valid,
  input  logic [31:0]       rrd_data,

  // Table port
  input  logic              cf_req,
  input  logic              cf_wr,
  input  logic [5:0]        cf_addr,
  input  logic [63:0]       cf_wdata,
  output logic              cf_done,
  output logic [63:0]       cf_rdata,

  // Demodulator stream
  output logic              dmd_valid,
  input  logic              dmd_ready,
  output logic [31:0]       dmd_data,
  output logic              dmd_sob,
  output logic              dmd_eob
);

  // A read reaches the output register nine cycles after it is issued,
  // and one more slot absorbs the cycle the descriptor takes.
  localparam int FIFO_DEPTH = 10;

  // Four words ahead of the first output fill the tap window
  localparam logic [2:0] PRIME_READS = 3'd4;

  localparam int TAPS = 8;

  // ------------------------------------------------------------------
  // Job
  // ------------------------------------------------------------------
  logic        accept;
  logic        busy;
  logic        detected;
  logic        parity;
  logic [31:0] descriptor;
  logic        descriptor_pending;
  logic        beat_taken;

  assign accept     = job_valid & job_ready;
  assign beat_taken = dmd_valid & dmd_ready;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      busy        <= 1'b0;
      job_ready   <= 1'b1;
      job_done    <= 1'b0;
      burst_event <= 1'b0;
    end else begin
      job_done    <= beat_taken & dmd_eob;
      burst_event <= beat_taken & dmd_sob;

      if (accept) begin
        busy      <= 1'b1;
        job_ready <= 1'b0;
      end else if (beat_taken && dmd_eob) begin
        busy      <= 1'b0;
        job_ready <= 1'b1;
      end
    end
  end

  assign resamp_busy = busy;

  always_ff @(posedge clk) begin
    if (accept) begin
      detected   <= job_detected;
      rrd_buf    <= job_buf;
      descriptor <= {job_info[1:0], job_info[7:2], job_info[11:8], job_detected,
                     job_info[33:29], job_epoch};
    end
  end

  // ------------------------------------------------------------------
  // Coefficient store
  // ------------------------------------------------------------------
  logic        coef_men;
  logic        coef_wen;
  logic        coef_ren;
  logic [5:0]  coef_addr;
  logic [63:0] coef_din;
  logic [63:0] coef_dout;

  btr_sram_64x64 u_coef (
    .clk  (clk),
    .men  (coef_men),
    .wen  (coef_wen),
    .ren  (coef_ren),
    .addr (coef_addr),
    .din  (coef_din),
    .dout (coef_dout)
  );

  // The burst's phase read wins, a table access waits one cycle at most
  logic grant_phase;
  logic grant_table;
  logic table_busy;
  logic issue_phase;
  logic issue_table;
  logic read_phase;
  logic read_table;

  assign grant_phase = accept & job_detected;
  assign grant_table = cf_req & ~table_busy & ~grant_phase;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      coef_men    <= 1'b0;
      coef_wen    <= 1'b0;
      coef_ren    <= 1'b0;
      table_busy  <= 1'b0;
      issue_phase <= 1'b0;
      issue_table <= 1'b0;
      read_phase  <= 1'b0;
      read_table  <= 1'b0;
      cf_done     <= 1'b0;
    end else begin
      coef_men    <= grant_phase | grant_table;
      coef_wen    <= grant_table & cf_wr;
      coef_ren    <= grant_phase | (grant_table & ~cf_wr);

      if (grant_table) begin
        table_busy <= 1'b1;
      end else if (cf_done) begin
        table_busy <= 1'b0;
      end

      issue_phase <= grant_phase;
      issue_table <= grant_table & ~cf_wr;
      read_phase  <= issue_phase;
      read_table  <= issue_table;

      // A write is done once issued, a read once captured
      cf_done     <= (grant_table & cf_wr) | read_table;
    end
  end

  always_ff @(posedge clk) begin
    if (grant_phase) begin
      coef_addr <= job_epoch[5:0];
    end else if (grant_table) begin
      coef_addr <= cf_addr;
    end

    if (grant_table && cf_wr) begin
      coef_din <= cf_wdata;
    end

    if (read_table) begin
      cf_rdata <= coef_dout;
    end
  end

  // ------------------------------------------------------------------
  // Buffer reads
  // ------------------------------------------------------------------
  logic [8:0]  read_addr;
  logic [9:0]  reads_left;
  logic [2:0]  prime_left;
  logic        reading;
  logic [3:0]  pending;
  logic        priming;
  logic        issue_read;
  logic        output_read;
  logic        pop;
  logic [8:0]  base_sample;

  // Output m takes samples n0 - 3 + 2m onwards, n0 = 4 + epoch / 64
  assign base_sample = {1'b0, job_epoch[13:6]} + 9'd1;

  assign priming     = prime_left != 3'd0;
  assign issue_read  = reading & (priming | (pending < 4'(FIFO_DEPTH)));
  assign output_read = issue_read & ~priming;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      reading    <= 1'b0;
      prime_left <= 3'd0;
      pending    <= 4'd0;
      rrd_en     <= 1'b0;
    end else begin
      rrd_en <= issue_read;

      if (accept) begin
        reading    <= job_detected;
        prime_left <= PRIME_READS;
      end else if (issue_read) begin
        if (reads_left == 10'd1) begin
          reading <= 1'b0;
        end

        if (priming) begin
          prime_left <= prime_left - 3'd1;
        end
      end

      pending <= pending + 4'(output_read) - 4'(pop);
    end
  end

  always_ff @(posedge clk) begin
    if (accept) begin
      read_addr  <= {1'b0, base_sample[8:1]};
      parity     <= base_sample[0];
      reads_left <= {1'b0, job_info[28:20]} + 10'd5;
    end else if (issue_read) begin
      read_addr  <= read_addr + 9'd1;
      reads_left <= reads_left - 10'd1;
    end

    if (issue_read) begin
      rrd_addr <= read_addr;
    end
  end

  // Output and last flags follow each read to its data
  logic [4:0] tag_output;
  logic [4:0] tag_last;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tag_output <= 5'd0;
      tag_last   <= 5'd0;
    end else begin
      tag_output <= {tag_output[3:0], output_read};
      tag_last   <= {tag_last[3:0], issue_read & (reads_left == 10'd1)};
    end
  end

  // ------------------------------------------------------------------
  // Datapath, on the gated clock
  // ------------------------------------------------------------------
  logic gclk;

  btr_clock_gate u_gate (
    .clk         (clk),
    .enable      (busy),
    .test_enable (scan_en),
    .gclk        (gclk)
  );

  // Phase coefficients
  logic signed [7:0] coef [TAPS];

  always_ff @(posedge gclk) begin
    if (read_phase) begin
      for (int i = 0; i < TAPS; i++) begin
        coef[i] <= coef_dout[8*i +: 8];
      end
    end
  end

  // The tap window holds eight samples and the newest word. The parity
  // of the first sample is applied as words enter, which keeps its select
  // off the multiplier path.
  logic [15:0] taps [TAPS];
  logic [31:0] newest;

  always_ff @(posedge gclk) begin
    if (rrd_valid) begin
      for (int i = 0; i < TAPS - 2; i++) begin
        taps[i] <= taps[i+2];
      end
      taps[TAPS-2] <= parity ? newest[15:0] : newest[31:16];
      taps[TAPS-1] <= parity ? rrd_data[31:16] : newest[15:0];
      newest       <= rrd_data;
    end
  end

  logic signed [7:0] tap_i [TAPS];
  logic signed [7:0] tap_q [TAPS];

  always_comb begin
    for (int i = 0; i < TAPS; i++) begin
      tap_i[i] = taps[i][15:8];
      tap_q[i] = taps[i][7:0];
    end
  end

  // Products
  logic signed [15:0] product_i [TAPS];
  logic signed [15:0] product_q [TAPS];

  always_ff @(posedge gclk) begin
    for (int i = 0; i < TAPS; i++) begin
      product_i[i] <= coef[i] * tap_i[i];
      product_q[i] <= coef[i] * tap_q[i];
    end
  end

  // Adder tree, two levels a stage
  logic signed [17:0] half_i [2];
  logic signed [17:0] half_q [2];

  always_ff @(posedge gclk) begin
    for (int h = 0; h < 2; h++) begin
      half_i[h] <= 18'(17'(product_i[4*h]) + 17'(product_i[4*h+1])) +
                   18'(17'(product_i[4*h+2]) + 17'(product_i[4*h+3]));
      half_q[h] <= 18'(17'(product_q[4*h]) + 17'(product_q[4*h+1])) +
                   18'(17'(product_q[4*h+2]) + 17'(product_q[4*h+3]));
    end
  end

  // Rounding to 12 bits
  logic signed [18:0] sum_i;
  logic signed [18:0] sum_q;

  assign sum_i = 19'(half_i[0]) + 19'(half_i[1]) + 19'sd64;
  assign sum_q = 19'(half_q[0]) + 19'(half_q[1]) + 19'sd64;

  // Stage flags
  logic window_output;
  logic window_last;
  logic product_output;
  logic product_last;
  logic half_output;
  logic half_last;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      window_output  <= 1'b0;
      window_last    <= 1'b0;
      product_output <= 1'b0;
      product_last   <= 1'b0;
      half_output    <= 1'b0;
      half_last      <= 1'b0;
    end else begin
      window_output  <= rrd_valid & tag_output[4];
      window_last    <= tag_last[4];
      product_output <= window_output;
      product_last   <= window_last;
      half_output    <= product_output;
      half_last      <= product_last;
    end
  end

  // ------------------------------------------------------------------
  // Output FIFO
  // ------------------------------------------------------------------
  logic [11:0]           fifo_i    [FIFO_DEPTH];
  logic [11:0]           fifo_q    [FIFO_DEPTH];
  logic                  fifo_last [FIFO_DEPTH];
  logic [FIFO_DEPTH-1:0] write_slot;
  logic [FIFO_DEPTH-1:0] read_slot;
  logic [3:0]            fifo_count;
  logic                  fifo_ready;

  always_ff @(posedge gclk) begin
    for (int s = 0; s < FIFO_DEPTH; s++) begin
      if (half_output && write_slot[s]) begin
        fifo_i[s]    <= sum_i[18:7];
        fifo_q[s]    <= sum_q[18:7];
        fifo_last[s] <= half_last;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_slot <= FIFO_DEPTH'(1);
      read_slot  <= FIFO_DEPTH'(1);
      fifo_count <= 4'd0;
    end else begin
      if (half_output) begin
        write_slot <= {write_slot[FIFO_DEPTH-2:0], write_slot[FIFO_DEPTH-1]};
      end

      if (pop) begin
        read_slot <= {read_slot[FIFO_DEPTH-2:0], read_slot[FIFO_DEPTH-1]};
      end

      fifo_count <= fifo_count + 4'(half_output) - 4'(pop);
    end
  end

  assign fifo_ready = fifo_count != 4'd0;

  // Head of the FIFO, AND-OR select
  logic [11:0] head_i;
  logic [11:0] head_q;
  logic        head_last;

  always_comb begin
    head_i    = 12'd0;
    head_q    = 12'd0;
    head_last = 1'b0;
    for (int s = 0; s < FIFO_DEPTH; s++) begin
      head_i    = head_i | ({12{read_slot[s]}} & fifo_i[s]);
      head_q    = head_q | ({12{read_slot[s]}} & fifo_q[s]);
      head_last = head_last | (read_slot[s] & fifo_last[s]);
    end
  end

  // ------------------------------------------------------------------
  // Demodulator stream
  // ------------------------------------------------------------------
  // The descriptor waits for the first sample. A burst then leaves
  // without gaps while the demodulator is ready.
  logic out_load;
  logic send_descriptor;

  assign out_load        = ~dmd_valid | dmd_ready;
  assign send_descriptor = out_load & descriptor_pending & (~detected | fifo_ready);
  assign pop             = out_load & ~descriptor_pending & fifo_ready;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      descriptor_pending <= 1'b0;
      dmd_valid          <= 1'b0;
      dmd_data           <= 32'd0;
      dmd_sob            <= 1'b0;
      dmd_eob            <= 1'b0;
    end else begin
      if (accept) begin
        descriptor_pending <= 1'b1;
      end else if (send_descriptor) begin
        descriptor_pending <= 1'b0;
      end

      if (out_load) begin
        dmd_valid <= send_descriptor | pop;
      end

      if (send_descriptor) begin
        dmd_data <= descriptor;
        dmd_sob  <= 1'b1;
        dmd_eob  <= ~detected;
      end else if (pop) begin
        dmd_data <= {{4{head_i[11]}}, head_i, {4{head_q[11]}}, head_q};
        dmd_sob  <= 1'b0;
        dmd_eob  <= head_last;
      end
    end
  end

endmodule
