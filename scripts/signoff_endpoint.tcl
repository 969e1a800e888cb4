# Setup and hold of named endpoints on a sign-off run's own layout, extraction and constraints, one mode and corner
# a session. Every input comes from the run's folder (ENDPOINT_RUN) but the partition's and register file's views.
proc need {name} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "$name is not set"
  }
  return $::env($name)
}

set run [need ENDPOINT_RUN]
set mode [need ENDPOINT_MODE]
set corner [need ENDPOINT_CORNER]
set pins [need ENDPOINT_PINS]
set out [need ENDPOINT_REPORT]
set kit [need ENDPOINT_KIT_LIBS]
set extra [need ENDPOINT_EXTRA_LIBS]

foreach file [list $run/layout/final.odb $run/parasitics/$corner.spef $run/timing/$mode/$corner/effective.sdc] {
  if {![file exists $file]} {
    error "$file is missing"
  }
}

# LIBRARIES
# The sign-off reads a corrected copy of the kit's sequential views, which its folder keeps.
foreach flavour {RVT LVT SLVT} {
  foreach pattern [list AO_${flavour}_${corner}_nldm_211120.lib.gz INVBUF_${flavour}_${corner}_nldm_220122.lib.gz \
      OA_${flavour}_${corner}_nldm_211120.lib.gz SEQ_${flavour}_${corner}_nldm_220123.lib \
      SIMPLE_${flavour}_${corner}_nldm_211120.lib.gz] {
    set found [glob -nocomplain $kit/asap7sc7p5t_$pattern]
    if {[llength $found] != 1} {
      error "no single kit view asap7sc7p5t_$pattern in $kit"
    }
    set copy [glob -nocomplain $run/liberty$found]
    read_liberty [expr {[llength $copy] == 1 ? $copy : $found}]
  }
}
foreach lib $extra {
  read_liberty [string map [list %CORNER% $corner] $lib]
}

# DESIGN
# The written constraints are in ns and fF, as the sign-off reads them; the kit's views are in ps.
set_cmd_units -time ns -capacitance fF -resistance kohm
read_db $run/layout/final.odb
read_spef $run/parasitics/$corner.spef
read_sdc $run/timing/$mode/$corner/effective.sdc
set_operating_conditions -analysis_type on_chip_variation

set report [open $out w]
foreach pin $pins {
  set found [get_pins -quiet $pin]
  if {[llength $found] != 1} {
    error "endpoint $pin is not in $run/layout/final.odb"
  }
  foreach {side name} {max setup min hold} {
    set path [lindex [find_timing_paths -path_delay $side -to $found] 0]
    if {$path eq ""} {
      error "no $name path to $pin"
    }
    puts $report [format "%s %s %s %-5s slack %8.1f ps from %s" $mode $corner $pin $name \
      [expr {[get_property $path slack] * 1000.0}] [get_full_name [get_property $path startpoint]]]
  }
}
close $report
report_checks -path_delay min_max -to [get_pins $pins] -format full_clock_expanded -fields {slew capacitance} \
  -digits 4 > $out.paths
