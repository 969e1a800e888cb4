# SPEED GRADES
# One RTL is built and signed off at two core_clk periods. DPC_GRADE (an environment or Tcl variable; default 900m)
# picks the grade. The period is for func and bist; shift and apb_clk stay at 10 ns in both. sram_mw is the
# specification's power of one register file for the power and IR checks.
#
# The partition's ports are each one end of a register-to-register path through a strip of the top, with the period
# less the 35 ps setup uncertainty to share. part_share is the partition's own part of it, by port group; the top
# keeps the rest as the delay at the partition's pin. The 900m shares are release 1.4's. The 1g shares split 965 ps by
# each level's use on release 1.4's layouts timed at 1 GHz (plan, Speed grade at 1 GHz, Partition port budgets).
set grade_table {
    900m {
        core_period 1111.0
        sram_mw 1.5
        part_share {west_inputs 200 west_outputs 200 rb_data 300 east_inputs 200 rb_req 150 response 300 south 200}
    }
    1g {
        core_period 1000.0
        sram_mw 1.67
        part_share {west_inputs 190 west_outputs 225 rb_data 245 east_inputs 185 rb_req 250 response 195 south 220}
    }
}

set grade 900m
if {[info exists ::env(DPC_GRADE)] && $::env(DPC_GRADE) ne ""} {
    set grade $::env(DPC_GRADE)
}
if {[info exists ::DPC_GRADE]} {
    set grade $::DPC_GRADE
}
if {![dict exists $grade_table $grade]} {
    error "DPC_GRADE must be one of [dict keys $grade_table], not $grade"
}
set grade_core_period [dict get $grade_table $grade core_period]
set grade_setup_uncertainty 35.0

# tclsh sdc/grades.tcl GRADE KEY prints one figure, for make and the scripts
if {[info exists ::argv0] && [file tail $::argv0] eq "grades.tcl" && [llength $::argv] == 2} {
    lassign $::argv grade key
    if {![dict exists $grade_table $grade]} {
        puts stderr "unknown grade $grade"
        exit 1
    }
    switch -- $key {
        period_ns { puts [format %g [expr {[dict get $grade_table $grade core_period] / 1000.0}]] }
        period_ps { puts [format %g [dict get $grade_table $grade core_period]] }
        sram_mw { puts [dict get $grade_table $grade sram_mw] }
        table {
            dict for {group share} [dict get $grade_table $grade part_share] {
                puts "$group $share"
            }
        }
        default {
            puts stderr "unknown key $key"
            exit 1
        }
    }
}
