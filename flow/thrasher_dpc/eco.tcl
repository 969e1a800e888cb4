source flow/common/setup.tcl
source flow/thrasher_dpc/settings.tcl

set ::clock_tree_built 1
load_top_stage_corners $results/5_prune.odb
set_routing_layers -signal $signal_layers -clock $clock_layers
set_wire_rc -clock -layer $clock_wire_layer
file mkdir $reports
set summary $reports/5_eco_summary.rpt
file delete $summary

# HOLD ENDPOINTS FROM THE FLAT CHECK
# Flat timing reads the port budgets from the mean clock arrival over both levels' registers, which lies earlier than
# the top's own, so a few input paths that hold here miss there. Each listed register input gets one delay cell.
set listed {}
set channel [open [flow_path FLOW_ECO_HOLD_PINS $eco_hold_pins]]
foreach line [split [read $channel] \n] {
  set line [string trim $line]
  if {$line eq "" || [string index $line 0] eq "#"} {
    continue
  }
  set name [lindex $line 0]
  set pin [get_pins -quiet $name]
  if {[llength $pin] != 1} {
    error "ECO pin $name is not in the design"
  }
  lappend listed $pin
}
close $channel
puts "ECO hold pins: [llength $listed]"

remove_fillers
global_route -start_incremental
set index 0
foreach pin $listed {
  insert_buffer -buffer_cell $eco_hold_cell -load_pins $pin -buffer_name eco_hold$index -net_name eco_hold$index
  incr index
}
detailed_placement
check_placement
global_route -end_incremental
detailed_route -output_drc $reports/5_eco_drc.rpt -bottom_routing_layer M2 -top_routing_layer $top_routing_layer \
  -verbose 1

# FILL AND CHECKS
filler_placement $filler_cells
global_connect
check_placement
check_supplies
check_routed_rules $reports/5_eco_drc_final.rpt
set router_markers [drt::detailed_route_num_drvs]
set wiring_faults [wiring_fault_count]
extract_top_for_timing $platform_dir/rcx_patterns.rules
if {[llength $listed]} {
  report_checks -path_delay min -through [lindex $listed 0] -format full_clock_expanded -digits 1 \
    > $reports/5_eco_hold.rpt
}
report_corner_slack $summary
set report [open $summary a]
puts $report "eco hold cells $index"
puts $report "router markers $router_markers"
puts $report "wiring faults $wiring_faults"
close $report
if {$router_markers > 0 || $wiring_faults > 0} {
  error "$router_markers router markers and $wiring_faults wiring faults, see $reports/5_eco_drc_final.rpt"
}

save_stage 5_eco
