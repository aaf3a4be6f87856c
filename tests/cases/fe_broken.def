# Functional ECO with spare cells that drive, float and take a signal, a
# turned SRAM and too many changes
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN btr ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 1000000 400000 ) ;
ROW ROW_0 CoreSite 10080 11340 FS DO 2000 BY 1 STEP 480 0 ;
ROW ROW_1 CoreSite 10080 15120 N DO 2000 BY 1 STEP 480 0 ;
COMPONENTS 16 ;
    - u_uw.u_sram.u_macro RM_IHPSG13_1P_256x16_c2_bm_bist + FIXED ( 200000 200000 ) FN ;
    - u_regs.core_rdata_reg sg13g2_dfrbp_1 + PLACED ( 10080 11340 ) FS ;
    - u_sched.state_reg sg13g2_dfrbp_1 + PLACED ( 24000 11340 ) FS ;
    - _200_ sg13g2_nand2_1 + PLACED ( 38400 11340 ) FS ;
    - _202_ sg13g2_buf_4 + PLACED ( 12000 15120 ) N ;
    - clkbuf_0_core_clk sg13g2_buf_8 + PLACED ( 14400 15120 ) N ;
    - input1 sg13g2_buf_2 + PLACED ( 24000 15120 ) N ;
    - fe_misses_reg_0 sg13g2_dfrbp_1 + PLACED ( 30240 15120 ) N ;
    - fe_clkbuf_leaf_0 sg13g2_buf_8 + PLACED ( 44160 15120 ) N ;
    - spare_tie_0 sg13g2_tielo + PLACED ( 60000 11340 ) FS ;
    - spare_0 sg13g2_nand2_1 + PLACED ( 61440 11340 ) FS ;
    - spare_1 sg13g2_inv_1 + PLACED ( 63360 11340 ) FS ;
    - spare_2 sg13g2_nor2_1 + PLACED ( 64800 11340 ) FS ;
    - spare_3 sg13g2_inv_1 + PLACED ( 66720 11340 ) FS ;
    - FILLER_0_0 sg13g2_fill_2 + PLACED ( 50400 11340 ) FS ;
    - FILLER_1_0 sg13g2_decap_4 + PLACED ( 50400 15120 ) N ;
END COMPONENTS
PINS 4 ;
    - core_clk + NET core_clk + DIRECTION INPUT + USE CLOCK
      + PORT
        + LAYER Metal3 ( -150 -150 ) ( 150 150 )
        + PLACED ( 150 200000 ) N ;
    - core_rst_n + NET core_rst_n + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -150 -150 ) ( 150 150 )
        + PLACED ( 150 210000 ) N ;
    - reg_wr + NET reg_wr + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -150 -150 ) ( 150 150 )
        + PLACED ( 150 220000 ) N ;
    - reg_ack + NET reg_ack + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -150 -150 ) ( 150 150 )
        + PLACED ( 999850 100000 ) N ;
END PINS
NETS 15 ;
    - core_clk ( PIN core_clk ) ( clkbuf_0_core_clk A ) + USE CLOCK ;
    - clknet_0_core_clk ( clkbuf_0_core_clk X ) ( u_regs.core_rdata_reg CLK ) ( u_sched.state_reg CLK )
      ( u_uw.u_sram.u_macro A_CLK ) ( fe_clkbuf_leaf_0 A ) + USE CLOCK
      + ROUTED Metal2 ( 14880 15120 ) ( * 11340 )
      NEW Metal3 ( 10080 11340 ) ( 24000 * ) ;
    - fe_clknet_leaf_0 ( fe_clkbuf_leaf_0 X ) ( fe_misses_reg_0 CLK ) + USE CLOCK ;
    - core_rst_n ( PIN core_rst_n ) ( u_regs.core_rdata_reg RESET_B ) ( u_sched.state_reg RESET_B )
      ( fe_misses_reg_0 RESET_B ) + USE SIGNAL ;
    - reg_wr ( PIN reg_wr ) ( input1 A ) + USE SIGNAL ;
    - net1 ( input1 X ) ( _200_ B ) ( spare_3 A ) + USE SIGNAL ;
    - fe_misses ( fe_misses_reg_0 Q ) ( _200_ A ) + USE SIGNAL ;
    - _n200_ ( _200_ Y ) ( u_regs.core_rdata_reg D ) + USE SIGNAL ;
    - rdata ( u_regs.core_rdata_reg Q ) ( _202_ A ) + USE SIGNAL ;
    - _n202_ ( _202_ X ) ( u_sched.state_reg D ) + USE SIGNAL ;
    - reg_ack ( PIN reg_ack ) ( u_sched.state_reg Q ) + USE SIGNAL ;
    - spare_low ( spare_tie_0 L_LO ) ( spare_0 A ) ( spare_0 B ) ( spare_1 A ) ( spare_2 A ) + USE SIGNAL ;
    - spare_0_out ( spare_0 Y ) + USE SIGNAL ;
    - spare_1_out ( spare_1 Y ) ( fe_misses_reg_0 D ) + USE SIGNAL ;
    - spare_3_out ( spare_3 Y ) + USE SIGNAL ;
END NETS
END DESIGN
