source flow/common/setup.tcl
source flow/thrasher_dpc/settings.tcl

set ::clock_tree_built 1
# The last routed stage: the ECO on the routed database.
load_top_stage_corners [flow_path FLOW_TOP_LAST $results/5_eco.odb]
file mkdir $reports
set summary $reports/6_final_summary.rpt
file delete $summary

# HAND-OFF FILES
# The DEF goes out before extraction, which drops the router's patches from the database.
write_def $results/final.def
write_verilog $results/final.v
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $results/final.spef
extract_top_for_timing $platform_dir/rcx_patterns.rules

# CELLS
set counts {}
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    dict incr counts partitions
  } elseif {[$master getType] eq "CORE_SPACER"} {
    dict incr counts fillers
  } elseif {[$master getType] eq "CORE_WELLTAP"} {
    dict incr counts taps
  } else {
    dict incr counts cells
  }
}

# TIMING ON EXTRACTED WIRES
report_checks -path_delay max -group_path_count 10 -format full_clock_expanded \
  -fields {slew capacitance fanout} -digits 1 > $reports/6_final_setup.rpt
report_checks -path_delay min -group_path_count 10 -format full_clock_expanded \
  -fields {slew capacitance fanout} -digits 1 > $reports/6_final_hold.rpt
report_checks -path_delay min -through [get_pins -of_objects [macro_cells] -filter "direction == input"] \
  -group_path_count 5 -digits 1 >> $reports/6_final_hold.rpt
report_clock_skew -digits 1 > $reports/6_final_clock.rpt
report_clock_latency -include_internal_latency -digits 1 >> $reports/6_final_clock.rpt
report_part_clock_balance $reports/6_final_partition_clock.rpt

report_corner_slack $summary
set report [open $summary a]
dict for {kind count} $counts {
  puts $report "$kind $count"
}
close $report
report_design_area >> $summary
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $summary
