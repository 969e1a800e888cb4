source flow/common/setup.tcl
source flow/[flow_path FLOW_LEVEL dpc_part]/settings.tcl

set trial [flow_path FLOW_TRIAL build/spare_trial/$design]
set trial_reports $trial/reports
file mkdir $trial_reports
set summary $trial_reports/summary.rpt
file delete $summary

# TRIAL REGISTER
# Configuration registers take their value once after reset and then hold it, so a pair of inverters at one data
# input costs no path that matters. Of those with a group within reach (the plan's 15 um, section Spare cells),
# the one with the most setup slack is taken.
set trial_registers [dict get {
  dpc_part     {u_fill.port_en_q* u_fill.wmark_q*}
  thrasher_dpc {u_core_regs.port_en* u_core_regs.wmark*}
} $design]
set trial_reach 15.0               ;# um, register centre to the middle of the group's inverters
set trial_slack_min 30             ;# ps of setup at SS before the change

# LOAD
set ::clock_tree_built 1
if {$design eq "dpc_part"} {
  source flow/common/abstract.tcl
  load_stage_corners $results/7_route.odb
} else {
  load_top_stage_corners $results/5_eco.odb
}
set_routing_layers -signal $signal_layers -clock $clock_layers
set rules $platform_dir/rcx_patterns.rules
set block [ord::get_db_block]
set dbu [$block getDefUnits]

set places {}
foreach inst [$block getInsts] {
  dict set places [$inst getName] [list {*}[$inst getLocation] [$inst getOrient]]
}

extract_for_timing $rules
set report [open $summary a]
puts $report "before the change"
close $report
report_corner_slack $summary

# GROUP AND REGISTER
proc box_centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]]
}

set groups {}
foreach inst [$block getInsts] {
  if {[regexp {^(spare_g\d+)_inva$} [$inst getName] -> group]} {
    set invb [$block findInst ${group}_invb]
    lassign [box_centre $inst] xa ya
    lassign [box_centre $invb] xb yb
    lappend groups [list $group [expr {($xa + $xb) / 2}] [expr {($ya + $yb) / 2}]]
  }
}
if {[llength $groups] == 0} {
  error "no spare groups in $design"
}

set register ""
set best_slack ""
foreach cell [get_cells $trial_registers] {
  set name [get_full_name $cell]
  set slack [expr {[get_property [get_pins $name/D] slack_max] * 1.0}]
  lassign [box_centre [$block findInst $name]] x y
  set nearest ""
  foreach entry $groups {
    lassign $entry candidate gx gy
    set gap [expr {(abs($gx - $x) + abs($gy - $y)) / $dbu}]
    if {$nearest eq "" || $gap < $near_distance} {
      set nearest $candidate
      set near_distance $gap
    }
  }
  if {$near_distance > $trial_reach || $slack < $trial_slack_min} {
    continue
  }
  if {$register eq "" || $slack > $best_slack} {
    set register $name
    set best_slack $slack
    set group $nearest
    set distance $near_distance
  }
}
if {$register eq ""} {
  error "no register of $trial_registers has $trial_slack_min ps and a spare group within $trial_reach um"
}
puts [format "trial register %s, setup %.1f ps, group %s at %.1f um" $register $best_slack $group $distance]

with_output_to_variable before_setup {
  report_checks -path_delay max -to [get_pins $register/D] -format full_clock_expanded -fields {slew capacitance} -digits 1
}
with_output_to_variable before_hold {
  report_checks -path_delay min -to [get_pins $register/D] -format full_clock_expanded -fields {slew capacitance} -digits 1
}

# ABSTRACT CLEARANCE
# As in the partition's route: no new wire of its own on M6 round the supply pins.
set clearance {}
if {$design eq "dpc_part"} {
  set clearance [obstruct_round_supply_pins $supply_pin_layer $supply_pin_clearance]
}

# SPLICE
# The spares are dont_touch, which the database enforces on every connection: the two inverters and the tie net
# are freed for the edit and held again after it.
set flop [$block findInst $register]
set data [$flop findITerm D]
set data_net [$data getNet]
set inverter_a [$block findInst ${group}_inva]
set inverter_b [$block findInst ${group}_invb]
set tie_net [$block findNet ${group}_low]
foreach item [list $inverter_a $inverter_b $tie_net] {
  $item setDoNotTouch 0
}
foreach inverter [list $inverter_a $inverter_b] {
  if {[[$inverter findITerm A] getNet] ne $tie_net} {
    error "[$inverter getName]/A is not on [$tie_net getName]: the group is taken"
  }
}

global_route -start_incremental
foreach inverter [list $inverter_a $inverter_b] {
  [$inverter findITerm A] disconnect
}
$data disconnect
[$inverter_a findITerm A] connect $data_net
set middle_net [odb::dbNet_create $block ${group}_inva_y]
[$inverter_a findITerm Y] connect $middle_net
[$inverter_b findITerm A] connect $middle_net
set output_net [odb::dbNet_create $block ${group}_invb_y]
[$inverter_b findITerm Y] connect $output_net
$data connect $output_net
foreach item [list $inverter_a $inverter_b $tie_net] {
  $item setDoNotTouch 1
}

set touched [list $data_net $tie_net $middle_net $output_net]
foreach net $touched {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}

# ROUTE
set start [clock milliseconds]
global_route -end_incremental
detailed_route -output_drc $trial_reports/drc.rpt -bottom_routing_layer M2 -top_routing_layer $top_routing_layer \
  -verbose 1
set route_seconds [expr {([clock milliseconds] - $start) / 1000.0}]
puts "route of the touched nets: $route_seconds s"

# CHECKS
check_placement
check_routed_rules $trial_reports/drc_final.rpt
set router_markers [drt::detailed_route_num_drvs]
set wiring_faults [wiring_fault_count]
if {$wiring_faults > 0} {
  mend_routed_wiring
  check_routed_rules $trial_reports/drc_final.rpt
  set router_markers [drt::detailed_route_num_drvs]
  set wiring_faults [wiring_fault_count]
}

# Nothing placed may have moved, fill included.
set moved {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $places $name] || [dict get $places $name] ne [list {*}[$inst getLocation] [$inst getOrient]]} {
    lappend moved $name
  }
}
if {[llength $moved] > 0 || [llength [$block getInsts]] != [dict size $places]} {
  error "[llength $moved] cells moved or added: [lrange $moved 0 9]"
}

foreach obstruction $clearance {
  odb::dbObstruction_destroy $obstruction
}

# TRIAL FILES
# The DEF goes out before extraction, which drops the router's patches from the database.
write_def $trial/final.def
write_verilog $trial/final.v
write_db $trial/spare_trial.odb

# TIMING ON EXTRACTED WIRES
extract_for_timing $rules
set out [open $trial_reports/register.rpt w]
puts $out "$register/D before the change\n$before_setup\n$before_hold"
close $out
report_checks -path_delay max -to [get_pins $register/D] -format full_clock_expanded -fields {slew capacitance} \
  -digits 1 >> $trial_reports/register.rpt
report_checks -path_delay min -to [get_pins $register/D] -format full_clock_expanded -fields {slew capacitance} \
  -digits 1 >> $trial_reports/register.rpt

set report [open $summary a]
puts $report "after the change"
close $report
report_corner_slack $summary
set report [open $summary a]
puts $report [format "register %s setup %.1f ps before, %.1f after" $register $best_slack \
  [expr {[get_property [get_pins $register/D] slack_max] * 1.0}]]
puts $report [format "register %s hold %.1f ps after" $register [expr {[get_property [get_pins $register/D] slack_min] * 1.0}]]
puts $report [format "group %s at %.1f um" $group $distance]
puts $report "nets touched [lmap net $touched {$net getName}]"
puts $report "route seconds $route_seconds"
puts $report "router markers $router_markers"
puts $report "wiring faults $wiring_faults"
close $report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $summary
if {$router_markers > 0 || $wiring_faults > 0} {
  error "$router_markers router markers and $wiring_faults wiring faults, see $trial_reports/drc_final.rpt"
}
