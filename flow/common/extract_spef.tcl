proc required_path {name} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "$name is not set"
  }
  if {![file readable $::env($name)] || [file size $::env($name)] == 0} {
    error "$name: $::env($name) is missing or empty"
  }
  return $::env($name)
}

set platform_dir $::env(PLATFORM_DIR)
set layout [required_path EXTRACT_DEF]
set out $::env(EXTRACT_SPEF)

# LAYOUT
foreach lef $::env(EXTRACT_LEFS) {
  read_lef $lef
}
read_def $layout

# VIA RESISTANCE
# The kit's LEF gives every cut layer zero resistance, and the extraction takes a via's resistance from its cut layer, so
# each cut gets the kit's value from setRC.tcl (kohm there, ohm here). Cut layers that the file does not name keep zero.
set channel [open $platform_dir/setRC.tcl]
set cuts 0
foreach line [split [read $channel] \n] {
  if {[regexp {^\s*set_layer_rc\s+-via\s+(\S+)\s+-resistance\s+(\S+)} $line -> cut kohm]} {
    set layer [[ord::get_db_tech] findLayer $cut]
    if {$layer eq "NULL"} {
      error "setRC.tcl names cut layer $cut, which the technology LEF lacks"
    }
    $layer setResistance [expr {$kohm * 1000.0}]
    incr cuts
  }
}
close $channel
if {$cuts == 0} {
  error "$platform_dir/setRC.tcl gives no via resistance"
}

# EXTRACTION
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $out
puts "EXTRACTION DONE $out"
