// ======================================================================
// btr_uw.sv : unique-word store, prefetch and reference stream
// ======================================================================

module btr_uw (
  input  logic        clk,
  input  logic        rst_n,

  // Table port
  input  logic        uw_req,
  input  logic        uw_wr,
  input  logic [7:0]  uw_addr,
  input  logic [15:0] uw_wdata,
  output logic        uw_done,
  output logic [15:0] uw_rdata,

  // Prefetch and swap
  input  logic        ref_load,
  input  logic [4:0]  ref_sel,
  output logic        ref_loaded,
  input  logic        ref_swap,

  // Reference stream
  input  logic        pass_start,
  input  logic [5:0]  ref_len_m1,
  output logic [1:0]  ref_sym,
  output logic        ref_valid,
  output logic        ref_first
);

  // ------------------------------------------------------------------
  // Access scheduling
  // ------------------------------------------------------------------
  logic       fetch_active;
  logic [4:0] fetch_sel;
  logic [2:0] fetch_index;
  logic       fetch_issue;
  logic [7:0] fetch_addr;
  logic       table_busy;
  logic       table_issue;

  // The prefetch takes the SRAM whenever it needs it; the table port waits
  assign fetch_issue = ref_load | fetch_active;
  assign fetch_addr  = ref_load ? {ref_sel, 3'd0} : {fetch_sel, fetch_index};
  assign table_issue = uw_req & ~table_busy & ~fetch_issue;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fetch_active <= 1'b0;
      fetch_sel    <= 5'd0;
      fetch_index  <= 3'd0;
    end else if (ref_load) begin
      fetch_active <= 1'b1;
      fetch_sel    <= ref_sel;
      fetch_index  <= 3'd1;
    end else if (fetch_active) begin
      fetch_index <= fetch_index + 3'd1;
      if (fetch_index == 3'd7) begin
        fetch_active <= 1'b0;
      end
    end
  end

  // ------------------------------------------------------------------
  // SRAM and its pin registers
  // ------------------------------------------------------------------
  logic        sram_men;
  logic        sram_wen;
  logic        sram_ren;
  logic [7:0]  sram_addr;
  logic [15:0] sram_din;
  logic [15:0] sram_dout;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sram_men <= 1'b0;
      sram_wen <= 1'b0;
      sram_ren <= 1'b0;
    end else begin
      sram_men <= fetch_issue | table_issue;
      sram_wen <= table_issue & uw_wr;
      sram_ren <= fetch_issue | (table_issue & ~uw_wr);
    end
  end

  always_ff @(posedge clk) begin
    if (fetch_issue) begin
      sram_addr <= fetch_addr;
    end else if (table_issue) begin
      sram_addr <= uw_addr;
    end
    if (table_issue) begin
      sram_din <= uw_wdata;
    end
  end

  btr_sram_256x16 u_sram (
    .clk  (clk),
    .men  (sram_men),
    .wen  (sram_wen),
    .ren  (sram_ren),
    .addr (sram_addr),
    .din  (sram_din),
    .dout (sram_dout)
  );

  // ------------------------------------------------------------------
  // Read tracking and table completion
  // ------------------------------------------------------------------
  logic       pin_fetch;
  logic [2:0] pin_index;
  logic       pin_table_read;
  logic       pin_table_write;
  logic       out_fetch;
  logic [2:0] out_index;
  logic       out_table_read;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pin_fetch       <= 1'b0;
      pin_index       <= 3'd0;
      pin_table_read  <= 1'b0;
      pin_table_write <= 1'b0;
      out_fetch       <= 1'b0;
      out_index       <= 3'd0;
      out_table_read  <= 1'b0;
      ref_loaded      <= 1'b0;
      uw_done         <= 1'b0;
      table_busy      <= 1'b0;
    end else begin
      pin_fetch       <= fetch_issue;
      pin_index       <= ref_load ? 3'd0 : fetch_index;
      pin_table_read  <= table_issue & ~uw_wr;
      pin_table_write <= table_issue & uw_wr;
      out_fetch       <= pin_fetch;
      out_index       <= pin_index;
      out_table_read  <= pin_table_read;
      ref_loaded      <= out_fetch & (out_index == 3'd7);
      uw_done         <= pin_table_write | out_table_read;

      // Busy until the done cycle ends, when the request is withdrawn
      if (table_issue) begin
        table_busy <= 1'b1;
      end else if (uw_done) begin
        table_busy <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (out_table_read) begin
      uw_rdata <= sram_dout;
    end
  end

  // ------------------------------------------------------------------
  // Word registers
  // ------------------------------------------------------------------
  logic [7:0][15:0] next_word;
  logic [7:0][15:0] current_word;

  // Next burst's word, one SRAM word a cycle
  always_ff @(posedge clk) begin
    for (int c = 0; c < 8; c++) begin
      if (out_fetch && out_index == 3'(c)) begin
        next_word[c] <= sram_dout;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (ref_swap) begin
      current_word <= next_word;
    end
  end

  // ------------------------------------------------------------------
  // Reference stream, symbol floor(t / 2) at step t
  // ------------------------------------------------------------------
  logic       streaming;
  logic       half;
  logic [5:0] symbols_left;
  logic [7:0] slot;
  logic [7:0] chunk;
  logic [7:0][1:0] chunk_pick;
  logic [1:0] sym_pick;

  // Two-level AND-OR on one-hot tokens: symbol within word, then word
  always_comb begin
    sym_pick = 2'b00;
    for (int c = 0; c < 8; c++) begin
      chunk_pick[c] = 2'b00;
      for (int s = 0; s < 8; s++) begin
        chunk_pick[c] = chunk_pick[c] | ({2{slot[s]}} & current_word[c][2*s +: 2]);
      end
      sym_pick = sym_pick | ({2{chunk[c]}} & chunk_pick[c]);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      streaming    <= 1'b0;
      half         <= 1'b0;
      symbols_left <= 6'd0;
      slot         <= 8'd1;
      chunk        <= 8'd1;
      ref_valid    <= 1'b0;
      ref_first    <= 1'b0;
    end else if (pass_start) begin
      streaming    <= 1'b1;
      half         <= 1'b1;
      symbols_left <= ref_len_m1;
      ref_valid    <= 1'b1;
      ref_first    <= 1'b1;
    end else if (streaming) begin
      ref_valid <= 1'b1;
      ref_first <= 1'b0;
      half      <= ~half;
      if (half) begin
        if (symbols_left == 6'd0) begin
          streaming <= 1'b0;
          slot      <= 8'd1;
          chunk     <= 8'd1;
        end else begin
          symbols_left <= symbols_left - 6'd1;
          slot         <= {slot[6:0], slot[7]};
          if (slot[7]) begin
            chunk <= chunk << 1;
          end
        end
      end
    end else begin
      ref_valid <= 1'b0;
      ref_first <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    ref_sym <= sym_pick;
  end

  // ------------------------------------------------------------------
  // Assertions
  // ------------------------------------------------------------------
  a_swap_idle: assert property (@(posedge clk) disable iff (!rst_n) ref_swap |-> !streaming && !pass_start);

  a_load_idle: assert property (@(posedge clk) disable iff (!rst_n) ref_load |-> !fetch_active && !pin_fetch && !out_fetch);

endmodule
