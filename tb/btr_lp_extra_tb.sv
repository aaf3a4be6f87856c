// ======================================================================
// btr_lp_extra_tb.sv : further cases of btr on the locked env
// ======================================================================

`timescale 1ns/1ps

module btr_lp_extra_tb;

  logic        core_clk;
  logic        core_rst_n;
  logic        chn_valid;
  logic        chn_ready;
  logic [31:0] chn_data;
  logic [5:0]  chn_tag;
  logic        chn_sob;
  logic        chn_eob;
  logic [23:0] sfc_count;
  logic        dmd_valid;
  logic        dmd_ready;
  logic [31:0] dmd_data;
  logic        dmd_sob;
  logic        dmd_eob;
  logic        cfg_clk;
  logic        cfg_rst_n;
  logic        reg_req;
  logic        reg_ack;
  logic        reg_wr;
  logic [7:0]  reg_addr;
  logic [31:0] reg_wdata;
  logic [31:0] reg_rdata;
  logic        scan_en;
  logic        scan_mode;
  logic [8:0]  scan_in;
  logic [8:0]  scan_out;

  btr dut (.*);

  btr_env env (.*);

  // ------------------------------------------------------------------
  // SRAM accesses
  // ------------------------------------------------------------------
  // The monitors of btr_lp_monitors.sv count every macro's enabled
  // cycles, and the first that is not exactly one read or one write fails
  // the run.
  bit sram_failed = 1'b0;

  always @(posedge core_clk) begin
    if (btr_lp_monitor_pkg::sram_misses != 0 && !sram_failed) begin
      sram_failed = 1'b1;
      env.fail($sformatf("sram: %s", btr_lp_monitor_pkg::sram_first_miss));
    end
  end

endmodule
