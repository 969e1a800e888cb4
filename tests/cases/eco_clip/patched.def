VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN clip_case ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 20000 20000 ) ;
NETS 3 ;
    - n_keep ( u1 Y ) ( u2 A ) + USE SIGNAL
      + ROUTED M2 ( 2000 2000 ) ( 6000 * ) ;
    - n_move ( u3 Y ) ( u4 A ) + USE SIGNAL
      + ROUTED M2 ( 9000 10044 ) ( 11000 * ) ;
    - n_new ( u5 Y ) ( u6 A ) + USE SIGNAL
      + ROUTED M3 ( 10000 9500 ) ( * 10500 ) ;
END NETS
END DESIGN
