# ============================================================================
# targets_frozen_match.def : good case, frozen parts as placed, 2000 units
# ============================================================================
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN vaa ;
UNITS DISTANCE MICRONS 2000 ;
DIEAREA ( 0 0 ) ( 5346240 2683800 ) ;
ROW ROW_0 CoreSite 9600 7560 N DO 5549 BY 1 STEP 960 0 ;
ROW ROW_1 CoreSite 9600 15120 FS DO 5549 BY 1 STEP 960 0 ;
COMPONENTS 9 ;
    - g_bank[0].u_bank.u_sram.u_macro RM_IHPSG13_2P_512x32_c2_bm_bist + FIXED ( 312960 1912680 ) N ;
    - g_bank\[10\].u_bank.u_sram.u_macro RM_IHPSG13_2P_512x32_c2_bm_bist + FIXED ( 1987200 204120 ) FS ;
    - g_lane\[0\].u_cal.u_sram.u_macro RM_IHPSG13_1P_256x32_c2_bm_bist + FIXED ( 9600 2434320 ) N ;
    - u_feedthrough.u_stage1.q\[0\]$_DFF_P_ sg13g2_sdfrbpq_1 + FIXED ( 73920 922320 ) FS ;
    - u_feedthrough.u_stage1.q\[1\]$_DFF_P_ sg13g2_sdfrbpq_1 + FIXED ( 95040 937440 ) FS ;
    - u_feedthrough.u_stage2.q\[0\]$_DFF_P_ sg13g2_sdfrbpq_1 + PLACED ( 5257920 937440 ) FS ;
    - _34489_ sg13g2_or3_1 + PLACED ( 3366720 143640 ) N ;
    - fanout18975 sg13g2_buf_1 + SOURCE TIMING + PLACED ( 1107840 1852200 ) N ;
    - FILLER_0_0 sg13g2_fill_2
      + SOURCE DIST + PLACED ( 9600 7560 ) N ;
END COMPONENTS
PINS 6 ;
    - VDD + NET VDD + SPECIAL + DIRECTION INOUT + USE POWER
      + PORT
        + LAYER TopMetal1 ( -10000 -1334780 ) ( 10000 1334780 )
        + FIXED ( 5184600 1341900 ) N ;
    - ftin_data[0] + NET ftin_data[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -720 -200 ) ( 720 200 )
        + PLACED ( 720 947520 ) N ;
    - ftout_data[0] + NET ftout_data[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -720 -200 ) ( 720 200 )
        + PLACED ( 5345520 947520 ) N ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL + PORT + LAYER Metal2 ( -200 -720 ) ( 200 720 ) + PLACED ( 2667840 720 ) N ;
    - ing0_tvalid + NET ing0_tvalid + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -200 -720 ) ( 200 720 )
        + FIXED ( 1709760 2683080 ) N ;
    - VSS + NET VSS + SPECIAL + DIRECTION INOUT + USE GROUND
      + PORT
        + LAYER TopMetal1 ( -10000 -122220 ) ( 10000 122220 )
        + FIXED ( 4884600 1341900 ) N ;
END PINS
NETS 1 ;
    - clk ( PIN clk ) ( u_feedthrough.u_stage1.q\[0\]$_DFF_P_ CLK ) + USE SIGNAL ;
END NETS
END DESIGN
