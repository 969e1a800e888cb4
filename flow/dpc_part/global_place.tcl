source flow/common/setup.tcl
source flow/dpc_part/settings.tcl

load_stage $results/3_scan_stitch.odb
set_routing_layers -signal $signal_layers

global_placement -timing_driven -density $place_density

save_stage 4_global_place
