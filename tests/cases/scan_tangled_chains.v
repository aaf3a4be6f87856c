// ======================================================================
// scan_tangled_chains.v : chains that cross, fork, invert and hold spares
// ======================================================================

module btr (core_clk, core_rst_n, cfg_clk, cfg_rst_n, scan_en, scan_mode, scan_in, scan_out);
  input core_clk, core_rst_n, cfg_clk, cfg_rst_n, scan_en, scan_mode;
  input [5:0] scan_in;
  output [5:0] scan_out;

  wire [5:0] first;
  wire gated_clk, mixed_clk, link_n, link_p, tie_low;

  // Chain 0 crosses from core_clk to cfg_clk.
  sg13g2_sdfrbp_1 head_0 (.CLK(core_clk), .D(1'b0), .RESET_B(core_rst_n), .SCD(scan_in[0]), .SCE(scan_en), .Q(first[0]));
  sg13g2_sdfrbp_1 tail_0 (.CLK(cfg_clk), .D(1'b0), .RESET_B(cfg_rst_n), .SCD(first[0]), .SCE(scan_en), .Q(scan_out[0]));

  // Chain 1 forks after its first flop.
  sg13g2_sdfrbp_1 head_1 (.CLK(core_clk), .D(1'b0), .RESET_B(core_rst_n), .SCD(scan_in[1]), .SCE(scan_en), .Q(first[1]));
  sg13g2_sdfrbp_1 tail_1 (.CLK(core_clk), .D(1'b0), .RESET_B(core_rst_n), .SCD(first[1]), .SCE(scan_en), .Q(scan_out[1]));
  sg13g2_sdfrbp_1 fork_1 (.CLK(core_clk), .D(1'b0), .RESET_B(core_rst_n), .SCD(first[1]), .SCE(scan_en), .Q());

  // Chain 2 passes one inverter.
  sg13g2_sdfrbp_1 head_2 (.CLK(core_clk), .D(1'b0), .RESET_B(core_rst_n), .SCD(scan_in[2]), .SCE(scan_en), .Q(first[2]));
  sg13g2_inv_1 link_2 (.A(first[2]), .Y(link_n));
  sg13g2_sdfrbp_1 tail_2 (.CLK(core_clk), .D(1'b0), .RESET_B(core_rst_n), .SCD(link_n), .SCE(scan_en), .Q(scan_out[2]));

  // Chain 3 is whole, through a clock gate and a buffered link.
  sg13g2_slgcp_1 gate_3 (.CLK(core_clk), .GATE(1'b1), .SCE(scan_en), .GCLK(gated_clk));
  sg13g2_sdfrbp_1 head_3 (.CLK(gated_clk), .D(1'b0), .RESET_B(core_rst_n), .SCD(scan_in[3]), .SCE(scan_en), .Q(first[3]));
  sg13g2_buf_2 link_3 (.A(first[3]), .X(link_p));
  sg13g2_sdfrbp_1 tail_3 (.CLK(core_clk), .D(1'b0), .RESET_B(core_rst_n), .SCD(link_p), .SCE(scan_en), .Q(scan_out[3]));

  // Chain 4 holds a spare flop.
  sg13g2_sdfrbp_1 head_4 (.CLK(core_clk), .D(1'b0), .RESET_B(core_rst_n), .SCD(scan_in[4]), .SCE(scan_en), .Q(first[4]));
  sg13g2_sdfrbp_1 spare_flop_4 (.CLK(core_clk), .D(1'b0), .RESET_B(core_rst_n), .SCD(first[4]), .SCE(scan_en), .Q(scan_out[4]));

  // Chain 5 ends on a flop clocked through a multiplexer.
  sg13g2_mux2_1 clock_mux_5 (.A0(core_clk), .A1(cfg_clk), .S(scan_mode), .X(mixed_clk));
  sg13g2_sdfrbp_1 head_5 (.CLK(core_clk), .D(1'b0), .RESET_B(core_rst_n), .SCD(scan_in[5]), .SCE(scan_en), .Q(first[5]));
  sg13g2_sdfrbp_1 tail_5 (.CLK(mixed_clk), .D(1'b0), .RESET_B(core_rst_n), .SCD(first[5]), .SCE(scan_en), .Q(scan_out[5]));

  // A tied spare flop stays out of the chains; a tied functional one may not.
  sg13g2_tielo tie_0 (.L_LO(tie_low));
  sg13g2_sdfrbp_1 spare_flop_0 (.CLK(tie_low), .D(tie_low), .RESET_B(tie_low), .SCD(tie_low), .SCE(tie_low), .Q());
  sg13g2_sdfrbp_1 loose_0 (.CLK(core_clk), .D(1'b0), .RESET_B(core_rst_n), .SCD(tie_low), .SCE(scan_en), .Q());

endmodule
