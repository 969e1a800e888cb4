// An ECO whose patch names another net than the layout holds.
module used_wrong;
  XNOR2x2_ASAP7_75t_L spare_g1_xnor2 (.A (n2));
endmodule
