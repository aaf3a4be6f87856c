// ======================================================================
// btr_scan_tb.sv : scan shift through every chain of a netlist
// ======================================================================

`timescale 1ns/1ps

module btr_scan_tb;

  localparam int  CHAINS      = 9;
  localparam real PERIOD      = 40.0;
  localparam real CFG_PHASE   = 7.0;
  localparam int  EXTRA_BITS  = 128;
  localparam int  MAX_LENGTH  = 65536;
  localparam int  SHOWN       = 4;

  logic        core_clk = 1'b0;
  logic        core_rst_n = 1'b1;
  logic        chn_valid = 1'b0;
  logic        chn_ready;
  logic [31:0] chn_data = '0;
  logic [5:0]  chn_tag = '0;
  logic        chn_sob = 1'b0;
  logic        chn_eob = 1'b0;
  logic [23:0] sfc_count = '0;
  logic        dmd_valid;
  logic        dmd_ready = 1'b0;
  logic [31:0] dmd_data;
  logic        dmd_sob;
  logic        dmd_eob;
  logic        cfg_clk = 1'b0;
  logic        cfg_rst_n = 1'b1;
  logic        reg_req = 1'b0;
  logic        reg_ack;
  logic        reg_wr = 1'b0;
  logic [7:0]  reg_addr = '0;
  logic [31:0] reg_wdata = '0;
  logic [31:0] reg_rdata;
  logic        scan_en = 1'b1;
  logic        scan_mode = 1'b1;
  logic [8:0]  scan_in = '0;
  logic [8:0]  scan_out;

  btr dut (.*);

  // --------------------------------------------------------------------
  // Chains from the command line
  // --------------------------------------------------------------------
  // +chain_length<i>=N gives the flops of chain i, +chain_clock<i>=cfg puts
  // it on cfg_clk (core_clk otherwise).
  int  length    [CHAINS];
  bit  on_cfg    [CHAINS];
  int  edges     [CHAINS];
  int  compared  [CHAINS];
  int  mismatches[CHAINS];
  bit  sent      [CHAINS][];
  logic [15:0] lfsr [CHAINS];
  int  longest;

  initial begin
    string clock_name;
    $timeformat(-9, 1, " ns", 12);
    longest = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (!$value$plusargs($sformatf("chain_length%0d=%%d", chain), length[chain]))
        $fatal(1, "scan: +chain_length%0d is missing", chain);
      if (length[chain] < 1 || length[chain] > MAX_LENGTH)
        $fatal(1, "scan: chain %0d has length %0d", chain, length[chain]);
      clock_name = "core";
      void'($value$plusargs($sformatf("chain_clock%0d=%%s", chain), clock_name));
      if (clock_name != "core" && clock_name != "cfg")
        $fatal(1, "scan: chain %0d on unknown clock %s", chain, clock_name);
      on_cfg[chain] = (clock_name == "cfg");
      sent[chain] = new[length[chain] + EXTRA_BITS + 1];
      lfsr[chain] = 16'hACE1 ^ (16'h1357 * (chain + 1));
      longest = (length[chain] > longest) ? length[chain] : longest;
    end
  end

  // --------------------------------------------------------------------
  // Clocks, both at the shift period
  // --------------------------------------------------------------------
  always #(PERIOD / 2) core_clk = ~core_clk;

  initial begin
    #(CFG_PHASE);
    forever #(PERIOD / 2) cfg_clk = ~cfg_clk;
  end

  // --------------------------------------------------------------------
  // Shift and compare
  // --------------------------------------------------------------------
  // sent[c][k] is the bit driven ahead of rising edge k. After edge k the
  // last flop of a chain of length L holds sent[c][k - L + 1]. Outputs are
  // read and inputs changed on the falling edge, far from the active one.
  function automatic bit next_bit(int chain);
    lfsr[chain] = {lfsr[chain][14:0], lfsr[chain][15] ^ lfsr[chain][13] ^ lfsr[chain][12] ^ lfsr[chain][10]};
    return lfsr[chain][0];
  endfunction

  task automatic falling_edge(bit cfg_domain);
    for (int chain = 0; chain < CHAINS; chain++) begin
      int k;
      if (on_cfg[chain] != cfg_domain) continue;
      k = edges[chain];
      if (k >= length[chain] && k < length[chain] + EXTRA_BITS) begin
        compared[chain]++;
        if (scan_out[chain] !== sent[chain][k - length[chain] + 1]) begin
          mismatches[chain]++;
          if (mismatches[chain] <= SHOWN)
            $display("scan: %t chain %0d bit %0d out %b, %b expected",
                     $realtime, chain, k - length[chain] + 1, scan_out[chain],
                     sent[chain][k - length[chain] + 1]);
        end
      end
      if (k + 1 < sent[chain].size()) begin
        sent[chain][k + 1] = next_bit(chain);
        scan_in[chain] = sent[chain][k + 1];
      end
    end
  endtask

  task automatic rising_edge(bit cfg_domain);
    for (int chain = 0; chain < CHAINS; chain++)
      if (on_cfg[chain] == cfg_domain) edges[chain]++;
  endtask

  initial begin
    #0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      sent[chain][1] = next_bit(chain);
      scan_in[chain] = sent[chain][1];
    end
  end

  always @(posedge core_clk) rising_edge(1'b0);
  always @(posedge cfg_clk)  rising_edge(1'b1);
  always @(negedge core_clk) falling_edge(1'b0);
  always @(negedge cfg_clk)  falling_edge(1'b1);

  // --------------------------------------------------------------------
  // Verdict
  // --------------------------------------------------------------------
  initial begin
    int failed;
    #1;
    repeat (longest + EXTRA_BITS + 2) @(posedge core_clk);
    repeat (2) @(posedge cfg_clk);
    failed = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      $display("scan: chain %0d on %s, %0d flops, %0d bits compared, %0d wrong",
               chain, on_cfg[chain] ? "cfg_clk" : "core_clk", length[chain],
               compared[chain], mismatches[chain]);
      if (compared[chain] != EXTRA_BITS || mismatches[chain] != 0) failed++;
    end
    if (failed != 0) begin
      $error("scan: %0d of %0d chains do not shift", failed, CHAINS);
      $display("SCAN FAIL");
    end else begin
      $display("SCAN PASS");
    end
    $finish;
  end

  // Watchdog
  initial begin
    #1;
    #((longest + EXTRA_BITS + 16) * PERIOD * 2);
    $error("scan: watchdog expired");
    $display("SCAN FAIL");
    $finish;
  end

endmodule
