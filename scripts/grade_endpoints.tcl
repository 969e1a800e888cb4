# Every failing setup and hold endpoint of one mode and corner, for scripts/grade_paths.py. GRADE_SOURCE=run times a
# sign-off run's own layout, extraction and constraints; GRADE_SOURCE=flat loads both levels as make flat-timing does.
proc need {name} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "$name is not set"
  }
  return $::env($name)
}

set source [need GRADE_SOURCE]
set report_path [need GRADE_REPORT]
set through_pins {}
if {[info exists ::env(GRADE_THROUGH)]} {
  set through_pins $::env(GRADE_THROUGH)
}

# DESIGN
if {$source eq "run"} {
  set run [need GRADE_RUN]
  set mode [need GRADE_MODE]
  set corner [need GRADE_CORNER]
  set kit [need GRADE_KIT_LIBS]
  set extra [need GRADE_EXTRA_LIBS]
  foreach file [list $run/layout/final.odb $run/parasitics/$corner.spef $run/timing/$mode/$corner/effective.sdc] {
    if {![file exists $file]} {
      error "$file is missing"
    }
  }

  # The sign-off reads a corrected copy of the kit's sequential views, which its folder keeps.
  foreach flavour {RVT LVT SLVT} {
    foreach pattern [list AO_${flavour}_${corner}_nldm_211120.lib.gz INVBUF_${flavour}_${corner}_nldm_220122.lib.gz \
        OA_${flavour}_${corner}_nldm_211120.lib.gz SEQ_${flavour}_${corner}_nldm_220123.lib \
        SIMPLE_${flavour}_${corner}_nldm_211120.lib.gz] {
      set found [glob -nocomplain $kit/asap7sc7p5t_$pattern]
      if {[llength $found] != 1} {
        error "no single kit view asap7sc7p5t_$pattern in $kit"
      }
      set copy [glob -nocomplain $run/liberty$found]
      read_liberty [expr {[llength $copy] == 1 ? $copy : $found}]
    }
  }
  foreach lib $extra {
    read_liberty [string map [list %CORNER% $corner] $lib]
  }

  # The written constraints are in ns and fF, as the sign-off reads them.
  set_cmd_units -time ns -capacitance fF -resistance kohm
  read_db $run/layout/final.odb
  read_spef $run/parasitics/$corner.spef
  read_sdc $run/timing/$mode/$corner/effective.sdc
  set_operating_conditions -analysis_type on_chip_variation
  set design [current_design]
} elseif {$source eq "flat"} {
  source [file join [file dirname [info script]] flat_timing.tcl]
  set design flat
} else {
  error "GRADE_SOURCE must be run or flat, not $source"
}
set_cmd_units -time ps

set report [open $report_path w]
puts $report "grade_endpoints design $design mode $mode corner $corner"

# FAILING ENDPOINTS
# In the flat design a path is marked with the levels that it crosses (u_part3>top>u_part3 for a loop through the top).
proc levels {path} {
  if {$::source ne "flat"} {
    return -
  }
  set crossed {}
  foreach point [get_property $path points] {
    set name [get_full_name [get_property $point pin]]
    set level [lindex [split $name /] 0]
    if {$level ni $::part_instances || $name eq $level} {
      set level top
    }
    if {[lindex $crossed end] ne $level} {
      lappend crossed $level
    }
  }
  return [join $crossed >]
}

# GRADE_SETUP_LISTED (ps) lists the setup endpoints under that slack as well, so that a layout that meets can be
# classed by its worst paths.
set listed_below(setup) 0.0
set listed_below(hold) 0.0
if {[info exists ::env(GRADE_SETUP_LISTED)] && $::env(GRADE_SETUP_LISTED) ne ""} {
  set listed_below(setup) $::env(GRADE_SETUP_LISTED)
}
foreach {check side} {setup max hold min} {
  set listed 0
  foreach path [find_timing_paths -path_delay $side -group_path_count 10000000 -endpoint_path_count 1 \
      -slack_max $listed_below($check)] {
    set slack [get_property $path slack]
    if {![string is double -strict $slack] || $slack >= $listed_below($check)} {
      continue
    }
    puts $report [format "%s %s %.2f %s %s" $check [get_full_name [get_property $path endpoint]] $slack \
      [get_full_name [get_property $path startpoint]] [levels $path]]
    incr listed
  }
  set ends($check) $listed
  puts $report [format "worst %s %.2f" $check [worst_slack -$side]]
}

# PORTS
# The worst setup slack from each input and to each output, which gives the level's own use of a port budget.
set port_count 0
if {$source eq "run"} {
  foreach port [get_ports *] {
    set name [get_full_name $port]
    set direction [get_property $port direction]
    if {$name in {core_clk apb_clk}} {
      continue
    }
    if {$direction eq "input"} {
      set path [lindex [find_timing_paths -path_delay max -from $port] 0]
    } else {
      set path [lindex [find_timing_paths -path_delay max -to $port] 0]
    }
    if {$path eq ""} {
      continue
    }
    puts $report [format "port %s %s %.2f %s" $name $direction [get_property $path slack] \
      [get_full_name [get_property $path [expr {$direction eq "input" ? "endpoint" : "startpoint"}]]]]
    incr port_count
  }
}

# PARTITION PINS
# In the flat design each copy's pins, with the late arrival and the worst setup slack through the pin, and each
# copy's mean clock arrival, midway between early and late over its registers (macros and clock gates left out).
set pin_count 0
set arrivals {}
if {$source eq "flat"} {
  foreach pin [all_registers -clock_pins -clock [get_clocks core_clk]] {
    set cell [get_cells -of_objects $pin]
    if {[get_property $cell is_macro] || [string match *ICG* [get_property $cell ref_name]]} {
      continue
    }
    set instance [lindex [split [get_full_name $pin] /] 0]
    if {$instance ni $part_instances} {
      continue
    }
    set late [get_property $pin arrival_max_rise]
    set early [get_property $pin arrival_min_rise]
    if {![string is double -strict $late] || ![string is double -strict $early]} {
      error "no clock arrival at [get_full_name $pin]"
    }
    dict lappend arrivals $instance [expr {($late + $early) / 2.0}]
  }
  foreach instance $part_instances {
    if {![dict exists $arrivals $instance]} {
      error "no registers in $instance"
    }
    set times [dict get $arrivals $instance]
    set sum [tcl::mathop::+ {*}$times]
    set registers [llength $times]
    puts $report [format "mean %s %.2f %d" $instance [expr {$sum / $registers}] $registers]
    foreach pin [get_pins $instance/*] {
      set direction [get_property $pin direction]
      set slack [get_property $pin slack_max]
      set rise [get_property $pin arrival_max_rise]
      set fall [get_property $pin arrival_max_fall]
      # An unconstrained pin reads no figure, an infinite one or NaN, which expr refuses.
      if {[catch {expr {max($rise, $fall) + 0.0 * $slack}} arrival] || abs($arrival) > 1e9 || abs($slack) > 1e9} {
        continue
      }
      puts $report [format "pin %s %s %.2f %.2f" [get_full_name $pin] $direction $arrival $slack]
      incr pin_count
    }
  }
}

# PATHS THROUGH NAMED PINS
foreach name $through_pins {
  set pins [get_pins -quiet $name]
  if {[llength $pins] == 0} {
    error "through pin $name is not in the design"
  }
  foreach pin $pins {
    set path [lindex [find_timing_paths -path_delay max -through $pin] 0]
    if {$path eq ""} {
      error "no setup path through [get_full_name $pin]"
    }
    puts $report [format "through %s %.2f %s %s" [get_full_name $pin] [get_property $path slack] \
      [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
  }
}

puts $report "end setup $ends(setup) hold $ends(hold) ports $port_count pins $pin_count"
close $report
report_checks -path_delay max -group_path_count 40 -format full_clock_expanded -digits 1 > $report_path.setup_paths
puts "GRADE ENDPOINTS DONE"
