# Paths come from the environment when make sets them, else the project's defaults.
proc flow_path {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

set platform_dir [flow_path PLATFORM_DIR [flow_path FLOW_HOME /opt/orfs/flow]/platforms/asap7]
set macro_lib [flow_path FLOW_MACRO_LIB build/kit/fakeregfile_128x64.lib]
set flow_threads [flow_path FLOW_THREADS 8]

# ROUTER STEPS
# Steps for which OpenROAD has no command come from the tool's own file, which its make include names.
set router_steps [flow_path FLOW_ROUTER_STEPS ""]
if {$router_steps eq "" || ![file exists $router_steps]} {
  error "FLOW_ROUTER_STEPS must name the router's steps file, not '$router_steps'"
}
source $router_steps

# KIT VIEWS
proc read_kit_lefs {} {
  global platform_dir
  read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
  foreach flavour {L R SL} {
    read_lef $platform_dir/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
  }
  foreach register_file [glob $platform_dir/lef/fakeregfile_*.lef] {
    read_lef $register_file
  }
}

# Setup is signed off at SS, so every stage times there. From the clock tree on, hold is repaired at FF
# as well, and the timing views need TT too: grade picks the kit's corner, corner names the session's.
proc read_kit_libs {{grade SS} {corner ""}} {
  global platform_dir macro_lib
  set scope {}
  if {$corner ne ""} {
    set scope [list -corner $corner]
  }
  foreach flavour {LVT RVT SLVT} {
    foreach group {AO_%s_%s_nldm_211120 INVBUF_%s_%s_nldm_220122 OA_%s_%s_nldm_211120 SIMPLE_%s_%s_nldm_211120} {
      read_liberty {*}$scope $platform_dir/lib/NLDM/asap7sc7p5t_[format $group $flavour $grade].lib.gz
    }
    read_liberty {*}$scope $platform_dir/lib/NLDM/asap7sc7p5t_SEQ_${flavour}_${grade}_nldm_220123.lib
  }
  if {![file exists $macro_lib]} {
    error "SRAM timing view $macro_lib is missing"
  }
  read_liberty {*}$scope $macro_lib
}

# LVT is the main flavour and SLVT the fast one, so repairs never choose RVT. Fractional-drive
# cells crowd the pins, and DFFHQx4 has no scan twin.
proc set_flow_dont_use {} {
  set_dont_use {*_ASAP7_75t_R *x1p*_ASAP7* *xp*_ASAP7* DFFHQx4*}
}

# A query in the constraints that finds nothing stops the flow, unless it says -quiet. Ports named in
# ::case_free_ports are static selects: they lose their case analysis, so that the paths of every mode are
# repaired at once, and only their hold is timed, since their setup counts in the shift mode alone (10 ns).
proc read_constraints {} {
  global sdc_file platform_dir
  if {![file exists $sdc_file]} {
    error "constraints $sdc_file are missing"
  }
  set queries {get_ports get_pins get_cells get_nets get_clocks get_lib_cells}
  foreach query $queries {
    rename ::$query ::flow_loose_$query
    proc ::$query {args} [format {
      set found [::flow_loose_%1$s {*}$args]
      if {[llength $found] == 0 && "-quiet" ni $args} {
        error "constraint matches nothing: %1$s $args"
      }
      return $found
    } $query]
  }
  set failed [catch {read_sdc $sdc_file} message]
  foreach query $queries {
    rename ::$query {}
    rename ::flow_loose_$query ::$query
  }
  if {$failed} {
    error $message
  }
  if {[info exists ::case_free_ports]} {
    unset_case_analysis [get_ports $::case_free_ports]
    set_false_path -setup -from [get_ports $::case_free_ports]
  }
  source $platform_dir/setRC.tcl
}

# CHECKS
# Spare flops have their clock pins tied low until a fix uses them, so they alone may stay unclocked.
proc check_constrained {report} {
  with_output_to_variable text {check_setup -unconstrained_endpoints -no_clock -verbose}
  set out [open $report w]
  puts -nonewline $out $text
  close $out
  set spares 0
  set others {}
  foreach line [split $text \n] {
    set line [string trim $line]
    if {$line eq "" || [regexp {^Warning: There (is|are) \d+ } $line]} {
      continue
    }
    if {[string match spare_g*/* $line]} {
      incr spares
    } else {
      lappend others $line
    }
  }
  if {[llength $others] > 0} {
    error "unconstrained or unclocked endpoints, see $report"
  }
  puts "unclocked spare pins: $spares"
}

proc check_supplies {} {
  set open 0
  foreach inst [[ord::get_db_block] getInsts] {
    foreach iterm [$inst getITerms] {
      if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
        puts "supply pin [$inst getName]/[[$iterm getMTerm] getName] is not connected"
        incr open
      }
    }
  }
  if {$open > 0} {
    error "$open supply pins are not connected"
  }
}

# STAGE DATABASES
proc load_stage {odb {grade SS}} {
  global flow_threads
  set_thread_count $flow_threads
  read_kit_libs $grade
  read_db $odb
  read_constraints
  set_flow_dont_use
  propagate_built_clocks
}

# The slow corner for setup and hold, the fast one for hold.
proc load_stage_corners {odb} {
  global flow_threads
  set_thread_count $flow_threads
  define_corners slow fast
  read_kit_libs SS slow
  read_kit_libs FF fast
  read_db $odb
  read_constraints
  set_flow_dont_use
  propagate_built_clocks
}

# Once the tree is built (::clock_tree_built set before the constraints are read), clocks are timed through it.
proc propagate_built_clocks {} {
  if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
  }
}

proc save_stage {name} {
  global results
  file mkdir $results
  write_db $results/$name.odb
  write_def $results/$name.def
}

# REPORTS
# Worst slack and total negative slack of setup and hold at each corner of the session, in ps.
proc report_corner_slack {report} {
  set out [open $report a]
  foreach scene [sta::scenes] {
    foreach {side name} {max setup min hold} {
      puts $out [format "%-5s %-5s worst %8.1f  tns %10.1f" [$scene name] $name \
        [expr {[sta::worst_slack_scene $scene $side] * 1e12}] \
        [expr {[sta::total_negative_slack_scene_cmd $scene $side] * 1e12}]]
    }
  }
  close $out
}

# The macros' cells for the timer.
proc macro_cells {} {
  set cells {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock]} {
      lappend cells [get_cells [$inst getName]]
    }
  }
  return $cells
}
