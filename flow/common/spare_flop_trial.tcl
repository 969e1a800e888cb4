source flow/common/setup.tcl
source flow/thrasher_dpc/settings.tcl

set trial [flow_path FLOW_TRIAL build/spare_flop_trial]
set trial_input [flow_path FLOW_TRIAL_INPUT build/thrasher_dpc/5_eco.odb]
set trial_reports $trial/reports
file mkdir $trial_reports
set summary $trial_reports/summary.rpt
file delete $summary

# LOAD
set ::clock_tree_built 1
load_top_stage_corners $trial_input
set block [ord::get_db_block]

set places {}
foreach inst [$block getInsts] {
  dict set places [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
}

# LEAF NETS
# A leaf net is a clock net that reaches the clock pin of a register or a clock gate, which the database also takes
# as sequential. A clock gate's output is never taken as data.
proc pin_point {iterm} {
  lassign [$iterm getAvgXY] found x y
  if {!$found} {
    error "[[$iterm getInst] getName]/[[$iterm getMTerm] getName] has no shape"
  }
  return [list $x $y]
}

proc pin_gap {first second} {
  lassign [pin_point $first] x0 y0
  lassign [pin_point $second] x1 y1
  return [expr {(abs($x1 - $x0) + abs($y1 - $y0)) / double([[ord::get_db_block] getDefUnits])}]
}

proc is_register {inst} {
  return [expr {[[$inst getMaster] isSequential] && ![string match spare_g* [$inst getName]]}]
}

set leaf_nets {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} {
    continue
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [is_register [$iterm getInst]]} {
      lappend leaf_nets $net
      break
    }
  }
}
if {[llength $leaf_nets] == 0} {
  error "no clock leaf net in $trial_input"
}

# GROUP, LEAF AND DATA REGISTER
# A group counts as free while every input of its cells is on its tie net and every output is open, so the groups
# that a functional ECO used are passed over. The free group's flop is clocked from the clock net with the pin nearest
# its clock pin, and takes its data from the register on that leaf whose output is nearest its D pin, so that launch
# and capture share one leaf buffer. Of the flops with such a register within reach, the one nearest its leaf is taken.
set data_reach 5.0                 ;# um, data register's output pin to the spare flop's D pin

set used_groups {}
foreach inst [$block getInsts] {
  if {![regexp {^(spare_g\d+)_(\w+)$} [$inst getName] -> group role] || $role eq "tie"} {
    continue
  }
  set tie_net [$block findNet ${group}_low]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {([$iterm isInputSignal] && $net ne $tie_net) || ([$iterm isOutputSignal] && $net ne "NULL")} {
      dict set used_groups $group 1
    }
  }
}

set choice ""
foreach flop [$block getInsts] {
  if {![regexp {^(spare_g\d+)_flop$} [$flop getName] -> group] || [dict exists $used_groups $group]} {
    continue
  }
  set clock_pin [$flop findITerm CLK]
  set data_pin [$flop findITerm D]
  set leaf ""
  foreach net $leaf_nets {
    foreach iterm [$net getITerms] {
      set gap [pin_gap $clock_pin $iterm]
      if {$leaf eq "" || $gap < $leaf_gap} {
        set leaf $net
        set leaf_gap $gap
      }
    }
  }
  set source ""
  foreach iterm [$leaf getITerms] {
    set inst [$iterm getInst]
    if {![$iterm isInputSignal] || ![is_register $inst]} {
      continue
    }
    foreach output [$inst getITerms] {
      set net [$output getNet]
      if {[$output isOutputSignal] && $net ne "NULL" && [$net getSigType] ne "CLOCK"} {
        set gap [pin_gap $data_pin $output]
        if {$source eq "" || $gap < $source_gap} {
          set source $output
          set source_gap $gap
        }
      }
    }
  }
  if {$source eq "" || $source_gap > $data_reach} {
    continue
  }
  if {$choice eq "" || $leaf_gap < [dict get $choice leaf_gap]} {
    set choice [dict create group $group flop $flop leaf $leaf leaf_gap $leaf_gap source $source source_gap $source_gap]
  }
}
if {$choice eq ""} {
  error "no spare flop of a free group has a register on its leaf within $data_reach um"
}
dict with choice {}
set data_net [$source getNet]
set tie_net [$block findNet ${group}_low]
set source_name [[$source getInst] getName]/[[$source getMTerm] getName]
puts [format "spare flop %s, leaf %s at %.2f um, data %s at %.2f um" [$flop getName] [$leaf getName] $leaf_gap \
  $source_name $source_gap]

# CONNECT
# The spare flop and its tie net are dont_touch, which the database enforces on every connection, so they are freed
# for the edit and held again after it. SE and SI stay on the tie net, so the flop takes D, and QN stays open.
set frozen {}
foreach item [list $flop $tie_net $leaf $data_net] {
  if {[$item isDoNotTouch]} {
    lappend frozen $item
    $item setDoNotTouch 0
  }
}

# The leaf nets lie on M2 and M3, below the tree's own clock layers, so the leaf's guides take the signal layers.
# On release 1.3's top, guides on M2 and M3 alone made the router tear up the data net and seven of its neighbours.
set_routing_layers -signal $signal_layers -clock $signal_layers
global_route -start_incremental
[$flop findITerm CLK] disconnect
[$flop findITerm CLK] connect $leaf
[$flop findITerm D] disconnect
[$flop findITerm D] connect $data_net
foreach item $frozen {
  $item setDoNotTouch 1
}

# The leaf and the data net keep their wires, so that the router adds one branch to each and the other sinks keep
# their wiring. The tie net loses two pins and is routed anew.
set touched [list $leaf $data_net $tie_net]
odb::dbWire_destroy [$tie_net getWire]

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

# Nothing may be added, removed, resized, moved or turned, fill included.
set changed {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $places $name] \
      || [dict get $places $name] ne [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]} {
    lappend changed $name
  }
}
if {[llength $changed] > 0 || [llength [$block getInsts]] != [dict size $places]} {
  error "[llength $changed] cells changed or added: [lrange $changed 0 9]"
}

# TRIAL FILES
# The DEF goes out before extraction, which drops the router's patches from the database.
write_def $trial/final.def
write_verilog $trial/final.v
write_db $trial/spare_flop_trial.odb

set choice_file [open $trial_reports/choice.txt w]
puts $choice_file "flop [$flop getName]"
puts $choice_file "leaf [$leaf getName]"
puts $choice_file "data_net [$data_net getName]"
puts $choice_file "source $source_name"
close $choice_file

set report [open $summary a]
puts $report "input $trial_input"
puts $report "groups in use [lsort -dictionary [dict keys $used_groups]]"
puts $report [format "spare flop %s" [$flop getName]]
puts $report [format "leaf %s, %d sinks after, nearest pin %.2f um" [$leaf getName] \
  [expr {[llength [$leaf getITerms]] - 1}] $leaf_gap]
puts $report [format "data %s on %s, %.2f um" $source_name [$data_net getName] $source_gap]
puts $report "nets touched [lmap net $touched {$net getName}]"
puts $report "route seconds $route_seconds"
puts $report "router markers $router_markers"
puts $report "wiring faults $wiring_faults"
close $report
if {$router_markers > 0 || $wiring_faults > 0} {
  error "$router_markers router markers and $wiring_faults wiring faults, see $trial_reports/drc_final.rpt"
}
