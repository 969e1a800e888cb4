source [file join [file dirname [info script]] timing_load.tcl]

set settings $::env(HOLD_COMPARE_SETTINGS)
set level $::env(HOLD_COMPARE_LEVEL)
set mode $::env(SIGNOFF_MODE)
set out $::env(HOLD_COMPARE_OUT)
if {$settings ni {signoff flow}} {
  error "HOLD_COMPARE_SETTINGS must be signoff or flow, not $settings"
}
if {$level ni {thrasher_dpc dpc_part}} {
  error "HOLD_COMPARE_LEVEL must be thrasher_dpc or dpc_part, not $level"
}
set spef ""
if {[info exists ::env(HOLD_COMPARE_SPEF)] && $::env(HOLD_COMPARE_SPEF) ne ""} {
  set spef [input_file HOLD_COMPARE_SPEF]
}
if {$settings eq "signoff" && $spef eq ""} {
  error "HOLD_COMPARE_SPEF is not set"
}
file mkdir [file dirname $out]

# The timer takes the SPEF's hierarchy divider only where it has the command for it, so another divider must stop the run.
proc read_parasitics {spef} {
  set channel [open $spef]
  set divider /
  while {[gets $channel line] >= 0} {
    if {[regexp {^\*DIVIDER\s+(\S)} $line -> divider]} {
      break
    }
  }
  close $channel
  if {[info commands ::sta::set_path_divider] ne ""} {
    sta::set_path_divider $divider
    read_spef $spef
    sta::set_path_divider /
  } elseif {$divider eq "/"} {
    read_spef $spef
  } else {
    error "$spef: divider '$divider' is not /, and this timer cannot be told"
  }
}

# A loaded driver without parasitics stops the run. A port's net is found by its name, because get_nets -of_objects
# does not take a port in every timer.
proc annotation_counts {report summary} {
  with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
  set channel [open $report w]
  puts $channel $annotation
  close $channel
  foreach {key kind} {unannotated unannotated partial {partially unannotated}} {
    if {![regexp "Found (\\d+) $kind drivers" $annotation -> count($key)]} {
      error "report_parasitic_annotation gave no count of $kind drivers"
    }
  }
  set loaded {}
  foreach line [split $annotation \n] {
    set name [string trim $line]
    if {$name eq "" || [string match Found* $name]} {
      continue
    }
    set net {}
    set pin [get_pins -quiet $name]
    if {[llength $pin] == 1} {
      set net [get_nets -quiet -of_objects $pin]
    } elseif {[llength [get_ports -quiet $name]] == 1} {
      set net [get_nets -quiet $name]
    } else {
      error "unannotated driver $name is not a pin or port of the design"
    }
    if {$net in {{} NULL}} {
      continue
    }
    if {[llength [get_pins -quiet -of_objects $net -filter "direction == input"]]
        || [llength [get_ports -quiet [get_full_name $net] -filter "direction == output"]]} {
      lappend loaded $name
    }
  }
  puts $summary "unannotated_drivers $count(unannotated)"
  puts $summary "unannotated_loaded_drivers [llength $loaded]"
  puts $summary "partially_unannotated_drivers $count(partial)"
  if {[llength $loaded] || $count(partial) > 0} {
    error "[llength $loaded] loaded drivers without parasitics and $count(partial) partly annotated,\
      first [lrange $loaded 0 4]"
  }
}

# The register that each clock's port budgets count from, as the constraints chose it when they were read
proc reference_pins {} {
  set found {}
  foreach clock [all_clocks] {
    set words [at_mean_arrival [get_full_name $clock]]
    set at [lsearch -exact $words -reference_pin]
    lappend found [get_full_name $clock] [expr {$at < 0 ? "none" : [get_full_name [lindex $words $at+1]]}]
  }
  return $found
}

# SIGN-OFF SETTINGS
# The layout from its DEF, the sign-off's libraries and one mode of the constraints at one corner. The parasitics are
# read ahead of the constraints, so that the port budgets are measured from the extracted clock tree, and once more after
# them, because the nets' reduced models were built before the output loads were set.
if {$settings eq "signoff"} {
  foreach lef $::env(HOLD_COMPARE_LEFS) {
    read_lef $lef
  }
  foreach lib $::env(HOLD_COMPARE_LIBS) {
    read_liberty $lib
  }
  read_def [input_file HOLD_COMPARE_DEF]
  if {[[ord::get_db_block] getName] ne $level} {
    error "the DEF holds [[ord::get_db_block] getName], not $level"
  }
  read_parasitics $spef
  set ::clock_tree_built 1
  set ::env(SIGNOFF_MODE) $mode
  read_sdc [input_file HOLD_COMPARE_SDC]
  set_propagated_clock [all_clocks]
  set_operating_conditions -analysis_type on_chip_variation
  set references [reference_pins]
  read_parasitics $spef
  set scene_args {}
}

# FLOW SETTINGS
# The level's own stage loader on its last routed database, as the ECO and final stages time it: both corners in one
# session, the mode selects freed, and either the flow's extraction for timing or a given SPEF. HOLD_COMPARE_NET_SPEF
# may give some nets' parasitics from another extraction, read over the first.
if {$settings eq "flow"} {
  if {$mode ne "func"} {
    error "the flow times its modes together from the func constraints; SIGNOFF_MODE must be func, not $mode"
  }
  set ::env(FLOW_THREADS) [expr {[info exists ::env(HOLD_COMPARE_THREADS)] ? $::env(HOLD_COMPARE_THREADS) : 4}]
  source flow/common/setup.tcl
  source flow/$level/settings.tcl
  set ::clock_tree_built 1
  set odb [input_file HOLD_COMPARE_ODB]
  if {$level eq "thrasher_dpc"} {
    load_top_stage_corners $odb
  } else {
    load_stage_corners $odb
  }
  set references [reference_pins]
  if {$spef eq ""} {
    extract_for_timing $platform_dir/rcx_patterns.rules
  } else {
    read_parasitics $spef
  }
  if {[info exists ::env(HOLD_COMPARE_NET_SPEF)] && $::env(HOLD_COMPARE_NET_SPEF) ne ""} {
    read_parasitics [input_file HOLD_COMPARE_NET_SPEF]
  }
  set scene_args {-scenes fast}
}

with_output_to_variable units {report_units}
if {![regexp {time 1ps} $units]} {
  error "the libraries' time unit is not 1 ps: $units"
}
set summary [open $out.summary w]
annotation_counts $out.annotation.rpt $summary
foreach {clock reference} $references {
  puts $summary "reference $clock $reference"
}

# HOLD ENDPOINTS
# One line per hold endpoint and capturing clock: slack, data arrival and required time, the launch clock's early arrival
# at the start's clock pin (at an input port, the port's own arrival, which holds its reference pin's clock), the capture
# clock's arrival at the end's clock pin, and the library's hold time.
proc ps {seconds} {
  return [format %.4f [expr {$seconds * 1e12}]]
}

# A pin query may rebuild the timer's path groups, which frees the path ends, so every path end is read before the
# clock pins are.
set path_ends [find_timing_paths -path_delay min {*}$scene_args -group_path_count 100000000 -endpoint_path_count 1]
set rows {}
foreach path_end $path_ends {
  if {[$path_end is_unconstrained]} {
    continue
  }
  set start_pin [get_property $path_end startpoint]
  set capture_path [$path_end target_clk_path]
  set capture NA
  if {$capture_path ni {{} NULL}} {
    set capture [ps [$capture_path arrival]]
  }
  lappend rows [list [get_full_name [get_property $path_end endpoint]] [$path_end check_role] [ps [$path_end slack]] \
    [ps [$path_end data_arrival_time]] [ps [$path_end data_required_time]] [ps [[[$path_end path] start_path] arrival]] \
    $capture [ps [$path_end margin]] [get_full_name $start_pin] [get_property $start_pin is_port]]
}

# In a session of two corners the early arrival at a pin is the lesser of the two, which is the fast corner's.
set table [open $out w]
puts $table [join {endpoint role slack arrival required launch capture margin startpoint} \t]
set count 0
foreach row $rows {
  lassign $row endpoint role slack arrival required launch capture margin start is_port
  if {!$is_port} {
    set clock_pins [get_pins -of_objects [get_cells -of_objects [get_pins $start]] -filter "is_register_clock == 1"]
    if {[llength $clock_pins] != 1} {
      error "start $start of $endpoint has [llength $clock_pins] clock pins"
    }
    set launch [format %.4f [get_property [lindex $clock_pins 0] arrival_min_rise]]
  }
  puts $table [join [list $endpoint $role $slack $arrival $required $launch $capture $margin $start] \t]
  incr count
}
puts $table "# ends $count"
close $table

# TRACED ENDPOINTS
if {[info exists ::env(HOLD_COMPARE_TRACE)] && [llength $::env(HOLD_COMPARE_TRACE)]} {
  file delete $out.paths.rpt
  foreach name $::env(HOLD_COMPARE_TRACE) {
    set target [get_pins -quiet $name]
    if {[llength $target] == 0} {
      set target [get_ports -quiet $name]
    }
    if {[llength $target] != 1} {
      error "traced endpoint $name is not a pin or port of the design"
    }
    report_checks -path_delay min {*}$scene_args -to $target -format full_clock_expanded -fields {capacitance slew} \
      -digits 2 >> $out.paths.rpt
  }
}

puts $summary "settings $settings"
puts $summary "level $level"
puts $summary "mode $mode"
puts $summary "spef [expr {$spef eq {} ? {flow extraction for timing} : $spef}]"
if {[info exists ::env(HOLD_COMPARE_NET_SPEF)] && $::env(HOLD_COMPARE_NET_SPEF) ne ""} {
  puts $summary "net_spef $::env(HOLD_COMPARE_NET_SPEF)"
}
puts $summary "hold_ends $count"
close $summary
puts "HOLD COMPARE DONE $level $mode $settings"
