# level tsn_port expect macro pins keep_outs scan_chain
# set die_width 1072.0
# set die_height 2578.0
# set bank_column_gap 30.0
# set pin_channel 50.0
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN tsn_port ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 1072000 2578000 ) ;
ROW ROW_0 CoreSite 190080 11340 N DO 100 BY 1 STEP 480 0 ;
ROW ROW_1 CoreSite 190080 15120 FS DO 100 BY 1 STEP 480 0 ;
ROW ROW_2 CoreSite 190080 18900 N DO 100 BY 1 STEP 480 0 ;
COMPONENTS 10 ;
    - u_ing.u_queue_ram.u_macro RM_IHPSG13_1P_256x64_c2_bm_bist + FIXED ( 10080 1730960 ) N ;
    - u_gate.u_list_ram.u_macro RM_IHPSG13_1P_256x32_c2_bm_bist + FIXED ( 10080 852360 ) W ;
    - u_eg.u_bank0_ram.u_macro RM_IHPSG13_1P_256x64_c2_bm_bist + FIXED ( 794420 1730960 ) E ;
    - u_eg.u_bank1_ram.u_macro RM_IHPSG13_1P_256x64_c2_bm_bist + FIXED ( 794420 926480 ) E ;
    - u_eg.u_bank2_ram.u_macro RM_IHPSG13_1P_256x64_c2_bm_bist + FIXED ( 943200 1730960 ) E ;
    - u_eg.u_bank3_ram.u_macro RM_IHPSG13_1P_256x64_c2_bm_bist + FIXED ( 943200 926480 ) E ;
    - stage_q[0]$_DFF_PN0_ sg13g2_sdfrbp_1 + PLACED ( 200000 11340 ) N ;
    - stage_q[1]$_DFF_PN0_ sg13g2_sdfrbp_1 + PLACED ( 220000 11340 ) N ;
    - stage_q[2]$_DFF_PN0_ sg13g2_sdfrbp_1 + PLACED ( 200000 15120 ) N ;
    - stage_q[3]$_DFF_PN0_ sg13g2_sdfrbp_1 + PLACED ( 126000 1000000 ) N ;
END COMPONENTS
PINS 15 ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + PLACED ( 536160 2577640 ) N ;
    - rst_n + NET rst_n + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + PLACED ( 360000 2577640 ) N ;
    - pcs_rxd[0] + NET pcs_rxd[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + PLACED ( 100080 2577640 ) N ;
    - pcs_txd[0] + NET pcs_txd[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + PLACED ( 800000 360 ) N ;
    - xbi_data[0] + NET xbi_data[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + PLACED ( 50000 2577640 ) N ;
    - xbo_data[0] + NET xbo_data[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + PLACED ( 1000000 2577640 ) N ;
    - sid_req_valid + NET sid_req_valid + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + PLACED ( 150000 2577640 ) N ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + PLACED ( 362000 2577640 ) N ;
    - scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + PLACED ( 372000 2577640 ) N ;
    - scan_in[1] + NET scan_in[1] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + PLACED ( 364000 2577640 ) N ;
    - scan_out[1] + NET scan_out[1] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + PLACED ( 374000 2577640 ) N ;
    - scan_in[2] + NET scan_in[2] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + PLACED ( 366000 2577640 ) N ;
    - scan_out[2] + NET scan_out[2] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + PLACED ( 376000 2577640 ) N ;
    - scan_in[3] + NET scan_in[3] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + PLACED ( 368000 2577640 ) N ;
    - scan_out[3] + NET scan_out[3] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + PLACED ( 378000 2577640 ) N ;
END PINS
NETS 8 ;
    - scan_in[0] ( PIN scan_in[0] ) ( stage_q[0]$_DFF_PN0_ SCD ) + USE SIGNAL ;
    - scan_out[0] ( stage_q[0]$_DFF_PN0_ Q ) ( PIN scan_out[0] ) + USE SIGNAL ;
    - scan_in[1] ( PIN scan_in[1] ) ( stage_q[1]$_DFF_PN0_ SCD ) + USE SIGNAL ;
    - scan_out[1] ( stage_q[1]$_DFF_PN0_ Q ) ( PIN scan_out[1] ) + USE SIGNAL ;
    - scan_in[2] ( PIN scan_in[2] ) ( stage_q[2]$_DFF_PN0_ SCD ) + USE SIGNAL ;
    - scan_out[2] ( stage_q[2]$_DFF_PN0_ Q ) + USE SIGNAL ;
    - scan_in[3] ( PIN scan_in[3] ) ( stage_q[3]$_DFF_PN0_ SCD ) + USE SIGNAL ;
    - scan_out[3] ( stage_q[3]$_DFF_PN0_ Q ) ( PIN scan_out[3] ) + USE SIGNAL ;
END NETS
END DESIGN
