source flow/common/setup.tcl
source flow/thrasher_dpc/settings.tcl
source flow/common/scan.tcl
source flow/common/spares.tcl

load_top_stage $results/2_power.odb
set_routing_layers -signal $signal_layers -clock $clock_layers
file mkdir $reports

# GLOBAL PLACEMENT
global_placement -timing_driven -density $place_density

# SCAN CHAINS
source flow/thrasher_dpc/scan_stitch.tcl
global_connect

# REPAIR AND LEGALIZATION
# Every switching port gets a buffer of its own. Scan enable is free in the layout's constraints, so its net gets a
# buffer tree here.
buffer_ports -inputs -outputs
estimate_parasitics -placement
repair_design
estimate_parasitics -placement
report_worst_slack -max -digits 1 > $reports/place_before_repair.rpt
report_tns -digits 1 >> $reports/place_before_repair.rpt
report_checks -path_delay max -group_path_count 5 -format end >> $reports/place_before_repair.rpt
repair_timing -setup
detailed_placement
global_connect

# SPARES
# Added on the legal placement, after the scan chains are stitched, so that no spare flop is on a chain. Global
# placement still leaves registers over the partitions.
set block [ord::get_db_block]
set dbu [$block getDefUnits]
set die [$block getDieArea]
set keepout [list [expr {double([$die xMax]) / $dbu - $keepout_size - 1.0}] [expr {double([$die yMax]) / $dbu - $keepout_size - 1.0}] \
  [expr {double([$die xMax]) / $dbu}] [expr {double([$die yMax]) / $dbu}]]
set spare_points [spare_cover_points $spare_reach $spare_grid $spare_halo $keepout]
set index 0
foreach point $spare_points {
  add_spare_group $index {*}$point
  incr index
}
global_connect
keep_spares
detailed_placement
report_spares $reports/place_spares.rpt $spare_points
check_placement
check_supplies
check_constrained $reports/place_unconstrained.rpt

# PLACED TIMING AT SS
# Clocks stay ideal until the tree is built; wires are estimated from the placement.
estimate_parasitics -placement
report_checks -path_delay max -group_path_count 10 -format full_clock_expanded \
  -fields {slew capacitance input_pins fanout} -digits 1 > $reports/place_setup.rpt
report_checks -path_delay max -group_path_count 200 -format end > $reports/place_setup_ends.rpt
report_checks -path_delay min -group_path_count 5 -digits 1 > $reports/place_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/place_design_rules.rpt
report_worst_slack -max -digits 1 > $reports/place_summary.rpt
report_tns -digits 1 >> $reports/place_summary.rpt
report_worst_slack -min -digits 1 >> $reports/place_summary.rpt
report_design_area >> $reports/place_summary.rpt

save_stage 3_place
write_verilog $results/3_place.v
