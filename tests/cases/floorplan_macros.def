# ============================================================================
# floorplan_macros.def : SRAM placement as planned, for the self-test
# ============================================================================
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN vaa ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 2542560 1273860 ) ;
ROW ROW_0 CoreSite 4800 3780 N DO 5277 BY 1 STEP 480 0 ;
ROW ROW_334_2 CoreSite 431520 1266300 N DO 3499 BY 1 STEP 480 0 ;
COMPONENTS 14 ;
    - g_bank\[0\].u_bank.u_sram.u_macro RM_IHPSG13_2P_512x32_c2_bm_bist + FIXED ( 123840 888300 ) N ;
    - g_bank\[10\].u_bank.u_sram.u_macro RM_IHPSG13_2P_512x32_c2_bm_bist + FIXED ( 928320 34020 ) FS ;
    - g_bank\[11\].u_bank.u_sram.u_macro RM_IHPSG13_2P_512x32_c2_bm_bist + FIXED ( 1732800 34020 ) FS ;
    - g_bank\[1\].u_bank.u_sram.u_macro RM_IHPSG13_2P_512x32_c2_bm_bist + FIXED ( 928320 888300 ) N ;
    - g_bank\[2\].u_bank.u_sram.u_macro RM_IHPSG13_2P_512x32_c2_bm_bist + FIXED ( 1732800 888300 ) N ;
    - g_bank\[3\].u_bank.u_sram.u_macro RM_IHPSG13_2P_512x32_c2_bm_bist + FIXED ( 123840 325080 ) N ;
    - g_bank\[4\].u_bank.u_sram.u_macro RM_IHPSG13_2P_512x32_c2_bm_bist + FIXED ( 928320 325080 ) N ;
    - g_bank\[5\].u_bank.u_sram.u_macro RM_IHPSG13_2P_512x32_c2_bm_bist + FIXED ( 1732800 325080 ) N ;
    - g_bank\[6\].u_bank.u_sram.u_macro RM_IHPSG13_2P_512x32_c2_bm_bist + FIXED ( 123840 597240 ) FS ;
    - g_bank\[7\].u_bank.u_sram.u_macro RM_IHPSG13_2P_512x32_c2_bm_bist + FIXED ( 928320 597240 ) FS ;
    - g_bank\[8\].u_bank.u_sram.u_macro RM_IHPSG13_2P_512x32_c2_bm_bist + FIXED ( 1732800 597240 ) FS ;
    - g_bank\[9\].u_bank.u_sram.u_macro RM_IHPSG13_2P_512x32_c2_bm_bist + FIXED ( 123840 34020 ) FS ;
    - g_lane\[0\].u_cal.u_sram.u_macro RM_IHPSG13_1P_256x32_c2_bm_bist + FIXED ( 4800 1149120 ) N ;
    - g_lane\[1\].u_cal.u_sram.u_macro RM_IHPSG13_1P_256x32_c2_bm_bist + FIXED ( 2121120 1149120 ) N ;
END COMPONENTS
END DESIGN
