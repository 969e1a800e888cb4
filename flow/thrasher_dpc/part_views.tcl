source flow/common/setup.tcl
source flow/thrasher_dpc/settings.tcl

# The partition's abstract and slow timing view, from its latest layout. The view is written in a session with the
# slow corner alone and from constraints without the port driver, which would otherwise count into every arc.
set ::env(PORT_DRIVER) ""
set sdc_file $part_sdc
load_stage $part_odb
estimate_parasitics -placement

file mkdir [file dirname $part_lef] [file dirname $part_lib]
write_timing_model -library_name ${part_master}_SS -cell_name $part_master $part_lib

# ABSTRACT
# Every layer that the partition uses is blocked over its whole area, since its routing is still to come. On M6 the
# blockage leaves the supply pins free, 0.1 um round each, where the top's via stacks land.
write_abstract_lef -bloat_occupied_layers $part_lef.full

set block [ord::get_db_block]
set dbu [$block getDefUnits]
set width [expr {[[$block getDieArea] dx] / double($dbu)}]
set height [expr {[[$block getDieArea] dy] / double($dbu)}]
set margin 0.1
set pins {}
foreach net {VDD VSS} {
  foreach bpin [[$block findBTerm $net] getBPins] {
    foreach box [$bpin getBoxes] {
      if {[[$box getTechLayer] getName] eq "M6"} {
        lappend pins [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {expr {$value / double($dbu)}}]
      }
    }
  }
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

set source [open $part_lef.full]
set text [read $source]
close $source
proc lef_number {value} {
  regsub {\.?0+$} [format %.3f $value] "" text
  return $text
}
set full_m6 "    LAYER M6 ;\n     RECT  0 0 [lef_number $width] [lef_number $height] ;\n"
if {[string first $full_m6 $text] < 0} {
  error "the abstract has no blockage over the whole of M6 to cut back"
}
set abstract [open $part_lef w]
puts -nonewline $abstract [string map [list $full_m6 "    LAYER M6 ;\n$obstruction"] $text]
close $abstract
file delete $part_lef.full
