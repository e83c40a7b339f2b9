# Slack of every cell and the clock trees of one routed level, at one corner and mode, or a trial
# of cell swaps that keeps only those whose paths still meet the margin

source build/tech/tech.tcl
set_thread_count $::env(THREADS)

set level $::env(LEVEL)
set corner [string tolower $::env(CORNER)]

# Libraries, design and parasitics
foreach lib [concat [set ::tech_libs_$corner] $::tech_macro_libs $::env(BLOCK_LIBS)] {
    read_liberty $lib
}
read_lef $::tech_lef
foreach lef [concat $::tech_cell_lefs $::tech_macro_lefs $::env(BLOCK_LEFS)] {
    read_lef $lef
}
read_verilog $::env(NETLIST)
link_design $level
read_spef $::env(SPEF)

# The port budgets take their reference register from the propagated tree, as in sign-off, so the
# parasitics are read first and the helper is told that the tree exists.
set ::clock_tree_built 1
set ::env(SIGNOFF_MODE) $::env(MODE)
foreach sdc $::env(SDC) {
    read_sdc $sdc
}
foreach clock [all_clocks] {
    if {![get_property $clock is_virtual]} {
        set_propagated_clock $clock
    }
}

set out [open $::env(REPORT) w]
proc emit {args} {
    puts $::out [join $args \t]
}
set scene [sta::cmd_scene]
proc worst {side} {
    sta::time_sta_ui [sta::worst_slack_cmd $side]
}

# Trial of swaps: all at once, then every swapped cell on or beside a path under the margin goes
# back, since a smaller input also speeds up its driver. The same for cells beside a slew violation.
proc revert_near {pin} {
    set names [list [get_full_name [$pin instance]]]
    set net [get_nets -quiet -of_objects $pin]
    if {$net ne ""} {
        foreach other [get_pins -quiet -of_objects $net] {
            lappend names [get_full_name [$other instance]]
        }
    }
    set reverted 0
    foreach name $names {
        if {[dict exists $::swapped $name]} {
            replace_cell [get_cells $name] [dict get $::swapped $name]
            dict unset ::swapped $name
            incr reverted
        }
    }
    return $reverted
}

if {[info exists ::env(SWAPS)] && $::env(SWAPS) ne ""} {
    set side $::env(SIDE)
    set margin $::env(MARGIN)
    emit before [worst $side] [sta::max_slew_violation_count]
    set swapped {}
    set file [open $::env(SWAPS)]
    foreach line [split [read $file] \n] {
        if {$line eq ""} {
            continue
        }
        lassign [split $line \t] name master
        set inst [get_cells $name]
        dict set swapped $name [get_property $inst ref_name]
        replace_cell $inst $master
    }
    close $file
    emit all_swapped [worst $side] [sta::max_slew_violation_count]

    set round 0
    while {1} {
        set reverted 0
        foreach path [find_timing_paths -path_delay $side -slack_max $margin -group_path_count 2000 \
                -endpoint_path_count 1] {
            foreach point [get_property $path points] {
                set pin [get_property $point pin]
                if {![$pin is_top_level_port]} {
                    incr reverted [revert_near $pin]
                }
            }
        }
        with_output_to_variable slews { report_check_types -max_slew -violators }
        foreach line [split $slews \n] {
            if {[regexp {^\s*(\S+)\s.*\(VIOLATED\)} $line -> name]} {
                set pin [get_pins -quiet $name]
                if {$pin ne ""} {
                    incr reverted [revert_near $pin]
                }
            }
        }
        incr round
        emit round $round $reverted [worst $side]
        if {$reverted == 0} {
            break
        }
    }
    emit after [worst $side] [sta::max_capacitance_violation_count] [sta::max_slew_violation_count]
    foreach name [dict keys $swapped] {
        emit kept $name [get_property [get_cells $name] ref_name]
    }
    close $out
    puts "slack_cells: $level $corner $::env(MODE) trial written to $::env(REPORT)"
    exit
}

emit summary $level $corner $::env(MODE) [worst max] [worst min]

# Worst slack of each cell over its pins, and the load it drives
foreach inst [get_cells *] {
    set master [get_property $inst ref_name]
    if {[get_property $inst is_macro] || [get_lib_cells -quiet */$master] eq ""} {
        continue
    }
    set setup INF
    set hold INF
    set load 0.0
    foreach pin [get_pins -of_objects $inst] {
        set pin_setup [get_property $pin slack_max]
        set pin_hold [get_property $pin slack_min]
        if {$pin_setup ne "INF" && ($setup eq "INF" || $pin_setup < $setup)} {
            set setup $pin_setup
        }
        if {$pin_hold ne "INF" && ($hold eq "INF" || $pin_hold < $hold)} {
            set hold $pin_hold
        }
        if {[get_property $pin direction] eq "output"} {
            set net [get_nets -quiet -of_objects $pin]
            if {$net ne ""} {
                set load [expr {max($load, [$net capacitance $scene max] * 1e15)}]
            }
        }
    }
    emit cell [get_full_name $inst] $master $setup $hold $load
}

# Clock trees, walked from each clock's source through every cell whose output carries a clock
foreach clock [all_clocks] {
    set name [get_name $clock]
    set front {}
    foreach source [get_property $clock sources] {
        lappend front [list [get_nets [get_full_name $source]] 0]
    }
    set seen {}
    while {[llength $front]} {
        set front [lassign $front item]
        lassign $item net depth
        set net_name [get_full_name $net]
        if {[dict exists $seen $net_name]} {
            continue
        }
        dict set seen $net_name 1
        set loads [get_pins -quiet -of_objects $net -filter "direction == input"]
        emit net $name $net_name $depth [llength $loads] \
            [expr {[$net pin_capacitance $scene max] * 1e15}] [expr {[$net wire_capacitance $scene max] * 1e15}]

        foreach pin $loads {
            set inst [$pin instance]
            set master [get_property $inst ref_name]
            set next {}
            foreach output [get_pins -quiet -of_objects $inst -filter "direction == output"] {
                if {[sta::is_clock $output]} {
                    lappend next [get_nets -quiet -of_objects $output]
                }
            }
            if {[llength $next]} {
                emit tree $name [get_full_name $inst] $master [expr {$depth + 1}] $net_name
                foreach out_net $next {
                    if {$out_net ne ""} {
                        lappend front [list $out_net [expr {$depth + 1}]]
                    }
                }
            } else {
                emit sink $name [get_full_name $pin] $master $net_name
            }
        }
    }
}
close $out
puts "slack_cells: $level $corner $::env(MODE) written to $::env(REPORT)"
