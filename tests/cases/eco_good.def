VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN eco_case ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 300000 200000 ) ;
ROW ROW_0 CoreSite 10080 11340 FS DO 400 BY 1 STEP 480 0 ;
ROW ROW_1 CoreSite 10080 15120 N DO 400 BY 1 STEP 480 0 ;
COMPONENTS 13 ;
    - u_inv sg13g2_inv_2 + PLACED ( 10080 11340 ) FS ;
    - u_buf sg13g2_buf_2 + PLACED ( 12000 11340 ) FS ;
    - u_nand sg13g2_nand2_1 + PLACED ( 14400 11340 ) FS ;
    - u_nor sg13g2_nor2_1 + PLACED ( 17280 11340 ) FS ;
    - u_reg sg13g2_dfrbpq_1 + PLACED ( 20160 11340 ) FS ;
    - u_xor sg13g2_xor2_1 + PLACED ( 10080 15120 ) N ;
    - u_and sg13g2_and2_1 + PLACED ( 14400 15120 ) N ;
    - u_or sg13g2_or2_1 + PLACED ( 17760 15120 ) N ;
    - u_mux sg13g2_mux2_1 + PLACED ( 20640 15120 ) N ;
    - u_tie sg13g2_tielo + PLACED ( 26400 15120 ) N ;
    - FILLER_0 sg13g2_fill_1 + PLACED ( 40480 11340 ) FS ;
    - FILLER_2 sg13g2_fill_1 + PLACED ( 41000 15120 ) N ;
    - u_ram RM_IHPSG13_1P_256x32_c2_bm_bist + FIXED ( 100000 40000 ) N ;
END COMPONENTS
PINS 2 ;
    - din + NET din + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( 0 0 ) ( 200 200 )
        + PLACED ( 100000 0 ) N ;
    - dout + NET dout + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( 0 0 ) ( 200 200 )
        + PLACED ( 150000 0 ) N ;
END PINS
END DESIGN
