source flow/common/setup.tcl
source flow/thrasher_dpc/settings.tcl

# Setup and hold of named endpoints on the extracted wires of one database, at SS and FF, in the mode that
# SIGNOFF_MODE names. The scan enable is held as the mode holds it.
set ::clock_tree_built 1
set database [flow_path FLOW_TIMING_DB $results/6_func_eco.odb]
set endpoints [flow_path FLOW_TIMING_PINS {u_core_regs.ack_rdata[3]$_SDFFE_PP0P_/D}]
set out [flow_path FLOW_TIMING_REPORT $reports/eco_timing.rpt]
set mode [flow_path SIGNOFF_MODE func]

set_thread_count $flow_threads
define_corners slow fast
read_kit_libs SS slow
read_liberty -corner slow $part_lib
read_kit_libs FF fast
read_liberty -corner fast $part_fast_lib
read_db $database
unset -nocomplain ::case_free_ports
read_constraints
propagate_built_clocks
extract_top_for_timing $platform_dir/rcx_patterns.rules

set report [open $out w]
puts $report "database $database"
puts $report "mode $mode"
foreach pin $endpoints {
  set found [get_pins -quiet $pin]
  if {[llength $found] != 1} {
    error "endpoint $pin is not in $database"
  }
  foreach scene [sta::scenes] {
    set corner [$scene name]
    foreach {side name} {max setup min hold} {
      set path [lindex [find_timing_paths -path_delay $side -to $found -scenes $scene] 0]
      if {$path eq ""} {
        error "no $name path to $pin at $corner"
      }
      puts $report [format "%s %s %s %-5s slack %8.1f ps from %s" $mode $corner $pin $name \
        [expr {[get_property $path slack] * 1.0}] [get_full_name [get_property $path startpoint]]]
    }
  }
}
close $report
foreach corner {slow fast} {
  report_checks -path_delay min_max -to [get_pins $endpoints] -corner $corner -format full_clock_expanded \
    -fields {slew capacitance} -digits 1 >> $out.paths
}
