# level tsn_switch expect pcs_band
# set die_width 4594.0
# set die_height 3098.0
# set partition_bottom 42.0
# set partition_channel 20.0
# set band_rows 8
# set pcs_buffer_reach 15.0
# size tsn_port 1123.5 2501
# the hold buffer of pcs1_rxd[0] stands in the channel west of its partition
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN tsn_switch ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 4594000 3098000 ) ;
ROW ROW_0 CoreSite 5280 7560 N DO 9549 BY 1 STEP 480 0 ;
ROW ROW_1 CoreSite 5280 11340 FS DO 9549 BY 1 STEP 480 0 ;
ROW ROW_2 CoreSite 5280 15120 N DO 9549 BY 1 STEP 480 0 ;
ROW ROW_3 CoreSite 5280 18900 FS DO 9549 BY 1 STEP 480 0 ;
ROW ROW_4 CoreSite 5280 22680 N DO 9549 BY 1 STEP 480 0 ;
ROW ROW_5 CoreSite 5280 26460 FS DO 9549 BY 1 STEP 480 0 ;
ROW ROW_6 CoreSite 5280 30240 N DO 9549 BY 1 STEP 480 0 ;
ROW ROW_7 CoreSite 5280 34020 FS DO 9549 BY 1 STEP 480 0 ;
ROW ROW_672 CoreSite 5280 2547720 N DO 9549 BY 1 STEP 480 0 ;
COMPONENTS 13 ;
    - u_port0 tsn_port + FIXED ( 20160 42000 ) N ;
    - u_port1 tsn_port + FIXED ( 1163520 42000 ) N ;
    - u_port2 tsn_port + FIXED ( 2306880 42000 ) N ;
    - u_port3 tsn_port + FIXED ( 3450240 42000 ) N ;
    - u_psfp.u_tables.u_sid_ram.u_macro RM_IHPSG13_1P_256x64_c2_bm_bist + FIXED ( 1452520 2974220 ) N ;
    - u_psfp.u_tables.u_filter_ram.u_macro RM_IHPSG13_1P_256x64_c2_bm_bist + FIXED ( 2357000 2974220 ) N ;
    - u_psfp.u_tables.u_meter_ram.u_macro RM_IHPSG13_1P_256x32_c2_bm_bist + FIXED ( 995880 2974220 ) N ;
    - pcs0_rxd_0_buf sg13g2_buf_1 + PLACED ( 202080 7560 ) N ;
    - pcs0_txd_0_buf sg13g2_buf_1 + PLACED ( 630240 11340 ) FS ;
    - pcs1_rxd_0_buf sg13g2_buf_1 + PLACED ( 1345440 7560 ) N ;
    - hold_pcs1_rxd_0 sg13g2_dlygate4sd3_1 + PLACED ( 1150080 60000 ) FS ;
    - pcs2_rxd_0_buf sg13g2_buf_1 + PLACED ( 2488800 7560 ) N ;
    - pcs3_rxd_0_buf sg13g2_buf_1 + PLACED ( 3632160 7560 ) N ;
END COMPONENTS
PINS 125 ;
    - pcs0_rxd[0] + NET pcs0_rxd[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + PLACED ( 203040 360 ) N ;
    - pcs0_txd[0] + NET pcs0_txd[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + PLACED ( 631200 360 ) N ;
    - pcs1_rxd[0] + NET pcs1_rxd[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + PLACED ( 1346400 360 ) N ;
    - pcs2_rxd[0] + NET pcs2_rxd[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + PLACED ( 2489760 360 ) N ;
    - pcs3_rxd[0] + NET pcs3_rxd[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + PLACED ( 3633120 360 ) N ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal4 ( -100 -360 ) ( 100 360 )
        + PLACED ( 2297000 3097640 ) N ;
    - apb_psel + NET apb_psel + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + PLACED ( 2320000 3097640 ) N ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + PLACED ( 50000 3097640 ) N ;
    - scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + PLACED ( 50960 3097640 ) N ;
    - scan_in[1] + NET scan_in[1] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + PLACED ( 51920 3097640 ) N ;
    - scan_out[1] + NET scan_out[1] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + PLACED ( 52880 3097640 ) N ;
    - scan_in[2] + NET scan_in[2] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + PLACED ( 53840 3097640 ) N ;
    - scan_out[2] + NET scan_out[2] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + PLACED ( 54800 3097640 ) N ;
    - scan_in[3] + NET scan_in[3] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + PLACED ( 55760 3097640 ) N ;
    - scan_out[3] + NET scan_out[3] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + PLACED ( 56720 3097640 ) N ;
    - scan_in[4] + NET scan_in[4] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + PLACED ( 57680 3097640 ) N ;
    - scan_out[4] + NET scan_out[4] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + PLACED ( 58640 3097640 ) N ;
    - scan_in[5] + NET scan_in[5] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + PLACED ( 59600 3097640 ) N ;
    - scan_out[5] + NET scan_out[5] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + PLACED ( 60560 3097640 ) N ;
    - scan_in[6] + NET scan_in[6] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + PLACED ( 61520 3097640 ) N ;
    - scan_out[6] + NET scan_out[6] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + PLACED ( 62480 3097640 ) N ;
    - scan_in[7] + NET scan_in[7] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + PLACED ( 63440 3097640 ) N ;
    - scan_out[7] + NET scan_out[7] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + PLACED ( 64400 3097640 ) N ;
    - scan_in[8] + NET scan_in[8] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + PLACED ( 65360 3097640 ) N ;
    - scan_out[8] + NET scan_out[8] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + PLACED ( 66320 3097640 ) N ;
    - scan_in[9] + NET scan_in[9] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + PLACED ( 67280 3097640 ) N ;
    - scan_out[9] + NET scan_out[9] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + PLACED ( 68240 3097640 ) N ;
    - scan_in[10] + NET scan_in[10] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + PLACED ( 69200 3097640 ) N ;
    - scan_out[10] + NET scan_out[10] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + PLACED ( 70160 3097640 ) N ;
    - scan_in[11] + NET scan_in[11] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + PLACED ( 71120 3097640 ) N ;
    - scan_out[11] + NET scan_out[11] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + PLACED ( 72080 3097640 ) N ;
    - scan_in[12] + NET scan_in[12] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + PLACED ( 73040 3097640 ) N ;
    - scan_out[12] + NET scan_out[12] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + PLACED ( 74000 3097640 ) N ;
    - scan_in[13] + NET scan_in[13] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + PLACED ( 74960 3097640 ) N ;
    - scan_out[13] + NET scan_out[13] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + PLACED ( 75920 3097640 ) N ;
    - scan_in[14] + NET scan_in[14] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + PLACED ( 76880 3097640 ) N ;
    - scan_out[14] + NET scan_out[14] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + PLACED ( 77840 3097640 ) N ;
    - scan_in[15] + NET scan_in[15] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + PLACED ( 78800 3097640 ) N ;
    - scan_out[15] + NET scan_out[15] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + PLACED ( 79760 3097640 ) N ;
    - scan_in[16] + NET scan_in[16] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + PLACED ( 80720 3097640 ) N ;
    - scan_out[16] + NET scan_out[16] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + PLACED ( 81680 3097640 ) N ;
    - scan_in[17] + NET scan_in[17] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + PLACED ( 82640 3097640 ) N ;
    - scan_out[17] + NET scan_out[17] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + PLACED ( 83600 3097640 ) N ;
    - scan_in[18] + NET scan_in[18] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + PLACED ( 84560 3097640 ) N ;
    - scan_out[18] + NET scan_out[18] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + PLACED ( 85520 3097640 ) N ;
    - scan_in[19] + NET scan_in[19] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + PLACED ( 86480 3097640 ) N ;
    - scan_out[19] + NET scan_out[19] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + PLACED ( 87440 3097640 ) N ;
    - scan_in[20] + NET scan_in[20] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + PLACED ( 88400 3097640 ) N ;
    - scan_out[20] + NET scan_out[20] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + PLACED ( 89360 3097640 ) N ;
    - scan_in[21] + NET scan_in[21] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + PLACED ( 90320 3097640 ) N ;
    - scan_out[21] + NET scan_out[21] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + PLACED ( 91280 3097640 ) N ;
    - scan_in[22] + NET scan_in[22] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + PLACED ( 92240 3097640 ) N ;
    - scan_out[22] + NET scan_out[22] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + PLACED ( 93200 3097640 ) N ;
    - scan_in[23] + NET scan_in[23] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + PLACED ( 94160 3097640 ) N ;
    - scan_out[23] + NET scan_out[23] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + PLACED ( 95120 3097640 ) N ;
    - scan_in[24] + NET scan_in[24] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + PLACED ( 96080 3097640 ) N ;
    - scan_out[24] + NET scan_out[24] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + PLACED ( 97040 3097640 ) N ;
    - scan_in[25] + NET scan_in[25] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + PLACED ( 98000 3097640 ) N ;
    - scan_out[25] + NET scan_out[25] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + PLACED ( 98960 3097640 ) N ;
    - scan_in[26] + NET scan_in[26] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + PLACED ( 99920 3097640 ) N ;
    - scan_out[26] + NET scan_out[26] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + PLACED ( 100880 3097640 ) N ;
    - scan_in[27] + NET scan_in[27] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + PLACED ( 101840 3097640 ) N ;
    - scan_out[27] + NET scan_out[27] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + PLACED ( 102800 3097640 ) N ;
    - scan_in[28] + NET scan_in[28] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + PLACED ( 103760 3097640 ) N ;
    - scan_out[28] + NET scan_out[28] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + PLACED ( 104720 3097640 ) N ;
    - scan_in[29] + NET scan_in[29] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + PLACED ( 105680 3097640 ) N ;
    - scan_out[29] + NET scan_out[29] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + PLACED ( 106640 3097640 ) N ;
    - scan_in[30] + NET scan_in[30] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + PLACED ( 107600 3097640 ) N ;
    - scan_out[30] + NET scan_out[30] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + PLACED ( 108560 3097640 ) N ;
    - scan_in[31] + NET scan_in[31] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + PLACED ( 109520 3097640 ) N ;
    - scan_out[31] + NET scan_out[31] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + PLACED ( 110480 3097640 ) N ;
    - scan_in[32] + NET scan_in[32] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + PLACED ( 111440 3097640 ) N ;
    - scan_out[32] + NET scan_out[32] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + PLACED ( 112400 3097640 ) N ;
    - scan_in[33] + NET scan_in[33] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + PLACED ( 113360 3097640 ) N ;
    - scan_out[33] + NET scan_out[33] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + PLACED ( 114320 3097640 ) N ;
    - scan_in[34] + NET scan_in[34] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + PLACED ( 115280 3097640 ) N ;
    - scan_out[34] + NET scan_out[34] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + PLACED ( 116240 3097640 ) N ;
    - scan_in[35] + NET scan_in[35] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + PLACED ( 117200 3097640 ) N ;
    - scan_out[35] + NET scan_out[35] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + PLACED ( 118160 3097640 ) N ;
    - scan_in[36] + NET scan_in[36] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + PLACED ( 119120 3097640 ) N ;
    - scan_out[36] + NET scan_out[36] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + PLACED ( 120080 3097640 ) N ;
    - scan_in[37] + NET scan_in[37] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + PLACED ( 121040 3097640 ) N ;
    - scan_out[37] + NET scan_out[37] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + PLACED ( 122000 3097640 ) N ;
    - scan_in[38] + NET scan_in[38] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + PLACED ( 122960 3097640 ) N ;
    - scan_out[38] + NET scan_out[38] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + PLACED ( 123920 3097640 ) N ;
    - scan_in[39] + NET scan_in[39] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + PLACED ( 124880 3097640 ) N ;
    - scan_out[39] + NET scan_out[39] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + PLACED ( 125840 3097640 ) N ;
    - scan_in[40] + NET scan_in[40] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + PLACED ( 126800 3097640 ) N ;
    - scan_out[40] + NET scan_out[40] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + PLACED ( 127760 3097640 ) N ;
    - scan_in[41] + NET scan_in[41] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + PLACED ( 128720 3097640 ) N ;
    - scan_out[41] + NET scan_out[41] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + PLACED ( 129680 3097640 ) N ;
    - scan_in[42] + NET scan_in[42] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + PLACED ( 130640 3097640 ) N ;
    - scan_out[42] + NET scan_out[42] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + PLACED ( 131600 3097640 ) N ;
    - scan_in[43] + NET scan_in[43] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + PLACED ( 132560 3097640 ) N ;
    - scan_out[43] + NET scan_out[43] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + PLACED ( 133520 3097640 ) N ;
    - scan_in[44] + NET scan_in[44] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + PLACED ( 134480 3097640 ) N ;
    - scan_out[44] + NET scan_out[44] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + PLACED ( 135440 3097640 ) N ;
    - scan_in[45] + NET scan_in[45] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + PLACED ( 136400 3097640 ) N ;
    - scan_out[45] + NET scan_out[45] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + PLACED ( 137360 3097640 ) N ;
    - scan_in[46] + NET scan_in[46] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + PLACED ( 138320 3097640 ) N ;
    - scan_out[46] + NET scan_out[46] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + PLACED ( 139280 3097640 ) N ;
    - scan_in[47] + NET scan_in[47] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + PLACED ( 140240 3097640 ) N ;
    - scan_out[47] + NET scan_out[47] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + PLACED ( 141200 3097640 ) N ;
    - scan_in[48] + NET scan_in[48] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + PLACED ( 142160 3097640 ) N ;
    - scan_out[48] + NET scan_out[48] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + PLACED ( 143120 3097640 ) N ;
    - scan_in[49] + NET scan_in[49] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + PLACED ( 144080 3097640 ) N ;
    - scan_out[49] + NET scan_out[49] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + PLACED ( 145040 3097640 ) N ;
    - scan_in[50] + NET scan_in[50] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + PLACED ( 146000 3097640 ) N ;
    - scan_out[50] + NET scan_out[50] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + PLACED ( 146960 3097640 ) N ;
    - scan_in[51] + NET scan_in[51] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + PLACED ( 147920 3097640 ) N ;
    - scan_out[51] + NET scan_out[51] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + PLACED ( 148880 3097640 ) N ;
    - scan_in[52] + NET scan_in[52] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + PLACED ( 149840 3097640 ) N ;
    - scan_out[52] + NET scan_out[52] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + PLACED ( 150800 3097640 ) N ;
    - scan_in[53] + NET scan_in[53] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + PLACED ( 151760 3097640 ) N ;
    - scan_out[53] + NET scan_out[53] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + PLACED ( 152720 3097640 ) N ;
    - scan_in[54] + NET scan_in[54] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + PLACED ( 153680 3097640 ) N ;
    - scan_out[54] + NET scan_out[54] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + PLACED ( 154640 3097640 ) N ;
    - scan_in[55] + NET scan_in[55] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + PLACED ( 155600 3097640 ) N ;
    - scan_out[55] + NET scan_out[55] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + PLACED ( 156560 3097640 ) N ;
    - scan_in[56] + NET scan_in[56] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + PLACED ( 157520 3097640 ) N ;
    - scan_out[56] + NET scan_out[56] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + PLACED ( 158480 3097640 ) N ;
    - scan_in[57] + NET scan_in[57] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + PLACED ( 159440 3097640 ) N ;
    - scan_out[57] + NET scan_out[57] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + PLACED ( 160400 3097640 ) N ;
    - scan_in[58] + NET scan_in[58] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + PLACED ( 161360 3097640 ) N ;
    - scan_out[58] + NET scan_out[58] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + PLACED ( 162320 3097640 ) N ;
END PINS
NETS 131 ;
    - pcs0_rxd[0] ( PIN pcs0_rxd[0] ) ( pcs0_rxd_0_buf A ) ;
    - pcs0_rxd_0_inner ( pcs0_rxd_0_buf X ) ( u_port0 pcs_rxd[0] ) ;
    - pcs0_txd[0] ( PIN pcs0_txd[0] ) ( pcs0_txd_0_buf X ) ;
    - pcs0_txd_0_inner ( u_port0 pcs_txd[0] ) ( pcs0_txd_0_buf A ) ;
    - pcs1_rxd[0] ( PIN pcs1_rxd[0] ) ( pcs1_rxd_0_buf A ) ;
    - pcs1_rxd_0_inner ( pcs1_rxd_0_buf X ) ( hold_pcs1_rxd_0 A ) ;
    - pcs1_rxd_0_inner_held ( hold_pcs1_rxd_0 X ) ( u_port1 pcs_rxd[0] ) ;
    - pcs2_rxd[0] ( PIN pcs2_rxd[0] ) ( pcs2_rxd_0_buf A ) ;
    - pcs2_rxd_0_inner ( pcs2_rxd_0_buf X ) ( u_port2 pcs_rxd[0] ) ;
    - pcs3_rxd[0] ( PIN pcs3_rxd[0] ) ( pcs3_rxd_0_buf A ) ;
    - pcs3_rxd_0_inner ( pcs3_rxd_0_buf X ) ( u_port3 pcs_rxd[0] ) ;
    - clk ( PIN clk ) ;
    - apb_psel ( PIN apb_psel ) ;
    - scan_in[0] ( PIN scan_in[0] ) ;
    - scan_out[0] ( PIN scan_out[0] ) ;
    - scan_in[1] ( PIN scan_in[1] ) ;
    - scan_out[1] ( PIN scan_out[1] ) ;
    - scan_in[2] ( PIN scan_in[2] ) ;
    - scan_out[2] ( PIN scan_out[2] ) ;
    - scan_in[3] ( PIN scan_in[3] ) ;
    - scan_out[3] ( PIN scan_out[3] ) ;
    - scan_in[4] ( PIN scan_in[4] ) ;
    - scan_out[4] ( PIN scan_out[4] ) ;
    - scan_in[5] ( PIN scan_in[5] ) ;
    - scan_out[5] ( PIN scan_out[5] ) ;
    - scan_in[6] ( PIN scan_in[6] ) ;
    - scan_out[6] ( PIN scan_out[6] ) ;
    - scan_in[7] ( PIN scan_in[7] ) ;
    - scan_out[7] ( PIN scan_out[7] ) ;
    - scan_in[8] ( PIN scan_in[8] ) ;
    - scan_out[8] ( PIN scan_out[8] ) ;
    - scan_in[9] ( PIN scan_in[9] ) ;
    - scan_out[9] ( PIN scan_out[9] ) ;
    - scan_in[10] ( PIN scan_in[10] ) ;
    - scan_out[10] ( PIN scan_out[10] ) ;
    - scan_in[11] ( PIN scan_in[11] ) ;
    - scan_out[11] ( PIN scan_out[11] ) ;
    - scan_in[12] ( PIN scan_in[12] ) ;
    - scan_out[12] ( PIN scan_out[12] ) ;
    - scan_in[13] ( PIN scan_in[13] ) ;
    - scan_out[13] ( PIN scan_out[13] ) ;
    - scan_in[14] ( PIN scan_in[14] ) ;
    - scan_out[14] ( PIN scan_out[14] ) ;
    - scan_in[15] ( PIN scan_in[15] ) ;
    - scan_out[15] ( PIN scan_out[15] ) ;
    - scan_in[16] ( PIN scan_in[16] ) ;
    - scan_out[16] ( PIN scan_out[16] ) ;
    - scan_in[17] ( PIN scan_in[17] ) ;
    - scan_out[17] ( PIN scan_out[17] ) ;
    - scan_in[18] ( PIN scan_in[18] ) ;
    - scan_out[18] ( PIN scan_out[18] ) ;
    - scan_in[19] ( PIN scan_in[19] ) ;
    - scan_out[19] ( PIN scan_out[19] ) ;
    - scan_in[20] ( PIN scan_in[20] ) ;
    - scan_out[20] ( PIN scan_out[20] ) ;
    - scan_in[21] ( PIN scan_in[21] ) ;
    - scan_out[21] ( PIN scan_out[21] ) ;
    - scan_in[22] ( PIN scan_in[22] ) ;
    - scan_out[22] ( PIN scan_out[22] ) ;
    - scan_in[23] ( PIN scan_in[23] ) ;
    - scan_out[23] ( PIN scan_out[23] ) ;
    - scan_in[24] ( PIN scan_in[24] ) ;
    - scan_out[24] ( PIN scan_out[24] ) ;
    - scan_in[25] ( PIN scan_in[25] ) ;
    - scan_out[25] ( PIN scan_out[25] ) ;
    - scan_in[26] ( PIN scan_in[26] ) ;
    - scan_out[26] ( PIN scan_out[26] ) ;
    - scan_in[27] ( PIN scan_in[27] ) ;
    - scan_out[27] ( PIN scan_out[27] ) ;
    - scan_in[28] ( PIN scan_in[28] ) ;
    - scan_out[28] ( PIN scan_out[28] ) ;
    - scan_in[29] ( PIN scan_in[29] ) ;
    - scan_out[29] ( PIN scan_out[29] ) ;
    - scan_in[30] ( PIN scan_in[30] ) ;
    - scan_out[30] ( PIN scan_out[30] ) ;
    - scan_in[31] ( PIN scan_in[31] ) ;
    - scan_out[31] ( PIN scan_out[31] ) ;
    - scan_in[32] ( PIN scan_in[32] ) ;
    - scan_out[32] ( PIN scan_out[32] ) ;
    - scan_in[33] ( PIN scan_in[33] ) ;
    - scan_out[33] ( PIN scan_out[33] ) ;
    - scan_in[34] ( PIN scan_in[34] ) ;
    - scan_out[34] ( PIN scan_out[34] ) ;
    - scan_in[35] ( PIN scan_in[35] ) ;
    - scan_out[35] ( PIN scan_out[35] ) ;
    - scan_in[36] ( PIN scan_in[36] ) ;
    - scan_out[36] ( PIN scan_out[36] ) ;
    - scan_in[37] ( PIN scan_in[37] ) ;
    - scan_out[37] ( PIN scan_out[37] ) ;
    - scan_in[38] ( PIN scan_in[38] ) ;
    - scan_out[38] ( PIN scan_out[38] ) ;
    - scan_in[39] ( PIN scan_in[39] ) ;
    - scan_out[39] ( PIN scan_out[39] ) ;
    - scan_in[40] ( PIN scan_in[40] ) ;
    - scan_out[40] ( PIN scan_out[40] ) ;
    - scan_in[41] ( PIN scan_in[41] ) ;
    - scan_out[41] ( PIN scan_out[41] ) ;
    - scan_in[42] ( PIN scan_in[42] ) ;
    - scan_out[42] ( PIN scan_out[42] ) ;
    - scan_in[43] ( PIN scan_in[43] ) ;
    - scan_out[43] ( PIN scan_out[43] ) ;
    - scan_in[44] ( PIN scan_in[44] ) ;
    - scan_out[44] ( PIN scan_out[44] ) ;
    - scan_in[45] ( PIN scan_in[45] ) ;
    - scan_out[45] ( PIN scan_out[45] ) ;
    - scan_in[46] ( PIN scan_in[46] ) ;
    - scan_out[46] ( PIN scan_out[46] ) ;
    - scan_in[47] ( PIN scan_in[47] ) ;
    - scan_out[47] ( PIN scan_out[47] ) ;
    - scan_in[48] ( PIN scan_in[48] ) ;
    - scan_out[48] ( PIN scan_out[48] ) ;
    - scan_in[49] ( PIN scan_in[49] ) ;
    - scan_out[49] ( PIN scan_out[49] ) ;
    - scan_in[50] ( PIN scan_in[50] ) ;
    - scan_out[50] ( PIN scan_out[50] ) ;
    - scan_in[51] ( PIN scan_in[51] ) ;
    - scan_out[51] ( PIN scan_out[51] ) ;
    - scan_in[52] ( PIN scan_in[52] ) ;
    - scan_out[52] ( PIN scan_out[52] ) ;
    - scan_in[53] ( PIN scan_in[53] ) ;
    - scan_out[53] ( PIN scan_out[53] ) ;
    - scan_in[54] ( PIN scan_in[54] ) ;
    - scan_out[54] ( PIN scan_out[54] ) ;
    - scan_in[55] ( PIN scan_in[55] ) ;
    - scan_out[55] ( PIN scan_out[55] ) ;
    - scan_in[56] ( PIN scan_in[56] ) ;
    - scan_out[56] ( PIN scan_out[56] ) ;
    - scan_in[57] ( PIN scan_in[57] ) ;
    - scan_out[57] ( PIN scan_out[57] ) ;
    - scan_in[58] ( PIN scan_in[58] ) ;
    - scan_out[58] ( PIN scan_out[58] ) ;
END NETS
END DESIGN
