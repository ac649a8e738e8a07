# Placed layout with floorplan and scan faults that the floorplan check must find:
# the map pair's lower RAM in R0, a line pin on the east edge, a cell in a RAM keep-out, a
# supply strap on TopMetal2, a scan chain that ends on a synchronizer's first stage and chains
# 1 to 11 missing. The settings claim 46% but the areas give 56%.
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN xc ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 1620000 1103760 ) ;
ROW ROW_0 CoreSite 10080 11340 N DO 1200 BY 1 STEP 480 0 ;
ROW ROW_1 CoreSite 10080 15120 FS DO 1200 BY 1 STEP 480 0 ;
TRACKS X 0 DO 3375 STEP 480 LAYER Metal1 ;
TRACKS Y 0 DO 2628 STEP 420 LAYER Metal1 ;
TRACKS X 0 DO 3375 STEP 480 LAYER Metal2 ;
TRACKS Y 0 DO 2628 STEP 420 LAYER Metal2 ;
COMPONENTS 13 ;
    - u_ptr_engine.u_ins0.u_macro RM_IHPSG13_1P_64x64_c2_bm_bist + FIXED ( 825040 1014680 ) N ;
    - u_ptr_engine.u_ins1.u_macro RM_IHPSG13_1P_64x64_c2_bm_bist + FIXED ( 825040 893620 ) FS ;
    - u_map_ctrl.u_map0.u_macro RM_IHPSG13_1P_64x64_c2_bm_bist + FIXED ( 825040 650000 ) N ;
    - u_map_ctrl.u_map1.u_macro RM_IHPSG13_1P_64x64_c2_bm_bist + FIXED ( 825040 530000 ) N ;
    - u_ptr_engine.u_cap0.u_macro RM_IHPSG13_1P_64x64_c2_bm_bist + FIXED ( 825040 400000 ) N ;
    - u_ptr_engine.u_cap1.u_macro RM_IHPSG13_1P_64x64_c2_bm_bist + FIXED ( 825040 280000 ) FS ;
    - u_ptr_engine.u_istate.u_macro RM_IHPSG13_1P_256x32_c2_bm_bist + FIXED ( 1192880 140000 ) N ;
    - u_ptr_engine.u_gstate.u_macro RM_IHPSG13_1P_256x32_c2_bm_bist + FIXED ( 1192880 11340 ) FS ;
    - u_core_reset.u_sync.stage\[0\]$_DFF_PN0_ sg13g2_sdfrbpq_1 + PLACED ( 100320 11340 ) N ;
    - u_core_reset.u_sync.stage\[1\]$_DFF_PN0_ sg13g2_sdfrbpq_1 + PLACED ( 120000 11340 ) N ;
    - scan_in_0_buffer sg13g2_buf_2 + PLACED ( 90000 11340 ) N ;
    - scan_out_0_buffer sg13g2_buf_2 + PLACED ( 130080 15120 ) FS ;
    - tie_high sg13g2_tiehi + PLACED ( 818000 700000 ) N ;
END COMPONENTS
PINS 7 ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL + PORT + LAYER Metal3 ( -100 -100 ) ( 100 100 ) + PLACED ( 0 550000 ) N ;
    - rst_n + NET rst_n + DIRECTION INPUT + USE SIGNAL + PORT + LAYER Metal3 ( -100 -100 ) ( 100 100 ) + PLACED ( 0 560000 ) N ;
    - scan_en + NET scan_en + DIRECTION INPUT + USE SIGNAL + PORT + LAYER Metal3 ( -100 -100 ) ( 100 100 ) + PLACED ( 0 570000 ) N ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL + PORT + LAYER Metal3 ( -100 -100 ) ( 100 100 ) + PLACED ( 0 20000 ) N ;
    - scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL + PORT + LAYER Metal3 ( -100 -100 ) ( 100 100 ) + PLACED ( 0 30000 ) N ;
    - ln_e_rx_data[0] + NET ln_e_rx_data[0] + DIRECTION INPUT + USE SIGNAL + PORT + LAYER Metal3 ( -100 -100 ) ( 100 100 ) + PLACED ( 1620000 600000 ) N ;
    - VDD + NET VDD + SPECIAL + DIRECTION INOUT + USE POWER + PORT + LAYER TopMetal1 ( -1100 -500000 ) ( 1100 500000 ) + FIXED ( 500000 551880 ) N ;
END PINS
BLOCKAGES 2 ;
    - PLACEMENT RECT ( 815040 650000 ) ( 825040 714360 ) ;
    - PLACEMENT RECT ( 815040 530000 ) ( 825040 594360 ) ;
END BLOCKAGES
SPECIALNETS 1 ;
    - VDD ( * VDD )
      + ROUTED Metal1 440 + SHAPE FOLLOWPIN ( 10080 11340 ) ( 1610000 11340 )
      NEW TopMetal2 2200 + SHAPE STRIPE ( 10080 551880 ) ( 1610000 551880 ) + USE POWER ;
END SPECIALNETS
NETS 7 ;
    - clk ( PIN clk ) ( u_core_reset.u_sync.stage\[0\]$_DFF_PN0_ CLK ) ( u_core_reset.u_sync.stage\[1\]$_DFF_PN0_ CLK ) + USE SIGNAL ;
    - rst_n ( PIN rst_n ) ( u_core_reset.u_sync.stage\[0\]$_DFF_PN0_ RESET_B ) ( u_core_reset.u_sync.stage\[1\]$_DFF_PN0_ RESET_B ) + USE SIGNAL ;
    - one ( tie_high L_HI ) ( u_core_reset.u_sync.stage\[0\]$_DFF_PN0_ D ) + USE SIGNAL ;
    - scan_in[0] ( PIN scan_in[0] ) ( scan_in_0_buffer A ) + USE SIGNAL ;
    - chain_0_0 ( scan_in_0_buffer X ) ( u_core_reset.u_sync.stage\[1\]$_DFF_PN0_ SCD ) + USE SIGNAL ;
    - released ( u_core_reset.u_sync.stage\[1\]$_DFF_PN0_ Q ) ( u_core_reset.u_sync.stage\[0\]$_DFF_PN0_ SCD ) + USE SIGNAL ;
    - first ( u_core_reset.u_sync.stage\[0\]$_DFF_PN0_ Q ) ( u_core_reset.u_sync.stage\[1\]$_DFF_PN0_ D ) ( scan_out_0_buffer A ) + USE SIGNAL ;
    - scan_out[0] ( scan_out_0_buffer X ) ( PIN scan_out[0] ) + USE SIGNAL ;
    - scan_en ( PIN scan_en ) ( u_core_reset.u_sync.stage\[0\]$_DFF_PN0_ SCE ) ( u_core_reset.u_sync.stage\[1\]$_DFF_PN0_ SCE ) + USE SIGNAL ;
END NETS
END DESIGN
