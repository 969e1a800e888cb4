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

# SETUP ENDPOINTS FROM THE SIGN-OFF
# The router's extraction reads long repeated wires lighter than the sign-off's (30 ps on scan_in[31] into u_part7 at
# 1g, run 80), so each listed pin's worst path has its inverters and buffers put in SLVT one drive up. The list gives
# each pin's sign-off slack, and the stage stops unless the pin gains enough on extracted wires to end 5 ps above 0.
set setup_listed {}
set setup_list [flow_path FLOW_ECO_SETUP_PINS ""]
if {$setup_list ne ""} {
  set channel [open $setup_list]
  foreach line [split [read $channel] \n] {
    set line [string trim $line]
    if {$line eq "" || [string index $line 0] eq "#"} {
      continue
    }
    lassign $line name signoff_slack
    if {[llength [get_pins -quiet $name]] != 1 || ![string is double -strict $signoff_slack]} {
      error "ECO setup line '$line' names no single pin and slack"
    }
    dict set setup_listed $name $signoff_slack
  }
  close $channel
}
puts "ECO setup pins: [dict size $setup_listed]"

proc pin_setup_slack {name} {
  set path [find_timing_paths -path_delay max -to [get_pins $name]]
  return [get_property $path slack]
}

proc next_drive {master} {
  if {![regexp {^(INV|BUF)x([0-9]+f?)_ASAP7_75t_(L|R|SL)$} $master -> kind drive flavour]} {
    return ""
  }
  set ladder [dict get {INV {1 2 3 4 5 6 8 11 13} BUF {2 3 4 4f 5 6f 8 10 12 12f 16f 24}} $kind]
  set step [lsearch -exact $ladder $drive]
  if {$step < 0} {
    return ""
  }
  set next [lindex $ladder [expr {min($step + 1, [llength $ladder] - 1)}]]
  return ${kind}x${next}_ASAP7_75t_SL
}

set setup_before {}
set resized 0
if {[dict size $setup_listed]} {
  extract_top_for_timing $platform_dir/rcx_patterns.rules
  dict for {name signoff_slack} $setup_listed {
    dict set setup_before $name [pin_setup_slack $name]
  }
  set path_cells {}
  dict for {name signoff_slack} $setup_listed {
    foreach point [get_property [find_timing_paths -path_delay max -to [get_pins $name]] points] {
      set pin [get_property $point pin]
      if {[get_property $pin direction] eq "output" && ![get_property $pin is_port]} {
        set cell [get_cells -of_objects $pin]
        if {[llength $cell] == 1} {
          dict set path_cells [get_full_name $cell] [get_property $cell ref_name]
        }
      }
    }
  }
}

remove_fillers
global_route -start_incremental
set index 0
foreach pin $listed {
  insert_buffer -buffer_cell $eco_hold_cell -load_pins $pin -buffer_name eco_hold$index -net_name eco_hold$index
  incr index
}
if {[dict size $setup_listed]} {
  dict for {cell master} $path_cells {
    set bigger [next_drive $master]
    if {$bigger ne "" && $bigger ne $master} {
      replace_cell $cell $bigger
      puts "ECO setup: $cell from $master to $bigger"
      incr resized
    }
  }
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
puts $report "eco setup cells resized $resized"
set setup_short {}
dict for {name signoff_slack} $setup_listed {
  set before [dict get $setup_before $name]
  set after [pin_setup_slack $name]
  set expected [expr {$signoff_slack + $after - $before}]
  puts $report [format "eco setup %s flow %.1f to %.1f ps, sign-off %.1f ps expected %.1f ps" $name $before $after \
    $signoff_slack $expected]
  if {$expected < 5.0} {
    lappend setup_short $name
  }
}
puts $report "router markers $router_markers"
puts $report "wiring faults $wiring_faults"
close $report
if {[llength $setup_short]} {
  error "ECO setup pins left under 5 ps: $setup_short, see $summary"
}
if {$router_markers > 0 || $wiring_faults > 0} {
  error "$router_markers router markers and $wiring_faults wiring faults, see $reports/5_eco_drc_final.rpt"
}

save_stage 5_eco
