VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN hold_excess ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 100000 100000 ) ;
COMPONENTS 32 ;
    - u_rx.data\[0\]$_DFF_P_ sg13g2_dfrbpq_1 + SOURCE NETLIST + PLACED ( 0 3780 ) N ;
    - u_rx.data\[1\]$_DFF_P_ sg13g2_dfrbpq_1 + SOURCE NETLIST + PLACED ( 4800 3780 ) N ;
    - u_rx.data\[2\]$_DFF_P_ sg13g2_dfrbpq_1 + SOURCE NETLIST + PLACED ( 9600 3780 ) N ;
    - u_rx.data\[3\]$_DFF_P_ sg13g2_dfrbpq_1 + SOURCE NETLIST + PLACED ( 14400 3780 ) N ;
    - u_rx.data\[4\]$_DFF_P_ sg13g2_dfrbpq_1 + SOURCE NETLIST + PLACED ( 19200 3780 ) N ;
    - u_rx.data\[5\]$_DFF_P_ sg13g2_dfrbpq_1 + SOURCE NETLIST + PLACED ( 24000 3780 ) N ;
    - u_rx.data\[6\]$_DFF_P_ sg13g2_dfrbpq_1 + SOURCE NETLIST + PLACED ( 28800 3780 ) N ;
    - u_rx.data\[7\]$_DFF_P_ sg13g2_dfrbpq_1 + SOURCE NETLIST + PLACED ( 33600 3780 ) N ;
    - u_rx.data\[8\]$_DFF_P_ sg13g2_dfrbpq_1 + SOURCE NETLIST + PLACED ( 38400 3780 ) N ;
    - u_rx.data\[9\]$_DFF_P_ sg13g2_dfrbpq_1 + SOURCE NETLIST + PLACED ( 43200 3780 ) N ;
    - FILLER_0_0 sg13g2_fill_8 + SOURCE NETLIST + PLACED ( 48000 3780 ) N ;
    - FILLER_0_1 sg13g2_fill_8 + SOURCE NETLIST + PLACED ( 52800 3780 ) N ;
    - FILLER_0_2 sg13g2_fill_8 + SOURCE NETLIST + PLACED ( 57600 3780 ) N ;
    - FILLER_0_3 sg13g2_fill_8 + SOURCE NETLIST + PLACED ( 62400 3780 ) N ;
    - FILLER_0_4 sg13g2_fill_8 + SOURCE NETLIST + PLACED ( 67200 3780 ) N ;
    - FILLER_0_5 sg13g2_fill_8 + SOURCE NETLIST + PLACED ( 72000 3780 ) N ;
    - FILLER_0_6 sg13g2_fill_8 + SOURCE NETLIST + PLACED ( 76800 3780 ) N ;
    - FILLER_0_7 sg13g2_fill_8 + SOURCE NETLIST + PLACED ( 81600 3780 ) N ;
    - FILLER_0_8 sg13g2_fill_8 + SOURCE NETLIST + PLACED ( 86400 3780 ) N ;
    - FILLER_0_9 sg13g2_fill_8 + SOURCE NETLIST + PLACED ( 91200 3780 ) N ;
    - FILLER_0_10 sg13g2_fill_8 + SOURCE NETLIST + PLACED ( 96000 3780 ) N ;
    - FILLER_0_11 sg13g2_fill_8 + SOURCE NETLIST + PLACED ( 100800 3780 ) N ;
    - FILLER_0_12 sg13g2_fill_8 + SOURCE NETLIST + PLACED ( 105600 3780 ) N ;
    - FILLER_0_13 sg13g2_fill_8 + SOURCE NETLIST + PLACED ( 110400 3780 ) N ;
    - FILLER_0_14 sg13g2_fill_8 + SOURCE NETLIST + PLACED ( 115200 3780 ) N ;
    - FILLER_0_15 sg13g2_fill_8 + SOURCE NETLIST + PLACED ( 120000 3780 ) N ;
    - FILLER_0_16 sg13g2_fill_8 + SOURCE NETLIST + PLACED ( 124800 3780 ) N ;
    - FILLER_0_17 sg13g2_fill_8 + SOURCE NETLIST + PLACED ( 129600 3780 ) N ;
    - FILLER_0_18 sg13g2_fill_8 + SOURCE NETLIST + PLACED ( 134400 3780 ) N ;
    - FILLER_0_19 sg13g2_fill_8 + SOURCE NETLIST + PLACED ( 139200 3780 ) N ;
    - hold1 sg13g2_buf_1 + SOURCE TIMING + PLACED ( 144000 3780 ) N ;
    - hold2 sg13g2_buf_2 + SOURCE TIMING + PLACED ( 148800 3780 ) N ;
END COMPONENTS
END DESIGN
