VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN hold_truncated ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 100000 100000 ) ;
COMPONENTS 12 ;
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
    - hold1 sg13g2_buf_1 + SOURCE TIMING + PLACED ( 48000 3780 ) N ;
END COMPONENTS
END DESIGN
