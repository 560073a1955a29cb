# ============================================================================
# targets_frozen_unread.def : bad case, unreadable pin shape
# ============================================================================
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN vaa ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 2673120 1341900 ) ;
ROW ROW_0 CoreSite 4800 3780 N DO 5549 BY 1 STEP 480 0 ;
ROW ROW_1 CoreSite 4800 7560 FS DO 5549 BY 1 STEP 480 0 ;
COMPONENTS 9 ;
    - g_bank\[0\].u_bank.u_sram.u_macro RM_IHPSG13_2P_512x32_c2_bm_bist + FIXED ( 156480 956340 ) N ;
    - g_bank\[10\].u_bank.u_sram.u_macro RM_IHPSG13_2P_512x32_c2_bm_bist + FIXED ( 993600 102060 ) FS ;
    - g_lane\[0\].u_cal.u_sram.u_macro RM_IHPSG13_1P_256x32_c2_bm_bist + FIXED ( 4800 1217160 ) N ;
    - u_feedthrough.u_stage1.q\[0\]$_DFF_P_ sg13g2_sdfrbpq_1 + PLACED ( 36960 461160 ) FS ;
    - u_feedthrough.u_stage1.q\[1\]$_DFF_P_ sg13g2_sdfrbpq_1 + PLACED ( 47520 468720 ) FS ;
    - u_feedthrough.u_stage2.q\[0\]$_DFF_P_ sg13g2_sdfrbpq_1 + FIXED ( 2628960 468720 ) FS ;
    - _34489_ sg13g2_or3_1 + PLACED ( 1683360 71820 ) N ;
    - fanout18975 sg13g2_buf_1 + SOURCE TIMING + PLACED ( 553920 926100 ) N ;
    - FILLER_0_0 sg13g2_fill_2
      + SOURCE DIST + PLACED ( 4800 3780 ) N ;
END COMPONENTS
PINS 5 ;
    - VDD + NET VDD + SPECIAL + DIRECTION INOUT + USE POWER
      + PORT
        + LAYER TopMetal1 ( -5000 -667390 ) ( 5000 667390 )
        + LAYER TopMetal1 ( -155000 -667390 ) ( -145000 667390 )
        + FIXED ( 2592300 670950 ) N ;
    - ftin_data[0] + NET ftin_data[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ( 360 100 )
        + FIXED ( 360 473760 ) N ;
    - ftout_data[0] + NET ftout_data[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + FIXED ( 2672760 473760 ) N ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + FIXED ( 1333920 360 ) N ;
    - ing0_tvalid + NET ing0_tvalid + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + PLACED ( 854880 1341540 ) N ;
END PINS
NETS 1 ;
    - clk ( PIN clk ) ( u_feedthrough.u_stage1.q\[0\]$_DFF_P_ CLK ) + USE SIGNAL ;
END NETS
END DESIGN
