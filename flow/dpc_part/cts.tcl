source flow/common/setup.tcl
source flow/dpc_part/settings.tcl

load_stage_corners $results/5_place.odb
set_routing_layers -signal $signal_layers -clock $clock_layers
file mkdir $reports
set block [ord::get_db_block]
set dbu [$block getDefUnits]

# MACRO CLOCK PINS
# The tree builder would give the SRAMs a macro tree of their own, clocked well ahead of the registers that feed
# them, which costs hold buffers on every SRAM input. Their clock pins come off the clock here and join the
# register tree after it is built.
set macro_clock_pins {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] ne "CLOCK" || [$iterm getNet] eq "NULL"} {
      continue
    }
    lappend macro_clock_pins [list $iterm [$iterm getNet]]
    $iterm disconnect
  }
}
if {[llength $macro_clock_pins] == 0} {
  error "no macro clock pin found"
}

# CLOCK TREE
set_wire_rc -clock -layer $clock_wire_layer
build_clock_tree $clock_buffers $clock_max_skew

# SRAMS ON THE REGISTER TREE
# An SRAM clock pin loads 25 fF, as much as 60 register clock pins, so each SRAM gets a leaf buffer of its own.
# It hangs on the net that drives the leaf buffers nearest the SRAM, in the ungated tree (buffers and inverters
# from the clock port, no clock gate on the way), so the SRAM is clocked with the registers around it.
set leaf_drivers {}
set to_visit {}
foreach {iterm net} [join $macro_clock_pins] {
  if {$net ni $to_visit} {
    lappend to_visit $net
  }
}
while {[llength $to_visit] > 0} {
  set net [lindex $to_visit 0]
  set to_visit [lrange $to_visit 1 end]
  set clocks_registers 0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal] && [[$iterm getMTerm] getSigType] ne "CLOCK"} {
      continue
    }
    set master [[$iterm getInst] getMaster]
    if {[$master isBlock] || [regexp {^ICG} [$master getName]]} {
      continue
    }
    if {[$master isSequential]} {
      incr clocks_registers
      continue
    }
    if {[regexp {^(BUF|INV|CKINV|HB)} [$master getName]]} {
      foreach output [[$iterm getInst] getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend to_visit [$output getNet]
        }
      }
    }
  }
  set driver [$net getFirstOutput]
  if {$clocks_registers > 0 && $driver ne "NULL"} {
    lappend leaf_drivers [$driver getInst]
  }
}
if {[llength $leaf_drivers] == 0} {
  error "the clock tree has no ungated leaf that clocks registers"
}

set macro_pins {}
foreach {iterm net} [join $macro_clock_pins] {
  dict lappend macro_pins [[$iterm getInst] getName] $iterm
}
set macro_leaves {}
dict for {name iterms} $macro_pins {
  set macro [$block findInst $name]
  set pin_box [[lindex $iterms 0] getBBox]
  set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
  set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
  set nearest ""
  set nearest_distance 0
  foreach leaf $leaf_drivers {
    lassign [$leaf getLocation] x y
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$nearest eq "" || $distance < $nearest_distance} {
      set nearest $leaf
      set nearest_distance $distance
    }
  }
  set trunk [[$nearest findITerm A] getNet]

  # The buffer stands just outside the SRAM's pin edge.
  set macro_box [$macro getBBox]
  set step [expr {1.5 * $dbu}]
  if {$pin_x - [$macro_box xMin] < [$macro_box xMax] - $pin_x} {
    set buffer_x [expr {([$macro_box xMin] - $step) / double($dbu)}]
  } else {
    set buffer_x [expr {([$macro_box xMax] + $step) / double($dbu)}]
  }
  set pin_names {}
  foreach iterm $iterms {
    $iterm connect $trunk
    lappend pin_names "$name/[[$iterm getMTerm] getName]"
  }
  insert_buffer -buffer_cell $macro_clock_buffer -load_pins [get_pins $pin_names] \
    -location [list $buffer_x [expr {$pin_y / double($dbu)}]] -buffer_name clkbuf_macro -net_name clknet_macro
  lappend macro_leaves "[join $pin_names { }] behind a $macro_clock_buffer on [$trunk getName], beside [$nearest getName]"
}

# CLOCK BUFFERS OFF THE RAIL ENDS (off in release 1.0: clock_buffer_spread)
# A row that ends at an SRAM's halo is fed from one side only, by the first M5 strap of each rail inside it. On the
# first grid the clock buffers that the tree and the SRAM leaves put there dropped the most (5.0 mV on VDD at the
# SRAM leaf buffer beside the west SRAM, 4.0 mV on VSS at the east one's, against about 1.5 mV elsewhere). Each
# clock buffer that stands short of the first strap of either rail from such a row end moves to the middle of the
# first pair of straps, where both rails feed it from both sides. With clock_buffer_spread "halo" only row ends at a
# macro's halo count (run 23); with "all" those at the core's edges too (run 22).
set spread {}
if {$clock_buffer_spread ni {off halo all}} {
  error "clock_buffer_spread must be off, halo or all, not $clock_buffer_spread"
}
if {$clock_buffer_spread ne "off"} {
  detailed_placement
  set m5 [[ord::get_db_tech] findLayer M5]
  set straps [dict create VDD {} VSS {}]
  foreach net {VDD VSS} {
    foreach swire [[$block findNet $net] getSWires] {
      foreach box [$swire getWires] {
        if {![$box isVia] && [$box getTechLayer] eq $m5 && [$box getDY] > [$box getDX]} {
          dict lappend straps $net [list [expr {([$box xMin] + [$box xMax]) / 2}] [$box yMin] [$box yMax]]
        }
      }
    }
    if {[llength [dict get $straps $net]] == 0} {
      error "$net has no M5 strap"
    }
  }
  set core_x1 [[$block getCoreArea] xMin]
  set core_x2 [[$block getCoreArea] xMax]
  set rows {}
  foreach row [$block getRows] {
    set box [$row getBBox]
    lappend rows [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  foreach inst [$block getInsts] {
    if {![regexp {^clk(buf|inv)} [$inst getName]] || ![regexp {^(BUF|INV|CKINV)} [[$inst getMaster] getName]]} {
      continue
    }
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set row_box {}
    foreach row $rows {
      lassign $row x1 y1 x2 y2
      if {$x >= $x1 && $x <= $x2 && $y >= $y1 && $y <= $y2} {
        set row_box $row
        break
      }
    }
    if {$row_box eq {}} {
      error "clock buffer [$inst getName] stands on no row"
    }
    lassign $row_box x1 y1 x2 y2
    set first {}
    set last {}
    foreach net {VDD VSS} {
      set inside {}
      foreach strap [dict get $straps $net] {
        lassign $strap sx sy1 sy2
        # The outermost rows' rails lie at the straps' ends.
        if {$sx >= $x1 && $sx <= $x2 && $sy1 <= 2 * $y2 - $y1 && $sy2 >= 2 * $y1 - $y2} {
          lappend inside $sx
        }
      }
      if {[llength $inside] == 0} {
        error "no $net strap crosses the row of clock buffer [$inst getName]"
      }
      set inside [lsort -integer $inside]
      lappend first [lindex $inside 0]
      lappend last [lindex $inside end]
    }
    set all [expr {$clock_buffer_spread eq "all"}]
    set target ""
    if {$x < [tcl::mathfunc::max {*}$first] && ($all || $x1 > $core_x1)} {
      set target [expr {([lindex $first 0] + [lindex $first 1]) / 2}]
    } elseif {$x > [tcl::mathfunc::min {*}$last] && ($all || $x2 < $core_x2)} {
      set target [expr {([lindex $last 0] + [lindex $last 1]) / 2}]
    }
    if {$target eq "" || abs($target - $x) < $dbu / 10} {
      continue
    }
    $inst setLocation [expr {$target - [$box getDX] / 2}] [$box yMin]
    lappend spread [format "%s from x %.3f to %.3f um" [$inst getName] [expr {double($x) / $dbu}] \
      [expr {double($target) / $dbu}]]
  }
  puts "clock buffers moved off rail ends: [llength $spread]"
}
detailed_placement
puts [join $macro_leaves "\n"]

# CONSTRAINTS AFTER THE TREE
# Port budgets count from the registers' mean clock arrival, which exists only now.
set ::clock_tree_built 1
read_constraints
set_wire_rc -clock -layer $clock_wire_layer
propagate_built_clocks
estimate_parasitics -placement

# SRAM CLOCK LEAD
# With sram_clock_lead set, each SRAM leaf buffer climbs the buffered trunk above its net, one level at a time, for
# as long as the SRAM's lead at FF over the registers that feed its inputs stays under the bound. It stops below an
# inverter, which would turn the SRAM's clock over. Hold repair has not run yet, so the lead replaces hold buffers on
# the SRAM inputs instead of adding to them.
proc sram_clock_leads {feeders} {
  set leads {}
  dict for {name registers} $feeders {
    foreach scene {slow fast} {
      set sum 0.0
      foreach register $registers {
        set sum [expr {$sum + [clock_arrival $register $scene]}]
      }
      set latest [tcl::mathfunc::max {*}[lmap pin [get_pins $name/*clk] {clock_arrival $pin $scene}]]
      dict set leads $name $scene [expr {$sum / [llength $registers] - $latest}]
    }
  }
  return $leads
}

proc check_sram_clock_leads {leads bounds stage} {
  set lines {}
  set outside 0
  dict for {name corners} $leads {
    foreach scene {slow fast} {
      lassign [dict get $bounds $scene] low high
      set lead [dict get $corners $scene]
      set verdict within
      if {$lead < $low || $lead > $high} {
        set verdict outside
        incr outside
      }
      lappend lines [format "%s: %s clock leads its registers by %.1f ps at %s, %s %s to %s" $stage $name $lead \
        $scene $verdict $low $high]
    }
  }
  puts [join $lines "\n"]
  if {$outside > 0} {
    error "SRAM clock lead outside sram_clock_lead at $outside corners $stage"
  }
  return $lines
}

set sram_leads {}
if {$sram_clock_lead ne {}} {
  set feeders {}
  set sram_inputs {}
  dict for {name iterms} $macro_pins {
    set inputs {}
    foreach iterm [[$block findInst $name] getITerms] {
      if {[$iterm isInputSignal] && [[$iterm getMTerm] getSigType] ne "CLOCK" && [$iterm getNet] ne "NULL"} {
        lappend inputs "$name/[[$iterm getMTerm] getName]"
      }
    }
    set registers [launching_registers [get_pins $inputs]]
    if {[llength $registers] == 0} {
      error "no register launches into $name"
    }
    dict set feeders $name $registers
    lappend sram_inputs {*}$inputs
  }

  lassign [dict get $sram_clock_lead fast] fast_low fast_limit
  # Each SRAM's step moves the other's lead a little, so a second pass starts every SRAM again from where it stands.
  foreach pass {1 2} {
  dict for {name iterms} $macro_pins {
    set buffer [[[[lindex $iterms 0] getNet] getFirstOutput] getInst]
    set input [$buffer findITerm A]
    set fast_lead [dict get [sram_clock_leads [dict create $name [dict get $feeders $name]]] $name fast]
    puts [format "%s: lead at FF %.1f ps from %s" $name $fast_lead [[$input getNet] getName]]
    while {1} {
      set below [$input getNet]
      set driver [$below getFirstOutput]
      if {$driver eq "NULL" || ![regexp {^BUF} [[[$driver getInst] getMaster] getName]]} {
        break
      }
      set above [[[$driver getInst] findITerm A] getNet]
      $input disconnect
      $input connect $above
      estimate_parasitics -placement
      set climbed [dict get [sram_clock_leads [dict create $name [dict get $feeders $name]]] $name fast]
      puts [format "%s: lead at FF %.1f ps from %s" $name $climbed [$above getName]]
      if {$climbed <= $fast_limit} {
        set fast_lead $climbed
        continue
      }
      $input disconnect
      $input connect $below
      estimate_parasitics -placement
      # HALF STEP
      # A level of the trunk can be worth more than the window's width: where the last whole step leaves the lead
      # under the window and the next overshoots it, the SRAM's buffer is fed from the level above through one more
      # buffer of its own master, which gives back one buffer's delay of the overshoot.
      if {$fast_lead < $fast_low && [$block findInst [$buffer getName]_step] eq "NULL"} {
        set master [$buffer getMaster]
        set step [odb::dbInst_create $block $master [$buffer getName]_step]
        set step_net [odb::dbNet_create $block [$buffer getName]_step]
        $step_net setSigType CLOCK
        lassign [$buffer getLocation] x y
        $step setLocation $x $y
        $step setPlacementStatus PLACED
        [$step findITerm A] connect $above
        [$step findITerm Y] connect $step_net
        $input disconnect
        $input connect $step_net
        global_connect
        detailed_placement
        estimate_parasitics -placement
        set stepped [dict get [sram_clock_leads [dict create $name [dict get $feeders $name]]] $name fast]
        puts [format "%s: lead at FF %.1f ps from %s through %s" $name $stepped [$above getName] [$step getName]]
        if {$stepped >= $fast_low && $stepped <= $fast_limit} {
          set fast_lead $stepped
        } else {
          $input disconnect
          $input connect $below
          odb::dbInst_destroy $step
          odb::dbNet_destroy $step_net
          detailed_placement
          estimate_parasitics -placement
        }
      }
      break
    }
    if {$pass == 2} {
      lappend sram_leads "$name clocked from [[$input getNet] getName]"
    }
  }
  }
  lappend sram_leads {*}[check_sram_clock_leads [sram_clock_leads $feeders] $sram_clock_lead "before repair"]
}

set clock_report $reports/6_cts_clock.rpt
set report [open $clock_report w]
puts $report [join $macro_leaves "\n"]
if {[llength $sram_leads] > 0} {
  puts $report [join $sram_leads "\n"]
}
if {$clock_buffer_spread ne "off"} {
  puts $report "clock buffers moved off rail ends: [llength $spread]"
  puts $report [join $spread "\n"]
}
close $report
report_clock_skew -digits 1 >> $clock_report
report_clock_latency -digits 1 >> $clock_report
file delete $reports/6_cts_before_repair.rpt
report_corner_slack $reports/6_cts_before_repair.rpt

# REPAIR AT SS AND FF
repair_design
repair_timing -setup -setup_margin $setup_margin
# Hold repair keeps the setup margin too: on run 42 its two buffers behind the fill enable's multiplexer left the
# fill inputs +7.4 ps at sign-off.
repair_timing -hold -hold_margin $hold_margin -setup_margin $setup_margin
detailed_placement
check_placement
global_connect
check_supplies
check_constrained $reports/6_cts_unconstrained.rpt

# TIMING AFTER THE TREE
estimate_parasitics -placement
report_clock_skew -digits 1 >> $clock_report

# The lead must hold after repair, and hold repair must have met every SRAM input's hold at both corners.
if {$sram_clock_lead ne {}} {
  set lines [check_sram_clock_leads [sram_clock_leads $feeders] $sram_clock_lead "after repair"]
  foreach scene {slow fast} {
    set paths [find_timing_paths -path_delay min -to [get_pins $sram_inputs] -scenes $scene -group_path_count 1]
    if {[llength $paths] == 0} {
      error "no hold path into the SRAM inputs at $scene"
    }
    set slack [get_property [lindex $paths 0] slack]
    lappend lines [format "SRAM inputs: worst hold %.1f ps at %s" $slack $scene]
    puts [lindex $lines end]
    if {$slack < 0} {
      error "SRAM input hold missed by [format %.1f [expr {-$slack}]] ps at $scene after repair"
    }
  }
  set report [open $clock_report a]
  puts $report [join $lines "\n"]
  close $report
}

report_checks -path_delay max -group_path_count 10 -format full_clock_expanded \
  -fields {slew capacitance fanout} -digits 1 > $reports/6_cts_setup.rpt
report_checks -path_delay min -group_path_count 10 -format full_clock_expanded \
  -fields {slew capacitance fanout} -digits 1 > $reports/6_cts_hold.rpt
report_checks -path_delay min -to [macro_cells] -group_path_count 5 -digits 1 >> $reports/6_cts_hold.rpt

set summary $reports/6_cts_summary.rpt
file delete $summary
report_corner_slack $summary
report_design_area >> $summary
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $summary

save_stage 6_cts
