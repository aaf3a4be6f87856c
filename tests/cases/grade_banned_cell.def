# ======================================================================
# grade_banned_cell.def : layout cells with two banned masters
# ======================================================================
# sg13g2_mux4_1 and sg13g2_dlygate4sd3_1 are left out of the updated kit.
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN btr ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 2166720 1455300 ) ;
ROW ROW_0 CoreSite 10080 11340 N DO 4472 BY 1 STEP 480 0 ;
COMPONENTS 8 ;
    - u_uw.u_sram.u_macro RM_IHPSG13_1P_256x16_c2_bm_bist + FIXED ( 310080 665280 ) N ;
    - u_corr.res_q\[0\]$_DFF_PP0_ sg13g2_sdfrbp_1 + PLACED ( 900000 600180 ) N ;
    - _2001_ sg13g2_mux4_1 + PLACED ( 890400 600180 ) N ;
    - _2002_ sg13g2_nand2_1 + PLACED ( 888960 600180 ) N ;
    - hold3001 sg13g2_dlygate4sd3_1 + PLACED ( 884160 603960 ) FS ;
    - _2003_ sg13g2_buf_2 + PLACED ( 881760 603960 ) FS ;
    - FILLER_0_1 sg13g2_fill_2 + PLACED ( 880800 603960 ) FS ;
    - FILLER_0_2 sg13g2_decap_4 + PLACED ( 878880 603960 ) FS ;
END COMPONENTS
END DESIGN
