# ======================================================================
# footprint_moved_pin.def : released outline with a moved pin and keep-out
# ======================================================================
# chn_valid is 30.78 um north of its released place, the keep-out's
# placement blockage is 19.2 um narrower, its Metal3 blockage stops at the
# core corner, buffer 3 is turned to N and the VSS pin is left out.
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN btr ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 2166720 1455300 ) ;
ROW ROW_0 CoreSite 10080 11340 N DO 4472 BY 1 STEP 480 0 ;
ROW ROW_1 CoreSite 10080 15120 FS DO 4472 BY 1 STEP 480 0 ;
ROW ROW_378 CoreSite 10080 1440180 N DO 3578 BY 1 STEP 480 0 ;
COMPONENTS 11 ;
    - u_bufbank.g_buf\[0\].u_sram.u_macro RM_IHPSG13_1P_512x32_c2_bm_bist + FIXED ( 10080 1251180 ) N ;
    - u_bufbank.g_buf\[1\].u_sram.u_macro RM_IHPSG13_1P_512x32_c2_bm_bist + FIXED ( 466560 1251180 ) N ;
    - u_bufbank.g_buf\[2\].u_sram.u_macro RM_IHPSG13_1P_512x32_c2_bm_bist + FIXED ( 923040 1251180 ) N ;
    - u_bufbank.g_buf\[3\].u_sram.u_macro RM_IHPSG13_1P_512x32_c2_bm_bist + FIXED ( 466560 11340 ) N ;
    - u_bufbank.g_buf\[4\].u_sram.u_macro RM_IHPSG13_1P_512x32_c2_bm_bist + FIXED ( 1283040 11340 ) FS ;
    - u_bufbank.g_buf\[5\].u_sram.u_macro RM_IHPSG13_1P_512x32_c2_bm_bist + FIXED ( 1740000 11340 ) FS ;
    - u_ingest.u_plan.u_macro RM_IHPSG13_1P_512x32_c2_bm_bist + FIXED ( 10080 11340 ) FS ;
    - u_resamp.u_coef.u_macro RM_IHPSG13_1P_64x64_c2_bm_bist + FIXED ( 1371840 1016820 ) N ;
    - u_uw.u_sram.u_macro RM_IHPSG13_1P_256x16_c2_bm_bist + FIXED ( 310080 665280 ) N ;
    - u_ingest.valid_q$_DFF_PP0_ sg13g2_sdfrbp_1 + PLACED ( 20160 268380 ) N ;
    - _1000_ sg13g2_buf_4 + PLACED ( 2100000 544320 ) FS ;
END COMPONENTS
PINS 5 ;
    - VDD + NET VDD + SPECIAL + DIRECTION INOUT + USE POWER
      + PORT
        + LAYER TopMetal1 ( -1200 -536050 ) ( 1200 536050 )
        + LAYER TopMetal1 ( -76800 -536050 ) ( -74400 536050 )
        + LAYER TopMetal1 ( -152400 -536050 ) ( -150000 536050 )
        + LAYER TopMetal1 ( -228000 -536050 ) ( -225600 536050 )
        + LAYER TopMetal1 ( -303600 -536050 ) ( -301200 536050 )
        + LAYER TopMetal1 ( -379200 -536050 ) ( -376800 536050 )
        + LAYER TopMetal1 ( -454800 -536050 ) ( -452400 897420 )
        + LAYER TopMetal1 ( -530400 -536050 ) ( -528000 897420 )
        + LAYER TopMetal1 ( -606000 -536050 ) ( -603600 897420 )
        + LAYER TopMetal1 ( -681600 -536050 ) ( -679200 897420 )
        + LAYER TopMetal1 ( -757200 -536050 ) ( -754800 897010 )
        + LAYER TopMetal1 ( -832800 -536050 ) ( -830400 897010 )
        + LAYER TopMetal1 ( -908400 -536050 ) ( -906000 897010 )
        + LAYER TopMetal1 ( -984000 -536050 ) ( -981600 897010 )
        + LAYER TopMetal1 ( -1059600 -536050 ) ( -1057200 897010 )
        + LAYER TopMetal1 ( -1135200 -536050 ) ( -1132800 897010 )
        + LAYER TopMetal1 ( -1210800 -536050 ) ( -1208400 897010 )
        + LAYER TopMetal1 ( -1286400 -536050 ) ( -1284000 897010 )
        + LAYER TopMetal1 ( -1362000 -536050 ) ( -1359600 897010 )
        + LAYER TopMetal1 ( -1437600 -536050 ) ( -1435200 897010 )
        + LAYER TopMetal1 ( -1513200 -536050 ) ( -1510800 897010 )
        + LAYER TopMetal1 ( -1588800 -536050 ) ( -1586400 897010 )
        + LAYER TopMetal1 ( -1664400 -536050 ) ( -1662000 897010 )
        + LAYER TopMetal1 ( -1740000 -536050 ) ( -1737600 897010 )
        + LAYER TopMetal1 ( -1815600 -536050 ) ( -1813200 897010 )
        + LAYER TopMetal1 ( -1891200 -536050 ) ( -1888800 897010 )
        + LAYER TopMetal1 ( -1966800 -536050 ) ( -1964400 897010 )
        + LAYER TopMetal1 ( -2042400 -536050 ) ( -2040000 897010 )
        + FIXED ( 2103080 547170 ) N ;
    - cfg_clk + NET cfg_clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal4 ( -100 -360 ) ( 100 360 )
        + PLACED ( 1092960 360 ) N ;
    - chn_valid + NET chn_valid + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + PLACED ( 360 300000 ) N ;
    - core_clk + NET core_clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + PLACED ( 360 716940 ) N ;
    - dmd_valid + NET dmd_valid + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + PLACED ( 2166360 548100 ) N ;
END PINS
BLOCKAGES 8 ;
    - LAYER Metal1 RECT ( 1727520 1084860 ) ( 2166720 1455300 ) ;
    - LAYER Metal2 RECT ( 1727520 1084860 ) ( 2166720 1455300 ) ;
    - LAYER Metal3 RECT ( 1727520 1084860 ) ( 2156640 1443960 ) ;
    - LAYER Metal4 RECT ( 1727520 1084860 ) ( 2166720 1455300 ) ;
    - LAYER Metal5 RECT ( 1727520 1084860 ) ( 2166720 1455300 ) ;
    - LAYER TopMetal1 RECT ( 1727520 1084860 ) ( 2166720 1455300 ) ;
    - PLACEMENT RECT ( 1379680 1081180 ) ( 1727520 1443960 ) ;
    - PLACEMENT RECT ( 1746720 1084860 ) ( 2156640 1443960 ) ;
END BLOCKAGES
END DESIGN
