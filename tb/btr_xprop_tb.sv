// ======================================================================
// btr_xprop_tb.sv : unknown control outputs after both resets
// ======================================================================

`timescale 1ns/1ps

module btr_xprop_tb;

  localparam real CORE_PERIOD = 8.70;
  localparam real CFG_PERIOD  = 20.0;
  localparam real CFG_PHASE   = 3.3;
  localparam real CORE_RESET  = 200.0;
  localparam real CFG_RESET   = 230.0;
  localparam int  RUN_CYCLES  = 600;
  localparam int  ACK_WAIT    = 200;
  localparam int  SHOWN       = 8;

  logic        core_clk = 1'b0;
  logic        core_rst_n = 1'b0;
  logic        chn_valid = 1'b0;
  logic        chn_ready;
  logic [31:0] chn_data = '0;
  logic [5:0]  chn_tag = '0;
  logic        chn_sob = 1'b0;
  logic        chn_eob = 1'b0;
  logic [23:0] sfc_count = '0;
  logic        dmd_valid;
  logic        dmd_ready = 1'b1;
  logic [31:0] dmd_data;
  logic        dmd_sob;
  logic        dmd_eob;
  logic        cfg_clk = 1'b0;
  logic        cfg_rst_n = 1'b0;
  logic        reg_req = 1'b0;
  logic        reg_ack;
  logic        reg_wr = 1'b0;
  logic [7:0]  reg_addr = '0;
  logic [31:0] reg_wdata = '0;
  logic [31:0] reg_rdata;
  logic        scan_en = 1'b0;
  logic        scan_mode = 1'b0;
  logic [8:0]  scan_in = '0;
  logic [8:0]  scan_out;

  btr dut (.*);

  // --------------------------------------------------------------------
  // Clocks
  // --------------------------------------------------------------------
  always #(CORE_PERIOD / 2) core_clk = ~core_clk;

  initial begin
    #(CFG_PHASE);
    forever #(CFG_PERIOD / 2) cfg_clk = ~cfg_clk;
  end

  // --------------------------------------------------------------------
  // Control outputs
  // --------------------------------------------------------------------
  // Sampled half a period after each rising edge, once both resets have
  // reached their domains through the synchronizers.
  bit checking = 1'b0;
  int core_samples;
  int cfg_samples;
  int unknowns;

  function automatic void unknown_seen(string names);
    unknowns++;
    if (unknowns <= SHOWN)
      $display("xprop: %t unknown %s", $realtime, names);
  endfunction

  always @(negedge core_clk) begin
    if (checking) begin
      core_samples++;
      if ($isunknown({chn_ready, dmd_valid, dmd_sob, dmd_eob}))
        unknown_seen($sformatf("chn_ready=%b dmd_valid=%b dmd_sob=%b dmd_eob=%b",
                               chn_ready, dmd_valid, dmd_sob, dmd_eob));
    end
  end

  always @(negedge cfg_clk) begin
    if (checking) begin
      cfg_samples++;
      if ($isunknown(reg_ack))
        unknown_seen($sformatf("reg_ack=%b", reg_ack));
    end
  end

  // --------------------------------------------------------------------
  // Register access
  // --------------------------------------------------------------------
  task automatic access(input logic write, input logic [7:0] addr, input logic [31:0] data);
    int waited;
    @(posedge cfg_clk);
    reg_wr    <= write;
    reg_addr  <= addr;
    reg_wdata <= data;
    reg_req   <= 1'b1;
    waited = 0;
    while (reg_ack !== 1'b1 && waited < ACK_WAIT) begin
      @(posedge cfg_clk);
      waited++;
    end
    if (reg_ack !== 1'b1)
      $error("xprop: no acknowledge within %0d cfg_clk cycles at address %h", ACK_WAIT, addr);
    reg_req <= 1'b0;
    waited = 0;
    while (reg_ack !== 1'b0 && waited < ACK_WAIT) begin
      @(posedge cfg_clk);
      waited++;
    end
    if (reg_ack !== 1'b0)
      $error("xprop: acknowledge still high %0d cfg_clk cycles after the request at %h", ACK_WAIT, addr);
  endtask

  // --------------------------------------------------------------------
  // Sequence
  // --------------------------------------------------------------------
  initial begin
    $timeformat(-9, 1, " ns", 12);
    fork
      repeat (4) @(posedge core_clk);
      repeat (4) @(posedge cfg_clk);
    join
    checking = 1'b1;

    fork
      #(CORE_RESET) core_rst_n = 1'b1;
      #(CFG_RESET)  cfg_rst_n  = 1'b1;
    join

    repeat (20) @(posedge cfg_clk);
    access(1'b0, 8'h00, 32'h0);
    access(1'b1, 8'h04, 32'h0000_0040);
    access(1'b0, 8'h04, 32'h0);
    repeat (RUN_CYCLES) @(posedge core_clk);

    $display("xprop: %0d core_clk samples, %0d cfg_clk samples, %0d unknown", core_samples, cfg_samples, unknowns);
    if (core_samples == 0 || cfg_samples == 0)
      $error("xprop: a clock domain was never sampled");
    if (unknowns != 0)
      $error("xprop: %0d samples with an unknown control output", unknowns);
    if (unknowns == 0 && core_samples > 0 && cfg_samples > 0)
      $display("XPROP PASS");
    else
      $display("XPROP FAIL");
    $finish;
  end

  // Watchdog
  initial begin
    #100us;
    $error("xprop: watchdog expired");
    $display("XPROP FAIL");
    $finish;
  end

endmodule
