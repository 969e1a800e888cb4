source flow/common/setup.tcl
source flow/dpc_part/settings.tcl
source flow/common/abstract.tcl

# One view a session: the abstract (LEF), or the timing view of one corner (SS, TT or FF). With several corners
# loaded, every view would get the slow corner's clock to output, which hides hold misses at the top. The port
# driver stays out of the constraints, since the model would count it into every arc.
set view [flow_path FLOW_VIEW SS]
set views $results/views
file mkdir $views
set ::env(PORT_DRIVER) ""
set ::clock_tree_built 1

if {$view eq "LEF"} {
  load_stage $results/7_route.odb
  write_block_abstract $views/$design.lef $supply_pin_layer $supply_pin_clearance
} elseif {$view in {SS TT FF}} {
  load_stage $results/7_route.odb $view

  # The view states the static selects' setup as well, which the top times in shift.
  unset_path_exceptions -setup -from [get_ports $case_free_ports]
  extract_for_timing $platform_dir/rcx_patterns.rules
  write_timing_model -library_name ${design}_$view -cell_name $design $views/${design}_$view.lib
} else {
  error "FLOW_VIEW must be LEF, SS, TT or FF, not $view"
}
