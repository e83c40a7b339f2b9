# Hold repair on the detailed routes, timed on sign-off's extraction at every corner of the session

set ::clock_tree_built 1
set constraints_by_corner 1
source flow/setup.tcl
source flow/repair.tcl
set report $::env(STAGE_DIR)/slack.txt
file delete $report

# The repair's timer reads clock arrivals a few hundredths of a picosecond off sign-off's, so
# hold is repaired to half a picosecond above the flow's margin.
set hold_margin [expr {$hold_margin + 0.5}]

set_routing_layers -signal $route_min_layer-$route_max_layer -clock $clock_route_min_layer-$route_max_layer
set_global_routing_layer_adjustment $route_min_layer-$route_max_layer $route_layer_adjustment

# Sign-off's parasitics and constraints. The port budgets count from the register nearest the
# mean clock arrival, which the constraints pick when they are read. Sign-off reads them in a
# session of one corner, where a session of several corners takes one register for all of them,
# and on the top that read hold on the eq_* inputs up to 2.5 ps above sign-off's. So each corner's
# constraints are taken in a session of that corner alone, on the saved layout and its
# extraction, and read into the corner's own mode here.
# That session runs in sign-off's own timer (CORNER_SESSION), which reads the layout as DEF.
# Registers within a hundredth of a picosecond of the mean can differ by picoseconds in early
# latency, and this stage's timer, whose arrivals differ from sign-off's by a few hundredths,
# took another register than sign-off at the 900 MHz top's slow corner and read its port hold
# 2.3 ps low.
proc read_signoff_parasitics {layout spef} {
    file mkdir $::env(STAGE_DIR)
    foreach each $::corners {
        set constraints $::env(STAGE_DIR)/constraints_$each.sdc
        exec env -u CORNERS CORNER=$each DESIGN_IN=$layout CORNER_PARASITICS=$spef CONSTRAINTS_OUT=$constraints \
            {*}$::env(CORNER_SESSION) flow/corner_constraints.tcl >& $::env(STAGE_DIR)/constraints_$each.log
        clear_port_delays $each
        read_constraints $constraints $each
    }
    foreach each $::corners {
        read_spef -corner $each $spef
    }
}

# A mode's port delays go before its constraints are read again. Each read adds its delays to
# the earlier ones, each against its own reference register, and hold would then count from the
# earliest register that any read had taken.
set modes_read {}
proc clear_port_delays {mode} {
    if {$mode ni $::modes_read} {
        lappend ::modes_read $mode
        return
    }
    set_mode $mode
    foreach clock [all_clocks] {
        unset_input_delay -clock $clock [all_inputs]
        unset_output_delay -clock $clock [all_outputs]
    }
    set_mode [lindex $::corners end]
}

proc hold_slack {} {
    lmap each $::corners { worst_slack -min -corner $each }
}

# Slew over the Liberty and SDC limits, as sign-off reads it on the same extraction
proc slew_violations {} {
    sta::max_slew_violation_count
}

proc net_pins {net} {
    lsort [lmap iterm [$net getITerms] { list [[$iterm getInst] getName] [[$iterm getMTerm] getName] }]
}

set parasitics $::env(REPAIR_PARASITICS)
read_signoff_parasitics [file rootname $::env(DESIGN_IN)].def $parasitics
report_corner_slack "$::env(LEVEL) detail routed, sign-off extraction, before repair" $report
set hold_before [hold_slack]
set slew_before [slew_violations]

# Rounds of repair. The new routes and the port budgets' reference register, which the constraints
# take again from each extraction, move hold by a picosecond or two, so a round that leaves an end
# under the margin on the fresh extraction is followed by another.
allow_eco_cells
set repair_rounds 3
set round 0
set new_cells 0
set rerouted {}
while {([tcl::mathfunc::min {*}[hold_slack]] < $hold_margin || [slew_violations] > 0) && $round < $repair_rounds} {
    incr round

    # Cells and connections before the repair
    set cells_before {}
    foreach inst [$block getInsts] {
        dict set cells_before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
    }
    set pins_before {}
    foreach net [$block getNets] {
        if {[$net getSigType] ni {POWER GROUND}} {
            dict set pins_before [$net getName] [net_pins $net]
        }
    }

    # Repair
    remove_fillers
    global_route -start_incremental
    # Slew first: a hold buffer from the repair after global routing read 326 ps on sign-off's
    # extraction against the 320 ps limit, where the estimate had kept it under.
    repair_design -slew_margin 5
    repair_timing -hold -hold_margin $hold_margin -setup_margin $setup_margin {*}$hold_repair_options
    report_corner_slack "round $round, after repair, before legalization" $report

    # Only new and changed cells are legalized, among the others locked in place
    set changed_cells {}
    set locked {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {![dict exists $cells_before $name]} {
            incr new_cells
            lappend changed_cells $inst
        } elseif {[lindex [dict get $cells_before $name] 0] ne [[$inst getMaster] getName]
                  || [lrange [dict get $cells_before $name] 1 end] ne [$inst getLocation]} {
            lappend changed_cells $inst
        } elseif {[$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    detailed_placement
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }
    puts "round $round: [llength $changed_cells] cells legalized"

    # Fill before routing, as in the first detailed routing, so that the router sees the decap
    # cells' M1 obstructions
    filler_placement $fill_cells
    check_placement -verbose
    global_connect

    # Nets whose pins the repair changed, or whose cells moved or changed size, lose their wires
    set round_nets {}
    foreach net [$block getNets] {
        if {[$net getSigType] in {POWER GROUND}} {
            continue
        }
        set name [$net getName]
        if {![dict exists $pins_before $name] || [dict get $pins_before $name] ne [net_pins $net]} {
            dict set round_nets $name $net
        }
    }
    foreach inst $changed_cells {
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
                dict set round_nets [$net getName] $net
            }
        }
    }
    dict for {name net} $round_nets {
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
        dict set rerouted $name 1
    }
    global_route -end_incremental -congestion_report_file $::env(STAGE_DIR)/congestion.rpt

    # Route
    detailed_route -output_drc $::env(STAGE_DIR)/drc.rpt -droute_end_iter 64 -verbose 1
    set violations [detailed_route_num_drvs]
    if {$violations > 0} {
        error "route_repair: detailed routing left $violations violations, see $::env(STAGE_DIR)/drc.rpt"
    }
    check_supply_connections
    save_stage

    # Slack on a fresh extraction of the saved DEF
    set ::env(DEF_IN) $::env(STAGE_DIR)/$::env(LEVEL).def
    set ::env(SPEF_OUT) $::env(STAGE_DIR)/$::env(LEVEL).spef
    exec {*}$::env(PARASITICS_EXTRACTOR) flow/view_parasitics.tcl >& $::env(STAGE_DIR)/parasitics.log
    set parasitics $::env(SPEF_OUT)
    read_signoff_parasitics $::env(STAGE_DIR)/$::env(LEVEL).def $parasitics
    report_corner_slack "$::env(LEVEL) after round $round of repair and routing, sign-off extraction" $report
}

# Vt recovery. An LVT cell off the clock network whose pins keep setup slack beyond the margin
# takes its RVT twin, which has the same footprint and pins, so no wire moves. Leakage at SS and
# internal power fall, and hold only gains. The cells go in batches, from the most slack down; a
# batch that takes setup under the margin, hold under it or a slew over its limit is undone and
# tried again in halves.
proc rvt_twin {name} {
    string map {_ASAP7_75t_L _ASAP7_75t_R} $name
}
# A swap may not take setup or hold under its margin plus half a picosecond, or under what it
# was before the swaps where that is less: sign-off read hold 0.3 ps under this timer on a trial
# build.
proc vt_state_ok {} {
    expr {[worst_slack -max] >= $::vt_setup_floor && [tcl::mathfunc::min {*}[hold_slack]] >= $::vt_hold_floor
          && [slew_violations] == 0}
}
proc vt_try {batch} {
    foreach {cell from to} $batch {
        replace_cell $cell $to
    }
    if {[vt_state_ok]} {
        return [expr {[llength $batch] / 3}]
    }
    foreach {cell from to} $batch {
        replace_cell $cell $from
    }
    set count [expr {[llength $batch] / 3}]
    if {$count == 1} {
        return 0
    }
    set half [expr {($count / 2) * 3}]
    return [expr {[vt_try [lrange $batch 0 [expr {$half - 1}]]] + [vt_try [lrange $batch $half end]]}]
}

set vt_candidates {}
set vt_checked 0
set vt_setup_floor [tcl::mathfunc::min [expr {$setup_margin + 0.5}] [worst_slack -max]]
set vt_hold_floor [tcl::mathfunc::min [expr {$hold_margin + 0.5}] [tcl::mathfunc::min {*}[hold_slack]]]
if {$vt_setup_floor >= $setup_margin && $vt_hold_floor >= $hold_margin && [slew_violations] == 0} {
    foreach cell [get_cells *] {
        set name [get_property $cell ref_name]
        if {![string match *_ASAP7_75t_L $name] || [get_property $cell is_clock_gate]} {
            continue
        }
        set lib_cell [lindex [get_lib_cells -quiet */$name] 0]
        set twin [lindex [get_lib_cells -quiet */[rvt_twin $name]] 0]
        if {$twin eq ""} {
            continue
        }
        set slack 1e9
        # The pin property is_clock marks only a library's clock pins, not the buffers of the tree,
        # and a swap there would move the port budgets' reference register after the constraints
        # took it.
        set on_clock 0
        foreach pin [get_pins -of_objects $cell] {
            if {[sta::is_clock $pin]} {
                set on_clock 1
            }
            set pin_slack [get_property $pin slack_max]
            if {$pin_slack ne "INF" && $pin_slack < $slack} {
                set slack $pin_slack
            }
        }
        incr vt_checked
        if {$on_clock || $slack < $setup_margin + 10} {
            continue
        }
        lappend vt_candidates [list $slack $cell $lib_cell $twin]
    }
}
set vt_swapped 0
set vt_batch_size 256
set ordered [lsort -real -decreasing -index 0 $vt_candidates]
for {set first 0} {$first < [llength $ordered]} {incr first $vt_batch_size} {
    set batch {}
    foreach entry [lrange $ordered $first [expr {$first + $vt_batch_size - 1}]] {
        lappend batch [lindex $entry 1] [lindex $entry 2] [lindex $entry 3]
    }
    incr vt_swapped [vt_try $batch]
}
puts "route_repair: Vt recovery: $vt_swapped of [llength $vt_candidates] LVT cells with slack to RVT\
    ($vt_checked LVT cells off the clock gates looked at), setup WNS [format %.1f [worst_slack -max]] ps"

save_stage

# Final slack on the saved database, with the constraints taken again
read_signoff_parasitics $::env(STAGE_DIR)/$::env(LEVEL).def $parasitics
report_corner_slack "$::env(LEVEL) after Vt recovery, sign-off extraction" $report
set hold_after [hold_slack]

set summary {}
foreach each $corners before $hold_before after $hold_after {
    lappend summary [format "%s %.1f/%.1f" $each $before $after]
}
puts "route_repair: $new_cells cells added, [dict size $rerouted] nets rerouted,\
    hold WNS before/after [join $summary {, }] ps, slew violations $slew_before/[slew_violations], repair rounds $round"
