# level tsn_port expect scan_ports scan_domains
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
ROW ROW_0 CoreSite 190080 11340 N DO 1166 BY 1 STEP 480 0 ;
COMPONENTS 14 ;
    - u_ing.u_queue_ram.u_macro RM_IHPSG13_1P_256x64_c2_bm_bist + FIXED ( 10080 1730960 ) W ;
    - u_gate.u_list_ram.u_macro RM_IHPSG13_1P_256x32_c2_bm_bist + FIXED ( 10080 852360 ) W ;
    - u_eg.u_bank0_ram.u_macro RM_IHPSG13_1P_256x64_c2_bm_bist + FIXED ( 794420 1730960 ) E ;
    - u_eg.u_bank1_ram.u_macro RM_IHPSG13_1P_256x64_c2_bm_bist + FIXED ( 794420 926480 ) E ;
    - u_eg.u_bank2_ram.u_macro RM_IHPSG13_1P_256x64_c2_bm_bist + FIXED ( 943200 1730960 ) E ;
    - u_eg.u_bank3_ram.u_macro RM_IHPSG13_1P_256x64_c2_bm_bist + FIXED ( 943200 926480 ) E ;
    - u_chain0.stage_q[0]$_DFF_PN0_ sg13g2_sdfrbp_1 + PLACED ( 190080 11340 ) N ;
    - u_chain0.stage_q[1]$_DFF_PN0_ sg13g2_sdfrbp_1 + PLACED ( 220800 11340 ) N ;
    - u_chain1.stage_q[0]$_DFF_PN0_ sg13g2_sdfrbp_1 + PLACED ( 251520 11340 ) N ;
    - u_chain1.stage_q[1]$_DFF_PN0_ sg13g2_sdfrbp_1 + PLACED ( 282240 11340 ) N ;
    - u_chain2.stage_q[0]$_DFF_PN0_ sg13g2_sdfrbp_1 + PLACED ( 312960 11340 ) N ;
    - u_chain2.stage_q[1]$_DFF_PN0_ sg13g2_sdfrbp_1 + PLACED ( 343680 11340 ) N ;
    - u_chain3.stage_q[0]$_DFF_PN0_ sg13g2_sdfrbp_1 + PLACED ( 374400 11340 ) N ;
    - u_chain3.stage_q[1]$_DFF_PN0_ sg13g2_sdfrbp_1 + PLACED ( 405120 11340 ) N ;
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
        + PLACED ( 100080 360 ) N ;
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
        + PLACED ( 362960 2577640 ) N ;
    - scan_in[1] + NET scan_in[1] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + PLACED ( 363920 2577640 ) N ;
    - scan_out[1] + NET scan_out[1] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + PLACED ( 364880 2577640 ) N ;
    - scan_in[2] + NET scan_in[2] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + PLACED ( 365840 2577640 ) N ;
    - scan_out[2] + NET scan_out[2] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + PLACED ( 366800 2577640 ) N ;
    - scan_in[3] + NET scan_in[3] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + PLACED ( 367760 2577640 ) N ;
    - scan_out[3] + NET scan_out[3] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + PLACED ( 368720 2577640 ) N ;
END PINS
NETS 13 ;
    - clk ( PIN clk ) ( u_chain0.stage_q[0]$_DFF_PN0_ CLK ) ( u_chain0.stage_q[1]$_DFF_PN0_ CLK ) ( u_chain1.stage_q[0]$_DFF_PN0_ CLK ) ( u_chain1.stage_q[1]$_DFF_PN0_ CLK ) ( u_chain2.stage_q[0]$_DFF_PN0_ CLK ) ( u_chain2.stage_q[1]$_DFF_PN0_ CLK ) ( u_chain3.stage_q[0]$_DFF_PN0_ CLK ) ( u_chain3.stage_q[1]$_DFF_PN0_ CLK ) + USE CLOCK ;
    - scan_in[0] ( PIN scan_in[0] ) ( u_chain0.stage_q[0]$_DFF_PN0_ SCD ) + USE SIGNAL ;
    - u_chain0.q0 ( u_chain0.stage_q[0]$_DFF_PN0_ Q ) ( u_chain0.stage_q[1]$_DFF_PN0_ SCD ) + USE SIGNAL ;
    - scan_out[0] ( u_chain0.stage_q[1]$_DFF_PN0_ Q ) ( PIN scan_out[0] ) + USE SIGNAL ;
    - scan_in[1] ( PIN scan_in[1] ) ( u_chain1.stage_q[0]$_DFF_PN0_ SCD ) + USE SIGNAL ;
    - u_chain1.q0 ( u_chain1.stage_q[0]$_DFF_PN0_ Q ) ( u_chain1.stage_q[1]$_DFF_PN0_ SCD ) + USE SIGNAL ;
    - scan_out[1] ( u_chain1.stage_q[1]$_DFF_PN0_ Q ) ( PIN scan_out[1] ) + USE SIGNAL ;
    - scan_in[2] ( PIN scan_in[2] ) ( u_chain2.stage_q[0]$_DFF_PN0_ SCD ) + USE SIGNAL ;
    - u_chain2.q0 ( u_chain2.stage_q[0]$_DFF_PN0_ Q ) ( u_chain2.stage_q[1]$_DFF_PN0_ SCD ) + USE SIGNAL ;
    - scan_out[2] ( u_chain2.stage_q[1]$_DFF_PN0_ Q ) ( PIN scan_out[2] ) + USE SIGNAL ;
    - scan_in[3] ( PIN scan_in[3] ) ( u_chain3.stage_q[0]$_DFF_PN0_ SCD ) + USE SIGNAL ;
    - u_chain3.q0 ( u_chain3.stage_q[0]$_DFF_PN0_ Q ) ( u_chain3.stage_q[1]$_DFF_PN0_ SCD ) + USE SIGNAL ;
    - scan_out[3] ( u_chain3.stage_q[1]$_DFF_PN0_ Q ) ( PIN scan_out[3] ) + USE SIGNAL ;
END NETS
END DESIGN
