# Paths come from the environment (scripts/checks.mk sets them).
proc input_file {name} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "$name is not set"
  }
  set path $::env($name)
  if {![file readable $path] || [file size $path] == 0} {
    error "$name: $path is missing or empty"
  }
  return $path
}

set platform_dir $::env(PLATFORM_DIR)
set out $::env(POWER_OUT)
set runs $::env(POWER_RUNS)
set part_instances $::env(POWER_PART_INSTANCES)
set macro_mw $::env(POWER_MACRO_MW)
set minimum_matched $::env(POWER_MIN_MATCHED)
set top_netlist [input_file POWER_TOP_NETLIST]
set part_netlist [input_file POWER_PART_NETLIST]
set top_spef [input_file POWER_TOP_SPEF]
set part_spef [input_file POWER_PART_SPEF]
set macro_lib [input_file POWER_MACRO_LIB]
set sdc [input_file POWER_SDC]
file mkdir $out

# DESIGN AT THE TYPICAL CORNER
foreach flavour {LVT RVT SLVT} {
  foreach group {AO_%s_%s_nldm_211120 INVBUF_%s_%s_nldm_220122 OA_%s_%s_nldm_211120 SIMPLE_%s_%s_nldm_211120} {
    read_liberty $platform_dir/lib/NLDM/asap7sc7p5t_[format $group $flavour TT].lib.gz
  }
  read_liberty $platform_dir/lib/NLDM/asap7sc7p5t_SEQ_${flavour}_TT_nldm_220123.lib
}
read_liberty $macro_lib
read_verilog $part_netlist
read_verilog $top_netlist
link_design thrasher_dpc
foreach instance $part_instances {
  if {[llength [get_cells -quiet $instance/*]] == 0} {
    error "partition instance $instance is not linked to a dpc_part netlist"
  }
}
read_spef $top_spef
foreach instance $part_instances {
  read_spef -path $instance $part_spef
}
set ::clock_tree_built 1
set ::env(SIGNOFF_MODE) func
read_sdc $sdc
set_propagated_clock [all_clocks]

# ACTIVITY AND POWER OF EACH RUN
source scripts/activity.tcl
set part_groups {}
foreach instance $part_instances {
  dict set part_groups $instance 1
}

foreach run $runs {
  set activity_file [input_file POWER_ACTIVITY_[string toupper $run]]
  lassign [annotate_activity $activity_file ""] matched missed macros cycles
  set share [expr {double($matched) / ($matched + [llength $missed])}]
  set report [open $out/$run.unmatched w]
  puts $report [join $missed \n]
  close $report
  if {$share < $minimum_matched} {
    error "$run: only $matched of [expr {$matched + [llength $missed]}] sequential outputs found in the activity, see $out/$run.unmatched"
  }

  # POWER BY LEVEL
  report_power > $out/$run.power.rpt
  set scene [sta::cmd_scene]
  foreach group [concat top $part_instances] {
    set total($group) 0.0
  }
  set top_cells [open $out/$run.top_cells w]
  foreach cell [get_cells -hierarchical *] {
    if {[get_property $cell liberty_cell] eq ""} {
      continue
    }
    set name [get_full_name $cell]
    set group [lindex [split $name /] 0]
    set watts [lindex [sta::instance_power $cell $scene] 3]
    if {![dict exists $part_groups $group]} {
      set group top
      puts $top_cells "$name $watts"
    }
    set total($group) [expr {$total($group) + $watts}]
  }
  close $top_cells
  set summary [open $out/$run.summary w]
  puts $summary "cycles $cycles"
  puts $summary "sequential_outputs_matched $matched"
  puts $summary "sequential_outputs_missed [llength $missed]"
  puts $summary "register_files [llength $macros]"
  foreach group [concat top $part_instances] {
    set files 0
    foreach macro $macros {
      if {[string first "$group/" [get_full_name $macro]] == 0} {
        incr files
      }
    }
    puts $summary [format "power %s cells_mw %.4f register_files %d" $group [expr {1000.0 * $total($group)}] $files]
  }
  close $summary
}
puts "POWER DONE"
