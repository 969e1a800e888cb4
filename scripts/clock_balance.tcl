source [file join [file dirname [info script]] timing_load.tcl]

set corner $::env(CLOCK_CORNER)
set out $::env(CLOCK_OUT)
if {$corner ni {SS FF}} {
  error "CLOCK_CORNER must be SS or FF, not $corner"
}
if {$::env(SIGNOFF_MODE) ne "func"} {
  error "SIGNOFF_MODE must be func for the clock balance, not $::env(SIGNOFF_MODE)"
}
set platform_dir $::env(PLATFORM_DIR)
set top_netlist [input_file FLAT_TOP_NETLIST]
set part_netlist [input_file FLAT_PART_NETLIST]
set top_spef [input_file FLAT_TOP_SPEF]
set part_spef [input_file FLAT_PART_SPEF]
set macro_lib [input_file FLAT_MACRO_LIB]
set sdc [input_file FLAT_SDC]
set part_instances $::env(FLAT_PART_INSTANCES)
if {[llength $part_instances] == 0} {
  error "FLAT_PART_INSTANCES names no partition copy"
}
file mkdir $out

# LIBRARIES
read_kit_corner $platform_dir $corner
read_liberty $macro_lib

# NETLISTS
read_verilog $part_netlist
read_verilog $top_netlist
link_design thrasher_dpc

foreach instance $part_instances {
  if {[llength [get_cells -quiet $instance]] != 1} {
    error "partition instance $instance is missing"
  }
  if {[llength [get_cells -quiet $instance/*]] == 0} {
    error "partition instance $instance is not linked to a dpc_part netlist (an empty box)"
  }
}
set unlinked {}
foreach cell [get_cells -hierarchical *] {
  if {[get_property $cell liberty_cell] ne ""} {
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

# PARASITICS
read_spef $top_spef
foreach instance $part_instances {
  read_spef -path $instance $part_spef
}

# CONSTRAINTS
set ::clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]
check_annotation $out/annotation_$corner.rpt stdout

# REGISTER FILES
# The register files are the cells of the macro library. Their write clock has checks only, so all_registers
# leaves it out, and both clock pins are taken from the instances.
set channel [open $macro_lib]
set head [read $channel 4096]
close $channel
if {![regexp {library\s*\(\s*"?([^\s")]+)} $head -> macro_library]} {
  error "$macro_lib names no library"
}
set macro_pins {}
foreach lib_cell [get_lib_cells -quiet $macro_library/*] {
  set name [get_name $lib_cell]
  foreach macro [get_cells -quiet -hierarchical -filter "ref_name == $name" *] {
    foreach pin [get_pins -of_objects $macro -filter "is_clock == 1"] {
      dict set macro_pins [get_full_name $pin] $pin
    }
  }
}
if {[dict size $macro_pins] == 0} {
  error "no clock pin of a $macro_library register file is in the design"
}

# CLOCK PINS
proc late_arrival {pin what} {
  set arrival [get_property $pin arrival_max_rise]
  if {![string is double -strict $arrival] || [string match -nocase *inf* $arrival]} {
    error "$what has no clock arrival (unclocked)"
  }
  return $arrival
}

# Each pin goes to the top or to its partition copy. A spare register has its clock pin tied off and is only counted.
# Every register and register file captures on the rising edge, so its late rising arrival is taken.
set clock core_clk
set pins [dict values $macro_pins]
foreach pin [all_registers -clock_pins] {
  if {![dict exists $macro_pins [get_full_name $pin]]} {
    lappend pins $pin
  }
}
set groups [concat top $part_instances]
foreach group $groups {
  set spares($group) 0
  set other_clocks($group) 0
  set arrivals(registers,$group) {}
  set arrivals(sram,$group) {}
}
foreach pin $pins {
  set name [get_full_name $pin]
  set kind [expr {[dict exists $macro_pins $name] ? "sram" : "registers"}]
  set group top
  foreach instance $part_instances {
    if {[string first "$instance/" $name] == 0} {
      set group $instance
      break
    }
  }
  set clocks {}
  foreach pin_clock [get_property $pin clocks] {
    lappend clocks [get_name $pin_clock]
  }
  if {[llength $clocks] == 0} {
    set net [get_nets -quiet -of_objects $pin]
    set drivers {}
    if {[llength $net]} {
      set drivers [get_pins -quiet -of_objects $net -filter "direction == output"]
    }
    if {$kind eq "registers" && [llength $drivers] == 1
        && [string match TIE* [get_property [get_cells -of_objects $drivers] ref_name]]} {
      incr spares($group)
      continue
    }
    error "clock pin $name has no clock arrival (unclocked)"
  }
  if {$clocks ne [list $clock]} {
    if {$group eq "top" && $clock ni $clocks} {
      incr other_clocks($group)
      continue
    }
    error "clock pin $name is clocked by $clocks, not by $clock alone"
  }
  lappend arrivals($kind,$group) [late_arrival $pin "clock pin $name"]
}

# STATISTICS
proc spread {values} {
  set low [tcl::mathfunc::min {*}$values]
  set high [tcl::mathfunc::max {*}$values]
  set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
  return [list [llength $values] $low $high $mean [expr {$high - $low}]]
}

if {[llength $arrivals(registers,top)] == 0} {
  error "no $clock register found at the top"
}
if {[llength $arrivals(sram,top)]} {
  error "the top has register file clock pins of its own, which the table does not cover"
}
set all_registers {}
set all_sram {}
set part_pin_arrivals {}
set part_root_arrivals {}
foreach instance $part_instances {
  if {[llength $arrivals(registers,$instance)] == 0} {
    error "no $clock register found in $instance"
  }
  if {[llength $arrivals(sram,$instance)] == 0} {
    error "no register file clock pin found in $instance"
  }
  set part_pin [get_pins -quiet $instance/$clock]
  if {[llength $part_pin] != 1} {
    error "partition instance $instance has no $clock pin"
  }
  set pin_arrival($instance) [late_arrival $part_pin "the $clock pin of $instance"]
  lappend part_pin_arrivals $pin_arrival($instance)
  set roots {}
  foreach load [get_pins -quiet -of_objects [get_nets -quiet $instance/$clock] -filter "direction == input"] {
    if {![get_property $load is_hierarchical]} {
      lappend roots [late_arrival $load "clock root [get_full_name $load]"]
    }
  }
  if {[llength $roots] == 0} {
    error "the $clock net inside $instance has no load"
  }
  set root_arrival($instance) [tcl::mathfunc::min {*}$roots]
  lappend part_root_arrivals $root_arrival($instance)
  set all_registers [concat $all_registers $arrivals(registers,$instance)]
  set all_sram [concat $all_sram $arrivals(sram,$instance)]
}

# TABLE
# The STA gives a copy's hierarchical clock pin the arrival at the output of the top's buffer that drives it. The root
# is the first cell input on the clock inside the copy, so root less clock pin is the wire across the boundary. Inside
# is the group's mean less the clock pin arrival (for all copies, less the mean over the copies).
set table [open $out/clock_$corner.txt w]
puts $table "$clock clock arrival, func mode, $corner corner"
puts $table "late rising arrival (ps) from the $clock port, propagated clock, with the constraints' derates"
puts $table ""
puts $table "| group | pins | min | max | mean | skew | clock pin | root | inside | offset |"
lassign [spread $arrivals(registers,top)] count low high top_mean skew
puts $table [format "| top | %d | %.1f | %.1f | %.1f | %.1f | - | - | - | - |" $count $low $high $top_mean $skew]
set row "| %s | %d | %.1f | %.1f | %.1f | %.1f | %.1f | %.1f | %.1f | %.1f |"
foreach instance $part_instances {
  lassign [spread $arrivals(registers,$instance)] count low high mean skew
  puts $table [format $row $instance $count $low $high $mean $skew $pin_arrival($instance) $root_arrival($instance) \
    [expr {$mean - $pin_arrival($instance)}] [expr {$mean - $top_mean}]]
}
set pin_mean [lindex [spread $part_pin_arrivals] 3]
set root_mean [lindex [spread $part_root_arrivals] 3]
foreach {group values} [list partitions $all_registers sram $all_sram] {
  lassign [spread $values] count low high mean skew
  puts $table [format $row $group $count $low $high $mean $skew $pin_mean $root_mean [expr {$mean - $pin_mean}] \
    [expr {$mean - $top_mean}]]
}
puts $table ""
set spare_counts {}
foreach group $groups {
  lappend spare_counts "$group $spares($group)"
}
puts $table "spare registers (clock tied off): [join $spare_counts {, }]"
puts $table "top registers on other clocks: $other_clocks(top)"
close $table

puts "CLOCK BALANCE DONE $corner"
