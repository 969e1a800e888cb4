VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN tiny ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 20000 20000 ) ;
COMPONENTS 11 ;
    - clkbuf_0_core_clk BUFx4_ASAP7_75t_L + PLACED ( 1080 1080 ) N ;
    - clkbuf_leaf_0_core_clk BUFx4_ASAP7_75t_L + PLACED ( 3240 1080 ) N ;
    - clkbuf_leaf_1_core_clk BUFx4_ASAP7_75t_L + PLACED ( 3240 5400 ) FS ;
    - u_gate.u_icg ICGx5_ASAP7_75t_SL + PLACED ( 8640 1080 ) N ;
    - r\[0\] SDFHx1_ASAP7_75t_L + PLACED ( 4320 1080 ) N ;
    - r\[1\] SDFHx1_ASAP7_75t_L + PLACED ( 4320 1350 ) FS ;
    - r\[2\] SDFHx1_ASAP7_75t_L + PLACED ( 4320 5400 ) N ;
    - r\[3\] SDFHx1_ASAP7_75t_L + PLACED ( 10800 1080 ) N ;
    - u_logic INVx2_ASAP7_75t_L + PLACED ( 6480 1080 ) N ;
    - spare_g0_tie TIELOx1_ASAP7_75t_L + PLACED ( 5400 2160 ) N ;
END COMPONENTS
PINS 1 ;
    - core_clk + NET core_clk + DIRECTION INPUT + USE CLOCK
      + PLACED ( 0 1000 ) N ;
END PINS
NETS 8 ;
    - core_clk ( PIN core_clk ) ( clkbuf_0_core_clk A ) + USE CLOCK
      + ROUTED M2 ( 0 1000 ) ( 1100 * )
      NEW M1 ( 1100 1000 ) VIA12 ;
    - clknet_0_core_clk ( clkbuf_0_core_clk Y ) ( clkbuf_leaf_0_core_clk A ) ( clkbuf_leaf_1_core_clk A )
      ( u_gate.u_icg CLK ) + USE CLOCK
      + ROUTED M3 ( 1400 1100 ) ( * 5500 )
      NEW M2 ( 1400 1100 ) ( 8700 * ) ;
    - clknet_leaf_0_core_clk ( clkbuf_leaf_0_core_clk Y ) ( r\[0\] CLK ) ( r\[1\] CLK ) ( spare_g0_flop CLK ) + USE CLOCK ;
    - clknet_leaf_1_core_clk ( clkbuf_leaf_1_core_clk Y ) ( r\[2\] CLK ) + USE CLOCK ;
    - gclk ( u_gate.u_icg GCLK ) ( r\[3\] CLK ) + USE CLOCK ;
    - enable ( r\[2\] QN ) ( u_gate.u_icg ENA ) + USE SIGNAL ;
    - n1 ( r\[0\] QN ) ( u_logic A ) ( spare_g0_flop D ) + USE SIGNAL ;
    - spare_g0_low ( spare_g0_tie L ) ( spare_g0_flop SE )
      ( spare_g0_flop SI ) + USE SIGNAL ;
END NETS
END DESIGN
