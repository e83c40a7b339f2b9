# Timing of the placed level in one mode and corner

source flow/setup.tcl
estimate_parasitics -placement

set report $::env(REPORT)
file mkdir [file dirname $report]
set mode $::env(SIGNOFF_MODE)

# Worst and total negative slack of each clock
proc clock_slacks {clock} {
    set worst ""
    set total 0.0
    foreach path [find_timing_paths -path_delay max -path_group $clock -group_path_count 100000 \
            -endpoint_path_count 1 -unique_paths_to_endpoint] {
        set slack [get_property $path slack]
        if {$worst eq "" || $slack < $worst} {
            set worst $slack
        }
        if {$slack < 0} {
            set total [expr {$total + $slack}]
        }
    }
    return [list $worst $total]
}

with_output_to_variable summary {
    puts "$::env(LEVEL) placed, mode $mode, corner $corner, ideal clocks"
    report_wns
    report_tns
    foreach clock [get_clocks *] {
        set name [get_name $clock]
        lassign [clock_slacks $name] worst total
        puts [format "clock %-12s wns %9.1f ps  tns %10.1f ps" $name $worst $total]
    }
}
with_output_to_variable paths {
    report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -fields {slew cap fanout}
    report_checks -path_delay min -group_path_count 2
    report_checks -unconstrained -group_path_count 1
}

set file [open $report w]
puts $file $summary
puts $file $paths
close $file
puts $summary
