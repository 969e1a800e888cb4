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
set core_period [expr {$mode eq "shift" ? 10000.0 : $grade_core_period}]
set apb_period 10000.0
create_clock -name core_clk -period $core_period [get_ports core_clk]
create_clock -name apb_clk -period $apb_period [get_ports apb_clk]
set_clock_uncertainty -setup 35 [get_clocks {core_clk apb_clk}]
set_clock_uncertainty -hold 8 [get_clocks {core_clk apb_clk}]

# DERATES
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# A register file read flat from a partition has a typical view only, so at every corner its delays get 10% either way and
# its setup and hold checks grow by 10% (an early derate above 1 lengthens a hold check).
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

# The BIST select register drives bist_mode of every partition and holds the top's fill, invalidate and poll logic in its BIST
# state. The kit's flip-flops put out QN, so the value on an inverting output pin is the complement of the select.
set bist_select [get_cells {u_bist_ctrl.bist_mode$*}]
if {$mode in {func bist}} {
    set select [expr {$mode eq "bist" ? 1 : 0}]
    foreach pin [get_pins -of_objects $bist_select -filter "direction == output"] {
        # BIST select is held at 1 in bist and at 0 in func, for the whole mode.
        set_case_analysis [expr {[string match */QN [get_full_name $pin]] ? 1 - $select : $select}] $pin
    }
}

# CROSSINGS
# core_clk and apb_clk are asynchronous. Request, acknowledge and both resets cross through two-flop synchronizers, and the
# address, write data, read data and error are held by their sending side while the handshake runs. Each crossing is bounded
# to 1000 ps, no more than one core_clk period at either grade (1111 ps at 900 MHz, exactly one period at 1 GHz). The far side
# loads a held word only on the synchronized request or acknowledge, at least one core_clk period after the word changed, so
# the word has settled by then. Hold has no meaning between unrelated edges, so it is cut while the bound stays.
set crossing 1000
if {$crossing > $grade_core_period} {
    error "the crossing bound of $crossing ps exceeds the core_clk period of grade $grade"
}

# request, address, write data and apb reset into core_clk
set_max_delay $crossing -ignore_clock_latency -from [get_clocks apb_clk] -to [get_clocks core_clk]
# the same crossings without hold
set_false_path -hold -from [get_clocks apb_clk] -to [get_clocks core_clk]

# acknowledge, read data, error and core reset into apb_clk
set_max_delay $crossing -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks apb_clk]
# the same crossings without hold
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks apb_clk]

# PORT DRIVERS AND LOADS
# PORT_DRIVER= (empty) leaves the inputs undriven, for writing timing views.
set driver BUFx4_ASAP7_75t_L
if {[info exists ::env(PORT_DRIVER)]} {
    set driver $::env(PORT_DRIVER)
}
if {$driver ne ""} {
    set_driving_cell -lib_cell $driver -pin Y [all_inputs]
}
set_load 5 [all_outputs]

# PORT BUDGETS
# In shift every port but APB gets 40% of the period. The scan ports get 40% of their clock's period in every mode.
source /opt/signoff/sdc.tcl
set core [at_mean_arrival core_clk]
set apb [at_mean_arrival apb_clk]
set shift_outside [expr {0.40 * $core_period}]

# core_clk: scheduler side (west), fill, invalidate, rollback, credits, and the core reset
set west [expr {$mode eq "shift" ? $shift_outside : 445}]
set west_inputs [get_ports {fill0_valid fill0_port* fill0_tag* fill0_data* fill1_valid fill1_port* fill1_tag* fill1_data*
    inv_valid inv_flow* inv_queue* inv_prio* rb_credit core_rst_n}]
set west_outputs [get_ports {fill0_ready fill1_ready fill_credit* inv_ready rb_valid rb_data*}]
set_input_delay {*}$core -max $west $west_inputs
set_input_delay {*}$core -min 0 $west_inputs
set_output_delay {*}$core -max $west $west_outputs
set_output_delay {*}$core -min 0 $west_outputs

# core_clk: mesh stop side (east), poll and response
set east [expr {$mode eq "shift" ? $shift_outside : 555}]
set east_inputs [get_ports {poll0_valid poll0_port* poll1_valid poll1_port*}]
set east_outputs [get_ports {poll0_ready poll1_ready rsp0_valid rsp0_empty rsp0_data* rsp1_valid rsp1_empty rsp1_data*}]
set_input_delay {*}$core -max $east $east_inputs
set_input_delay {*}$core -min 0 $east_inputs
set_output_delay {*}$core -max $east $east_outputs
set_output_delay {*}$core -min 0 $east_outputs

# apb_clk: APB, south
set apb_inputs [get_ports {apb_rst_n apb_psel apb_penable apb_pwrite apb_paddr* apb_pwdata*}]
set apb_outputs [get_ports {apb_prdata* apb_pready apb_pslverr}]
set_input_delay {*}$apb -max 4500 $apb_inputs
set_input_delay {*}$apb -min 0 $apb_inputs
set_output_delay {*}$apb -max 4500 $apb_outputs
set_output_delay {*}$apb -min 0 $apb_outputs

# scan, south: chains 0 to 32 shift on core_clk, chain 33 on apb_clk
set core_scan [expr {0.40 * $core_period}]
set apb_scan [expr {0.40 * $apb_period}]
set core_scan_names {}
for {set chain 0} {$chain < 33} {incr chain} {
    lappend core_scan_names "scan_in\[$chain\]" "scan_out\[$chain\]"
}
set core_scan_inputs [get_ports [lsearch -all -inline $core_scan_names scan_in*]]
set core_scan_outputs [get_ports [lsearch -all -inline $core_scan_names scan_out*]]
set apb_scan_inputs [get_ports {scan_in[33]}]
set apb_scan_outputs [get_ports {scan_out[33]}]
set_input_delay {*}$core -max $core_scan [concat [get_ports scan_en] $core_scan_inputs]
set_input_delay {*}$core -min 0 [concat [get_ports scan_en] $core_scan_inputs]
set_output_delay {*}$core -max $core_scan $core_scan_outputs
set_output_delay {*}$core -min 0 $core_scan_outputs
set_input_delay {*}$apb -max $apb_scan $apb_scan_inputs
set_input_delay {*}$apb -min 0 $apb_scan_inputs
set_output_delay {*}$apb -max $apb_scan $apb_scan_outputs
set_output_delay {*}$apb -min 0 $apb_scan_outputs

# Scan enable also reaches the apb_clk flops of chain 33.
set_input_delay {*}$apb -max $apb_scan -add_delay [get_ports scan_en]
set_input_delay {*}$apb -min 0 -add_delay [get_ports scan_en]
