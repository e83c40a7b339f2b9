# Procedures of the clock tree, routing and timing stages

# Repair settings of the tool layer
set hold_repair_options {}
set setup_sizing_options {}
set setup_fallback_options {}
if {[info exists ::env(PNR_REPAIR_SETTINGS)]} {
    source $::env(PNR_REPAIR_SETTINGS)
}

# Setup and hold slack of every corner in the session, printed and added to a report file
proc report_corner_slack {title {report ""}} {
    set corners [expr {[info exists ::corners] ? $::corners : [list $::corner]}]
    set lines [list "$title, mode $::env(SIGNOFF_MODE)"]
    foreach each $corners {
        lappend lines [format "%-3s setup wns %8.1f ps  tns %10.1f ps   hold wns %8.1f ps  tns %10.1f ps" $each \
            [worst_slack -max -corner $each] [total_negative_slack -max -corner $each] \
            [worst_slack -min -corner $each] [total_negative_slack -min -corner $each]]
    }
    puts [join $lines \n]
    if {$report ne ""} {
        file mkdir [file dirname $report]
        set file [open $report a]
        puts $file [join $lines \n]
        close $file
    }
}

# Repair may use the ECO cell list, which adds the hold delay cells to the placement list.
proc allow_eco_cells {} {
    set freed {}
    foreach cell $::tech_dont_use_place {
        if {[lsearch -exact $::tech_dont_use_eco $cell] < 0} {
            lappend freed $cell
        }
    }
    unset_dont_use [get_lib_cells -quiet $freed]
}

# Hold repair of the ends that miss the margin
proc repair_hold {} {
    repair_timing -hold -hold_margin $::hold_margin {*}$::hold_repair_options
}

# Setup repair. Where the level's settings ask for it, sizing and pin swaps go first, and the
# full repair, which also buffers, runs only if an end is still under the margin.
proc repair_setup {} {
    if {[info exists ::setup_sizing_first] && $::setup_sizing_first && [llength $::setup_sizing_options] > 0} {
        repair_timing -setup -setup_margin $::setup_margin {*}$::setup_sizing_options
        set slack [worst_slack -max]
        puts [format "setup after sizing: wns %.1f ps" $slack]
        if {$slack >= $::setup_margin} {
            return
        }
        if {[llength $::setup_fallback_options] > 0} {
            repair_timing -setup -setup_margin $::setup_margin {*}$::setup_fallback_options
            set slack [worst_slack -max]
            puts [format "setup after the few-cell repair: wns %.1f ps" $slack]
            if {$slack >= $::setup_margin} {
                return
            }
        }
    }
    repair_timing -setup -setup_margin $::setup_margin
}
