source [file join [file dirname [info script]] timing_load.tcl]

set mode $::env(SIGNOFF_MODE)
set corner $::env(FLAT_CORNER)
set out $::env(FLAT_OUT)
set platform_dir $::env(PLATFORM_DIR)
set top_netlist [input_file FLAT_TOP_NETLIST]
set part_netlist [input_file FLAT_PART_NETLIST]
set top_spef [input_file FLAT_TOP_SPEF]
set part_spef [input_file FLAT_PART_SPEF]
set macro_lib [input_file FLAT_MACRO_LIB]
set sdc [input_file FLAT_SDC]
set part_instances $::env(FLAT_PART_INSTANCES)
if {$corner ni {SS FF}} {
  error "FLAT_CORNER must be SS or FF, not $corner"
}
file mkdir $out
set tag ${mode}_$corner
set summary [open $out/$tag.summary w]

# LIBRARIES
# One corner a session. The partition is linked from its netlist, so no timing view of it is read.
read_kit_corner $platform_dir $corner
read_liberty $macro_lib

# NETLISTS
read_verilog $part_netlist
read_verilog $top_netlist
link_design thrasher_dpc

# Every copy of the partition must be a module instance with cells inside, and every other leaf a Liberty cell. A cell
# that is neither becomes an empty box, which is allowed only for fillers, taps and decaps (no timing).
foreach instance $part_instances {
  set cell [get_cells -quiet $instance]
  if {[llength $cell] != 1} {
    error "partition instance $instance is missing"
  }
  if {[llength [get_cells -quiet $instance/*]] == 0} {
    error "partition instance $instance is not linked to a dpc_part netlist (an empty box)"
  }
}
set leaves 0
set unlinked {}
foreach cell [get_cells -hierarchical *] {
  if {[get_property $cell liberty_cell] ne ""} {
    incr leaves
    continue
  }
  set reference [get_property $cell ref_name]
  if {[string match FILLER* $reference] || [string match TAPCELL* $reference] || [string match DECAP* $reference]} {
    continue
  }
  if {[llength [get_cells -quiet [get_full_name $cell]/*]] == 0} {
    lappend unlinked "[get_full_name $cell] ($reference)"
  }
}
if {[llength $unlinked]} {
  error "[llength $unlinked] instances are neither Liberty cells nor linked modules, first [lrange $unlinked 0 4]"
}
puts $summary "leaf_instances $leaves"

# PARASITICS
read_spef $top_spef
foreach instance $part_instances {
  read_spef -path $instance $part_spef
}

# CONSTRAINTS
# The clock tree is built, so the port budgets are taken from the registers' mean clock arrival.
set ::clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]

check_annotation $out/$tag.annotation.rpt $summary

# SLACK
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -fields {slew capacitance fanout} \
  -digits 1 > $out/$tag.setup.rpt
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded -fields {slew capacitance fanout} \
  -digits 1 > $out/$tag.hold.rpt
foreach {check path} {setup max hold min} {
  set worst [worst_slack -$path]
  set total [total_negative_slack -$path]
  puts $summary [format "%s_wns_ps %.1f" $check $worst]
  puts $summary [format "%s_tns_ps %.1f" $check $total]
  set endpoint [lindex [find_timing_paths -path_delay $path -group_path_count 1 -sort_by_slack] 0]
  if {$endpoint ne ""} {
    puts $summary "${check}_endpoint [get_full_name [get_property $endpoint endpoint]]"
  }
}

# CLOCK ARRIVAL AND SLACK BY LEVEL
# The late arrival at each register's clock pin, grouped into the top's own registers and each copy of the partition,
# shows the skew that the levels' own reports cannot see. The early arrival adds the derate's spread. Worst slack at
# the register inputs of each group shows where a flat path is lost.
set clock core_clk
foreach pin [all_registers -clock_pins -clock [get_clocks $clock]] {
  set name [get_full_name $pin]
  set group top
  foreach instance $part_instances {
    if {[string first "$instance/" $name] == 0} {
      set group $instance
      break
    }
  }
  set late [get_property $pin arrival_max_rise]
  set early [get_property $pin arrival_min_rise]
  if {![string is double -strict $late] || ![string is double -strict $early]} {
    error "no clock arrival at $name"
  }
  if {![info exists count($group)]} {
    set late_first($group) $late
    set late_last($group) $late
    set early_first($group) $early
    set count($group) 0
  }
  set late_first($group) [expr {min($late_first($group), $late)}]
  set late_last($group) [expr {max($late_last($group), $late)}]
  set early_first($group) [expr {min($early_first($group), $early)}]
  incr count($group)
}
foreach group [concat top $part_instances] {
  if {![info exists count($group)]} {
    error "no $clock register found in $group"
  }
  puts $summary [format "arrival %s registers %d late_first_ps %.1f late_last_ps %.1f early_first_ps %.1f" $group \
    $count($group) $late_first($group) $late_last($group) $early_first($group)]
}
# Register inputs whose hold slack lies below FLAT_HOLD_LIST_PS, for the top's ECO.
set hold_list_ps [expr {[info exists ::env(FLAT_HOLD_LIST_PS)] ? $::env(FLAT_HOLD_LIST_PS) : 5.0}]
set hold_list [open $out/$tag.hold_low.txt w]
foreach pin [all_registers -data_pins] {
  set level [expr {[string match u_part*/* [get_full_name $pin]] ? "partitions" : "top"}]
  foreach {check property} {setup slack_max hold slack_min} {
    set slack [get_property $pin $property]
    if {![string is double -strict $slack]} {
      continue
    }
    if {$check eq "hold" && $slack < $hold_list_ps} {
      puts $hold_list [format "%s %.1f" [get_full_name $pin] $slack]
    }
    if {![info exists level_worst($level,$check)] || $slack < $level_worst($level,$check)} {
      set level_worst($level,$check) $slack
      set where($level,$check) [get_full_name $pin]
    }
  }
}
close $hold_list
foreach level {top partitions} {
  foreach check {setup hold} {
    if {![info exists level_worst($level,$check)]} {
      error "no $check slack at the register inputs of the $level"
    }
    puts $summary [format "register_%s %s %.1f %s" $check $level $level_worst($level,$check) $where($level,$check)]
  }
}
# PARTITION ENDPOINTS
# The partition's own worst endpoints, timed in every copy. At a port the partition's budget gives way to the top's
# real path, and inside it the same path meets the top's clock tree.
set traced {}
if {[info exists ::env(FLAT_TRACE_PINS)]} {
  set traced $::env(FLAT_TRACE_PINS)
}
set channel [open $out/$tag.traced.rpt w]
foreach pin_name $traced {
  foreach instance $part_instances {
    set pin [get_pins -quiet $instance/$pin_name]
    if {[llength $pin] != 1} {
      error "traced pin $instance/$pin_name is not in the design"
    }
    set setup [get_property $pin slack_max]
    set hold [get_property $pin slack_min]
    if {![string is double -strict $setup] || ![string is double -strict $hold]} {
      error "traced pin $instance/$pin_name has no slack"
    }
    puts $summary [format "traced %s %s setup %.1f hold %.1f" $instance $pin_name $setup $hold]
  }
  set first [lindex $part_instances 0]
  puts $channel [report_checks -to [get_pins $first/$pin_name] -path_delay max -format full_clock_expanded -digits 1]
}
close $channel

with_output_to_variable skew {report_clock_skew -clocks $clock -digits 1}
set channel [open $out/$tag.skew.rpt w]
puts $channel $skew
close $channel

close $summary
puts "FLAT TIMING DONE $tag"
