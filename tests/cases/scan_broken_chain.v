// ======================================================================
// scan_broken_chain.v : nine short chains, chain 4 cut
// ======================================================================

module btr (core_clk, core_rst_n, chn_valid, chn_ready, chn_data, chn_tag, chn_sob, chn_eob,
    sfc_count, dmd_valid, dmd_ready, dmd_data, dmd_sob, dmd_eob, cfg_clk, cfg_rst_n, reg_req,
    reg_ack, reg_wr, reg_addr, reg_wdata, reg_rdata, scan_en, scan_mode, scan_in, scan_out);
  input core_clk, core_rst_n, chn_valid;
  output chn_ready;
  input [31:0] chn_data;
  input [5:0] chn_tag;
  input chn_sob, chn_eob;
  input [23:0] sfc_count;
  output dmd_valid;
  input dmd_ready;
  output [31:0] dmd_data;
  output dmd_sob, dmd_eob;
  input cfg_clk, cfg_rst_n, reg_req;
  output reg_ack;
  input reg_wr;
  input [7:0] reg_addr;
  input [31:0] reg_wdata;
  output [31:0] reg_rdata;
  input scan_en, scan_mode;
  input [8:0] scan_in;
  output [8:0] scan_out;

  wire [8:0] first;

  sg13g2_sdfrbp_1 head_0 (.CLK(core_clk), .D(1'b0), .RESET_B(core_rst_n), .SCD(scan_in[0]), .SCE(scan_en), .Q(first[0]));
  sg13g2_sdfrbp_1 tail_0 (.CLK(core_clk), .D(1'b0), .RESET_B(core_rst_n), .SCD(first[0]), .SCE(scan_en), .Q(scan_out[0]));
  sg13g2_sdfrbp_1 head_1 (.CLK(core_clk), .D(1'b0), .RESET_B(core_rst_n), .SCD(scan_in[1]), .SCE(scan_en), .Q(first[1]));
  sg13g2_sdfrbp_1 tail_1 (.CLK(core_clk), .D(1'b0), .RESET_B(core_rst_n), .SCD(first[1]), .SCE(scan_en), .Q(scan_out[1]));
  sg13g2_sdfrbp_1 head_2 (.CLK(core_clk), .D(1'b0), .RESET_B(core_rst_n), .SCD(scan_in[2]), .SCE(scan_en), .Q(first[2]));
  sg13g2_sdfrbp_1 tail_2 (.CLK(core_clk), .D(1'b0), .RESET_B(core_rst_n), .SCD(first[2]), .SCE(scan_en), .Q(scan_out[2]));
  sg13g2_sdfrbp_1 head_3 (.CLK(core_clk), .D(1'b0), .RESET_B(core_rst_n), .SCD(scan_in[3]), .SCE(scan_en), .Q(first[3]));
  sg13g2_sdfrbp_1 tail_3 (.CLK(core_clk), .D(1'b0), .RESET_B(core_rst_n), .SCD(first[3]), .SCE(scan_en), .Q(scan_out[3]));
  // Cut: the second flop of chain 4 takes a tie instead of the first flop.
  sg13g2_sdfrbp_1 head_4 (.CLK(core_clk), .D(1'b0), .RESET_B(core_rst_n), .SCD(scan_in[4]), .SCE(scan_en), .Q(first[4]));
  sg13g2_sdfrbp_1 tail_4 (.CLK(core_clk), .D(1'b0), .RESET_B(core_rst_n), .SCD(1'b0), .SCE(scan_en), .Q(scan_out[4]));
  sg13g2_sdfrbp_1 head_5 (.CLK(core_clk), .D(1'b0), .RESET_B(core_rst_n), .SCD(scan_in[5]), .SCE(scan_en), .Q(first[5]));
  sg13g2_sdfrbp_1 tail_5 (.CLK(core_clk), .D(1'b0), .RESET_B(core_rst_n), .SCD(first[5]), .SCE(scan_en), .Q(scan_out[5]));
  sg13g2_sdfrbp_1 head_6 (.CLK(core_clk), .D(1'b0), .RESET_B(core_rst_n), .SCD(scan_in[6]), .SCE(scan_en), .Q(first[6]));
  sg13g2_sdfrbp_1 tail_6 (.CLK(core_clk), .D(1'b0), .RESET_B(core_rst_n), .SCD(first[6]), .SCE(scan_en), .Q(scan_out[6]));
  sg13g2_sdfrbp_1 head_7 (.CLK(core_clk), .D(1'b0), .RESET_B(core_rst_n), .SCD(scan_in[7]), .SCE(scan_en), .Q(first[7]));
  sg13g2_sdfrbp_1 tail_7 (.CLK(core_clk), .D(1'b0), .RESET_B(core_rst_n), .SCD(first[7]), .SCE(scan_en), .Q(scan_out[7]));
  sg13g2_sdfrbp_1 head_8 (.CLK(cfg_clk), .D(1'b0), .RESET_B(cfg_rst_n), .SCD(scan_in[8]), .SCE(scan_en), .Q(first[8]));
  sg13g2_sdfrbp_1 tail_8 (.CLK(cfg_clk), .D(1'b0), .RESET_B(cfg_rst_n), .SCD(first[8]), .SCE(scan_en), .Q(scan_out[8]));

  assign chn_ready = '0;
  assign dmd_valid = '0;
  assign dmd_data = '0;
  assign dmd_sob = '0;
  assign dmd_eob = '0;
  assign reg_ack = '0;
  assign reg_rdata = '0;

endmodule
