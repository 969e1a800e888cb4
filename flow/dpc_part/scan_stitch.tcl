source flow/common/setup.tcl
source flow/dpc_part/settings.tcl
source flow/common/scan.tcl

load_stage $results/2_scan_swap.odb

# FIRST PLACEMENT
# Only the register positions are wanted here, to order the chains; the next stage places again.
global_placement -density $place_density

# STITCH
file mkdir $reports
stitch_scan_chains $scan_cell $scan_chains $scan_out_buffer $reports/scan_chains.txt
global_connect

save_stage 3_scan_stitch
write_verilog $results/3_scan_stitch.v
