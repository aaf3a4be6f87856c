# Base layout for the bad-input case of the functional ECO's change count
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN btr ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 1000000 400000 ) ;
ROW ROW_0 CoreSite 10080 11340 FS DO 2000 BY 1 STEP 480 0 ;
ROW ROW_1 CoreSite 10080 15120 N DO 2000 BY 1 STEP 480 0 ;
COMPONENTS 9 ;
    - u_uw.u_sram.u_macro RM_IHPSG13_1P_256x16_c2_bm_bist + FIXED ( 200000 200000 ) N ;
    - u_regs.core_rdata_reg sg13g2_dfrbp_1 + PLACED ( 10080 11340 ) FS ;
    - u_sched.state_reg sg13g2_dfrbp_1 + PLACED ( 24000 11340 ) FS ;
    - _200_ sg13g2_nand2_1 + PLACED ( 38400 11340 ) FS ;
    - _201_ sg13g2_inv_1 + PLACED ( 40800 11340 ) FS ;
    - _202_ sg13g2_buf_2 + PLACED ( 10080 15120 ) N ;
    - clkbuf_0_core_clk sg13g2_buf_8 + PLACED ( 14400 15120 ) N ;
    - input1 sg13g2_buf_2 + PLACED ( 24000 15120 ) N ;
    - FILLER_0_0 sg13g2_fill_2 + PLACED ( 50400 11340 ) FS ;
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
NETS 10 ;
    - core_clk ( PIN core_clk ) ( clkbuf_0_core_clk A ) + USE CLOCK ;
    - clknet_0_core_clk ( clkbuf_0_core_clk X ) ( u_regs.core_rdata_reg CLK ) ( u_sched.state_reg CLK )
      ( u_uw.u_sram.u_macro A_CLK ) + USE CLOCK
      + ROUTED Metal2 ( 14880 15120 ) ( * 11340 )
      NEW Metal3 ( 10080 11340 ) ( 24000 * ) ;
    - core_rst_n ( PIN core_rst_n ) ( u_regs.core_rdata_reg RESET_B ) ( u_sched.state_reg RESET_B ) + USE SIGNAL ;
    - reg_wr ( PIN reg_wr ) ( input1 A ) + USE SIGNAL ;
    - net1 ( input1 X ) ( _201_ A ) ( _200_ B ) + USE SIGNAL ;
    - _n201_ ( _201_ Y ) ( _200_ A ) + USE SIGNAL ;
    - _n200_ ( _200_ Y ) ( u_regs.core_rdata_reg D ) + USE SIGNAL ;
    - rdata ( u_regs.core_rdata_reg Q ) ( _202_ A ) + USE SIGNAL ;
    - _n202_ ( _202_ X ) ( u_sched.state_reg D ) + USE SIGNAL ;
    - reg_ack ( PIN reg_ack ) ( u_sched.state_reg Q ) + USE SIGNAL ;
END NETS
END DESIGN
