set mode func
if {[info exists ::env(SIGNOFF_MODE)]} {
    set mode $::env(SIGNOFF_MODE)
}
if {[info exists ::SIGNOFF_MODE]} {
    set mode $::SIGNOFF_MODE
}
if {$mode ni {func shift bist}} {
    error "SIGNOFF_MODE must be func, shift or bist, not $mode"
}

source [file join [file dirname [file normalize [info script]]] grades.tcl]

# CLOCKS
set period [expr {$mode eq "shift" ? 10000.0 : $grade_core_period}]
create_clock -name core_clk -period $period [get_ports core_clk]
set_clock_uncertainty -setup 35 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]

# DERATES
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# The register file has a typical view only, so at every corner its delays get 10% either way and its setup and hold checks
# grow by 10% (an early derate above 1 lengthens a hold check).
set register_file [get_lib_cells -quiet */fakeregfile_*]
if {[llength $register_file]} {
    set_timing_derate -early -cell_delay 0.90 $register_file
    set_timing_derate -late -cell_delay 1.10 $register_file
    set_timing_derate -early -cell_check 1.10 $register_file
    set_timing_derate -late -cell_check 1.10 $register_file
}

# MODES
# Scan enable is 0 outside shift. SCAN_ENABLE_FREE=1 leaves it free in func, for layout runs that must repair hold on the
# shift paths too.
set scan_free [expr {[info exists ::env(SCAN_ENABLE_FREE)] && $::env(SCAN_ENABLE_FREE) eq "1"}]
if {$mode eq "shift"} {
    # Shift holds scan enable at 1, so every scan flop takes its scan input.
    set_case_analysis 1 [get_ports scan_en]
} elseif {!$scan_free} {
    # Functional capture and BIST run with scan enable at 0.
    set_case_analysis 0 [get_ports scan_en]
}

if {$mode eq "func"} {
    # BIST select is static and 0 in functional operation, so the SRAM pins take the fill and read paths.
    set_case_analysis 0 [get_ports bist_mode]
} elseif {$mode eq "bist"} {
    # BIST select is held at 1 for the whole march, so the SRAM pins take the BIST engine's paths.
    set_case_analysis 1 [get_ports bist_mode]
}

# PORT DRIVERS AND LOADS
# PORT_DRIVER= (empty) leaves the inputs undriven, for writing the block's timing views.
set driver BUFx4_ASAP7_75t_L
if {[info exists ::env(PORT_DRIVER)]} {
    set driver $::env(PORT_DRIVER)
}
if {$driver ne ""} {
    set_driving_cell -lib_cell $driver -pin Y [all_inputs]
}
set_load 5 [all_outputs]

# PORT BUDGETS
# Each functional port is one end of a register-to-register path through a strip run of the top, with the period less
# the setup uncertainty to share. The delay at the pin is the top's part, and the grade's table gives the partition's own
# (at 900 MHz 200 ps at most ports, 150 ps for rb_req, whose loop through the poll router is the tightest, and 300 ps for
# the response and rb_data, which start at the read-data register by the SRAM and at the rollback FIFO's read
# multiplexer). rb_accept closes the loop through the merge node's order compare back to the FIFO's pointers, so the top
# has the period less both shares between rb_data and rb_accept. In shift every port gets 40% of the period, and the scan
# ports get that share in every mode.
source /opt/signoff/sdc.tcl
set core [at_mean_arrival core_clk]
set scan_share [expr {0.40 * $period}]
set path_time [expr {$period - $grade_setup_uncertainty}]
foreach {group share} [dict get $grade_table $grade part_share] {
    set top_part($group) [expr {$mode eq "shift" ? $scan_share : $path_time - $share}]
}

# west: configuration, fill, invalidate, rollback, credits
set west_inputs [get_ports {cfg_port_en* cfg_wmark* fill_valid fill_port* fill_tag* fill_data* fill_epoch
    inv_valid inv_flow* inv_queue* inv_prio* inv_epoch rb_accept}]
set west_outputs [get_ports {fill_credit* rb_valid rb_done idle}]
set_input_delay {*}$core -max $top_part(west_inputs) $west_inputs
set_input_delay {*}$core -min 0 $west_inputs
set_output_delay {*}$core -max $top_part(west_outputs) $west_outputs
set_output_delay {*}$core -min 0 $west_outputs
set_output_delay {*}$core -max $top_part(rb_data) [get_ports rb_data*]
set_output_delay {*}$core -min 0 [get_ports rb_data*]

# east: poll, rollback request and response
set east_inputs [get_ports {poll_valid poll_port* poll_lane}]
set response_outputs [get_ports {rsp_valid rsp_lane rsp_empty rsp_port* rsp_data*}]
set_input_delay {*}$core -max $top_part(east_inputs) $east_inputs
set_input_delay {*}$core -min 0 $east_inputs
set_output_delay {*}$core -max $top_part(rb_req) [get_ports rb_req]
set_output_delay {*}$core -min 0 [get_ports rb_req]
set_output_delay {*}$core -max $top_part(response) $response_outputs
set_output_delay {*}$core -min 0 $response_outputs

# south: reset and BIST
set south_inputs [get_ports {rst_n bist_mode bist_start}]
set south_outputs [get_ports {bist_done bist_fail}]
set_input_delay {*}$core -max $top_part(south) $south_inputs
set_input_delay {*}$core -min 0 $south_inputs
set_output_delay {*}$core -max $top_part(south) $south_outputs
set_output_delay {*}$core -min 0 $south_outputs

# south: scan
set scan_inputs [get_ports {scan_en scan_in*}]
set scan_outputs [get_ports {scan_out*}]
set_input_delay {*}$core -max $scan_share $scan_inputs
set_input_delay {*}$core -min 0 $scan_inputs
set_output_delay {*}$core -max $scan_share $scan_outputs
set_output_delay {*}$core -min 0 $scan_outputs
