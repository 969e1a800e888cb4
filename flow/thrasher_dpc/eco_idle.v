// BIST_STATUS bit 3 (idle), patched onto spare group 6 of release 1.3's routed top.
//
// Every instance here is a cell of the base; each pin listed is moved onto the net named, and a net that the base
// lacks is created. Bit 3 of the read mux is an inverted product of one term for each data source
// (_20726_/_20727_). Bit 2 reads the fail flag through the term (~fail_flag | _10984_), where _10984_ is the
// inverted select of the two BIST addresses, so the idle term is the same with ~all_idle (_03613_, the flop's QN)
// in place of ~fail_flag. Added to the old data input as an OR: d = old | (all_idle & select).
module eco_idle;

  wire idle_hit;
  wire idle_data;

  NOR2x1_ASAP7_75t_L spare_g6_nor2 (
    .A (_03613_),
    .B (_10984_),
    .Y (idle_hit)
  );

  AO22x1_ASAP7_75t_L spare_g6_ao22 (
    .A1 (_11158_),
    .A2 (_11158_),
    .B1 (idle_hit),
    .B2 (idle_hit),
    .Y  (idle_data)
  );

  SDFHx1_ASAP7_75t_L \u_core_regs.ack_rdata[3]$_SDFFE_PP0P_  (
    .D (idle_data)
  );

endmodule
