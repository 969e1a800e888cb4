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
foreach layer $hidden {
  lappend options -display_option [list Layers/$layer false]
}
save_image -resolution 0.1 {*}$options $image
