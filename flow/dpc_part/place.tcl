source flow/common/setup.tcl
source flow/dpc_part/settings.tcl
source flow/common/spares.tcl

load_stage $results/4_global_place.odb
set_routing_layers -signal $signal_layers
file mkdir $reports

# SPARES
set spare_points [spare_grid_points $spare_columns $spare_rows $sram_halo_x $sram_halo_y]
set index 0
foreach point $spare_points {
  add_spare_group $index {*}$point
  incr index
}
global_connect
keep_spares
report_spares $reports/5_place_spares.rpt $spare_points

# REPAIR AND LEGALIZE
# Every port gets a buffer of its own, so that the parent's wire drives one known pin and the timing views hold.
buffer_ports -inputs -outputs
estimate_parasitics -placement
repair_design
detailed_placement
optimize_mirroring
check_placement
check_supplies
foreach net {VDD VSS} {
  check_power_grid -net $net
}
check_constrained $reports/5_place_unconstrained.rpt

# TIMING AT SS
# Clocks stay ideal until the tree is built; wires are estimated from the placement.
estimate_parasitics -placement
report_checks -path_delay max -group_path_count 20 -fields {slew capacitance fanout} -digits 1 \
  > $reports/5_place_setup.rpt
report_checks -path_delay max -group_path_count 200 -format end > $reports/5_place_setup_ends.rpt

# Worst path of each kind: between registers, into and out of the SRAMs, and at the ports.
set srams [get_cells -filter "ref_name == $sram_master" *]
set registers [all_registers]
report_checks -from $registers -to $registers -path_delay max -fields {capacitance fanout} -digits 1 \
  > $reports/5_place_paths.rpt
report_checks -to $srams -path_delay max -digits 1 >> $reports/5_place_paths.rpt
report_checks -from $srams -path_delay max -digits 1 >> $reports/5_place_paths.rpt
report_checks -from [all_inputs] -path_delay max -digits 1 >> $reports/5_place_paths.rpt
report_checks -to [all_outputs] -path_delay max -digits 1 >> $reports/5_place_paths.rpt

report_worst_slack -digits 1 > $reports/5_place_summary.rpt
report_wns -digits 1 >> $reports/5_place_summary.rpt
report_tns -digits 1 >> $reports/5_place_summary.rpt
report_design_area >> $reports/5_place_summary.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $reports/5_place_summary.rpt

save_stage 5_place
write_verilog $results/5_place.v
