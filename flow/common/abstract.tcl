# BLOCK ABSTRACT
# Every layer that the block uses is blocked over its whole area. On the supply pin layer the blockage leaves the
# supply pins free, margin um round each, where the parent's via stacks land. Signal wires of the block on that
# layer inside the cleared strips would be open to the parent's router, so they stop the abstract.
proc write_block_abstract {lef_file pin_layer margin} {
  set block [ord::get_db_block]
  set dbu [$block getDefUnits]
  set width [expr {[[$block getDieArea] dx] / double($dbu)}]
  set height [expr {[[$block getDieArea] dy] / double($dbu)}]

  write_abstract_lef -bloat_occupied_layers $lef_file.full
  set pins [supply_pin_boxes $pin_layer]

  # Signal wiring inside the cleared strips
  set exposed 0
  set shape [odb::dbShape]
  set shapes [odb::dbWireShapeItr]
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND} || [$net getWire] eq "NULL"} {
      continue
    }
    $shapes begin [$net getWire]
    while {[$shapes next $shape]} {
      if {[$shape isVia] || [[$shape getTechLayer] getName] ne $pin_layer} {
        continue
      }
      foreach pin $pins {
        lassign $pin x1 y1 x2 y2
        if {[$shape yMax] / double($dbu) > $y1 - $margin && [$shape yMin] / double($dbu) < $y2 + $margin
            && [$shape xMax] / double($dbu) > $x1 - $margin && [$shape xMin] / double($dbu) < $x2 + $margin} {
          incr exposed
        }
      }
    }
  }
  if {$exposed > 0} {
    error "$exposed signal wires on $pin_layer lie within $margin um of a supply pin"
  }

  set rects {}
  set free_from 0.0
  foreach pin [lsort -real -index 1 $pins] {
    lassign $pin x1 y1 x2 y2
    set low [expr {$y1 - $margin}]
    set high [expr {$y2 + $margin}]
    if {$low > $free_from} {
      lappend rects [list 0 $free_from $width $low]
    }
    lappend rects [list 0 $low [expr {$x1 - $margin}] $high] [list [expr {$x2 + $margin}] $low $width $high]
    set free_from $high
  }
  lappend rects [list 0 $free_from $width $height]
  set obstruction ""
  foreach rect $rects {
    append obstruction [format "     RECT  %.3f %.3f %.3f %.3f ;\n" {*}$rect]
  }

  set source [open $lef_file.full]
  set text [read $source]
  close $source
  set full "    LAYER $pin_layer ;\n     RECT  0 0 [lef_number $width] [lef_number $height] ;\n"
  if {[string first $full $text] < 0} {
    error "the abstract has no blockage over the whole of $pin_layer to cut back"
  }
  set abstract [open $lef_file w]
  puts -nonewline $abstract [string map [list $full "    LAYER $pin_layer ;\n$obstruction"] $text]
  close $abstract
  file delete $lef_file.full
}

proc lef_number {value} {
  regsub {\.?0+$} [format %.3f $value] "" text
  return $text
}

# The block's supply pins on one layer, as {x1 y1 x2 y2} in um.
proc supply_pin_boxes {pin_layer} {
  set block [ord::get_db_block]
  set dbu [$block getDefUnits]
  set pins {}
  foreach net {VDD VSS} {
    foreach bpin [[$block findBTerm $net] getBPins] {
      foreach box [$bpin getBoxes] {
        if {[[$box getTechLayer] getName] eq $pin_layer} {
          lappend pins [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {expr {$value / double($dbu)}}]
        }
      }
    }
  }
  if {[llength $pins] == 0} {
    error "no supply pin on $pin_layer"
  }
  return $pins
}

# Routing obstructions in a ring round each supply pin, margin um wide, that keep the block's own signal wires out
# of what the abstract leaves open. They stand a little off the pin, where no wire fits, so that they touch no
# supply metal. Returns them, to be removed once routing is done.
proc obstruct_round_supply_pins {pin_layer margin} {
  set block [ord::get_db_block]
  set dbu [$block getDefUnits]
  set layer [[[ord::get_db] getTech] findLayer $pin_layer]
  set gap [expr {[$layer getSpacing] / double($dbu) / 2}]
  set obstructions {}
  foreach pin [supply_pin_boxes $pin_layer] {
    lassign $pin x1 y1 x2 y2
    set rects [list \
      [list [expr {$x1 - $margin}] [expr {$y1 - $margin}] [expr {$x2 + $margin}] [expr {$y1 - $gap}]] \
      [list [expr {$x1 - $margin}] [expr {$y2 + $gap}] [expr {$x2 + $margin}] [expr {$y2 + $margin}]] \
      [list [expr {$x1 - $margin}] [expr {$y1 - $gap}] [expr {$x1 - $gap}] [expr {$y2 + $gap}]] \
      [list [expr {$x2 + $gap}] [expr {$y1 - $gap}] [expr {$x2 + $margin}] [expr {$y2 + $gap}]]]
    foreach rect $rects {
      lassign [lmap value $rect {expr {round($value * $dbu)}}] left bottom right top
      lappend obstructions [odb::dbObstruction_create $block $layer $left $bottom $right $top]
    }
  }
  return $obstructions
}
