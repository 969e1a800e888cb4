source flow/common/setup.tcl
source flow/dpc_part/settings.tcl
source flow/common/spares.tcl

set_thread_count $flow_threads
read_kit_lefs
read_kit_libs
read_verilog $netlist
link_design $design
read_constraints

set block [ord::get_db_block]
set dbu [$block getDefUnits]

# OUTLINE
set cell_area 0.0
set sram_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set sram_area [expr {$sram_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
set spare_area [expr {$spare_columns * $spare_rows * [spare_group_area]}]
set cell_area [expr {$cell_area + $spare_area}]
set core_area [expr {($cell_area + $sram_area) * 100.0 / $core_utilization}]
set core_height [expr {round(sqrt($core_area * $core_aspect) / $outline_step_y) * $outline_step_y}]
set core_width [expr {round($core_area / $core_height / $outline_step_x) * $outline_step_x}]
set die_width [expr {$core_width + 2 * $core_margin}]
set die_height [expr {$core_height + 2 * $core_margin}]

# DROP-IN OUTLINE
set drop_in_pins {}
if {$drop_in_abstract ne ""} {
  set channel [open $drop_in_abstract]
  set abstract [read $channel]
  close $channel
  if {![regexp {\n\s*SIZE\s+([0-9.]+)\s+BY\s+([0-9.]+)\s*;} $abstract -> die_width die_height]} {
    error "$drop_in_abstract has no SIZE"
  }
  set core_width [expr {$die_width - 2 * $core_margin}]
  set core_height [expr {$die_height - 2 * $core_margin}]
  set name ""
  foreach line [split $abstract \n] {
    set words [regexp -all -inline {[^\s;]+} $line]
    switch -- [lindex $words 0] {
      PIN {
        set name [lindex $words 1]
        set layer ""
        set rects {}
        set supply 0
      }
      USE {
        set supply [expr {[lindex $words 1] in {POWER GROUND}}]
      }
      LAYER {
        set layer [lindex $words 1]
      }
      RECT - POLYGON {
        lappend rects [list $layer {*}[lrange $words 1 end]]
      }
      END {
        if {$name ne "" && [lindex $words 1] eq $name} {
          if {!$supply} {
            if {[llength $rects] != 1 || [llength [lindex $rects 0]] != 5} {
              error "pin $name of $drop_in_abstract is not one rectangle on one layer"
            }
            dict set drop_in_pins $name [lindex $rects 0]
          }
          set name ""
        }
      }
    }
  }
  puts [format "drop-in outline %.3f x %.3f um and %d signal pins from %s" $die_width $die_height \
    [dict size $drop_in_pins] $drop_in_abstract]
}
puts [format "outline: cells %.1f um2 with %.1f um2 of spares, SRAMs %.1f um2, core %.3f x %.3f um, utilization %.1f%%" \
  $cell_area $spare_area $sram_area $core_width $core_height \
  [expr {100.0 * ($cell_area + $sram_area) / ($core_width * $core_height)}]]

initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin $core_margin [expr {$core_margin + $core_width}] [expr {$core_margin + $core_height}]]
source $platform_dir/openRoad/make_tracks.tcl

# SRAMS
# The pair sits east of the middle: the tag array and order lists west of it are the bulk of the
# logic, and only the poll path lies east. Both are centred in height and kept on the 0.432 x 2.16 um
# grid, which holds their M4 pins on M4 tracks and their edges on the site grid.
# The east SRAM is then shifted by sram_east_shift. Unmirrored on the grid, its pins lie right under M5
# tracks, so the router drops a via onto each pin, and the via's M4 pad and area patch reach into the
# spacing of the macro's wide M4 supply straps, which start 0.024 um behind the pins. Shifted, its pins
# stand 0.016 um off the tracks, as the mirrored west SRAM's do, and M4 stays on the channel side.
set srams {}
foreach name [lsort [lmap inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $sram_master} continue
  $inst getName
}]] {
  lappend srams [$block findInst $name]
}
if {[llength $srams] != 2} {
  error "expected two $sram_master instances, found [llength $srams]"
}
set sram_width [expr {double([[[lindex $srams 0] getMaster] getWidth]) / $dbu}]
set sram_height [expr {double([[[lindex $srams 0] getMaster] getHeight]) / $dbu}]

proc snap {value step} {
  return [expr {round($value / $step) * $step}]
}
set pair_middle [expr {$core_margin + $sram_pair_center * $core_width}]
set sram_y [snap [expr {$core_margin + ($core_height - $sram_height) / 2}] 2.16]
set west_x [snap [expr {$pair_middle - $sram_channel / 2 - $sram_width}] 0.432]
set east_x [expr {[snap [expr {$pair_middle + $sram_channel / 2}] 0.432] + $sram_east_shift}]

place_macro -macro_name [[lindex $srams 0] getName] -location [list $west_x $sram_y] -orientation $sram_west_orient -exact
place_macro -macro_name [[lindex $srams 1] getName] -location [list $east_x $sram_y] -orientation $sram_east_orient -exact
foreach inst $srams {
  $inst setPlacementStatus FIRM
  puts [format "sram %s at %.3f %.3f %s" [$inst getName] \
    [expr {double([lindex [$inst getLocation] 0]) / $dbu}] \
    [expr {double([lindex [$inst getLocation] 1]) / $dbu}] [$inst getOrient]]
}

# TAPS
tapcell -tapcell_master $tap_master -endcap_master $tap_master -distance $tap_distance \
  -halo_width_x $sram_halo_x -halo_width_y $sram_halo_y

# PINS
# Scheduler interfaces face west, the mesh stop east, reset, clock, test and BIST south.
set side_ports {}
foreach {side patterns} [list left $pins_west right $pins_east bottom $pins_south] {
  set ports [get_ports $patterns]
  set_io_pin_constraint -pin_names $ports -region $side:*
  foreach port $ports {
    dict lappend side_ports [get_full_name $port] $side
  }
}
foreach port [get_ports *] {
  set name [get_full_name $port]
  if {![dict exists $side_ports $name] || [llength [dict get $side_ports $name]] != 1} {
    error "port $name needs exactly one side"
  }
}
if {$drop_in_abstract eq ""} {
  place_pins -hor_layers $pin_layer_side -ver_layers $pin_layer_south
} else {
  foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {![dict exists $drop_in_pins $name]} {
      error "port $name has no pin in $drop_in_abstract"
    }
    lassign [dict get $drop_in_pins $name] layer_name x0 y0 x1 y1
    set layer [[ord::get_db_tech] findLayer $layer_name]
    if {$layer eq "NULL"} {
      error "pin $name of $drop_in_abstract is on an unknown layer $layer_name"
    }
    set pin [odb::dbBPin_create $bterm]
    odb::dbBox_create $pin $layer {*}[lmap value [list $x0 $y0 $x1 $y1] {expr {round($value * $dbu)}}]
    $pin setPlacementStatus PLACED
    dict unset drop_in_pins $name
  }
  if {[dict size $drop_in_pins] > 0} {
    error "pins of $drop_in_abstract that the netlist lacks: [dict keys $drop_in_pins]"
  }
}

# POWER GRID
source flow/dpc_part/power_grid.tcl

save_stage 1_floorplan
