# Setup slack by path group, and the worst endpoints with their depth and delays, on one stage's
# database at one corner with the tree's clocks

# The port budgets count from the tree's mean arrival, which the constraints take when they are
# read with the tree built.
set ::clock_tree_built 1
source flow/setup.tcl
set_propagated_clock [all_clocks]
if {[info exists ::env(PATH_GROUP_SPEF)]} {
    read_spef $::env(PATH_GROUP_SPEF)
} else {
    estimate_parasitics -placement
}

# Groups, first match wins: name, pattern of the start point, pattern of the end point. A pattern
# is matched against the pin name, or "port" for a port of the level.
if {$::env(LEVEL) eq "cpr_partition"} {
    set groups {
        {clock_gate_enable *                         *u_icg/ENA}
        {memory_read       *u_macro/*                *}
        {memory_write      *                         *u_macro/*}
        {partition_input   port                      *}
        {partition_output  *                         port}
        {tracker_loop      u_fine_tracker.*          u_fine_tracker.*}
        {coarse            u_coarse_derotator.*      *}
        {final_corrector   u_final_corrector.*       *}
        {other             *                         *}
    }
} else {
    set groups {
        {clock_gate_enable *                         *u_icg/ENA}
        {crossing          *u_control.*             *u_control.*}
        {memory_read       *u_macro/*                *}
        {memory_write      *                         *u_macro/*}
        {top_input         port                      *}
        {top_output        *                         port}
        {partition_pins    u_partition*              *}
        {to_partition      *                         u_partition*}
        {estimator         *u_joint_estimator.*      *}
        {to_estimator      *                         *u_joint_estimator.*}
        {broadcast         *u_phase_broadcast.*      *}
        {to_broadcast      *                         *u_phase_broadcast.*}
        {other             *                         *}
    }
}

proc point_matches {pin pattern} {
    set name [get_full_name $pin]
    if {$pattern eq "port"} {
        return [expr {[llength [get_ports -quiet $name]] > 0}]
    }
    return [string match $pattern $name]
}

proc path_group {path} {
    set start [get_property $path startpoint]
    set end [get_property $path endpoint]
    foreach group $::groups {
        lassign $group name from to
        if {[point_matches $start $from] && [point_matches $end $to]} {
            return $name
        }
    }
    return unmatched
}

# Depth, cell and wire delay of a path: each step into an output pin is a cell arc, each step into
# an input pin a wire
proc path_delays {path} {
    set depth 0
    set cell 0.0
    set wire 0.0
    set last ""
    foreach point [get_property $path points] {
        set pin [get_property $point pin]
        set arrival [get_property $point arrival]
        if {$last ne ""} {
            set step [expr {$arrival - $last}]
            if {[llength [get_ports -quiet [get_full_name $pin]]] == 0 && [get_property $pin direction] eq "output"} {
                incr depth
                set cell [expr {$cell + $step}]
            } else {
                set wire [expr {$wire + $step}]
            }
        }
        set last $arrival
    }
    return [list $depth $cell $wire]
}

set paths [find_timing_paths -path_delay max -group_path_count 1000000 -endpoint_path_count 1 \
    -unique_paths_to_endpoint -sort_by_slack]
set count [dict create]
set worst [dict create]
set total [dict create]
foreach group $groups {
    set name [lindex $group 0]
    dict set count $name 0
    dict set worst $name ""
    dict set total $name 0.0
}
set rows {}
foreach path $paths {
    set slack [get_property $path slack]
    if {$slack eq "" || $slack > 1e20} {
        continue
    }
    set name [path_group $path]
    dict incr count $name
    if {[dict get $worst $name] eq "" || $slack < [dict get $worst $name]} {
        dict set worst $name $slack
    }
    if {$slack < 0} {
        dict set total $name [expr {[dict get $total $name] + $slack}]
    }
    if {[llength $rows] < 20} {
        lappend rows [list $slack $name [get_full_name [get_property $path startpoint]] \
            [get_full_name [get_property $path endpoint]] {*}[path_delays $path]]
    }
}

set file [open $::env(REPORT) w]
puts $file "# $::env(LEVEL) $::env(STAGE_NAME), mode $::env(SIGNOFF_MODE), corner $corner, propagated clocks"
puts $file [format "%-18s %8s %10s %12s" group endpoints "wns_ps" "tns_ps"]
foreach group $groups {
    set name [lindex $group 0]
    set value [dict get $worst $name]
    puts $file [format "%-18s %8d %10s %12.1f" $name [dict get $count $name] \
        [expr {$value eq "" ? "-" : [format %.1f $value]}] [dict get $total $name]]
}
puts $file ""
puts $file [format "%8s %-18s %5s %8s %8s  %s" slack_ps group depth cell_ps wire_ps "start -> end"]
foreach row $rows {
    lassign $row slack name start end depth cell wire
    puts $file [format "%8.1f %-18s %5d %8.1f %8.1f  %s -> %s" $slack $name $depth $cell $wire $start $end]
}
close $file
puts "path_groups: done, [llength $paths] endpoints"
