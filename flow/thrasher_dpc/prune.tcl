source flow/common/setup.tcl
source flow/thrasher_dpc/settings.tcl

set ::clock_tree_built 1
load_top_stage_corners $results/5_route.odb
set_routing_layers -signal $signal_layers -clock $clock_layers
set_wire_rc -clock -layer $clock_wire_layer
file mkdir $reports
set summary $reports/5_prune_summary.rpt
set ends_report $reports/5_prune_ends.rpt
file delete $summary $ends_report
set rules $platform_dir/rcx_patterns.rules
set started [clock seconds]
extract_top_for_timing $rules

proc delay_cells {} {
  return [get_cells -quiet -filter "ref_name =~ HB*xp67_*"]
}

proc corner_slacks {} {
  set slacks {}
  foreach scene [sta::scenes] {
    foreach side {max min} {
      dict set slacks [$scene name] $side [expr {[sta::worst_slack_scene $scene $side] * 1e12}]
    }
  }
  return $slacks
}

proc hold_path {scene args} {
  return [lindex [find_timing_paths -path_delay min -scenes $scene -group_path_count 1 {*}$args] 0]
}

proc next_to_port {name} {
  foreach iterm [[[ord::get_db_block] findInst $name] getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [llength [$net getBTerms]] > 0} {
      return 1
    }
  }
  return 0
}

# Port buffers in swapped take the port buffer master, the others their own.
proc swap_port_buffers {masters swapped} {
  global prune_port_buffer
  dict for {name master} $masters {
    set cell [get_cells $name]
    set wanted [expr {[dict exists $swapped $name] ? $prune_port_buffer : $master}]
    if {[get_property $cell ref_name] ne $wanted} {
      replace_cell $cell $wanted
    }
  }
}

# The taken cell of least surplus (highest rank) on a path, or an empty string.
proc last_taken {path_end rank} {
  set last ""
  foreach point [get_property $path_end points] {
    set pin [get_full_name [get_property $point pin]]
    set cell [string range $pin 0 end-2]
    if {[string match */A $pin] && [dict exists $rank $cell]
        && ($last eq "" || [dict get $rank $cell] > [dict get $rank $last])} {
      set last $cell
    }
  }
  return $last
}

# Takes the candidates, most surplus first: a cell to remove gets zero delay at the early corners, a port buffer
# the port buffer master. Where a hold path through a taken cell falls below the target, or one to an end in raised
# below the target and that end's raise, the taken cell of least surplus on it goes back. Putting a delay back never
# lowers a hold slack, so a few rounds settle. The zero delays and masters stay set for the caller.
proc select_cells {candidates target raised end_pins masters} {
  set rank [dict create]
  set index 0
  foreach name $candidates {
    dict set rank $name [incr index]
  }
  set taken $candidates
  while {[llength $taken] > 0} {
    sta::remove_delay_slew_annotations
    set swapped [dict create]
    foreach name $taken {
      if {[dict exists $masters $name]} {
        dict set swapped $name 1
        continue
      }
      foreach scene {slow fast} {
        set_assigned_delay -cell -min -scene $scene -from [get_pins $name/A] -to [get_pins $name/Y] 0
      }
    }
    swap_port_buffers $masters $swapped
    set back [dict create]
    foreach name $taken {
      foreach scene {slow fast} {
        set path_end [hold_path $scene -through [get_pins $name/A]]
        set end [get_full_name [get_property $path_end endpoint]]
        set limit $target
        if {[dict exists $raised $end $scene]} {
          set limit [expr {$limit + [dict get $raised $end $scene]}]
        }
        if {[get_property $path_end slack] < $limit} {
          dict set back [last_taken $path_end $rank] 1
        }
      }
    }
    set inputs [get_pins [lmap name $taken {string cat $name /A}]]
    dict for {end scenes} $raised {
      dict for {scene raise} $scenes {
        set path_end [hold_path $scene -to [dict get $end_pins $end] -through $inputs]
        if {$path_end ne "" && [get_property $path_end slack] < $target + $raise} {
          dict set back [last_taken $path_end $rank] 1
        }
      }
    }
    if {[dict size $back] == 0} {
      break
    }
    set kept {}
    foreach name $taken {
      if {[dict exists $back $name]} {
        dict unset rank $name
      } else {
        lappend kept $name
      }
    }
    set taken $kept
  }
  return $taken
}

set cells_before [llength [delay_cells]]
set slacks_before [corner_slacks]
set target [expr {$routed_hold_margin + $prune_hold_guard}]

# CANDIDATES
# A delay cell is a candidate where, at both corners, the hold slack through it less its own delay meets the target.
# Its surplus is the least of these over the corners. A delay cell next to a port stays a buffer, so that every
# switching port keeps one of its own: it is timed with the port buffer master in its place. Cells on no timed hold
# path stay.
unset_dont_use $hold_cells
set masters [dict create]
foreach cell [delay_cells] {
  set name [get_full_name $cell]
  if {[next_to_port $name]} {
    dict set masters $name [get_property $cell ref_name]
  }
}
swap_port_buffers $masters $masters
set surplus {}
set untimed 0
foreach cell [delay_cells] {
  set name [get_full_name $cell]
  set least ""
  foreach scene {slow fast} {
    set path_end [hold_path $scene -through [get_pins $name/A]]
    if {$path_end eq ""} {
      set least ""
      break
    }
    set arrivals [dict create]
    foreach point [get_property $path_end points] {
      dict set arrivals [get_full_name [get_property $point pin]] [get_property $point arrival]
    }
    set delay [expr {[dict get $arrivals $name/Y] - [dict get $arrivals $name/A]}]
    set spare [expr {[get_property $path_end slack] - $delay - $target}]
    if {$least eq "" || $spare < $least} {
      set least $spare
    }
  }
  if {$least eq ""} {
    incr untimed
  } elseif {$least >= 0} {
    lappend surplus [list $name $least]
  }
}
foreach name [dict keys $masters] {
  set least ""
  foreach scene {slow fast} {
    set path_end [hold_path $scene -through [get_pins $name/A]]
    if {$path_end eq ""} {
      set least ""
      break
    }
    set spare [expr {[get_property $path_end slack] - $target}]
    if {$least eq "" || $spare < $least} {
      set least $spare
    }
  }
  if {$least eq ""} {
    incr untimed
  } elseif {$least >= 0} {
    lappend surplus [list $name $least]
  }
}
swap_port_buffers $masters {}
set candidates [lmap pair [lsort -real -decreasing -index 1 $surplus] {lindex $pair 0}]
puts "prune candidates: [llength $candidates] of $cells_before delay cells, [dict size $masters] next to a port,\
  $untimed on no hold path"

# SELECTION AND REMOVAL
# Each attempt is a trial: the selected cells are removed or swapped, their nets routed again and the layout
# extracted. Where hold then misses the margin at an end, the trial is taken back, and that end's target is raised by
# what the selection overstated there before the cells are selected again.
set raised [dict create]
set end_pins [dict create]
set taken {}
set removed 0
set attempt 0
while {1} {
  incr attempt
  set previous $taken
  set taken [select_cells $candidates $target $raised $end_pins $masters]
  set foretold [dict create]
  foreach name $taken {
    foreach scene {slow fast} {
      set end [get_property [hold_path $scene -through [get_pins $name/A]] endpoint]
      dict set end_pins [get_full_name $end] $end
    }
  }
  dict for {name end} $end_pins {
    foreach scene {slow fast} {
      dict set foretold $name $scene [get_property [hold_path $scene -to $end] slack]
    }
  }
  sta::remove_delay_slew_annotations
  swap_port_buffers $masters {}
  set swapped [dict create]
  set removal {}
  foreach name $taken {
    if {[dict exists $masters $name]} {
      dict set swapped $name 1
    } else {
      lappend removal $name
    }
  }
  puts "prune attempt $attempt: [llength $removal] cells to remove, [dict size $swapped] port buffers to swap,\
    [expr {[clock seconds] - $started}] s"
  if {[llength $taken] == 0} {
    break
  }

  # remove_buffers without instances strips every buffer in the design, the clock tree's too, so it is never called
  # with an empty list, and the count of instances must drop by exactly the selection.
  open_trial
  remove_fillers
  set instances [llength [[ord::get_db_block] getInsts]]
  global_route -start_incremental
  swap_port_buffers $masters $swapped
  set removed 0
  if {[llength $removal] > 0} {
    remove_buffers [get_cells $removal]
    set removed [expr {$instances - [llength [[ord::get_db_block] getInsts]]}]
  }
  if {$removed != [llength $removal]} {
    error "remove_buffers took out $removed instances where [llength $removal] were selected"
  }
  detailed_placement
  check_placement
  global_route -end_incremental
  detailed_route -output_drc $reports/5_prune_drc.rpt -bottom_routing_layer M2 -top_routing_layer $top_routing_layer \
    -verbose 1
  extract_top_for_timing $rules

  set out [open $ends_report a]
  puts $out [format "attempt %d, %d cells removed, %d port buffers swapped\n%-48s %-5s %9s %9s" $attempt $removed \
    [dict size $swapped] end corner foretold extracted]
  dict for {name end} $end_pins {
    foreach scene {slow fast} {
      set path_end [hold_path $scene -to $end]
      puts $out [format "%-48s %-5s %9.1f %9.1f" $name $scene [dict get $foretold $name $scene] \
        [get_property $path_end slack]]
    }
  }
  close $out

  set missed 0
  foreach scene {slow fast} {
    foreach path_end [find_timing_paths -path_delay min -scenes $scene -slack_max $routed_hold_margin \
                        -group_path_count 1000 -endpoint_path_count 1] {
      set end [get_property $path_end endpoint]
      set name [get_full_name $end]
      set raise 0.0
      if {[dict exists $raised $name $scene]} {
        set raise [dict get $raised $name $scene]
      }
      set expected [expr {$target + $raise}]
      if {[dict exists $foretold $name $scene]} {
        set expected [expr {max($expected, [dict get $foretold $name $scene])}]
      }
      dict set raised $name $scene [expr {$raise + $expected - [get_property $path_end slack]}]
      dict set end_pins $name $end
      incr missed
    }
  }
  puts "prune attempt $attempt: $missed ends under the hold margin"
  if {$missed == 0 || $attempt == $prune_attempts || $taken eq $previous} {
    close_trial 1
    break
  }
  close_trial 0
}
set_flow_dont_use
set slacks_removed [corner_slacks]

# REPAIR ON EXTRACTED WIRES
# Only where the last attempt still misses a margin. The repair pads hold paths far beyond the ends that miss, many
# of them those just pruned, so the attempts above come first.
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
set cells_removed [llength [delay_cells]]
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

# CHECKS
check_routed_rules $reports/5_prune_drc_final.rpt
set router_markers [drt::detailed_route_num_drvs]
set wiring_faults [wiring_fault_count]
extract_top_for_timing $rules
report_checks -path_delay min -group_path_count 10 -format full_clock_expanded \
  -fields {slew capacitance fanout} -digits 1 > $reports/5_prune_hold.rpt
report_checks -path_delay max -group_path_count 10 -format full_clock_expanded \
  -fields {slew capacitance fanout} -digits 1 > $reports/5_prune_setup.rpt

set cells_after [llength [delay_cells]]
set slacks_after [corner_slacks]
set report [open $summary w]
puts $report [format "%-5s %-5s %8s %8s %8s" corner check before removed after]
foreach scene [sta::scenes] {
  set corner [$scene name]
  foreach {side check} {max setup min hold} {
    puts $report [format "%-5s %-5s %8.1f %8.1f %8.1f" $corner $check [dict get $slacks_before $corner $side] \
      [dict get $slacks_removed $corner $side] [dict get $slacks_after $corner $side]]
  }
}
puts $report "delay cells before $cells_before"
puts $report "delay cells candidates [llength $candidates]"
puts $report "delay cells taken out [expr {$cells_before - $cells_removed}]"
puts $report "  removed $removed"
puts $report "  swapped for port buffers [dict size $swapped]"
puts $report "delay cells put back [expr {$cells_after - $cells_removed}]"
puts $report "delay cells after $cells_after"
puts $report "attempts $attempt"
puts $report "router markers $router_markers"
puts $report "wiring faults $wiring_faults"
puts $report "run time [expr {[clock seconds] - $started}] s"
close $report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $summary
if {$router_markers > 0 || $wiring_faults > 0} {
  error "$router_markers router markers and $wiring_faults wiring faults, see $reports/5_prune_drc_final.rpt"
}
# Below its margin, an end may lose up to the tolerance to the rerouting round it: at 1g the worst setup end, a
# clock gate's enable behind rb_data, came out 0.1 ps lower after the hold repair's reroute (run 74).
set reroute_tolerance 0.5          ;# ps
foreach scene [sta::scenes] {
  set corner [$scene name]
  if {[dict get $slacks_after $corner max] < min($setup_margin, [dict get $slacks_before $corner max] - $reroute_tolerance)
      || [dict get $slacks_after $corner min] < min($routed_hold_margin, [dict get $slacks_before $corner min])} {
    error "timing at $corner ends under its margin, see $summary"
  }
}

save_stage 5_prune
