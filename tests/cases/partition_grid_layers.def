# level tsn_port expect grid_layers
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
ROW ROW_1 CoreSite 190080 15120 FS DO 1166 BY 1 STEP 480 0 ;
COMPONENTS 32 ;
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
    - u_chain4.stage_q[0]$_DFF_PN0_ sg13g2_sdfrbp_1 + PLACED ( 435840 11340 ) N ;
    - u_chain4.stage_q[1]$_DFF_PN0_ sg13g2_sdfrbp_1 + PLACED ( 466560 11340 ) N ;
    - u_chain5.stage_q[0]$_DFF_PN0_ sg13g2_sdfrbp_1 + PLACED ( 497280 11340 ) N ;
    - u_chain5.stage_q[1]$_DFF_PN0_ sg13g2_sdfrbp_1 + PLACED ( 528000 11340 ) N ;
    - u_chain6.stage_q[0]$_DFF_PN0_ sg13g2_sdfrbp_1 + PLACED ( 558720 11340 ) N ;
    - u_chain6.stage_q[1]$_DFF_PN0_ sg13g2_sdfrbp_1 + PLACED ( 589440 11340 ) N ;
    - u_chain7.stage_q[0]$_DFF_PN0_ sg13g2_sdfrbp_1 + PLACED ( 620160 11340 ) N ;
    - u_chain7.stage_q[1]$_DFF_PN0_ sg13g2_sdfrbp_1 + PLACED ( 650880 11340 ) N ;
    - u_chain8.stage_q[0]$_DFF_PN0_ sg13g2_sdfrbp_1 + PLACED ( 681600 11340 ) N ;
    - u_chain8.stage_q[1]$_DFF_PN0_ sg13g2_sdfrbp_1 + PLACED ( 712320 11340 ) N ;
    - u_chain9.stage_q[0]$_DFF_PN0_ sg13g2_sdfrbp_1 + PLACED ( 190080 15120 ) FS ;
    - u_chain9.stage_q[1]$_DFF_PN0_ sg13g2_sdfrbp_1 + PLACED ( 220800 15120 ) FS ;
    - u_chain10.stage_q[0]$_DFF_PN0_ sg13g2_sdfrbp_1 + PLACED ( 251520 15120 ) FS ;
    - u_chain10.stage_q[1]$_DFF_PN0_ sg13g2_sdfrbp_1 + PLACED ( 282240 15120 ) FS ;
    - u_chain11.stage_q[0]$_DFF_PN0_ sg13g2_sdfrbp_1 + PLACED ( 312960 15120 ) FS ;
    - u_chain11.stage_q[1]$_DFF_PN0_ sg13g2_sdfrbp_1 + PLACED ( 343680 15120 ) FS ;
    - u_chain12.stage_q[0]$_DFF_PN0_ sg13g2_sdfrbp_1 + PLACED ( 374400 15120 ) FS ;
    - u_chain12.stage_q[1]$_DFF_PN0_ sg13g2_sdfrbp_1 + PLACED ( 405120 15120 ) FS ;
END COMPONENTS
PINS 33 ;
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
    - scan_in[4] + NET scan_in[4] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + PLACED ( 369680 2577640 ) N ;
    - scan_out[4] + NET scan_out[4] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + PLACED ( 370640 2577640 ) N ;
    - scan_in[5] + NET scan_in[5] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + PLACED ( 371600 2577640 ) N ;
    - scan_out[5] + NET scan_out[5] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + PLACED ( 372560 2577640 ) N ;
    - scan_in[6] + NET scan_in[6] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + PLACED ( 373520 2577640 ) N ;
    - scan_out[6] + NET scan_out[6] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + PLACED ( 374480 2577640 ) N ;
    - scan_in[7] + NET scan_in[7] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + PLACED ( 375440 2577640 ) N ;
    - scan_out[7] + NET scan_out[7] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + PLACED ( 376400 2577640 ) N ;
    - scan_in[8] + NET scan_in[8] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + PLACED ( 377360 2577640 ) N ;
    - scan_out[8] + NET scan_out[8] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + PLACED ( 378320 2577640 ) N ;
    - scan_in[9] + NET scan_in[9] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + PLACED ( 379280 2577640 ) N ;
    - scan_out[9] + NET scan_out[9] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + PLACED ( 380240 2577640 ) N ;
    - scan_in[10] + NET scan_in[10] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + PLACED ( 381200 2577640 ) N ;
    - scan_out[10] + NET scan_out[10] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + PLACED ( 382160 2577640 ) N ;
    - scan_in[11] + NET scan_in[11] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + PLACED ( 383120 2577640 ) N ;
    - scan_out[11] + NET scan_out[11] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + PLACED ( 384080 2577640 ) N ;
    - scan_in[12] + NET scan_in[12] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + PLACED ( 385040 2577640 ) N ;
    - scan_out[12] + NET scan_out[12] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + PLACED ( 386000 2577640 ) N ;
END PINS
SPECIALNETS 2 ;
    - VDD ( PIN VDD ) ( * VDD ) + USE POWER
      + ROUTED Metal1 440 + SHAPE FOLLOWPIN ( 190080 15120 ) ( 1050000 15120 )
      NEW TopMetal1 2200 + SHAPE STRIPE ( 200000 11340 ) ( 200000 2560000 )
      NEW Metal5 0 + SHAPE STRIPE ( 200000 15120 ) via5_6_2200_440_1_2_840_840 ;
    - VSS ( PIN VSS ) ( * VSS ) + USE GROUND
      + ROUTED Metal1 440 + SHAPE FOLLOWPIN ( 190080 11340 ) ( 1050000 11340 )
      NEW TopMetal1 2200 + SHAPE STRIPE ( 230000 11340 ) ( 230000 2560000 )
      NEW Metal5 0 + SHAPE STRIPE ( 230000 11340 ) via5_6_2200_440_1_2_840_840 ;
END SPECIALNETS
NETS 40 ;
    - clk ( PIN clk ) ( u_chain0.stage_q[0]$_DFF_PN0_ CLK ) ( u_chain0.stage_q[1]$_DFF_PN0_ CLK ) ( u_chain1.stage_q[0]$_DFF_PN0_ CLK ) ( u_chain1.stage_q[1]$_DFF_PN0_ CLK ) ( u_chain2.stage_q[0]$_DFF_PN0_ CLK ) ( u_chain2.stage_q[1]$_DFF_PN0_ CLK ) ( u_chain3.stage_q[0]$_DFF_PN0_ CLK ) ( u_chain3.stage_q[1]$_DFF_PN0_ CLK ) ( u_chain4.stage_q[0]$_DFF_PN0_ CLK ) ( u_chain4.stage_q[1]$_DFF_PN0_ CLK ) ( u_chain5.stage_q[0]$_DFF_PN0_ CLK ) ( u_chain5.stage_q[1]$_DFF_PN0_ CLK ) ( u_chain6.stage_q[0]$_DFF_PN0_ CLK ) ( u_chain6.stage_q[1]$_DFF_PN0_ CLK ) ( u_chain7.stage_q[0]$_DFF_PN0_ CLK ) ( u_chain7.stage_q[1]$_DFF_PN0_ CLK ) ( u_chain8.stage_q[0]$_DFF_PN0_ CLK ) ( u_chain8.stage_q[1]$_DFF_PN0_ CLK ) ( u_chain9.stage_q[0]$_DFF_PN0_ CLK ) ( u_chain9.stage_q[1]$_DFF_PN0_ CLK ) ( u_chain10.stage_q[0]$_DFF_PN0_ CLK ) ( u_chain10.stage_q[1]$_DFF_PN0_ CLK ) ( u_chain11.stage_q[0]$_DFF_PN0_ CLK ) ( u_chain11.stage_q[1]$_DFF_PN0_ CLK ) ( u_chain12.stage_q[0]$_DFF_PN0_ CLK ) ( u_chain12.stage_q[1]$_DFF_PN0_ CLK ) + USE CLOCK ;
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
    - scan_in[4] ( PIN scan_in[4] ) ( u_chain4.stage_q[0]$_DFF_PN0_ SCD ) + USE SIGNAL ;
    - u_chain4.q0 ( u_chain4.stage_q[0]$_DFF_PN0_ Q ) ( u_chain4.stage_q[1]$_DFF_PN0_ SCD ) + USE SIGNAL ;
    - scan_out[4] ( u_chain4.stage_q[1]$_DFF_PN0_ Q ) ( PIN scan_out[4] ) + USE SIGNAL ;
    - scan_in[5] ( PIN scan_in[5] ) ( u_chain5.stage_q[0]$_DFF_PN0_ SCD ) + USE SIGNAL ;
    - u_chain5.q0 ( u_chain5.stage_q[0]$_DFF_PN0_ Q ) ( u_chain5.stage_q[1]$_DFF_PN0_ SCD ) + USE SIGNAL ;
    - scan_out[5] ( u_chain5.stage_q[1]$_DFF_PN0_ Q ) ( PIN scan_out[5] ) + USE SIGNAL ;
    - scan_in[6] ( PIN scan_in[6] ) ( u_chain6.stage_q[0]$_DFF_PN0_ SCD ) + USE SIGNAL ;
    - u_chain6.q0 ( u_chain6.stage_q[0]$_DFF_PN0_ Q ) ( u_chain6.stage_q[1]$_DFF_PN0_ SCD ) + USE SIGNAL ;
    - scan_out[6] ( u_chain6.stage_q[1]$_DFF_PN0_ Q ) ( PIN scan_out[6] ) + USE SIGNAL ;
    - scan_in[7] ( PIN scan_in[7] ) ( u_chain7.stage_q[0]$_DFF_PN0_ SCD ) + USE SIGNAL ;
    - u_chain7.q0 ( u_chain7.stage_q[0]$_DFF_PN0_ Q ) ( u_chain7.stage_q[1]$_DFF_PN0_ SCD ) + USE SIGNAL ;
    - scan_out[7] ( u_chain7.stage_q[1]$_DFF_PN0_ Q ) ( PIN scan_out[7] ) + USE SIGNAL ;
    - scan_in[8] ( PIN scan_in[8] ) ( u_chain8.stage_q[0]$_DFF_PN0_ SCD ) + USE SIGNAL ;
    - u_chain8.q0 ( u_chain8.stage_q[0]$_DFF_PN0_ Q ) ( u_chain8.stage_q[1]$_DFF_PN0_ SCD ) + USE SIGNAL ;
    - scan_out[8] ( u_chain8.stage_q[1]$_DFF_PN0_ Q ) ( PIN scan_out[8] ) + USE SIGNAL ;
    - scan_in[9] ( PIN scan_in[9] ) ( u_chain9.stage_q[0]$_DFF_PN0_ SCD ) + USE SIGNAL ;
    - u_chain9.q0 ( u_chain9.stage_q[0]$_DFF_PN0_ Q ) ( u_chain9.stage_q[1]$_DFF_PN0_ SCD ) + USE SIGNAL ;
    - scan_out[9] ( u_chain9.stage_q[1]$_DFF_PN0_ Q ) ( PIN scan_out[9] ) + USE SIGNAL ;
    - scan_in[10] ( PIN scan_in[10] ) ( u_chain10.stage_q[0]$_DFF_PN0_ SCD ) + USE SIGNAL ;
    - u_chain10.q0 ( u_chain10.stage_q[0]$_DFF_PN0_ Q ) ( u_chain10.stage_q[1]$_DFF_PN0_ SCD ) + USE SIGNAL ;
    - scan_out[10] ( u_chain10.stage_q[1]$_DFF_PN0_ Q ) ( PIN scan_out[10] ) + USE SIGNAL ;
    - scan_in[11] ( PIN scan_in[11] ) ( u_chain11.stage_q[0]$_DFF_PN0_ SCD ) + USE SIGNAL ;
    - u_chain11.q0 ( u_chain11.stage_q[0]$_DFF_PN0_ Q ) ( u_chain11.stage_q[1]$_DFF_PN0_ SCD ) + USE SIGNAL ;
    - scan_out[11] ( u_chain11.stage_q[1]$_DFF_PN0_ Q ) ( PIN scan_out[11] ) + USE SIGNAL ;
    - scan_in[12] ( PIN scan_in[12] ) ( u_chain12.stage_q[0]$_DFF_PN0_ SCD ) + USE SIGNAL ;
    - u_chain12.q0 ( u_chain12.stage_q[0]$_DFF_PN0_ Q ) ( u_chain12.stage_q[1]$_DFF_PN0_ SCD ) + USE SIGNAL ;
    - scan_out[12] ( u_chain12.stage_q[1]$_DFF_PN0_ Q ) ( PIN scan_out[12] ) + USE SIGNAL ;
END NETS
END DESIGN
