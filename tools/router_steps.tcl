# ROUTER STEPS
# Steps that OpenROAD has no command or option for. The flow scripts call these procedures by their own names,
# and tools.mk hands this file to the router as FLOW_ROUTER_STEPS.

proc build_clock_tree {buffers max_skew} {
  clock_tree_synthesis -buf_list $buffers -max_skew $max_skew
}

# Setup repair that changes few cells, where the tree's hold margin must not be spent again.
proc repair_setup_few_cells {margin} {
  repair_timing -setup -setup_margin $margin -few_cells
}

proc extract_for_timing {rules} {
  extract_parasitics -ext_model_file $rules -for_timing
}

# A trial global route on a copy; returns 1 when it has no overflow.
proc trial_route {report} {
  return [check_routability -report_file $report]
}

# Repairs on extracted wires: each round routes the changed nets again and extracts anew.
proc repair_on_extracted_wires {setup_margin hold_margin rules top_layer} {
  repair_routed_timing -setup_margin $setup_margin -hold_margin $hold_margin \
    -extract_args [list -ext_model_file $rules] -route_args [list -top_routing_layer $top_layer]
}

# The router's rule check of the routed and filled layout, without routing.
proc check_routed_rules {report} {
  detailed_route -check_only -output_drc $report
}

# Opens and dangling wires traced by metal; returns their count.
proc wiring_fault_count {} {
  return [check_wiring]
}

# Nets get buffers for slew, load and timing only, not against crosstalk, which no limit of the specification asks
# for. At the top such buffers ran to some 9,200 over the partitions.
proc skip_crosstalk_repair {} {
  set_signoff_parts -noise_cures 0
}

# Mends what the router's checks left on a routed layout, rings of wire on a net included; returns the markers left.
proc mend_routed_wiring {} {
  return [finish_route]
}

# Trials on the routed design. A trial that is taken back restores the cells, wires and parasitics of its start.
proc open_trial {} {
  begin_trial
}

proc close_trial {keep} {
  if {$keep} {
    end_trial -keep
  } else {
    end_trial -undo
  }
}

# Clock arrival of the rising edge at a pin in one scene, midway between early and late, in the constraints' time unit.
proc clock_arrival {pin scene} {
  with_output_to_variable text [list report_arrival -scene $scene -digits 3 $pin]
  if {![regexp {\(\S+ \^\) r (-?[0-9.]+):(-?[0-9.]+)} $text -> early late]} {
    error "no rising clock arrival at [get_full_name $pin] in $scene: [string trim $text]"
  }
  return [expr {($early + $late) / 2.0}]
}

# Clock pins of the registers that launch the paths into these pins.
proc launching_registers {pins} {
  set registers {}
  foreach start [get_fanin -to $pins -startpoints_only -flat] {
    if {[get_property $start is_register_clock]} {
      lappend registers $start
    }
  }
  return $registers
}
