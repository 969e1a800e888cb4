source flow/common/setup.tcl
source flow/dpc_part/settings.tcl
source flow/common/abstract.tcl

set ::clock_tree_built 1
load_stage_corners $results/6_cts.odb
set_routing_layers -signal $signal_layers -clock $clock_layers
set_wire_rc -clock -layer $clock_wire_layer
file mkdir $reports
set summary $reports/7_route_summary.rpt
file delete $summary

# ABSTRACT CLEARANCE
# The abstract leaves the M6 supply pins open round about for the top's via stacks, so no signal wire of the
# partition may lie there. The obstructions hold for this stage's routing and repairs only.
set clearance [obstruct_round_supply_pins $supply_pin_layer $supply_pin_clearance]

# CONGESTION
# Both SRAMs face their pins into the channel between them, where the read and write registers sit, so the
# channel carries most of the partition's wiring. The trial route tells where it overflows before the real one.
set routable [trial_route $reports/7_route_congestion_trial.rpt]
puts "trial route clean: $routable"
foreach {layer share} $global_route_adjustments {
  set_global_routing_layer_adjustment $layer $share
}

# GLOBAL ROUTE
global_route -congestion_report_file $reports/7_route_congestion.rpt -verbose
estimate_parasitics -global_routing
file delete $reports/7_route_global.rpt
report_corner_slack $reports/7_route_global.rpt

# REPAIR ON GLOBAL ROUTES
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin -setup_margin $setup_margin
detailed_placement
check_placement
global_route -end_incremental -congestion_report_file $reports/7_route_congestion_repaired.rpt
estimate_parasitics -global_routing
report_corner_slack $reports/7_route_global.rpt

# DETAILED ROUTE
set rules $platform_dir/rcx_patterns.rules
detailed_route -output_drc $reports/7_route_drc.rpt -bottom_routing_layer M2 -top_routing_layer $top_routing_layer \
  -verbose 1
puts "router markers after detailed route: [drt::detailed_route_num_drvs]"
extract_for_timing $rules
file delete $reports/7_route_detailed.rpt
report_corner_slack $reports/7_route_detailed.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $reports/7_route_detailed.rpt

# REPAIR ON EXTRACTED WIRES
# Only where setup, hold or a limit fails on the extracted wires: each round routes again.
set failing 0
foreach scene [sta::scenes] {
  if {[sta::worst_slack_scene $scene max] < $setup_margin * 1e-12 || [sta::worst_slack_scene $scene min] < 0} {
    set failing 1
  }
}
if {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count] + [sta::max_fanout_violation_count] > 0} {
  set failing 1
}
if {$failing} {
  repair_on_extracted_wires $setup_margin $hold_margin $rules $top_routing_layer
}

# FILL
filler_placement $filler_cells
global_connect
check_placement
check_supplies
foreach net {VDD VSS} {
  check_power_grid -net $net
}

# CHECKS
# The router's own check on the filled layout, the wiring traced by metal, and timing on extracted wires.
check_routed_rules $reports/7_route_drc_final.rpt
set router_markers [drt::detailed_route_num_drvs]
set wiring_faults [wiring_fault_count]

# The router can leave a ring of wire on a clock net, which the wiring check counts as a fault.
if {$wiring_faults > 0} {
  mend_routed_wiring
  check_routed_rules $reports/7_route_drc_final.rpt
  set router_markers [drt::detailed_route_num_drvs]
  set wiring_faults [wiring_fault_count]
}
extract_for_timing $rules

report_checks -path_delay max -group_path_count 10 -format full_clock_expanded \
  -fields {slew capacitance fanout} -digits 1 > $reports/7_route_setup.rpt
report_checks -path_delay min -group_path_count 10 -format full_clock_expanded \
  -fields {slew capacitance fanout} -digits 1 > $reports/7_route_hold.rpt
report_checks -path_delay min -to [macro_cells] -group_path_count 5 -digits 1 >> $reports/7_route_hold.rpt
report_clock_skew -digits 1 > $reports/7_route_clock.rpt
report_clock_latency -digits 1 >> $reports/7_route_clock.rpt

report_corner_slack $summary
set report [open $summary a]
puts $report "router markers $router_markers"
puts $report "wiring faults $wiring_faults"
puts $report "instances [llength [[ord::get_db_block] getInsts]]"
close $report
report_design_area >> $summary
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $summary
if {$router_markers > 0 || $wiring_faults > 0} {
  error "$router_markers router markers and $wiring_faults wiring faults, see $reports/7_route_drc_final.rpt"
}

foreach obstruction $clearance {
  odb::dbObstruction_destroy $obstruction
}
save_stage 7_route
