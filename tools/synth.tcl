# Arguments: TOP OUT_DIR SDC SOURCES..; libraries, barred cells, black boxes and threads come from tools/tools.mk.
lassign $argv top out sdc
set sources [lrange $argv 3 end]
file mkdir $out

set_thread_count $::env(SYNTH_THREADS)

# LIBRARIES
# The first file sets the units (ps, fF); macro views come last.
foreach lib $::env(SYNTH_CELL_LIBS) {
    read_liberty $lib
}
set_dont_use $::env(SYNTH_DONT_USE)
foreach lib $::env(SYNTH_MACRO_LIBS) {
    read_liberty $lib
}

# SOURCES
set options {}
foreach box $::env(SYNTH_BLACKBOXES) {
    lappend options -blackbox $box
}
read_rtl -top $top {*}$options $sources
set_reset_inputs $::env(SYNTH_RESETS)

# SETTINGS
# Registers keep their names and polarity, and none is joined or dropped for being constant, so that the register-by-register
# checks against the RTL can pair every flip-flop. Instantiated clock gates stay as placed.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity -no_loops

# CONSTRAINTS
# Port budgets count from the registers' mean clock arrival, as sign-off measures them, so the estimate gets no clock tree
# in front of the ports.
set_layout_estimate -figures {latency 0}
read_sdc -read_dir /opt/signoff $sdc

# Synthesis aims 5% beyond the layout's late derate, to leave room for what placement and scan insertion lose.
set_timing_derate -late -cell_delay 1.10

# SYNTHESIS
synthesize -effort high -stages $out/stages

# The reports time at the sign-off derate.
set_timing_derate -late -cell_delay 1.05

# RESULTS
report_results > $out/results.txt
report_self_check > $out/self_check.txt
report_cell_usage -flat > $out/cells.txt
report_design_area > $out/area.txt
report_estimate -path_count 4 > $out/estimate.txt
report_checks -path_count 20 -format end > $out/endpoints.txt
report_checks -path_count 5 -digits 1 > $out/paths.txt
report_check_types > $out/design_rules.txt
write_register_record -flat $out/registers.tsv
write_netlist -flat $out/$top.v
