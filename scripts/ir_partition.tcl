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
set out $::env(IR_OUT)
set instance $::env(IR_PART_INSTANCE)
set macro_mw $::env(IR_MACRO_MW)
set supply $::env(IR_SUPPLY_V)
set def [input_file IR_DEF]
set spef [input_file IR_SPEF]
set sdc [input_file IR_SDC]
set macro_lib [input_file IR_MACRO_LIB]
set activity [input_file IR_ACTIVITY]
set sources(VDD) [input_file IR_VSRC_VDD]
set sources(VSS) [input_file IR_VSRC_VSS]
file mkdir $out

# LAYOUT
read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach flavour {L R SL} {
  read_lef $platform_dir/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
foreach register_file [glob $platform_dir/lef/fakeregfile_*.lef] {
  read_lef $register_file
}
read_def $def

# TIMING AND POWER AT THE TYPICAL CORNER
foreach flavour {LVT RVT SLVT} {
  foreach group {AO_%s_%s_nldm_211120 INVBUF_%s_%s_nldm_220122 OA_%s_%s_nldm_211120 SIMPLE_%s_%s_nldm_211120} {
    read_liberty $platform_dir/lib/NLDM/asap7sc7p5t_[format $group $flavour TT].lib.gz
  }
  read_liberty $platform_dir/lib/NLDM/asap7sc7p5t_SEQ_${flavour}_TT_nldm_220123.lib
}
read_liberty $macro_lib
read_spef $spef
set ::clock_tree_built 1
set ::env(SIGNOFF_MODE) func
read_sdc $sdc
set_propagated_clock [all_clocks]

# The copy of the partition with the highest virus power gives the activity.
source scripts/activity.tcl
lassign [annotate_activity $activity $instance.] matched missed macros cycles
set share [expr {double($matched) / ($matched + [llength $missed])}]
if {$share < $::env(IR_MIN_MATCHED)} {
  error "only $matched of [expr {$matched + [llength $missed]}] sequential outputs found in the activity of $instance"
}
report_power > $out/power.rpt

# The register file's timing view has no power, so each one is a current source of the specification's 1.5 mW.
if {[llength $macros] == 0} {
  error "no register file in the layout"
}
foreach macro $macros {
  set_pdnsim_inst_power -inst [get_full_name $macro] -power [expr {$macro_mw / 1000.0}]
}

# STATIC DROP
# Each net is fed only at the top's via stacks on the partition's M6 pins.
foreach net {VDD VSS} {
  set_pdnsim_net_voltage -net $net -voltage [expr {$net eq "VDD" ? $supply : 0.0}]
  analyze_power_grid -net $net -vsrc $sources($net) -voltage_file $out/$net.voltage.csv \
    -error_file $out/$net.errors.txt
}

set summary [open $out/summary.txt w]
puts $summary "instance $instance"
puts $summary "cycles $cycles"
puts $summary "sequential_outputs_matched $matched"
puts $summary "sequential_outputs_missed [llength $missed]"
puts $summary "register_files [llength $macros]"
close $summary
puts "IR DONE"
