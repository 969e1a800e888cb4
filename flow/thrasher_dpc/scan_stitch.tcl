# Chains 32 (core_clk) and 33 (apb_clk) are stitched by location after global placement. Each runs around the die
# from the scan ports at the south edge: west along the south strip, up the west strip, over the north band, down the
# east strip and back east of the ports. Within each step along that path the flops are taken in alternate directions
# across the strip.
set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDefUnits]
set die_width [expr {[[$block getDieArea] xMax] / double($dbu)}]
set die_height [expr {[[$block getDieArea] yMax] / double($dbu)}]

# CLOCK DOMAINS
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} {
  continue
  }
  set clock [clock_root [$inst findITerm CLK]]
  if {![dict exists $scan_chains $clock]} {
  error "[$inst getName] is clocked by $clock, which has no chain"
  }
  set domain([$inst getName]) $clock
  lappend members([dict get $scan_chains $clock]) $inst
}

# ORDER
# Position along the path round the die (s) and distance from the nearest edge (t).
proc ring_position {inst} {
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $::dbu}]
  set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $::dbu}]
  set start [expr {$::die_width / 2.0}]
  set edges [list [list south $y] [list west $x] [list north [expr {$::die_height - $y}]] [list east [expr {$::die_width - $x}]]]
  lassign [lindex [lsort -real -index 1 $edges] 0] edge across
  switch $edge {
    south {
      set along [expr {$x <= $start ? $start - $x : $start + 2 * $::die_height + $::die_width + ($::die_width - $x)}]
    }
    west {
      set along [expr {$start + $y}]
    }
    north {
      set along [expr {$start + $::die_height + $x}]
    }
    east {
      set along [expr {$start + $::die_height + $::die_width + ($::die_height - $y)}]
    }
  }
  return [list $along $across]
}

# A flop whose data comes straight, or through buffers, from a flop of the other clock.
proc first_stage_of_sync {inst} {
  set net [[$inst findITerm D] getNet]
  while {$net ne "NULL"} {
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} {
      return 0
  }
  set source [$driver getInst]
  if {[info exists ::domain([$source getName])]} {
      return [expr {$::domain([$source getName]) ne $::domain([$inst getName])}]
  }
  if {![regexp {^(BUF|INV|HB)} [[$source getMaster] getName]]} {
      return 0
  }
  set net [[$source findITerm A] getNet]
  }
  return 0
}

set chain_report [open $reports/scan_chains.txt w]
foreach chain [lsort -integer [array names members]] {
  set keyed {}
  foreach inst $members($chain) {
    lassign [ring_position $inst] along across
    set bin [expr {int($along / $scan_step)}]
    set across [expr {$bin % 2 ? -$across : $across}]
    lappend keyed [list $bin $across $inst]
  }
  set order [lmap entry [lsort -integer -index 0 [lsort -real -index 1 $keyed]] {lindex $entry 2}]

  # A chain must not end on the first stage of a synchronizer: the nearest flop that is not one goes last.
  for {set index [expr {[llength $order] - 1}]} {$index >= 0} {incr index -1} {
    if {![first_stage_of_sync [lindex $order $index]]} {
      break
    }
  }
  if {$index < 0} {
    error "chain $chain holds only synchronizer first stages"
  }
  set order [concat [lreplace $order $index $index] [list [lindex $order $index]]]

  # STITCH
  set net [port_net $block "scan_in\[$chain\]"]
  foreach inst $order {
    set scan_input [$inst findITerm SI]
    if {[$scan_input getNet] ne "NULL"} {
      $scan_input disconnect
    }
    $scan_input connect $net
    set net [output_net $block [$inst findITerm QN]]
  }
  drive_scan_output $block "scan_out\[$chain\]" $net [$db findMaster BUFx2_ASAP7_75t_L]

  set length [llength $order]
  set clock $domain([[lindex $order 0] getName])
  puts $chain_report "chain $chain clock $clock length $length inverting [expr {$length % 2}]"
  foreach inst $order {
    puts $chain_report "  [string map {\\ {}} [$inst getName]]"
  }
  puts "scan chain $chain: $length registers on $clock"
}
close $chain_report
