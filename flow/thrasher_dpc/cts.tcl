source flow/common/setup.tcl
source flow/thrasher_dpc/settings.tcl
source flow/common/scan.tcl

load_top_stage_corners $results/3_place.odb
set_routing_layers -signal $signal_layers -clock $clock_layers
file mkdir $reports
set summary $reports/4_cts_summary.rpt
file delete $summary

# CLOCK TREES
# Both trees start at their south pins. core_clk reaches the top's registers and each partition's clock pin, which
# the tree builder takes as a macro sink: it starts the pin early by the partition's own insertion delay, as the
# partition's timing view gives it, so that the registers inside are clocked with the top's.
set_wire_rc -clock -layer $clock_wire_layer
build_clock_tree $clock_buffers $clock_max_skew

# SCAN ORDER BY CLOCK LEAF
source flow/thrasher_dpc/scan_reorder.tcl

# CONSTRAINTS AFTER THE TREE
# Port budgets count from the registers' mean clock arrival, which exists only now.
set ::clock_tree_built 1
read_constraints
free_static_registers
set_wire_rc -clock -layer $clock_wire_layer
propagate_built_clocks
estimate_parasitics -placement

set clock_report $reports/4_cts_clock.rpt
report_clock_skew -digits 1 > $clock_report
report_clock_latency -include_internal_latency -digits 1 >> $clock_report
set offset [report_part_clock_balance $reports/4_cts_partition_clock.rpt]
if {$offset > $part_clock_offset_max} {
  error [format "partition registers are clocked %.1f ps off the top's mean, see %s" $offset \
    $reports/4_cts_partition_clock.rpt]
}
file delete $reports/4_cts_before_repair.rpt
report_corner_slack $reports/4_cts_before_repair.rpt

# REPAIR AT SS AND FF
repair_design
repair_setup_few_cells $setup_margin
unset_dont_use $hold_cells
repair_timing -hold -hold_margin $hold_margin
set_flow_dont_use
detailed_placement
check_placement
global_connect
check_supplies
check_constrained $reports/4_cts_unconstrained.rpt

# TIMING AFTER THE TREE
estimate_parasitics -placement
report_clock_skew -digits 1 >> $clock_report
report_part_clock_balance $reports/4_cts_partition_clock.rpt
report_checks -path_delay max -group_path_count 10 -format full_clock_expanded \
  -fields {slew capacitance fanout} -digits 1 > $reports/4_cts_setup.rpt
report_checks -path_delay min -group_path_count 10 -format full_clock_expanded \
  -fields {slew capacitance fanout} -digits 1 > $reports/4_cts_hold.rpt
report_checks -path_delay min -to [macro_cells] -group_path_count 5 -digits 1 >> $reports/4_cts_hold.rpt

report_corner_slack $summary
set report [open $summary a]
puts $report "instances [llength [[ord::get_db_block] getInsts]]"
close $report
report_design_area >> $summary
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $summary

save_stage 4_cts
