VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN tiny ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 10000 5000 ) ;
COMPONENTS 4 ;
    - _1_ BUFx2_ASAP7_75t_L + PLACED ( 1080 1080 ) N ;
    - hold1 BUFx2_ASAP7_75t_L + SOURCE TIMING + PLACED ( 2160 1080 ) N ;
    - u_a.r\[0\]$_DFF_P_ SDFHx1_ASAP7_75t_L + PLACED ( 3240 1350 ) FS ;
    - FILLER_0_1 FILLER_ASAP7_75t_L + SOURCE DIST + PLACED ( 4320 1080 ) N ;
END COMPONENTS
NETS 2 ;
    - n1 ( _1_ Y ) ( hold1 A ) + USE SIGNAL ;
    - n2 ( hold1 Y ) ( u_a.r\[0\]$_DFF_P_ D ) + USE SIGNAL ;
END NETS
END DESIGN
