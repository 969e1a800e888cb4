VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN small ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 30000 30000 ) ;
NETS 2 ;
    - clk_leaf ( buf0 Y ) ( ff0 CLK ) + USE CLOCK + NONDEFAULTRULE CTS_NDR_0
      + ROUTED M4 ( 0 0 ) ( 20000 * )
      NEW M4 ( 20000 0 ) VIA45 ;
    - data0 ( ff0 QN ) ( ff1 D ) + USE SIGNAL
      + ROUTED M3 ( 0 0 ) ( * 15000 ) ;
END NETS
END DESIGN
