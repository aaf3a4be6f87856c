// ======================================================================
// btr_bufbank.sv : burst buffer SRAMs, capture and read selects
// ======================================================================

module btr_bufbank (
  input  logic        clk,
  input  logic        rst_n,

  // Write port from ingest
  input  logic        wr_en,
  input  logic [2:0]  wr_buf,
  input  logic [8:0]  wr_addr,
  input  logic [31:0] wr_data,

  // Correlator and energy reads
  input  logic        crd_en,
  input  logic        crd_leave,
  input  logic [2:0]  crd_buf,
  input  logic [8:0]  crd_addr,
  output logic        corr_read,
  output logic        leave_read,
  output logic [31:0] bank_word,

  // Resampler read port
  input  logic        rrd_en,
  input  logic [2:0]  rrd_buf,
  input  logic [8:0]  rrd_addr,
  output logic        rrd_valid,
  output logic [31:0] rrd_data
);

  localparam int BUFFERS = 6;

  // ------------------------------------------------------------------
  // Port decode
  // ------------------------------------------------------------------
  logic [BUFFERS-1:0] write_hit;
  logic [BUFFERS-1:0] core_hit;
  logic [BUFFERS-1:0] resamp_hit;

  always_comb begin
    for (int b = 0; b < BUFFERS; b++) begin
      write_hit[b]  = wr_en  && wr_buf  == 3'(b);
      core_hit[b]   = crd_en && crd_buf == 3'(b);
      resamp_hit[b] = rrd_en && rrd_buf == 3'(b);
    end
  end

  // ------------------------------------------------------------------
  // SRAM pin registers
  // ------------------------------------------------------------------
  logic [BUFFERS-1:0]       sram_men;
  logic [BUFFERS-1:0]       sram_wen;
  logic [BUFFERS-1:0]       sram_ren;
  logic [BUFFERS-1:0][8:0]  sram_addr;
  logic [31:0]              sram_din;
  logic [BUFFERS-1:0][31:0] sram_dout;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sram_men <= '0;
      sram_wen <= '0;
      sram_ren <= '0;
    end else begin
      sram_men <= write_hit | core_hit | resamp_hit;
      sram_wen <= write_hit;
      sram_ren <= core_hit | resamp_hit;
    end
  end

  // Address sources never meet on one buffer, so a one-hot AND-OR suffices
  always_ff @(posedge clk) begin
    for (int b = 0; b < BUFFERS; b++) begin
      sram_addr[b] <= ({9{write_hit[b]}} & wr_addr)
                    | ({9{core_hit[b]}} & crd_addr)
                    | ({9{resamp_hit[b]}} & rrd_addr);
    end
    sram_din <= wr_data;
  end

  // ------------------------------------------------------------------
  // Buffers and capture registers
  // ------------------------------------------------------------------
  logic [BUFFERS-1:0][31:0] capture;

  for (genvar b = 0; b < BUFFERS; b++) begin : g_buf
    btr_sram_512x32 u_sram (
      .clk  (clk),
      .men  (sram_men[b]),
      .wen  (sram_wen[b]),
      .ren  (sram_ren[b]),
      .addr (sram_addr[b]),
      .din  (sram_din),
      .dout (sram_dout[b])
    );
  end

  // Only this register may follow the SRAM output (6.4 ns access)
  always_ff @(posedge clk) begin
    capture <= sram_dout;
  end

  // ------------------------------------------------------------------
  // Read tracking
  // ------------------------------------------------------------------
  logic               core_issue;
  logic               core_issue_leave;
  logic [BUFFERS-1:0] core_issue_sel;
  logic [BUFFERS-1:0] core_read_sel;
  logic [BUFFERS-1:0] core_word_sel;
  logic               resamp_issue;
  logic               resamp_read;
  logic               resamp_word;
  logic [BUFFERS-1:0] resamp_issue_sel;
  logic [BUFFERS-1:0] resamp_read_sel;
  logic [BUFFERS-1:0] resamp_word_sel;

  // Selects hold the last buffer read, so idle cycles do not toggle the words
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      core_issue       <= 1'b0;
      core_issue_leave <= 1'b0;
      core_issue_sel   <= '0;
      core_read_sel    <= '0;
      core_word_sel    <= '0;
      corr_read        <= 1'b0;
      leave_read       <= 1'b0;
      resamp_issue     <= 1'b0;
      resamp_read      <= 1'b0;
      resamp_word      <= 1'b0;
      resamp_issue_sel <= '0;
      resamp_read_sel  <= '0;
      resamp_word_sel  <= '0;
    end else begin
      core_issue       <= crd_en;
      core_issue_leave <= crd_leave;
      if (crd_en) begin
        core_issue_sel <= core_hit;
      end
      core_read_sel    <= core_issue_sel;
      core_word_sel    <= core_read_sel;
      corr_read        <= core_issue & ~core_issue_leave;
      leave_read       <= core_issue & core_issue_leave;

      resamp_issue     <= rrd_en;
      resamp_read      <= resamp_issue;
      resamp_word      <= resamp_read;
      if (rrd_en) begin
        resamp_issue_sel <= resamp_hit;
      end
      resamp_read_sel  <= resamp_issue_sel;
      resamp_word_sel  <= resamp_read_sel;
    end
  end

  // ------------------------------------------------------------------
  // Six-to-one selects, AND-OR on registered one-hot selects
  // ------------------------------------------------------------------
  logic [31:0] resamp_pick;

  always_comb begin
    bank_word   = 32'd0;
    resamp_pick = 32'd0;
    for (int b = 0; b < BUFFERS; b++) begin
      bank_word   = bank_word | ({32{core_word_sel[b]}} & capture[b]);
      resamp_pick = resamp_pick | ({32{resamp_word_sel[b]}} & capture[b]);
    end
  end

  // Resampler word, four cycles after its request
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rrd_valid <= 1'b0;
    end else begin
      rrd_valid <= resamp_word;
    end
  end

  always_ff @(posedge clk) begin
    rrd_data <= resamp_pick;
  end

  // ------------------------------------------------------------------
  // Assertions
  // ------------------------------------------------------------------
  for (genvar b = 0; b < BUFFERS; b++) begin : g_check
    a_port_conflict: assert property (@(posedge clk) disable iff (!rst_n)
      $onehot0({write_hit[b], core_hit[b], resamp_hit[b]}));

    // A read issued at edge 0 is on the bank select in cycle 1
    a_capture_latency: assert property (@(posedge clk) disable iff (!rst_n)
      (corr_read || leave_read) && core_read_sel[b] |=> bank_word === $past(sram_dout[b]));
  end

  a_resamp_latency: assert property (@(posedge clk) disable iff (!rst_n)
    $past(rrd_en, 4) |-> rrd_valid && rrd_data === $past(resamp_pick));

endmodule
