source [file join [file dirname [info script]] timing_load.tcl]

set platform_dir $::env(PLATFORM_DIR)
set out $::env(HOLD_OUT)
set corner $::env(HOLD_CORNER)
set top_netlist [input_file HOLD_TOP_NETLIST]
set top_spef [input_file HOLD_TOP_SPEF]
set part_lib [input_file HOLD_PART_LIB]
set sdc [input_file HOLD_SDC]
set representatives [input_file HOLD_REPRESENTATIVES]
file mkdir $out
set summary [open $out/timing_$corner.summary w]

# DESIGN
# The top alone at one corner, each partition copy timed by its view of that corner.
read_kit_corner $platform_dir $corner
read_liberty $part_lib
read_verilog $top_netlist
link_design thrasher_dpc
read_spef $top_spef

# CONSTRAINTS
# Scan enable is left free, as the layout's hold repair saw it, so that the scan inputs' paths are timed too.
set ::clock_tree_built 1
set ::env(SIGNOFF_MODE) func
set ::env(SCAN_ENABLE_FREE) 1
read_sdc $sdc
set_propagated_clock [all_clocks]
check_annotation $out/timing_$corner.annotation.rpt $summary
with_output_to_variable units {report_units}
if {![regexp {time 1ps} $units]} {
  error "the libraries' time unit is not 1 ps: $units"
}

# REPRESENTATIVE PATHS
# For each class, the worst hold path through the input of its representative delay cell. The launch clock is the
# early arrival at the start's clock pin (at an input port, the port's arrival, which holds the budget's reference
# clock), the capture clock the late arrival at the end's clock pin.
proc ps {value} {
  return [format %.1f $value]
}

set channel [open $representatives]
set lines [split [string trim [read $channel]] \n]
close $channel
if {[llength $lines] == 0} {
  error "$representatives lists no delay cell"
}
set report [open $out/timing_$corner.rpt w]
foreach line $lines {
  if {[llength $line] != 2 || ![string is integer -strict [lindex $line 0]]} {
    error "$representatives: unparsed line '$line'"
  }
  lassign $line class cell
  set pin [get_pins -quiet $cell/A]
  if {[llength $pin] != 1} {
    error "delay cell $cell of class $class is not in the design"
  }
  set path_end [lindex [find_timing_paths -path_delay min -through $pin -group_path_count 1] 0]
  if {$path_end eq ""} {
    puts $summary "class $class cell $cell unconstrained"
    continue
  }
  set points [get_property $path_end points]
  set first [lindex $points 0]
  set first_pin [get_property $first pin]
  set arrival [get_property [lindex $points end] arrival]
  set slack [get_property $path_end slack]
  set start [get_full_name [get_property $path_end startpoint]]
  set end [get_full_name [get_property $path_end endpoint]]

  set launch [get_property $first arrival]
  set clock_to_output 0.0
  if {![get_property $first_pin is_port]} {
    set clock_pins [get_pins -of_objects [get_cells -of_objects $first_pin] -filter "is_register_clock == 1"]
    if {[llength $clock_pins] != 1} {
      error "start [get_full_name $first_pin] of class $class has [llength $clock_pins] clock pins"
    }
    set launch [get_property [lindex $clock_pins 0] arrival_min_rise]
    set clock_to_output [expr {[get_property $first arrival] - $launch}]
  }
  set capture_pin [get_property $path_end endpoint_clock_pin]
  if {$capture_pin eq ""} {
    error "end $end of class $class has no capture clock pin"
  }
  set capture [get_property $capture_pin arrival_max_rise]
  set required [expr {$arrival - $slack}]

  # Delay cells along the path, each from its input to its output
  set cells_delay 0.0
  set cells_count 0
  set previous_name ""
  foreach point $points {
    set name [get_full_name [get_property $point pin]]
    set instance [string range $name 0 end-2]
    if {[string match */Y $name] && $previous_name eq "$instance/A"
        && [string match HB*xp67_* [get_property [get_cells $instance] ref_name]]} {
      set cells_delay [expr {$cells_delay + [get_property $point arrival] - $previous_arrival}]
      incr cells_count
    }
    set previous_name $name
    set previous_arrival [get_property $point arrival]
  }
  set figures [list launch_ps [ps $launch] clock_to_output_ps [ps $clock_to_output] \
    data_ps [ps [expr {$arrival - $launch}]] cells $cells_count cells_ps [ps $cells_delay] capture_ps [ps $capture] \
    hold_check_ps [ps [expr {$required - $capture}]] slack_ps [ps $slack]]
  puts $summary "class $class cell $cell start $start end $end $figures"
  puts $report "CLASS $class ($cell)"
  with_output_to_variable text {report_checks -path_delay min -through $pin -format full_clock_expanded -digits 1}
  puts $report $text
}
close $report
close $summary
puts "HOLD TIMING DONE"
