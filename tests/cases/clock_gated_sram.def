# ======================================================================
# clock_gated_sram.def : SRAM clocked through a clock gate
# ======================================================================
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN btr ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 1000000 400000 ) ;
COMPONENTS 6 ;
    - core_count\[0\]$_DFF_PP0_ sg13g2_sdfrbp_1 + PLACED ( 100320 41580 ) N ;
    - core_count\[1\]$_DFF_PP0_ sg13g2_sdfrbp_1 + PLACED ( 400320 41580 ) N ;
    - reg_ack$_DFF_PP0_ sg13g2_sdfrbp_1 + PLACED ( 700320 41580 ) N ;
    - u_coef.u_macro RM_IHPSG13_1P_64x64_c2_bm_bist + FIXED ( 100000 200000 ) N ;
    - clock_root sg13g2_buf_4 + PLACED ( 20160 94500 ) N ;
    - u_coef.u_gate.u_cell sg13g2_slgcp_1 + PLACED ( 60480 185220 ) N ;
END COMPONENTS
PINS 2 ;
    - core_clk + NET core_clk + DIRECTION INPUT + USE SIGNAL
      + LAYER Metal3 ( -150 -150 ) ( 150 150 ) + PLACED ( 150 100000 ) N ;
    - cfg_clk + NET cfg_clk + DIRECTION INPUT + USE SIGNAL
      + LAYER Metal2 ( -150 -150 ) ( 150 150 ) + PLACED ( 500000 150 ) N ;
END PINS
NETS 4 ;
    - core_clk ( PIN core_clk ) ( clock_root A ) + USE SIGNAL ;
    - clock_root_net ( clock_root X ) ( core_count\[0\]$_DFF_PP0_ CLK ) ( core_count\[1\]$_DFF_PP0_ CLK )
      ( u_coef.u_gate.u_cell CLK ) + USE SIGNAL ;
    - sram_gated_clock ( u_coef.u_gate.u_cell GCLK ) ( u_coef.u_macro A_CLK ) + USE SIGNAL ;
    - cfg_clk ( PIN cfg_clk ) ( reg_ack$_DFF_PP0_ CLK ) + USE SIGNAL ;
END NETS
END DESIGN
