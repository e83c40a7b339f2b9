# Timing of the routed level in one mode, on extracted parasitics, at every corner of the session

set ::clock_tree_built 1
source flow/setup.tcl
source flow/repair.tcl
set report $::env(REPORT)
file delete $report

if {[info exists upper_layer_rc]} {
    foreach {layer resistance} $upper_layer_rc {
        set_layer_rc -layer $layer -resistance $resistance
    }
}

# The timer sees the extraction only once it is read back as SPEF, as in sign-off.
set spef [file rootname $report].spef
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $spef
read_spef $spef

report_corner_slack "$::env(LEVEL) routed, extracted" $report
with_output_to_variable paths {
    foreach each $corners {
        report_checks -path_delay max -scenes $each -group_path_count 3 -format full_clock_expanded \
            -fields {slew cap fanout}
        report_checks -path_delay min -scenes $each -group_path_count 3 -format full_clock_expanded
    }
    # Shift times scan enable as an input, through its tree to every SE pin of the scan flops
    # and clock gates.
    if {$::env(SIGNOFF_MODE) eq "shift"} {
        foreach each $corners {
            report_checks -from [get_ports $scan_enable_port] -path_delay max -scenes $each -fields {slew fanout}
            report_checks -from [get_ports $scan_enable_port] -path_delay min -scenes $each
        }
    }
    report_clock_skew
    report_clock_latency
    report_check_types -max_slew -max_capacitance -max_fanout -violators
}
set file [open $report a]
puts $file $paths
close $file
