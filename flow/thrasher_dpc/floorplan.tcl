source flow/common/setup.tcl
source flow/thrasher_dpc/settings.tcl
source flow/common/scan.tcl

set_thread_count $flow_threads
read_kit_lefs
read_lef $part_lef
read_kit_libs
read_liberty $part_lib
read_verilog $netlist
link_design $design
read_constraints
set_flow_dont_use

# Nets get no buffers against crosstalk, which no limit asks for; over the partitions they ran to some 9,200.
skip_crosstalk_repair

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDefUnits]

proc um {value} {
  return [expr {$value / double($::dbu)}]
}

proc snap_up {value grid} {
  return [expr {ceil($value / $grid - 1e-9) * $grid}]
}

# PARTITION COLUMN
set parts [lsort -dictionary [lmap inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $part_master} continue
  $inst getName
}]]
if {[llength $parts] != $part_count} {
  error "expected $part_count partitions, found [llength $parts]: $parts"
}
set part_width [um [[$db findMaster $part_master] getWidth]]
set part_height [um [[$db findMaster $part_master] getHeight]]

set part_pitch [snap_up [expr {$part_height + $channel_min}] $grid_y]
set channel [expr {$part_pitch - $part_height}]
if {$channel > $channel_max} {
  error "channel of $channel um is wider than $channel_max um"
}
set part_x [snap_up $west_strip_min $grid_x]
set south_strip [snap_up $south_strip_min $grid_y]
set column_top [expr {$south_strip + ($part_count - 1) * $part_pitch + $part_height}]
set die_width [snap_up [expr {$part_x + $part_width + $east_strip_min}] $grid_x]
set die_height [snap_up [expr {$column_top + $north_band_min}] $grid_y]

# DIE AND ROWS
initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin $core_margin [expr {$die_width - $core_margin}] [expr {$die_height - $core_margin}]]
source $platform_dir/openRoad/make_tracks.tcl

foreach name $parts {
  set index [string range $name [string length u_part] end]
  place_macro -macro_name $name -location [list $part_x [expr {$south_strip + $index * $part_pitch}]] -orientation R0 -exact
  [$block findInst $name] setPlacementStatus FIRM
}

# FUSE-BANK KEEP-OUT
set keepout [list [expr {$die_width - $keepout_size}] [expr {$die_height - $keepout_size}] $die_width $die_height]
create_blockage -region $keepout
foreach layer $keepout_layers {
  create_obstruction -region $keepout -layer $layer
}

# ROW CUTS
# Rows stay in the strips and the north band: none under the column, in the channels or in the keep-out.
proc cut_rows_around {box} {
  lassign [lmap value $box {expr {round($value * $::dbu)}}] x1 y1 x2 y2
  foreach row [$::block getRows] {
    set bounds [$row getBBox]
    if {[$bounds yMax] <= $y1 || [$bounds yMin] >= $y2 || [$bounds xMax] <= $x1 || [$bounds xMin] >= $x2} {
      continue
    }
    set site [$row getSite]
    set site_width [$site getWidth]
    set name [$row getName]
    set orient [$row getOrient]
    set row_x [$bounds xMin]
    set row_y [$bounds yMin]
    set row_end [$bounds xMax]
    odb::dbRow_destroy $row
    set west_sites [expr {($x1 - $row_x) / $site_width}]
    if {$west_sites > 0} {
      odb::dbRow_create $::block ${name}_west $site $row_x $row_y $orient HORIZONTAL $west_sites $site_width
    }
    set east_x [expr {$row_x + int(ceil(double($x2 - $row_x) / $site_width)) * $site_width}]
    set east_sites [expr {($row_end - $east_x) / $site_width}]
    if {$east_sites > 0} {
      odb::dbRow_create $::block ${name}_east $site $east_x $row_y $orient HORIZONTAL $east_sites $site_width
    }
  }
}

cut_rows_around [list [expr {$part_x - $row_halo}] [expr {$south_strip - $row_halo}] \
  [expr {$part_x + $part_width + $row_halo}] [expr {$column_top + $row_halo}]]
cut_rows_around $keepout

tapcell -distance $tap_distance -tapcell_master $tap_master -endcap_master $tap_master

# PINS
proc ports_of {patterns} {
  set names {}
  foreach pattern $patterns {
    lappend names {*}[lsort -dictionary [lmap port [get_ports $pattern] {get_full_name $port}]]
  }
  return $names
}

proc on_track {value offset pitch} {
  return [expr {$offset + round(($value - $offset) / $pitch) * $pitch}]
}

# West and east pins alternate between M4 and M6, south pins between M5 and M7, each on its layer's tracks.
proc place_side {side names centre step} {
  global pin_length die_width
  set start [expr {$centre - ([llength $names] - 1) * $step / 2.0}]
  set index 0
  foreach name $names {
    set along [expr {$start + $index * $step}]
    set upper [expr {$index % 2}]
    if {$side in {west east}} {
      set layer [expr {$upper ? "M6" : "M4"}]
      set along [expr {$upper ? [on_track $along 0.016 0.064] : [on_track $along 0.012 0.048]}]
      set width [expr {$upper ? 0.032 : 0.024}]
      set x [expr {$side eq "west" ? $pin_length / 2 : $die_width - $pin_length / 2}]
      place_pin -pin_name $name -layer $layer -location [list $x $along] -pin_size [list $pin_length $width]
    } else {
      set layer [expr {$upper ? "M7" : "M5"}]
      set along [expr {$upper ? [on_track $along 0.016 0.064] : [on_track $along 0.012 0.048]}]
      set width [expr {$upper ? 0.032 : 0.024}]
      place_pin -pin_name $name -layer $layer -location [list $along [expr {$pin_length / 2}]] -pin_size [list $width $pin_length]
    }
    incr index
  }
}

# The rollback chains and the fill lanes meet at mid-height, between partitions 3 and 4.
set merge_height [expr {$south_strip + ($part_count / 2) * $part_pitch - $channel / 2.0}]
place_side west [ports_of $pins_west] $merge_height $west_pin_step
place_side east [ports_of $pins_east] $merge_height $pin_step
place_side south [ports_of $pins_south] [expr {$part_x + $part_width / 2.0}] $pin_step

set unplaced [lmap bterm [$block getBTerms] {
  if {[$bterm getFirstPinPlacementStatus] ne "NONE"} continue
  $bterm getName
}]
if {[llength $unplaced]} {
  error "ports without a side: $unplaced"
}

# SCAN FLOPS
swap_scan_flops SDFHx1_ASAP7_75t_L $scan_enable INVx1_ASAP7_75t_L

# The partitions' chains reach the ports scan_in and scan_out [4k+c] straight, as the netlist wires them.
foreach name $parts {
  set part [string range $name [string length u_part] end]
  foreach chain {0 1 2 3} {
    set top_chain [expr {4 * $part + $chain}]
    foreach direction {scan_in scan_out} {
      set pin_net [[[$block findInst $name] findITerm "$direction\[$chain\]"] getNet]
      set port_net [[$block findBTerm "$direction\[$top_chain\]"] getNet]
      if {$pin_net eq "NULL" || $pin_net ne $port_net} {
        error "$name $direction\[$chain\] does not reach port $direction\[$top_chain\]"
      }
    }
  }
}

# RECORD
file mkdir $reports
set record [open $reports/floorplan.txt w]
puts $record [format "die_um %.3f %.3f" $die_width $die_height]
puts $record [format "partition_um %.3f %.3f" $part_width $part_height]
puts $record [format "partition_pitch_um %.3f" $part_pitch]
puts $record [format "channel_um %.3f" $channel]
puts $record [format "strips_um west %.3f east %.3f south %.3f north %.3f" $part_x \
  [expr {$die_width - $part_x - $part_width}] $south_strip [expr {$die_height - $column_top}]]
puts $record [format "keepout_um %.3f %.3f %.3f %.3f" {*}$keepout]
puts $record [format "merge_height_um %.3f" $merge_height]
foreach name $parts {
  set box [[$block findInst $name] getBBox]
  puts $record [format "%s %.3f %.3f R0" $name [um [$box xMin]] [um [$box yMin]]]
}
close $record

save_stage 1_floorplan
