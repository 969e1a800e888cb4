VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN top ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 10000 5000 ) ;
COMPONENTS 6 ;
    - u_a.q\[0\]$_DFF_P_ DFFHQNx1_ASAP7_75t_L + PLACED ( 1080 1080 ) N ;
    - u_b.q_reg DFFHQNx1_ASAP7_75t_L + PLACED ( 3240 1080 ) N ;
    - _7_ BUFx2_ASAP7_75t_L + PLACED ( 5400 1080 ) N ;
    - hold3 BUFx2_ASAP7_75t_L + SOURCE TIMING + PLACED ( 6480 1080 ) N ;
    - clkbuf_0_core_clk BUFx2_ASAP7_75t_L + SOURCE TIMING + PLACED ( 7560 1080 ) N ;
    - FILLER_0_1 FILLER_ASAP7_75t_L + SOURCE DIST + PLACED ( 8640 1080 ) N ;
END COMPONENTS
NETS 4 ;
    - n1 ( hold3 Y ) ( _7_ A ) + USE SIGNAL ;
    - n2 ( _7_ Y ) ( u_a.q\[0\]$_DFF_P_ D ) + USE SIGNAL ;
    - n3 ( u_a.q\[0\]$_DFF_P_ QN ) ( u_b.q_reg D ) + USE SIGNAL ;
    - clk ( clkbuf_0_core_clk Y ) ( u_a.q\[0\]$_DFF_P_ CLK ) ( u_b.q_reg CLK ) + USE CLOCK ;
END NETS
END DESIGN
