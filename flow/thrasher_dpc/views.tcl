source flow/common/setup.tcl
source flow/thrasher_dpc/settings.tcl
source flow/common/abstract.tcl

# One view a session, as for the partition: the abstract (LEF), or the timing view of one corner (SS or FF). The
# port driver stays out of the constraints, since the model would count it into every arc.
set view [flow_path FLOW_VIEW SS]
set views [flow_path FLOW_VIEWS $results/views]
file mkdir $views
set ::env(PORT_DRIVER) ""
set ::clock_tree_built 1

if {$view eq "LEF"} {
  read_db [flow_path FLOW_TOP_LAST $results/5_eco.odb]
  set block [ord::get_db_block]
  set dbu [$block getDefUnits]
  set m9 [[ord::get_db_tech] findLayer M9]

  # SUPPLY PINS
  # The top has no supply ports: its bumps land on the M9 straps. Each strap becomes a pin of its net here, in this
  # session only, so that the chip's bump layer can land on any of them.
  foreach {net type} {VDD POWER VSS GROUND} {
    set supply [$block findNet $net]
    if {$supply eq "NULL"} {
      error "the top has no $net net"
    }
    set bterm [$block findBTerm $net]
    if {$bterm eq "NULL"} {
      set bterm [odb::dbBTerm_create $supply $net]
    }
    $bterm setSigType $type
    $bterm setIoType INOUT
    set bpin [odb::dbBPin_create $bterm]
    $bpin setPlacementStatus FIRM
    set straps 0
    foreach swire [$supply getSWires] {
      foreach box [$swire getWires] {
        if {![$box isVia] && [$box getTechLayer] eq $m9} {
          odb::dbBox_create $bpin $m9 [$box xMin] [$box yMin] [$box xMax] [$box yMax]
          incr straps
        }
      }
    }
    if {$straps == 0} {
      error "$net has no M9 strap"
    }
    puts "supply pins: $straps M9 straps of $net"
  }

  # SIGNAL WIRES ON M9
  # Routing stops at M7, so no signal wire may lie on the strap layer, where the abstract opens the blockage.
  set shape [odb::dbShape]
  set shapes [odb::dbWireShapeItr]
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND} || [$net getWire] eq "NULL"} {
      continue
    }
    $shapes begin [$net getWire]
    while {[$shapes next $shape]} {
      if {![$shape isVia] && [$shape getTechLayer] eq $m9} {
        error "signal net [$net getName] has a wire on M9"
      }
    }
  }

  # BLOCKAGE ROUND THE STRAPS
  # The abstract blocks every layer in use over the whole die. On M9 the blockage is cut back to columns between
  # the straps and caps above and below them.
  write_abstract_lef -bloat_occupied_layers $views/$design.lef.full
  set width [expr {[[$block getDieArea] dx] / double($dbu)}]
  set height [expr {[[$block getDieArea] dy] / double($dbu)}]
  set margin 0.1                   ;# um clear round each strap, as round the partition's M6 pins
  set rects {}
  set free_from 0.0
  foreach pin [lsort -real -index 0 [supply_pin_boxes M9]] {
    lassign $pin x1 y1 x2 y2
    set low [expr {$x1 - $margin}]
    set high [expr {$x2 + $margin}]
    if {$low < $free_from} {
      error [format "M9 straps overlap at x %.3f um" $x1]
    }
    if {$low > $free_from} {
      lappend rects [list $free_from 0 $low $height]
    }
    lappend rects [list $low 0 $high [expr {$y1 - $margin}]] [list $low [expr {$y2 + $margin}] $high $height]
    set free_from $high
  }
  lappend rects [list $free_from 0 $width $height]
  set obstruction ""
  foreach rect $rects {
    append obstruction [format "     RECT  %.3f %.3f %.3f %.3f ;\n" {*}$rect]
  }

  set source [open $views/$design.lef.full]
  set text [read $source]
  close $source
  set full "    LAYER M9 ;\n     RECT  0 0 [lef_number $width] [lef_number $height] ;\n"
  if {[string first $full $text] < 0} {
    error "the abstract has no blockage over the whole of M9 to cut back"
  }
  set text [string map [list $full "    LAYER M9 ;\n$obstruction"] $text]

  # SUPPLY PINS IN THE ABSTRACT
  foreach net {VDD VSS} {
    if {![regexp "PIN $net\\s+DIRECTION INOUT ;\\s+USE (POWER|GROUND) ;\\s+PORT\\s+LAYER M9 ;" $text]} {
      error "the abstract has no M9 pin of $net"
    }
  }
  set abstract [open $views/$design.lef w]
  puts -nonewline $abstract $text
  close $abstract
  file delete $views/$design.lef.full
} elseif {$view in {SS FF}} {
  set part_view [expr {$view eq "FF" ? $part_fast_lib : $part_lib}]
  set_thread_count $flow_threads
  read_kit_libs $view
  read_liberty $part_view
  read_db [flow_path FLOW_TOP_LAST $results/5_eco.odb]
  read_constraints
  free_static_registers
  set_flow_dont_use
  propagate_built_clocks

  # The view states scan enable's setup as well, which the chip times in shift.
  unset_path_exceptions -setup -from [get_ports $case_free_ports]
  extract_top_for_timing $platform_dir/rcx_patterns.rules
  write_timing_model -library_name ${design}_$view -cell_name $design $views/${design}_$view.lib
} else {
  error "FLOW_VIEW must be LEF, SS or FF, not $view"
}
