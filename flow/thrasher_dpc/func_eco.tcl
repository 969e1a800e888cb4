source flow/common/setup.tcl
source flow/thrasher_dpc/settings.tcl

set ::clock_tree_built 1
set base [flow_path FLOW_BASE build/base_1.3/build/thrasher_dpc/5_eco.odb]
set patch [flow_path FLOW_PATCH flow/thrasher_dpc/eco_idle.v]
load_top_stage_corners $base
file mkdir $reports
set summary $reports/6_func_eco_summary.rpt
file delete $summary
set block [ord::get_db_block]

set places {}
foreach inst [$block getInsts] {
  dict set places [$inst getName] [list [$inst getMaster] {*}[$inst getLocation] [$inst getOrient]]
}

# PATCH NETLIST
# Each instance of the patch is a cell of the base, and each pin it lists moves onto the net named.
set source [open $patch]
set text [read $source]
close $source
regsub -all {//[^\n]*} $text {} text
if {![regexp {module\s+\w+\s*;(.*)endmodule} $text -> body]} {
  error "$patch holds no module"
}
regsub -all {\s*wire\s+[^;]+;} $body {} body

proc base_inst {block name} {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    set inst [$block findInst [string map {[ \\[ ] \\]} $name]]
  }
  return $inst
}

set edits {}
foreach statement [split $body ";"] {
  set statement [string trim $statement]
  if {$statement eq ""} {
    continue
  }
  if {![regexp {^(\w+)\s+(\\\S+|\w+)\s*\((.*)\)$} $statement -> master name pins]} {
    error "unread statement in $patch: $statement"
  }
  set name [string trimleft $name \\]
  set inst [base_inst $block $name]
  if {$inst eq "NULL"} {
    error "$name of the patch is not a cell of the base: no cell may be added"
  }
  if {[[$inst getMaster] getName] ne $master} {
    error "$name is [[$inst getMaster] getName] in the base, not $master: no cell may be resized"
  }
  set listed [regexp -all -inline {\.(\w+)\s*\(\s*([^\s()]+)\s*\)} $pins]
  if {[llength $listed] == 0} {
    error "$name lists no pin"
  }
  foreach {- pin net} $listed {
    if {[$inst findITerm $pin] eq "NULL"} {
      error "$name has no pin $pin"
    }
    lappend edits [list $inst $pin [string trimleft $net \\]]
  }
}

# A spare's pins must still be on its group's tie net or open; a base cell's outputs stay where they are.
set drivers {}
foreach edit $edits {
  lassign $edit inst pin net
  set term [$inst findITerm $pin]
  set old [$term getNet]
  set name [$inst getName]
  if {[regexp {^(spare_g\d+)_} $name -> group]} {
    if {[$term isOutputSignal]} {
      if {$old ne "NULL"} {
        error "$name/$pin is already on [$old getName]: the spare is taken"
      }
    } elseif {$old eq "NULL" || [$old getName] ne "${group}_low"} {
      error "$name/$pin is not on ${group}_low: the spare is taken"
    }
  } elseif {[$term isOutputSignal]} {
    error "$name/$pin is an output of a base cell: only inputs of base cells may move"
  }
  if {[$term isOutputSignal]} {
    dict lappend drivers $net $name/$pin
  }
}

# NETS
# An existing net keeps its driver; a new one must get exactly one from the patch.
set touched {}
foreach edit $edits {
  lassign $edit inst pin net
  set db_net [$block findNet $net]
  if {$db_net eq "NULL"} {
    if {[llength [dict get $drivers $net]] != 1} {
      error "new net $net needs exactly one driver in the patch"
    }
  } elseif {[dict exists $drivers $net]} {
    error "net $net of the base would get a second driver from [dict get $drivers $net]"
  }
}

set frozen {}
foreach edit $edits {
  lassign $edit inst pin net
  if {[$inst isDoNotTouch]} {
    lappend frozen $inst
    $inst setDoNotTouch 0
  }
  set old [[$inst findITerm $pin] getNet]
  if {$old ne "NULL" && [$old isDoNotTouch]} {
    lappend frozen $old
    $old setDoNotTouch 0
  }
}

global_route -start_incremental
set cut {}
foreach edit $edits {
  lassign $edit inst pin net
  set term [$inst findITerm $pin]
  set old [$term getNet]
  if {$old ne "NULL"} {
    dict set touched [$old getName] $old
    dict set cut [$old getName] $old
    $term disconnect
  }
  set db_net [$block findNet $net]
  if {$db_net eq "NULL"} {
    set db_net [odb::dbNet_create $block $net]
    $db_net setSigType SIGNAL
  }
  $term connect $db_net
  dict set touched $net $db_net
}
foreach item $frozen {
  $item setDoNotTouch 1
}

# A net that only gains a pin keeps its wire, and the router goes on from it. One that lost a pin is routed anew.
dict for {name net} $cut {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}


# ROUTE
# Only the touched nets are routed. The detailed router keeps the whole stack: with a lower top layer it routes
# anew every net that has wire above it.
set start [clock milliseconds]
global_route -end_incremental
detailed_route -output_drc $reports/6_func_eco_drc.rpt -bottom_routing_layer M2 -top_routing_layer $top_routing_layer \
  -verbose 1
set route_seconds [expr {([clock milliseconds] - $start) / 1000.0}]

# CHECKS
check_placement
check_routed_rules $reports/6_func_eco_drc_final.rpt
set router_markers [drt::detailed_route_num_drvs]
set wiring_faults [wiring_fault_count]
if {$wiring_faults > 0} {
  mend_routed_wiring
  check_routed_rules $reports/6_func_eco_drc_final.rpt
  set router_markers [drt::detailed_route_num_drvs]
  set wiring_faults [wiring_fault_count]
}

# Nothing may be added, removed, resized, moved or turned, fill included.
set changed {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $places $name] \
      || [dict get $places $name] ne [list [$inst getMaster] {*}[$inst getLocation] [$inst getOrient]]} {
    lappend changed $name
  }
}
if {[llength $changed] > 0 || [llength [$block getInsts]] != [dict size $places]} {
  error "[llength $changed] cells changed or added: [lrange $changed 0 9]"
}

set report [open $summary a]
puts $report "base $base"
puts $report "patch $patch"
puts $report "pins moved [llength $edits]"
puts $report "nets touched [lsort [dict keys $touched]]"
puts $report "route seconds $route_seconds"
puts $report "router markers $router_markers"
puts $report "wiring faults $wiring_faults"
close $report
if {$router_markers > 0 || $wiring_faults > 0} {
  error "$router_markers router markers and $wiring_faults wiring faults, see $reports/6_func_eco_drc_final.rpt"
}

# The database goes out before any extraction, which drops the router's patches.
save_stage 6_func_eco
