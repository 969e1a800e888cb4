source flow/common/setup.tcl
source flow/thrasher_dpc/settings.tcl

set trial [flow_path FLOW_TRIAL build/spare_flop_trial]
set timing_db [flow_path FLOW_TIMING_DB $trial/spare_flop_trial.odb]
set stage [flow_path FLOW_TIMING_STAGE after]
set mode [flow_path SIGNOFF_MODE func]
set report_file $trial/reports/timing_${stage}_$mode.rpt

# LOAD
set ::clock_tree_built 1
load_top_stage_corners $timing_db
extract_for_timing $platform_dir/rcx_patterns.rules
set block [ord::get_db_block]

set choice {}
set source [open $trial/reports/choice.txt]
foreach line [split [read $source] \n] {
  if {[llength $line] == 2} {
    dict set choice {*}$line
  }
}
close $source
foreach key {flop leaf data_net} {
  if {![dict exists $choice $key]} {
    error "$trial/reports/choice.txt names no $key"
  }
}
set flop [dict get $choice flop]
set leaf [$block findNet [dict get $choice leaf]]
set data_net [dict get $choice data_net]
if {$leaf eq "NULL" || [$block findInst $flop] eq "NULL"} {
  error "[dict get $choice leaf] or $flop is not in $timing_db"
}
set clocked [expr {[[[$block findInst $flop] findITerm CLK] getNet] eq $leaf}]
if {$stage eq "after" && !$clocked} {
  error "$flop/CLK is not on [$leaf getName] in $timing_db"
}

# Rising clock arrival at a pin, late, in ps.
proc clock_arrival {pin scene} {
  with_output_to_variable text [list report_arrival -scene $scene -digits 3 [get_pins $pin]]
  if {![regexp {\(\S+ \^\) r [-0-9.]+:([-0-9.]+)} $text -> late]} {
    error "no rising clock arrival at $pin in $scene: $text"
  }
  return $late
}

# Slack of the worst path of one kind through or to the pins given, in ps.
proc path_slack {side scene args} {
  with_output_to_variable text [list report_checks -path_delay $side -scene $scene -digits 1 {*}$args]
  if {![regexp {(-?[0-9.]+)\s+slack \((MET|VIOLATED)\)} $text -> slack]} {
    error "no $side path $args in $scene: $text"
  }
  return $slack
}

set driver ""
set sinks {}
foreach iterm [$leaf getITerms] {
  set name [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
  if {[$iterm isOutputSignal]} {
    set driver $name
  } else {
    lappend sinks $name
  }
}
set sinks [lsort $sinks]

# LEAF NET
set out [open $report_file w]
puts $out "database $timing_db"
puts $out "mode $mode"
puts $out "leaf [$leaf getName], driver $driver, [llength $sinks] sinks"
puts $out [format "%-6s %-48s %10s %10s" scene sink arrival_ps wire_ps]
set failures {}
foreach scene {slow fast} {
  set start [clock_arrival $driver $scene]
  set others {}
  set delays {}
  foreach sink $sinks {
    set arrival [clock_arrival $sink $scene]
    puts $out [format "%-6s %-48s %10.1f %10.1f" $scene $sink $arrival [expr {$arrival - $start}]]
    if {![string match $flop/* $sink]} {
      lappend others $arrival
      lappend delays [expr {$arrival - $start}]
    }
  }
  set others [lsort -real $others]
  set delays [lsort -real $delays]
  set leaf_format "%-6s driver %.1f ps, other sinks %d: wire %.1f to %.1f ps, arrival %.1f to %.1f ps, spread %.1f ps"
  puts $out [format $leaf_format $scene $start \
    [llength $others] [lindex $delays 0] [lindex $delays end] [lindex $others 0] [lindex $others end] \
    [expr {[lindex $others end] - [lindex $others 0]}]]
}

# SPARE FLOP AND DATA NET
foreach scene {slow fast} {
  if {$clocked} {
    set setup [path_slack max $scene -to [get_pins $flop/D]]
    set hold [path_slack min $scene -to [get_pins $flop/D]]
    puts $out [format "%-6s %s/D setup %.1f ps, hold %.1f ps" $scene $flop $setup $hold]
    if {$setup < 0 || $hold < 0} {
      lappend failures "$flop/D in $scene"
    }
  } else {
    puts $out [format "%-6s %s is not clocked" $scene $flop]
  }
  puts $out [format "%-6s through %s setup %.1f ps, hold %.1f ps" $scene $data_net \
    [path_slack max $scene -through [get_nets $data_net]] [path_slack min $scene -through [get_nets $data_net]]]
}
close $out
if {[llength $failures] > 0} {
  error "negative slack at [join $failures {, }], see $report_file"
}
