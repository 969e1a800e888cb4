source flow/common/setup.tcl
source flow/thrasher_dpc/settings.tcl

load_top_stage $results/1_floorplan.odb
file mkdir $reports

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDefUnits]

proc um {value} {
  return [expr {$value / double($::dbu)}]
}

set die [$block getDieArea]
set core [$block getCoreArea]
set die_width [um [$die xMax]]
set die_height [um [$die yMax]]
set core_x [um [$core xMin]]
set core_y [um [$core yMin]]

set parts [lsort -dictionary [lmap inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $part_master} continue
  $inst getName
}]]
set part_boxes [lmap name $parts {[$block findInst $name] getBBox}]
set part_x [um [[lindex $part_boxes 0] xMin]]
set part_y [um [[lindex $part_boxes 0] yMin]]
set part_width [um [[lindex $part_boxes 0] dx]]
set part_height [um [[lindex $part_boxes 0] dy]]
set part_pitch [um [expr {[[lindex $part_boxes 1] yMin] - [[lindex $part_boxes 0] yMin]}]]
set index 0
foreach box $part_boxes {
  if {abs([um [$box yMin]] - $part_y - $index * $part_pitch) > 0.0005 || [um [$box xMin]] != $part_x} {
    error "[lindex $parts $index] is off the column pitch"
  }
  incr index
}

# GLOBAL CONNECTIONS
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# STRAP PLAN
# M5 straps in the strips give the rails a layer across them on the way up to M8, which runs along the rails. Over
# the partitions their own obstructions leave no M5 straps.
# M9 straps run north to south, so each partition M6 pin gets a via stack every 10 um of each net, and every bump
# column lies on a strap of its own net.

# The partition pitch is the repeat of the M8 straps, so every copy sees them at the same place over its M6 pins.
# Each M8 strap lies in a gap between two of the partition's M6 supply pins, VDD and VSS in turn, so no strap covers
# a pin and blocks the stacks to it.
set pin_spans {}
foreach net {VDD VSS} {
  foreach mpin [[[$db findMaster $part_master] findMTerm $net] getMPins] {
    foreach box [$mpin getGeometry] {
      if {[[$box getTechLayer] getName] eq "M6"} {
        lappend pin_spans [list [um [$box yMin]] [um [$box yMax]]]
      }
    }
  }
}
# the pins of the copy above close the last gap
set spans {}
foreach span $pin_spans {
  lassign $span low high
  lappend spans [list $low $high] [list [expr {$low + $part_pitch}] [expr {$high + $part_pitch}]]
}
set spans [lsort -real -index 0 $spans]
set m8_straps {}
foreach lower [lrange $spans 0 end-1] upper [lrange $spans 1 end] {
  set gap_low [lindex $lower 1]
  set gap_high [lindex $upper 0]
  set centre [expr {($gap_low + $gap_high) / 2.0}]
  if {$gap_high - $gap_low >= $m8_strap_width + 2 * $m8_clearance && $centre < $part_pitch} {
    lappend m8_straps [list [expr {[llength $m8_straps] % 2 ? "VSS" : "VDD"}] $centre]
  }
}
if {[llength $m8_straps] < 2} {
  error "no room for M8 straps between the partition's M6 pins"
}

# LOCAL STRAPS
# Each partition's edge pins leave a band of about 13 um without a VSS strap, across the channel to the next copy.
# The west strip's densest logic lies in such a band. Extra VSS straps in the top grid fill the band's free room.
# pdngen keeps them over the strips only, since over a channel they pass too close to the partitions, and drops a
# strap that comes nearer than about 1 um to a neighbour and its via pads.
set local_straps {}
if {$local_straps_on} {
  set centres [lsort -real [lmap strap $m8_straps {lindex $strap 1}]]
  lappend centres [expr {[lindex $centres 0] + $part_pitch}]
  foreach low [lrange $centres 0 end-1] high [lrange $centres 1 end] {
    set first [expr {$low + $m8_strap_width + $local_strap_space}]
    set last [expr {$high - $m8_strap_width - $local_strap_space}]
    if {$first <= $last} {
      lappend local_straps [expr {($first + $last) / 2.0}]
    }
  }
  if {[llength $local_straps] == 0} {
    error "no room for local M8 straps"
  }
}
puts "local M8 straps, centres above the partition origin: $local_straps"

# TOP GRID
define_pdn_grid -name top -voltage_domains CORE
add_pdn_stripe -grid top -layer M1 -width $rail_width -followpins
add_pdn_stripe -grid top -layer M2 -width $rail_width -followpins
add_pdn_stripe -grid top -layer M5 -width $m5_strap_width -pitch $m5_strap_pitch -offset 0.3
foreach strap $m8_straps {
  lassign $strap net centre
  set offset [expr {fmod($part_y + $centre - $core_y, $part_pitch)}]
  add_pdn_stripe -grid top -layer M8 -width $m8_strap_width -pitch $part_pitch -offset $offset -nets $net
}
foreach centre $local_straps {
  set offset [expr {fmod($part_y + $centre - $core_y, $part_pitch)}]
  add_pdn_stripe -grid top -layer M8 -width $m8_strap_width -pitch $part_pitch -offset $offset -nets VSS
}
add_pdn_stripe -grid top -layer M9 -width $m9_strap_width -pitch $m9_strap_pitch -starts_with GROUND \
  -offset [expr {$m9_strap_pitch / 2.0 - $core_x}]

add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
add_pdn_connect -grid top -layers {M5 M8} -cut_pitch $stack_cut_pitch -max_rows $strip_stack_rows
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch $stack_cut_pitch

# PARTITION STACKS
# The core grid leaves the partitions' area to this grid, so the M8 straps over them are drawn here, on the same
# lines as in the strips. The stacks take the cut pitch that V8 needs on every cut layer. V6 cuts are larger and come
# out wider apart across the strap, which also clears the V6 spacing rule.
define_pdn_grid -name partitions -macro -cells $part_master -voltage_domains CORE
foreach strap $m8_straps {
  lassign $strap net centre
  if {$centre < $part_height} {
    add_pdn_stripe -grid partitions -layer M8 -width $m8_strap_width -pitch $part_pitch -offset $centre -nets $net
  }
}
add_pdn_connect -grid partitions -layers {M6 M9} -cut_pitch $part_stack_cut_pitch -max_columns $part_stack_columns
add_pdn_connect -grid partitions -layers {M8 M9} -cut_pitch $stack_cut_pitch

pdngen

# M8 ACROSS THE GRIDS
# pdngen trims each grid's M8 straps back to their last via, which leaves a gap of up to 8.4 um between a strip's
# straps and those over the partition beside it. The west strip's VSS and the east strip's VDD have no bump of their
# own within the strip, so the gaps are closed here, on the same lines.
set m8_layer [[ord::get_db_tech] findLayer M8]
set bridges 0
foreach net {VDD VSS} {
  set lines [dict create]
  set swire [lindex [[$block findNet $net] getSWires] 0]
  foreach sw [[$block findNet $net] getSWires] {
    foreach box [$sw getWires] {
      if {![$box isVia] && [$box getTechLayer] eq $m8_layer} {
        dict lappend lines [list [$box yMin] [$box yMax]] [list [$box xMin] [$box xMax]]
      }
    }
  }
  dict for {line spans} $lines {
    lassign $line y_min y_max
    # a local strap's line has no partition strap to meet
    set centre [expr {fmod([um [expr {($y_min + $y_max) / 2.0}]] - $part_y + 2 * $part_pitch, $part_pitch)}]
    set local_line 0
    foreach local $local_straps {
      if {abs(fmod($local, $part_pitch) - $centre) < 0.005} {
        set local_line 1
      }
    }
    if {$local_line} continue
    set spans [lsort -integer -index 0 $spans]
    set reach [lindex $spans 0 1]
    foreach span [lrange $spans 1 end] {
      lassign $span x_min x_max
      if {$x_min > $reach} {
        if {[um [expr {$x_min - $reach}]] > $m8_bridge_max} {
          error [format "%s M8 straps at y %.3f leave a gap of %.3f um" $net [um $y_min] [um [expr {$x_min - $reach}]]]
        }
        odb::dbSBox_create $swire $m8_layer $reach $y_min $x_min $y_max STRIPE
        incr bridges
      }
      set reach [expr {max($reach, $x_max)}]
    }
  }
}
puts "M8 bridges: $bridges"

global_connect
foreach net {VDD VSS} {
  check_power_grid -net $net -floorplanning -dont_require_terminals
}

# BUMPS
# Bumps of each rail are 50 um apart, the VSS grid shifted by half a pitch in both directions. A bump feeds its own
# net's M9 strap under its pad, at points along the strap. None may touch the fuse-bank keep-out.
set m9_boxes [dict create]
foreach net {VDD VSS} {
  dict set m9_boxes $net {}
  foreach swire [[$block findNet $net] getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] && [[$box getTechLayer] getName] eq "M9"} {
        dict lappend m9_boxes $net [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
      }
    }
  }
}

proc on_strap {boxes x y} {
  foreach box $boxes {
    lassign $box x_min y_min x_max y_max
    if {$x >= $x_min && $x <= $x_max && $y >= $y_min && $y <= $y_max} {
      return 1
    }
  }
  return 0
}

set keepout_x [expr {$die_width - $keepout_size}]
set keepout_y [expr {$die_height - $keepout_size}]
set bumps {}
set sources [open $results/power_sources.toml w]
puts $sources "# Written by flow/thrasher_dpc/power.tcl: the top's bumps as feed points on M9."
puts $sources {[power]}
foreach net {VDD VSS} {
  lassign $bump_origin($net) x0 y0
  set points {}
  for {set x $x0} {$x + $bump_pad / 2 <= $die_width} {set x [expr {$x + $bump_pitch}]} {
    for {set y $y0} {$y + $bump_pad / 2 <= $die_height} {set y [expr {$y + $bump_pitch}]} {
      if {$x + $bump_pad / 2 > $keepout_x && $y + $bump_pad / 2 > $keepout_y} {
        continue
      }
      lappend bumps [list $net $x $y]
      set bump_points 0
      for {set along [expr {-$bump_pad / 2}]} {$along <= $bump_pad / 2} {set along [expr {$along + $bump_point_step}]} {
        # the strap ends short of the die's edge, under the pads of the outer bumps
        if {[on_strap [dict get $m9_boxes $net] $x [expr {$y + $along}]]} {
          lappend points [format {["M9", %.3f, %.3f]} $x [expr {$y + $along}]]
          incr bump_points
        }
      }
      if {$bump_points == 0} {
        error "the $net bump at ($x, $y) lies on no M9 strap of its net"
      }
    }
  }
  puts $sources "sources.$net = \[[join $points {, }]\]"
}
close $sources

set bump_list [open $reports/bumps.txt w]
puts $bump_list "net x_um y_um pad_um"
foreach bump $bumps {
  puts $bump_list [format "%s %.3f %.3f %.1f" {*}$bump $bump_pad]
}
close $bump_list

set grid_record [open $reports/power.txt w]
puts $grid_record [format "m9 width %.3f pitch %.3f each net, VSS on the 5 um lines, VDD on the 10 um lines" \
  $m9_strap_width $m9_strap_pitch]
puts $grid_record [format "m8 width %.3f repeat %.3f" $m8_strap_width $part_pitch]
foreach strap $m8_straps {
  puts $grid_record [format "m8 %s at %.3f above each partition origin" {*}$strap]
}
puts $grid_record "bumps [llength $bumps] at pitch $bump_pitch"
close $grid_record

save_stage 2_power
