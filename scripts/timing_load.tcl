# Paths come from the environment (scripts/checks.mk and scripts/hold.mk set them).
proc input_file {name} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "$name is not set"
  }
  set path $::env($name)
  if {![file readable $path] || [file size $path] == 0} {
    error "$name: $path is missing or empty"
  }
  return $path
}

# KIT LIBRARIES
# All three threshold flavours at one corner (SS, TT or FF)
proc read_kit_corner {platform_dir corner} {
  foreach flavour {LVT RVT SLVT} {
    foreach group {AO_%s_%s_nldm_211120 INVBUF_%s_%s_nldm_220122 OA_%s_%s_nldm_211120 SIMPLE_%s_%s_nldm_211120} {
      read_liberty $platform_dir/lib/NLDM/asap7sc7p5t_[format $group $flavour $corner].lib.gz
    }
    read_liberty $platform_dir/lib/NLDM/asap7sc7p5t_SEQ_${flavour}_${corner}_nldm_220123.lib
  }
}

# PARASITIC ANNOTATION
# Writes the annotation report and its counts to the summary channel. A driver without parasitics fails the run
# unless its net has no load, as on an adder's unused carry output.
proc check_annotation {report summary} {
  with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
  set channel [open $report w]
  puts $channel $annotation
  close $channel
  if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated]} {
    error "report_parasitic_annotation gave no count of unannotated drivers"
  }
  if {![regexp {Found (\d+) partially unannotated drivers} $annotation -> partial]} {
    error "report_parasitic_annotation gave no count of partially unannotated drivers"
  }
  set loaded {}
  set unloaded 0
  foreach line [split $annotation \n] {
    set name [string trim $line]
    if {$name eq "" || [string match Found* $name]} {
      continue
    }
    set pin [get_pins -quiet $name]
    if {[llength $pin] == 0} {
      set pin [get_ports -quiet $name]
    }
    if {[llength $pin] == 0} {
      error "unannotated driver $name is not a pin or port of the design"
    }
    set net [get_nets -quiet -of_objects $pin]
    set loads {}
    if {[llength $net]} {
      set loads [get_pins -quiet -of_objects $net -filter "direction == input"]
      set loads [concat $loads [get_ports -quiet -of_objects $net -filter "direction == output"]]
    }
    if {[llength $loads]} {
      lappend loaded $name
    } else {
      incr unloaded
    }
  }
  puts $summary "unannotated_drivers [llength $loaded]"
  puts $summary "unannotated_drivers_without_load $unloaded"
  puts $summary "partially_unannotated_drivers $partial"
  if {[llength $loaded] || $partial > 0} {
    error "[llength $loaded] loaded drivers without parasitics and $partial partly annotated, first [lrange $loaded 0 4]"
  }
}
