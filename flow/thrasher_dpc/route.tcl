source flow/common/setup.tcl
source flow/thrasher_dpc/settings.tcl

set ::clock_tree_built 1
load_top_stage_corners $results/4_cts.odb
set_routing_layers -signal $signal_layers -clock $clock_layers
set_wire_rc -clock -layer $clock_wire_layer
file mkdir $reports
set summary $reports/5_route_summary.rpt
file delete $summary

# CONGESTION
# The west strip carries both fill lanes, the rollback chains and the credit column past every partition, so it
# is the crowded part of the die. The trial route tells where it overflows before the real one.
set routable [trial_route $reports/5_route_congestion_trial.rpt]
puts "trial route clean: $routable"
foreach {layer share} $global_route_adjustments {
  set_global_routing_layer_adjustment $layer $share
}

# GLOBAL ROUTE
global_route -congestion_report_file $reports/5_route_congestion.rpt -verbose
estimate_parasitics -global_routing
file delete $reports/5_route_global.rpt
report_corner_slack $reports/5_route_global.rpt

# REPAIR ON GLOBAL ROUTES
# No hold repair here. The global routes' estimate of the clock nets read hold 38 ps short at both corners where the
# extracted wires of the same layout met it (+2.3 ps at FF), and its repair added 4,381 delay cells (runs 33 and 35).
global_route -start_incremental
repair_design
repair_setup_few_cells $setup_margin
detailed_placement
check_placement
global_route -end_incremental -congestion_report_file $reports/5_route_congestion_repaired.rpt
estimate_parasitics -global_routing
report_corner_slack $reports/5_route_global.rpt

# DETAILED ROUTE
# The keep-out's obstructions on M1 to M7 hold the router off the fuse bank.
set rules $platform_dir/rcx_patterns.rules
detailed_route -output_drc $reports/5_route_drc.rpt -bottom_routing_layer M2 -top_routing_layer $top_routing_layer \
  -verbose 1
puts "router markers after detailed route: [drt::detailed_route_num_drvs]"
extract_for_timing $rules
file delete $reports/5_route_detailed.rpt
report_corner_slack $reports/5_route_detailed.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $reports/5_route_detailed.rpt

# REPAIR ON EXTRACTED WIRES
# Only where setup, hold or a limit fails on the extracted wires: each round routes again.
set failing 0
foreach scene [sta::scenes] {
  if {[sta::worst_slack_scene $scene max] < $setup_margin * 1e-12
      || [sta::worst_slack_scene $scene min] < $routed_hold_margin * 1e-12} {
    set failing 1
  }
}
if {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count] + [sta::max_fanout_violation_count] > 0} {
  set failing 1
}
if {$failing} {
  unset_dont_use $hold_cells
  repair_on_extracted_wires $setup_margin $routed_hold_margin $rules $top_routing_layer
  set_flow_dont_use
}

# FILL
filler_placement $filler_cells
global_connect
check_placement
check_supplies
foreach net {VDD VSS} {
  check_power_grid -net $net -dont_require_terminals
}

# CHECKS
# The router's own check on the filled layout, the wiring traced by metal, and timing on extracted wires.
check_routed_rules $reports/5_route_drc_final.rpt
set router_markers [drt::detailed_route_num_drvs]
set wiring_faults [wiring_fault_count]

# The router can leave a ring of wire on a clock net, which the wiring check counts as a fault.
if {$wiring_faults > 0} {
  mend_routed_wiring
  check_routed_rules $reports/5_route_drc_final.rpt
  set router_markers [drt::detailed_route_num_drvs]
  set wiring_faults [wiring_fault_count]
}
extract_for_timing $rules

report_checks -path_delay max -group_path_count 10 -format full_clock_expanded \
  -fields {slew capacitance fanout} -digits 1 > $reports/5_route_setup.rpt
report_checks -path_delay min -group_path_count 10 -format full_clock_expanded \
  -fields {slew capacitance fanout} -digits 1 > $reports/5_route_hold.rpt
report_clock_skew -digits 1 > $reports/5_route_clock.rpt
report_clock_latency -include_internal_latency -digits 1 >> $reports/5_route_clock.rpt
report_part_clock_balance $reports/5_route_partition_clock.rpt

report_corner_slack $summary
set report [open $summary a]
puts $report "router markers $router_markers"
puts $report "wiring faults $wiring_faults"
puts $report "instances [llength [[ord::get_db_block] getInsts]]"
close $report
report_design_area >> $summary
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $summary
if {$router_markers > 0 || $wiring_faults > 0} {
  error "$router_markers router markers and $wiring_faults wiring faults, see $reports/5_route_drc_final.rpt"
}

save_stage 5_route
