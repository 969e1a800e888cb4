VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN tiny_spares ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 80000 80000 ) ;
COMPONENTS 25 ;
    - TAP_TAPCELL_ROW_0_1 TAPCELL_ASAP7_75t_L + FIXED ( 1000 1000 ) N ;
    - r0 DFFHQNx1_ASAP7_75t_L + PLACED ( 12000 14000 ) N ;
    - r1 DFFHQNx1_ASAP7_75t_L + PLACED ( 38000 36000 ) N ;
    - r2 DFFHQNx1_ASAP7_75t_L + PLACED ( 20000 12000 ) N ;
    - u_nand NAND2xp5_ASAP7_75t_L + PLACED ( 30000 50000 ) N ;
    - spare_g0_flop SDFHx1_ASAP7_75t_L + PLACED ( 8000 10000 ) FS ;
    - spare_g0_ao22 AO22x1_ASAP7_75t_L + PLACED ( 9350
    - spare_g0_aoi21 AOI21x1_ASAP7_75t_L + PLACED ( 9836 10000 ) FS ;
    - spare_g0_xnor2 XNOR2x2_ASAP7_75t_L + PLACED ( 10268 10000 ) FS ;
    - spare_g0_tie TIELOx1_ASAP7_75t_L + PLACED ( 8500 9730 ) N ;
    - spare_g0_nand2a NAND2x1_ASAP7_75t_L + PLACED ( 8662 9730 ) N ;
    - spare_g0_nand2b NAND2x1_ASAP7_75t_L + PLACED ( 8986 9730 ) N ;
    - spare_g0_nor2 NOR2x1_ASAP7_75t_L + PLACED ( 9310 9730 ) N ;
    - spare_g0_inva INVx2_ASAP7_75t_L + PLACED ( 9634 9730 ) N ;
    - spare_g0_invb INVx2_ASAP7_75t_L + PLACED ( 9850 9730 ) N ;
    - spare_g1_flop SDFHx1_ASAP7_75t_L + PLACED ( 38000 30000 ) FS ;
    - spare_g1_ao22 AO22x1_ASAP7_75t_L + PLACED ( 39350 30000 ) FS ;
    - spare_g1_aoi21 AOI21x1_ASAP7_75t_L + PLACED ( 39836 30000 ) FS ;
    - spare_g1_xnor2 XNOR2x2_ASAP7_75t_L + PLACED ( 40268 30000 ) FS ;
    - spare_g1_tie TIELOx1_ASAP7_75t_L + PLACED ( 38500 29730 ) N ;
    - spare_g1_nand2a NAND2x1_ASAP7_75t_L + PLACED ( 38662 29730 ) N ;
    - spare_g1_nand2b NAND2x1_ASAP7_75t_L + PLACED ( 38986 29730 ) N ;
    - spare_g1_nor2 NOR2x1_ASAP7_75t_L + PLACED ( 39310 29730 ) N ;
    - spare_g1_inva INVx2_ASAP7_75t_L + PLACED ( 39634 29730 ) N ;
    - spare_g1_invb INVx2_ASAP7_75t_L + PLACED ( 39850 29730 ) N ;
END COMPONENTS
PINS 2 ;
    - clk + NET clk + DIRECTION INPUT + USE CLOCK
      + PLACED ( 0 40000 ) N ;
    - q + NET n4 + DIRECTION OUTPUT + USE SIGNAL
      + PLACED ( 80000 40000 ) N ;
END PINS
SPECIALNETS 2 ;
    - VDD ( * VDD ) + USE POWER ;
    - VSS ( * VSS ) + USE GROUND ;
END SPECIALNETS
NETS 8 ;
    - clk ( PIN clk ) ( r0 CLK ) ( r1 CLK ) ( r2 CLK ) + USE CLOCK ;
    - n1 ( r0 QN ) ( u_nand A ) ( r1 D ) + USE SIGNAL ;
    - n2 ( r1 QN ) ( u_nand B ) ( r2 D ) + USE SIGNAL ;
    - n3 ( u_nand Y ) ( r0 D ) + USE SIGNAL ;
    - n4 ( r2 QN ) ( PIN q ) + USE SIGNAL ;
    - spare_g0_low ( spare_g0_tie L ) ( spare_g0_flop CLK ) ( spare_g0_flop D ) ( spare_g0_flop SE ) ( spare_g0_flop SI )
      ( spare_g0_ao22 A1 ) ( spare_g0_ao22 A2 ) ( spare_g0_ao22 B1 ) ( spare_g0_ao22 B2 ) ( spare_g0_aoi21 A1 )
      ( spare_g0_aoi21 A2 ) ( spare_g0_aoi21 B ) ( spare_g0_xnor2 A ) ( spare_g0_xnor2 B ) ( spare_g0_nand2a A )
      ( spare_g0_nand2a B ) ( spare_g0_nand2b A ) ( spare_g0_nand2b B ) ( spare_g0_nor2 A ) ( spare_g0_nor2 B )
      ( spare_g0_inva A ) ( spare_g0_invb A ) + USE SIGNAL ;
    - spare_g1_low ( spare_g1_tie L ) ( spare_g1_flop CLK ) ( spare_g1_flop D ) ( spare_g1_flop SE ) ( spare_g1_flop SI )
      ( spare_g1_ao22 A1 ) ( spare_g1_ao22 A2 ) ( spare_g1_ao22 B1 ) ( spare_g1_ao22 B2 ) ( spare_g1_aoi21 A1 )
      ( spare_g1_aoi21 A2 ) ( spare_g1_aoi21 B ) ( spare_g1_xnor2 A ) ( spare_g1_xnor2 B ) ( spare_g1_nand2a A )
      ( spare_g1_nand2a B ) ( spare_g1_nand2b A ) ( spare_g1_nand2b B ) ( spare_g1_nor2 A ) ( spare_g1_nor2 B )
      ( spare_g1_inva A ) ( spare_g1_invb A ) + USE SIGNAL ;
    - spare_g0_flop_qn ( spare_g0_flop QN ) + USE SIGNAL ;
END NETS
END DESIGN
