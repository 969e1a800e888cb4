# DESIGN
set design thrasher_dpc
set netlist [flow_path FLOW_NETLIST build/synth/thrasher_dpc/thrasher_dpc.v]
set sdc_file [flow_path FLOW_SDC sdc/thrasher_dpc.sdc]
set results [flow_path FLOW_RESULTS build/thrasher_dpc]
set reports $results/reports

# CONSTRAINTS
# Scan enable and the BIST select register lose their case analysis once the constraints are read, so that the
# shift paths and the bist mode's paths are repaired along with the functional ones. Only their hold is timed:
# both are static in every mode, and scan enable's input delay on apb_clk would otherwise count as a crossing into
# every core_clk register.
set case_free_ports {scan_en}
set case_free_registers {u_bist_ctrl.bist_mode$*}

# PARTITION VIEWS
# The hand-off views of dpc_part, written from its routed layout: the abstract, and one timing view a corner.
set part_master dpc_part
set part_lef [flow_path FLOW_PART_LEF build/dpc_part/views/dpc_part.lef]
set part_lib [flow_path FLOW_PART_LIB build/dpc_part/views/dpc_part_SS.lib]
set part_fast_lib [flow_path FLOW_PART_FAST_LIB build/dpc_part/views/dpc_part_FF.lib]
set part_count 8

# FLOORPLAN
# Partition origins sit on a 1.728 um grid in x and 2.16 um in y, where the rows (0.27), the sites (0.054) and the
# tracks of M2 to M5 all repeat, so the partitions' own pins land on the top's tracks.
set grid_x 1.728
set grid_y 2.16
set channel_min 4.0                ;# between partitions, um; at most 10
set channel_max 10.0
# The west strip holds most of the top's cells and its densest cut, about 840 wires, the east strip little more than the
# response buses. The strip's width is set by those wires rather than its cells: at 17.28 um the west strip became the
# die's most crowded area at global route (run 34), at 19.008 um the east strip's pins stay the most crowded (run 33).
set west_strip_min 18.0            ;# fill, invalidate, rollback and credit logic
set east_strip_min 15.0            ;# poll and response logic
set south_strip_min 20.0           ;# APB, reset pipeline, scan ports
set north_band_min 52.0            ;# the 50 um keep-out and a margin above the column
set core_margin 1.08
set row_halo 1.08                  ;# rows kept this far from the column
set keepout_size 50.0              ;# fuse bank at the northeast corner
set keepout_layers {M1 M2 M3 M4 M5 M6 M7}

# TAPS
# One tap master at both levels, the partition's (flow/dpc_part/settings.tcl): the two masters draw the same
# n-well, tap and rails and differ only in the threshold implant, and with one master the top's database names
# the master of the taps inside the hardened copies too (the top's lvs wells item, runs/README.rst).
set tap_master TAPCELL_ASAP7_75t_R
set tap_distance 25

# PINS
# Each side's ports form one block centred on the merge point, two tracks apart, alternating between two layers.
set pins_west {fill_credit* fill0_* fill1_* inv_* rb_*}
set pins_east {poll0_* poll1_* rsp0_* rsp1_*}
set pins_south {apb_p* apb_rst_n apb_clk core_clk core_rst_n scan_en scan_in* scan_out*}
set pin_step 0.096
set west_pin_step 0.192             ;# spreads the fill lanes' pin registers and their hold cells over 111 um (run 17)
set pin_length 0.6

# POWER GRID
set rail_width 0.018
set m5_strap_width 0.12            ;# strips only: the partitions' obstructions keep it off them
set m5_strap_pitch 2.7              ;# each net; at 5.4 the rails between straps carried the band's drop (run 16)
set m8_strap_width 0.96            ;# under 1 um: wider M8 needs 1 um beside it, more than the pins' gaps leave
set m8_clearance 0.3               ;# from an M8 strap to the nearest partition M6 pin
set m9_strap_width 1.6
set m9_strap_pitch 10.0            ;# each net; VSS on the 5 um lines, VDD on the 10 um lines
set stack_cut_pitch 0.114
set strip_stack_rows 4             ;# M6 landing pads stay under the deck's 0.64 um
set part_stack_cut_pitch {0.34 0.08}
set part_stack_columns 2           ;# M7 landing pads stay under the deck's 0.64 um
set m8_bridge_max 10.0             ;# um, longest gap closed between the grids' M8 straps
set local_straps_on 1              ;# VSS straps in the strips by the channels
set local_strap_space 1.05         ;# um, least space beside a local M8 strap

# BUMPS
set bump_pitch 50.0
set bump_pad 16.0
set bump_origin(VDD) {10.0 12.5}
set bump_origin(VSS) {15.0 37.5}   ;# a column of each net over the west strip (run 15)
set bump_point_step 2.0            ;# feed points along the strap under a pad

# ROUTING
set signal_layers M2-M7
set clock_layers M4-M7

# SCAN
set scan_enable scan_en
set scan_chains {core_clk 32 apb_clk 33}
set scan_step 2.0                  ;# along the path round the die, um

# PLACEMENT
set place_density 0.55             ;# 0.35 in run 13, which spread the strips' densest band

# SPARES
# Groups over the top's own registers: each register within spare_reach of one at global placement, which leaves
# 1 um of the plan's 15 um for legalization and repair (Spare cells in the plan).
set spare_reach 14.0
set spare_grid 2.16
set spare_halo 1.08                ;# off the partitions' edges

# CLOCK TREE
set clock_wire_layer M5            ;# estimates of clock wires before routing
set clock_buffers {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
set clock_max_skew 30              ;# ps, among the top's own registers
set part_clock_offset_max 40       ;# ps, partition registers from the mean of the top's
# Sign-off read the scan input paths up to the partitions 24 ps worse than the flow: its extraction gave the
# repeated wire 17 ps more, and its mean clock arrival, which the port delays count from, lay 27 ps later.
set setup_margin 25                ;# ps, kept in hand by repairs after the tree
set hold_margin 10                 ;# ps, at the tree on estimated wires
# On extracted wires the flow's hold equalled the sign-off's (9.2 against 9.1 ps in run 30), and flat timing read 4 ps
# less than the top alone, so 5 ps covers flat timing; the ECO mends what the flat check still finds.
set routed_hold_margin 5           ;# ps
# Hold repair may use the kit's delay cells, barred elsewhere with the other fractional drives. Buffers on the
# input ports' hold paths drew a third of the virus power in the west strip's densest band; delay cells draw an
# eighth of that (runs 15 and 16).
set hold_cells {HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L}

# DELAY CELL PRUNING
# The zero delays that stand in for removed cells keep the cells' own output slews, so at a few ends they read hold
# higher than the rerouted wires give. The guard covers those near the margin, and ends that still miss are retried.
set prune_hold_guard 2             ;# ps, above routed_hold_margin where a delay cell is taken out
set prune_attempts 4
set prune_port_buffer BUFx2_ASAP7_75t_L  ;# for a delay cell next to a port

# ECO
set eco_hold_pins flow/thrasher_dpc/eco_hold_pins.txt
set eco_hold_cell HB2xp67_ASAP7_75t_L

# CLOCK NETS ON THE SIGN-OFF'S EXTRACTION
# The router's extraction reads long clock wires lighter than the sign-off's, by up to 16 ps of skew on one branch at FF
# (run 54), so from pruning on the clock nets' parasitics come from flow/common/extract_spef.tcl on the routed layout,
# read over the router's own after every extraction. Pruning and the ECOs leave the clock nets as routed; a stage that
# changes one must extract its own layout again, and the annotation check below stops it otherwise.
set clock_spef [flow_path FLOW_CLOCK_SPEF ""]

# ROUTING AND FILL
set top_routing_layer M7
set global_route_adjustments {}    ;# layer and share of its capacity held back from the global router
set filler_cells {FILLER_ASAP7_75t_* FILLERxp5_ASAP7_75t_*}

# STAGE DATABASES
proc load_top_stage {odb} {
  global flow_threads part_lib
  set_thread_count $flow_threads
  read_kit_libs
  read_liberty $part_lib
  read_db $odb
  read_constraints
  free_static_registers
  set_flow_dont_use
}

# The slow corner for setup and hold, the fast one for hold, each with the partition's view of that corner.
proc load_top_stage_corners {odb} {
  global flow_threads part_lib part_fast_lib
  set_thread_count $flow_threads
  define_corners slow fast
  read_kit_libs SS slow
  read_liberty -corner slow $part_lib
  read_kit_libs FF fast
  read_liberty -corner fast $part_fast_lib
  read_db $odb
  read_constraints
  free_static_registers
  set_flow_dont_use
  propagate_built_clocks
}

proc extract_top_for_timing {rules} {
  global clock_spef
  extract_for_timing $rules
  if {$clock_spef eq "" || ![file exists $clock_spef]} {
    error "FLOW_CLOCK_SPEF must name the clock nets' SPEF, not '$clock_spef'"
  }
  with_output_to_variable before {report_parasitic_annotation}
  read_spef $clock_spef
  with_output_to_variable after {report_parasitic_annotation}
  if {![regexp {Found (\d+) unannotated} $before -> before_count]
      || ![regexp {Found (\d+) unannotated drivers.*Found (\d+) partially} $after -> after_count partial]} {
    error "report_parasitic_annotation gave no counts"
  }
  if {$after_count > $before_count || $partial > 0} {
    error "$clock_spef does not match this layout's clock nets: [expr {$after_count - $before_count}] more drivers\
      without parasitics, $partial partly annotated"
  }
}

proc free_static_registers {} {
  set registers [get_cells $::case_free_registers]
  unset_case_analysis [get_pins -of_objects $registers -filter "direction == output"]
  set_false_path -setup -from $registers
}

# CLOCK BALANCE
# A partition's registers are clocked at its pin's arrival plus its own insertion delay, which its timing view gives
# as min and max clock tree paths. Returns the middle of the two, in ps, for a pin slew in ps.
proc part_insertion_delay {lib_file slew} {
  set source [open $lib_file]
  set lines [split [read $source] "\n"]
  close $source
  set delays {}
  foreach kind {min_clock_tree_path max_clock_tree_path} {
    set at [lsearch -regexp $lines "timing_type : $kind;"]
    set rise [lsearch -start $at -regexp $lines {cell_rise\(\w+\)}]
    if {$at < 0 || $rise < 0} {
      error "$lib_file has no $kind"
    }
    regexp {cell_rise\((\w+)\)} [lindex $lines $rise] -> template
    regexp {values\("([^"]+)"} [lindex $lines [expr {$rise + 1}]] -> values
    set header [lsearch -regexp $lines "lu_table_template\\($template\\)"]
    set index_line [lsearch -start $header -regexp $lines {index_1\(}]
    regexp {index_1\("([^"]+)"} [lindex $lines $index_line] -> index
    set slews [split $index ,]
    set values [split $values ,]
    set delay [lindex $values end]
    for {set i 1} {$i < [llength $slews]} {incr i} {
      set low [lindex $slews [expr {$i - 1}]]
      set high [lindex $slews $i]
      if {$slew <= $high} {
        set share [expr {max(0.0, ($slew - $low) / ($high - $low))}]
        set delay [expr {[lindex $values [expr {$i - 1}]] + $share * ([lindex $values $i] - [lindex $values [expr {$i - 1}]])}]
        break
      }
    }
    lappend delays $delay
  }
  return [expr {([lindex $delays 0] + [lindex $delays 1]) / 2.0}]
}

# Per corner and partition: the pin's arrival, the registers inside and their offset from the mean arrival at the
# top's own registers, in ps. Returns the largest offset.
proc report_part_clock_balance {report} {
  global part_master part_lib part_fast_lib
  set libs [dict create slow $part_lib fast $part_fast_lib]
  set out [open $report w]
  puts $out [format "%-6s %-10s %8s %8s %8s %8s %8s" corner partition pin_ps slew_ps inside_ps top_ps offset_ps]
  set worst 0.0
  foreach scene [sta::scenes] {
    set corner [$scene name]
    set top_mean [mean_clock_arrival core_clk $corner]
    foreach inst [lsort -dictionary [lmap cell [get_cells -filter "ref_name == $part_master" *] {get_full_name $cell}]] {
      set pin [get_pins $inst/core_clk]
      with_output_to_variable text [list report_arrival -scene $corner -digits 3 $pin]
      if {![regexp {\(core_clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
        error "no rising arrival of core_clk at $inst/core_clk: $text"
      }
      set arrival [expr {($early + $late) / 2.0}]
      set slew [get_property $pin slew_max]
      set inside [expr {$arrival + [part_insertion_delay [dict get $libs $corner] $slew]}]
      set offset [expr {$inside - $top_mean}]
      set worst [expr {max($worst, abs($offset))}]
      puts $out [format "%-6s %-10s %8.1f %8.1f %8.1f %8.1f %8.1f" $corner $inst $arrival $slew $inside $top_mean $offset]
    }
  }
  close $out
  return $worst
}
