# DESIGN
set design dpc_part
set netlist [flow_path FLOW_NETLIST build/synth/dpc_part/dpc_part.v]
set sdc_file [flow_path FLOW_SDC sdc/dpc_part.sdc]
set results [flow_path FLOW_RESULTS build/dpc_part]
set reports $results/reports

# SPEED GRADE
# Settings that differ between the grades are looked up by the grade, so 900m keeps release 1.4's flow.
set flow_grade [flow_path DPC_GRADE 900m]
if {$flow_grade ni {900m 1g}} {
  error "DPC_GRADE must be 900m or 1g, not $flow_grade"
}

# CONSTRAINTS
# Scan enable stays free in the functional constraints, so shift paths are timed and repaired too. BIST select
# is freed after the constraints are read, so that the BIST engine's paths into the SRAMs and the select itself
# are repaired as the bist and shift modes time them.
set ::env(SCAN_ENABLE_FREE) 1
set case_free_ports {bist_mode}

# FLOORPLAN
set core_utilization 53            ;# percent: synthesized cells and both SRAMs over the core
# A grade other than 900m drops in for release 1.4's partition, so it takes the outline and every signal pin from
# release 1.4's committed abstract instead of sizing and placing them from its own netlist.
set drop_in_abstract [dict get {900m {} 1g views/dpc_part/dpc_part.lef} $flow_grade]
set core_aspect 0.5                ;# core height over width
set core_margin 1.08               ;# die edge to core on every side, um
set outline_step_x 0.432           ;# core width on the site, M3 and M5 grid
set outline_step_y 1.08            ;# core height in whole steps of four rows
set sram_master fakeregfile_128x64
set sram_west_orient MY            ;# pins turned east, toward the channel
set sram_east_orient R0            ;# pins on the west edge, toward the channel
set sram_channel 14.904            ;# between the two SRAMs' pin edges, um
set sram_east_shift 0.016          ;# um off the grid, so the east SRAM's pins miss the M5 tracks as the west one's do
set sram_pair_center 0.62          ;# middle of the pair as a share of the core width
set sram_halo_x 2.16
set sram_halo_y 1.08

# TAPS
set tap_master TAPCELL_ASAP7_75t_R
set tap_distance 25                ;# every cell within 30 um of a tap along both wells

# PINS
set pins_west {cfg_port_en* cfg_wmark* fill_* inv_* rb_valid rb_data* rb_done rb_accept idle}
set pins_east {poll_* rb_req rsp_*}
set pins_south {core_clk rst_n bist_* scan_*}
set pin_layer_side M4              ;# west and east edges
set pin_layer_south M5

# POWER GRID
set rail_width 0.018
set m5_strap_width 0.12
set m5_strap_pitch 5.4
set m6_strap_width 0.288
set m6_strap_pitch 5.4
set sram_strap_width 0.12
set sram_strap_pitch 2.16
set supply_pin_layer M6
set supply_pin_clearance 0.1       ;# round each supply pin in the abstract, where the top's via stacks land

# ROUTING
set signal_layers M2-M6
set clock_layers M4-M6             ;# trunks; leaves reach the register pins from M2
set top_routing_layer M6
set global_route_adjustments {}    ;# layer and share of its capacity held back from the global router

# SCAN
set scan_cell SDFHx1_ASAP7_75t_L
set scan_chains {core_clk {0 1 2 3}}   ;# clock port and the chains on its registers
set scan_enable scan_en
set scan_inverter INVx1_ASAP7_75t_L     ;# behind a flop that drove Q
set scan_out_buffer BUFx2_ASAP7_75t_L

# PLACEMENT
set place_density 0.62

# At 1g the rollback FIFO's read side (read pointers, count and the multiplexer in front of rb_data[137:0]) is fenced
# into a strip along the west pins, as {x0 y0 x1 y1} in um, 3.456 um wide for about 70 um2 of cells at 60% fill,
# starting 2.16 um inside the core edge to leave that channel to the port buffers. It spans the core from its foot
# to 35.1 um, the last row below the invalidate pins (35.6 to 38.9 um): a strip up to the highest multiplexed pin
# (39.2 um, run 70) pushed the invalidate registers above it onto a leaf of their own, whose late clock missed hold
# at FF on inv_prio_q[0]. The multiplexed pins above the strip (15 of them) are reached over at most 4.4 um.
# Empty (900m) places the FIFO freely.
set rb_read_region [dict get {900m {} 1g {3.24 1.08 6.696 35.1}} $flow_grade]

# SPARES
# A grid of groups over the core, counted into the outline; about 1.5% of the cells' area (Spare cells in the plan).
set spare_columns 8
set spare_rows 4

# CLOCK TREE
set clock_wire_layer M5            ;# estimates of clock wires before routing
set clock_buffers {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
set clock_max_skew 30              ;# ps
set macro_clock_buffer BUFx12f_ASAP7_75t_L  ;# drives the two 25 fF clock pins of one SRAM
set clock_buffer_spread off        ;# off, halo or all: clock buffers off the rail ends (runs 22, 23; see cts.tcl)
set setup_margin 10                ;# ps, kept in hand by repairs after the tree
set hold_margin 10                 ;# ps, for flat timing at the top, which reads hold a few ps worse

# At 1g the SRAM clock leads the mean of the registers that feed the SRAM's inputs, within these bounds in ps. At FF
# the 87 ps hold need of an SRAM input less its 45 ps natural delay caps the lead at 42 ps, past which it buys no hold
# and only costs setup. At SS the lead is the setup price on every SRAM input, and it may not pass the 105 ps of the
# two hold buffers that it saves. A lead under half of the cap at FF leaves hold buffers in. Empty (900m) keeps the
# SRAMs on the leaf level of the registers around them.
set sram_clock_lead [dict get {900m {} 1g {fast {21 42} slow {21 105}}} $flow_grade]

# FILL
# Plain fillers only: decap cells carry M1 that can break spacing to wires laid before them.
set filler_cells {FILLER_ASAP7_75t_* FILLERxp5_ASAP7_75t_*}   ;# every flavour, to match the taps and cells beside them
