# DESIGN
set design thrasher_dpc
set netlist [flow_path FLOW_NETLIST build/synth/thrasher_dpc/thrasher_dpc.v]
set sdc_file [flow_path FLOW_SDC sdc/thrasher_dpc.sdc]
set results [flow_path FLOW_RESULTS build/thrasher_dpc]
set reports $results/reports

# PARTITION VIEWS
# The abstract and slow timing view of dpc_part, as written from the partition's latest layout.
set part_master dpc_part
set part_odb [flow_path FLOW_PART_ODB build/dpc_part/5_place.odb]
set part_sdc [flow_path FLOW_PART_SDC sdc/dpc_part.sdc]
set part_lef [flow_path FLOW_PART_LEF $results/views/dpc_part.lef]
set part_lib [flow_path FLOW_PART_LIB $results/views/dpc_part_SS.lib]
set part_count 8

# FLOORPLAN
# Partition origins sit on a 1.728 um grid in x and 2.16 um in y, where the rows (0.27), the sites (0.054) and the
# tracks of M2 to M5 all repeat, so the partitions' own pins land on the top's tracks.
set grid_x 1.728
set grid_y 2.16
set channel_min 4.0                ;# between partitions, um; at most 10
set channel_max 10.0
# The west strip holds nearly all of the top's cells (the rollback merge alone is some 10,000), the east strip little
# more than the response buses, so the west strip gets the wider share.
set west_strip_min 25.0            ;# fill, invalidate, rollback and credit logic
set east_strip_min 15.0            ;# poll and response logic
set south_strip_min 20.0           ;# APB, reset pipeline, scan ports
set north_band_min 52.0            ;# the 50 um keep-out and a margin above the column
set core_margin 1.08
set row_halo 1.08                  ;# rows kept this far from the column
set keepout_size 50.0              ;# fuse bank at the northeast corner
set keepout_layers {M1 M2 M3 M4 M5 M6 M7}

# TAPS
set tap_master TAPCELL_ASAP7_75t_L
set tap_distance 25

# PINS
# Each side's ports form one block centred on the merge point, two tracks apart, alternating between two layers.
set pins_west {fill_credit* fill0_* fill1_* inv_* rb_*}
set pins_east {poll0_* poll1_* rsp0_* rsp1_*}
set pins_south {apb_p* apb_rst_n apb_clk core_clk core_rst_n scan_en scan_in* scan_out*}
set pin_step 0.096
set pin_length 0.6

# POWER GRID
set rail_width 0.018
set m5_strap_width 0.12            ;# strips only: the partitions' obstructions keep it off them
set m5_strap_pitch 5.4
set m8_strap_width 0.96            ;# under 1 um: wider M8 needs 1 um beside it, more than the pins' gaps leave
set m8_clearance 0.3               ;# from an M8 strap to the nearest partition M6 pin
set m9_strap_width 1.6
set m9_strap_pitch 10.0            ;# each net; VSS on the 5 um lines, VDD on the 10 um lines
set stack_cut_pitch 0.114

# BUMPS
set bump_pitch 50.0
set bump_pad 16.0
set bump_origin(VDD) {10.0 12.5}
set bump_origin(VSS) {35.0 37.5}
set bump_point_step 2.0            ;# feed points along the strap under a pad

# ROUTING
set signal_layers M2-M7
set clock_layers M4-M7

# SCAN
set scan_enable scan_en
set scan_chains {core_clk 32 apb_clk 33}
set scan_step 2.0                  ;# along the path round the die, um

# PLACEMENT
set place_density 0.55

# STAGE DATABASES
proc load_top_stage {odb} {
  global flow_threads part_lib
  set_thread_count $flow_threads
  read_kit_libs
  read_liberty $part_lib
  read_db $odb
  read_constraints
  set_flow_dont_use
}
