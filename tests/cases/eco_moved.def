# ECO layout with a resized cell moved and a moved cell resized, for the change-list case of scripts/eco_changes.py
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN btr ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 1000000 400000 ) ;
ROW ROW_0 CoreSite 10080 11340 FS DO 2000 BY 1 STEP 480 0 ;
ROW ROW_1 CoreSite 10080 15120 N DO 2000 BY 1 STEP 480 0 ;
COMPONENTS 24 ;
    - u_coef.u_macro RM_IHPSG13_1P_64x64_c2_bm_bist + FIXED ( 200000 200000 ) N ;
    - _100_ sg13g2_inv_1 + PLACED ( 10080 11340 ) FS ;
    - _101_ sg13g2_nand2_1 + PLACED ( 12000 11340 ) FS ;
    - _102_ sg13g2_nor2_1 + PLACED ( 14400 11340 ) FS ;
    - _103_ sg13g2_a21oi_1 + PLACED ( 16800 11340 ) FS ;
    - _104_ sg13g2_xor2_1 + PLACED ( 19680 11340 ) FS ;
    - _105_ sg13g2_buf_4 + PLACED ( 24480 11340 ) FS ;
    - _106_ sg13g2_buf_4 + PLACED ( 26400 11340 ) FS ;
    - _107_ sg13g2_inv_2 + PLACED ( 30720 11340 ) FS ;
    - _108_ sg13g2_nand2_1 + PLACED ( 32640 11340 ) FS ;
    - _109_ sg13g2_o21ai_1 + PLACED ( 35040 11340 ) FS ;
    - _110_ sg13g2_buf_2 + PLACED ( 10560 15120 ) N ;
    - _111_ sg13g2_inv_1 + PLACED ( 12000 15120 ) N ;
    - _112_ sg13g2_nand2_1 + PLACED ( 13920 15120 ) N ;
    - _113_ sg13g2_nor2_1 + PLACED ( 16320 15120 ) N ;
    - _114_ sg13g2_a22oi_1 + PLACED ( 18720 15120 ) N ;
    - _115_ sg13g2_xnor2_1 + PLACED ( 22560 15120 ) N ;
    - _116_ sg13g2_buf_2 + PLACED ( 26880 15120 ) N ;
    - _117_ sg13g2_inv_1 + PLACED ( 29280 15120 ) N ;
    - _118_ sg13g2_nand2_1 + PLACED ( 31200 15120 ) N ;
    - _119_ sg13g2_and2_1 + PLACED ( 33600 15120 ) N ;
    - FILLER_0_0 sg13g2_fill_8 + PLACED ( 40000 11340 ) FS ;
    - FILLER_0_1 sg13g2_fill_4 + PLACED ( 43840 11340 ) FS ;
    - FILLER_1_0 sg13g2_fill_2 + PLACED ( 40000 15120 ) N ;
END COMPONENTS
PINS 2 ;
    - chn_valid + NET chn_valid + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -150 -150 ) ( 150 150 )
        + PLACED ( 150 200000 ) N ;
    - dmd_valid + NET dmd_valid + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -150 -150 ) ( 150 150 )
        + PLACED ( 999850 100000 ) N ;
END PINS
END DESIGN
