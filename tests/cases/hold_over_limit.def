# ======================================================================
# hold_over_limit.def : hold buffers above the area limit
# ======================================================================
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN btr ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 100000 100000 ) ;
COMPONENTS 12 ;
    - u_core.count\[0\]$_DFF_PP0_ sg13g2_sdfrbp_1 + PLACED ( 10080 10080 ) N ;
    - u_core.count\[1\]$_DFF_PP0_ sg13g2_sdfrbp_1 + PLACED ( 10080 13860 ) FS ;
    - u_core.count\[2\]$_DFF_PP0_ sg13g2_sdfrbp_1 + PLACED ( 10080 17640 ) N ;
    - u_regs.hold_wdata\[0\]$_DFFE_PP_ sg13g2_sdfrbp_1 + PLACED ( 10080 21420 ) FS ;
    - _101_ sg13g2_nand2_1 + PLACED ( 40320 10080 ) N ;
    - _102_ sg13g2_a21oi_1 + PLACED ( 40320 13860 ) FS ;
    - clkbuf_0_core_clk sg13g2_buf_16 + PLACED ( 40320 17640 ) N ;
    - hold1 sg13g2_buf_8 + PLACED ( 50400 10080 ) N ;
    - hold2 sg13g2_buf_8 + PLACED ( 50400 13860 ) FS ;
    - FILLER_0_0 sg13g2_fill_8 + PLACED ( 60480 10080 ) N ;
    - FILLER_0_1 sg13g2_decap_8 + PLACED ( 60480 13860 ) FS ;
    - u_coef.u_macro RM_IHPSG13_1P_64x64_c2_bm_bist + FIXED ( 0 40000 ) N ;
END COMPONENTS
END DESIGN
