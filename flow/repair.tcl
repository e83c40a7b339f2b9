# Procedures of the clock tree, routing and timing stages

# Repair settings of the tool layer
set hold_repair_options {}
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
