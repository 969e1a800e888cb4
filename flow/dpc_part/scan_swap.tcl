source flow/common/setup.tcl
source flow/dpc_part/settings.tcl
source flow/common/scan.tcl

load_stage $results/1_floorplan.odb

swap_scan_flops $scan_cell $scan_enable $scan_inverter
global_connect

save_stage 2_scan_swap
