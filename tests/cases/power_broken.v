// ======================================================================
// power_broken.v : netlist of the power_broken sign-off folder
// ======================================================================

module btr (clk, rst_n, d, q);
 input clk;
 input rst_n;
 input d;
 output q;
 wire clk_leaf;
 wire gclk;
 wire flag;
 wire flag_n;
 wire next;
 wire \u_b.count[0] ;
 wire \u_b.count[1] ;
 wire carry;

 sg13g2_buf_8 clkbuf_0_clk (.A(clk),
    .X(clk_leaf));
 sg13g2_slgcp_1 \u_a.u_gate.u_cell  (.CLK(clk_leaf),
    .GATE(d),
    .SCE(1'b0),
    .GCLK(gclk));
 sg13g2_sdfrbp_1 \u_a.flag$_DFF_P_  (.CLK(gclk),
    .D(flag_n),
    .RESET_B(rst_n),
    .SCD(1'b0),
    .SCE(1'b0),
    .Q(flag));
 sg13g2_inv_1 _1_ (.A(flag),
    .Y(flag_n));
 sg13g2_nand2_1 _2_ (.A(flag),
    .B(\u_b.count[0] ),
    .Y(carry));
 sg13g2_sdfrbp_1 \u_b.count[0]$_DFF_P_  (.CLK(clk_leaf),
    .D(next),
    .RESET_B(rst_n),
    .SCD(1'b0),
    .SCE(1'b0),
    .Q(\u_b.count[0] ));
 sg13g2_sdfrbp_1 \u_b.count[1]$_DFF_P_  (.CLK(clk_leaf),
    .D(carry),
    .RESET_B(rst_n),
    .SCD(1'b0),
    .SCE(1'b0),
    .Q(\u_b.count[1] ));
 sg13g2_inv_1 _3_ (.A(\u_b.count[0] ),
    .Y(next));
 sg13g2_buf_2 _4_ (.A(\u_b.count[1] ),
    .X(q));
endmodule
