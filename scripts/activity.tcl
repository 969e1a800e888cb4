# Sets the switching activity of every register and register file output, and of every input port, from a table of RTL
# signals (signal, toggles, duty) written from the simulator's SAIF. Combinational logic gets its activity by propagation.
# A register's instance name is its RTL name with a suffix after '$', and an inverting output gets the complement duty.
# prefix is the RTL path of the netlist's top within the table. Returns {matched missed_pins register_files}.
proc rtl_name {name} {
  set name [string map {\\ {} / .} $name]
  set cut [string first "\$" $name]
  if {$cut >= 0} {
    set name [string range $name 0 $cut-1]
  }
  return $name
}

proc annotate_activity {activity_file prefix} {
  set cycles 0
  set channel [open $activity_file]
  while {[gets $channel line] >= 0} {
    if {[string match "#*" $line]} {
      regexp {cycles ([\d.]+)} $line -> cycles
      continue
    }
    lassign [split $line \t] signal toggles duty
    set activity($signal) [list $toggles $duty]
  }
  close $channel
  if {$cycles <= 0} {
    error "$activity_file gives no cycle count"
  }
  set clock core_clk

  set macros {}
  foreach cell [get_cells -hierarchical *] {
    if {[string match fakeregfile_* [get_property $cell ref_name]] && [get_property $cell liberty_cell] ne ""} {
      lappend macros $cell
    }
  }
  set matched 0
  set missed {}
  foreach cell [concat $macros [all_registers -cells -edge_triggered]] {
    set cell_name [get_full_name $cell]
    # Spare flops have no RTL signal and never clock, so they stay out of the match count.
    if {[regexp {(^|/)spare_[^/]*$} $cell_name]} {
      continue
    }
    set is_macro [expr {[lsearch -exact $macros $cell] >= 0}]
    foreach pin [get_pins -of_objects $cell -filter "direction == output"] {
      if {[sta::is_clock $pin]} {
        continue
      }
      set port [string map {\\ {}} [get_property $pin lib_pin_name]]
      set signal $prefix[rtl_name $cell_name]
      set inverted 0
      if {$is_macro} {
        append signal .$port
      } else {
        set inverted [string match QN* $port]
      }
      if {![info exists activity($signal)]} {
        lappend missed "$cell_name/$port"
        continue
      }
      lassign $activity($signal) toggles duty
      if {$inverted} {
        set duty [expr {1.0 - $duty}]
      }
      set_power_activity -pins $pin -activity [expr {$toggles / $cycles}] -duty $duty -clock $clock
      incr matched
    }
  }
  set clock_ports {}
  foreach defined [all_clocks] {
    foreach source [get_property $defined sources] {
      lappend clock_ports [get_full_name $source]
    }
  }
  foreach port [all_inputs] {
    set name $prefix[string map {\\ {}} [get_full_name $port]]
    if {[get_full_name $port] in $clock_ports || ![info exists activity($name)]} {
      continue
    }
    lassign $activity($name) toggles duty
    set_power_activity -input_ports $port -activity [expr {$toggles / $cycles}] -duty $duty -clock $clock
  }
  return [list $matched $missed $macros $cycles]
}
