source flow/common/setup.tcl
source flow/dpc_part/settings.tcl

load_stage $results/3_scan_stitch.odb
set_routing_layers -signal $signal_layers

# ROLLBACK READ SIDE
# The multiplexer's cells have no RTL names, so they are found by walking back from rb_data[137:0] to the registers
# that launch into it. Anything but the FIFO's storage and read pointers among those means the walk left the
# multiplexer, so the stage stops.
if {[llength $rb_read_region]} {
  set block [ord::get_db_block]
  set dbu [$block getDefUnits]
  set to_visit {}
  foreach bterm [$block getBTerms] {
    if {[regexp {^rb_data\[([0-9]+)\]$} [$bterm getName] -> bit] && $bit < 138} {
      lappend to_visit [$bterm getNet]
    }
  }
  set visited [dict create]
  set read_cells [dict create]
  set launchers [dict create]
  while {[llength $to_visit]} {
    set net [lindex $to_visit end]
    set to_visit [lrange $to_visit 0 end-1]
    if {[dict exists $visited [$net getName]]} continue
    dict set visited [$net getName] 1
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} continue
      set inst [$iterm getInst]
      if {[[$inst getMaster] isSequential]} {
        dict set launchers [$inst getName] $inst
        continue
      }
      dict set read_cells [$inst getName] $inst
      foreach input [$inst getITerms] {
        if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
          lappend to_visit [$input getNet]
        }
      }
    }
  }
  set pointers 0
  foreach name [dict keys $launchers] {
    if {![regexp {^u_rb_fifo\.(mem_data|mem_seq|read_ptr)} $name -> kind]} {
      error "rb_data\[137:0\] is launched by $name, outside the rollback FIFO"
    }
    if {$kind eq "read_ptr"} {
      incr pointers
    }
  }
  if {[dict size $read_cells] == 0 || $pointers != 2} {
    error "rollback read multiplexer not found: [dict size $read_cells] cells, $pointers read pointers"
  }
  foreach inst [$block getInsts] {
    if {[regexp {^u_rb_fifo\.(read_ptr|count)} [$inst getName]]} {
      dict set read_cells [$inst getName] $inst
    }
  }

  set region [odb::dbRegion_create $block rb_read]
  $region setRegionType EXCLUSIVE
  lassign [lmap value $rb_read_region {expr {round($value * $dbu)}}] x0 y0 x1 y1
  odb::dbBox_create $region $x0 $y0 $x1 $y1
  set group [odb::dbGroup_create $region rb_read]
  set area 0.0
  foreach inst [dict values $read_cells] {
    $group addInst $inst
    set master [$inst getMaster]
    set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  }
  puts [format "rb_read: %d cells, %.1f um2, %.1f%% of the region" [dict size $read_cells] $area \
    [expr {100.0 * $area * $dbu * $dbu / (($x1 - $x0) * ($y1 - $y0))}]]
}

global_placement -timing_driven -density $place_density

save_stage 4_global_place
