// An ECO that takes spare_g1's XNOR2 onto n1.
module used;
  XNOR2x2_ASAP7_75t_L spare_g1_xnor2 (.A (n1));
endmodule
