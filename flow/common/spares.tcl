# SPARE GROUP
# Cells for one late fix: a register bit with its enable or clear (the flop and the AO22), a 2-to-1 select (AO22),
# an extra term in a compare or a ready (XNOR2, NAND2, NOR2, AOI21) and an inverted polarity (INV). The flop is a
# scan flop, so that a fix can also put it on a chain. Roles name the instances: spare_g<group>_<role>.
set spare_group_cells {
  SDFHx1_ASAP7_75t_L  flop
  AO22x1_ASAP7_75t_L  ao22
  AOI21x1_ASAP7_75t_L aoi21
  XNOR2x2_ASAP7_75t_L xnor2
  NAND2x1_ASAP7_75t_L nand2a
  NAND2x1_ASAP7_75t_L nand2b
  NOR2x1_ASAP7_75t_L  nor2
  INVx2_ASAP7_75t_L   inva
  INVx2_ASAP7_75t_L   invb
}
set spare_tie_cell TIELOx1_ASAP7_75t_L

proc master_area {name} {
  set master [[ord::get_db] findMaster $name]
  if {$master eq "NULL"} {
    error "no master $name"
  }
  set dbu [[ord::get_db_block] getDefUnits]
  return [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}

proc spare_group_area {} {
  set area [master_area $::spare_tie_cell]
  foreach {master role} $::spare_group_cells {
    set area [expr {$area + [master_area $master]}]
  }
  return $area
}

# Every input of the group hangs on the group's tie cell, so that a fix cuts a tie wire in metal rather than a rail.
# Outputs stay open. The cells stand in two rows round the point, and the next legalization puts them on sites.
proc add_spare_group {index x y} {
  set block [ord::get_db_block]
  set db [ord::get_db]
  set dbu [$block getDefUnits]
  set prefix spare_g$index
  set tie [odb::dbInst_create $block [$db findMaster $::spare_tie_cell] ${prefix}_tie]
  set net [odb::dbNet_create $block ${prefix}_low]
  foreach iterm [$tie getITerms] {
    if {[[$iterm getMTerm] getIoType] eq "OUTPUT"} {
      $iterm connect $net
    }
  }
  set cells [list $tie]
  foreach {master_name role} $::spare_group_cells {
    set master [$db findMaster $master_name]
    if {$master eq "NULL"} {
      error "no master $master_name"
    }
    set inst [odb::dbInst_create $block $master ${prefix}_$role]
    foreach iterm [$inst getITerms] {
      set mterm [$iterm getMTerm]
      if {[$mterm getIoType] eq "INPUT" && [$mterm getSigType] ni {POWER GROUND}} {
        $iterm connect $net
      }
    }
    lappend cells $inst
  }

  set widths [list 0 0]
  set rows [list {} {}]
  foreach inst $cells {
    set row [expr {[lindex $widths 0] <= [lindex $widths 1] ? 0 : 1}]
    lset rows $row [concat [lindex $rows $row] [list $inst]]
    lset widths $row [expr {[lindex $widths $row] + [[$inst getMaster] getWidth]}]
  }
  set height [[[lindex $cells 0] getMaster] getHeight]
  foreach row {0 1} {
    set cell_x [expr {round($x * $dbu) - [lindex $widths $row] / 2}]
    set cell_y [expr {round($y * $dbu) + ($row - 1) * $height}]
    foreach inst [lindex $rows $row] {
      $inst setLocation $cell_x $cell_y
      $inst setPlacementStatus PLACED
      incr cell_x [[$inst getMaster] getWidth]
    }
  }
  return $cells
}

# Repairs, resizing and buffering must neither take nor remove the spares.
proc keep_spares {} {
  set cells [get_cells -quiet spare_g*]
  if {[llength $cells] == 0} {
    error "no spare cells to keep"
  }
  set_dont_touch $cells
  set_dont_touch [get_nets spare_g*_low]
}

proc report_spares {report points} {
  set out [open $report w]
  puts $out [format "groups %d, %.2f um2 each, %.1f um2 in all" [llength $points] [spare_group_area] \
    [expr {[llength $points] * [spare_group_area]}]]
  set index 0
  foreach point $points {
    puts $out [format "spare_g%d %.3f %.3f" $index {*}$point]
    incr index
  }
  close $out
}

# Macro boxes with their halo, in um.
proc macro_keepouts {halo_x halo_y} {
  set block [ord::get_db_block]
  set dbu [$block getDefUnits]
  set boxes {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      set box [$inst getBBox]
      lappend boxes [list [expr {double([$box xMin]) / $dbu - $halo_x}] [expr {double([$box yMin]) / $dbu - $halo_y}] \
        [expr {double([$box xMax]) / $dbu + $halo_x}] [expr {double([$box yMax]) / $dbu + $halo_y}]]
    }
  }
  return $boxes
}

# PARTITION GRID
# One group in the middle of each cell of a columns x rows grid over the core. A point inside a macro's halo moves
# sideways to the nearer side of it, which for the SRAM pair is the channel between them or the logic beside them.
proc spare_grid_points {columns rows halo_x halo_y} {
  set block [ord::get_db_block]
  set dbu [$block getDefUnits]
  set core [$block getCoreArea]
  set x0 [expr {double([$core xMin]) / $dbu}]
  set y0 [expr {double([$core yMin]) / $dbu}]
  set step_x [expr {double([$core dx]) / $dbu / $columns}]
  set step_y [expr {double([$core dy]) / $dbu / $rows}]
  set keepouts [macro_keepouts $halo_x $halo_y]
  set points {}
  for {set row 0} {$row < $rows} {incr row} {
    for {set column 0} {$column < $columns} {incr column} {
      set x [expr {$x0 + ($column + 0.5) * $step_x}]
      set y [expr {$y0 + ($row + 0.5) * $step_y}]
      foreach box $keepouts {
        lassign $box x1 y1 x2 y2
        if {$x > $x1 && $x < $x2 && $y > $y1 && $y < $y2} {
          set x [expr {$x - $x1 < $x2 - $x ? $x1 - 2.5 : $x2 + 2.5}]
        }
      }
      lappend points [list $x $y]
    }
  }
  return $points
}

# TOP COVER
# The top's registers lie along its strips, so groups go where they are: grid points, most uncovered registers
# first, until every register has a group within reach (Manhattan distance between centres). A point must leave
# the group room on rows, clear of the partitions and of the keep-out box.
proc spare_cover_points {reach grid halo keepout} {
  set block [ord::get_db_block]
  set dbu [$block getDefUnits]
  set registers {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[string match spare_* [$inst getName]] || ![regexp {^(DFF|SDF|DHL|DLL)} [$master getName]]} {
      continue
    }
    set box [$inst getBBox]
    lappend registers [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}] \
      [$inst getName]]
  }
  if {[llength $registers] == 0} {
    error "no registers to cover with spares"
  }
  set rows {}
  foreach row [$block getRows] {
    set box [$row getBBox]
    lappend rows [list [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}] \
      [expr {double([$box xMax]) / $dbu}] [expr {double([$box yMax]) / $dbu}]]
  }
  set blocked [concat [macro_keepouts $halo $halo] [list $keepout]]
  set die [$block getDieArea]
  set candidates {}
  for {set x $grid} {$x < [$die xMax] / double($dbu)} {set x [expr {$x + $grid}]} {
    for {set y $grid} {$y < [$die yMax] / double($dbu)} {set y [expr {$y + $grid}]} {
      set on_rows 0
      foreach row $rows {
        lassign $row x1 y1 x2 y2
        if {$x - 3.0 >= $x1 && $x + 3.0 <= $x2 && $y1 < $y + 0.27 && $y2 > $y - 0.27} {
          incr on_rows
        }
      }
      set clear 1
      foreach box $blocked {
        lassign $box x1 y1 x2 y2
        if {$x + 3.0 > $x1 && $x - 3.0 < $x2 && $y + 1.0 > $y1 && $y - 1.0 < $y2} {
          set clear 0
        }
      }
      if {$on_rows >= 2 && $clear} {
        lappend candidates [list $x $y]
      }
    }
  }
  set covers {}
  foreach candidate $candidates {
    lassign $candidate x y
    set covered {}
    set index 0
    foreach register $registers {
      if {abs([lindex $register 0] - $x) + abs([lindex $register 1] - $y) <= $reach} {
        lappend covered $index
      }
      incr index
    }
    if {[llength $covered]} {
      dict set covers $candidate $covered
    }
  }
  set open [dict create]
  for {set index 0} {$index < [llength $registers]} {incr index} {
    dict set open $index 1
  }
  set points {}
  while {[dict size $open] > 0} {
    set best ""
    set best_count 0
    dict for {candidate covered} $covers {
      set count 0
      foreach index $covered {
        if {[dict exists $open $index]} {
          incr count
        }
      }
      if {$count > $best_count} {
        set best $candidate
        set best_count $count
      }
    }
    if {$best eq ""} {
      # A register with no point within reach, such as one between two partitions, gets the nearest point.
      set index [lindex [dict keys $open] 0]
      lassign [lindex $registers $index] register_x register_y name
      set nearest ""
      foreach candidate $candidates {
        set distance [expr {abs([lindex $candidate 0] - $register_x) + abs([lindex $candidate 1] - $register_y)}]
        if {$nearest eq "" || $distance < $nearest_distance} {
          set nearest $candidate
          set nearest_distance $distance
        }
      }
      puts [format "spare point %.2f um from register %s, beyond the reach" $nearest_distance $name]
      lappend points $nearest
      foreach other [dict keys $open] {
        lassign [lindex $registers $other] other_x other_y
        if {abs([lindex $nearest 0] - $other_x) + abs([lindex $nearest 1] - $other_y) <= $nearest_distance} {
          dict unset open $other
        }
      }
      dict unset open $index
      continue
    }
    lappend points $best
    foreach index [dict get $covers $best] {
      dict unset open $index
    }
    dict unset covers $best
  }
  return $points
}
