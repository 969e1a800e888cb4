source flow/common/setup.tcl
source flow/dpc_part/settings.tcl

set def_file [flow_path FLOW_PICTURE_DEF $results/5_place.def]
set image [flow_path FLOW_PICTURE $results/dpc_part_placed.png]

read_kit_lefs
read_def $def_file

# Placed: rails, straps and cells; signal wiring and the other layers would hide the cells.
# Routed: the upper routing layers and straps over the cells, without the rails and the lowest wiring.
set hidden {M1 M2 M3 M7 M8 M9 V1 V2 V3 V4 V5 V6 V7 V8}
if {[flow_path FLOW_PICTURE_LAYERS placed] eq "routed"} {
  set hidden {M1 M2 M7 M8 M9 V1 V2 V6 V7 V8}
}
set options {}
# Cells: the final database as placed, its signal and clock wiring hidden.
if {[flow_path FLOW_PICTURE_LAYERS placed] eq "cells"} {
  lappend options -display_option {Nets/Signal false} -display_option {Nets/Clock false}
}
foreach layer $hidden {
  lappend options -display_option [list Layers/$layer false]
}
save_image -resolution [flow_path FLOW_PICTURE_RESOLUTION 0.1] {*}$options $image
