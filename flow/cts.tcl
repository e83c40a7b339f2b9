# Clock tree, then setup and hold repair at every corner of the session

source flow/setup.tcl
source flow/repair.tcl
set report $::env(STAGE_DIR)/slack.txt
file delete $report

# Placement buffers. Where the settings ask for it, the buffers that timing-driven placement
# left are taken out ahead of the tree, and the repair below puts back what slew and setup need.
# Those on a port's net stay, since for some ports they are the only buffer before the logic,
# and port buffering has already passed them by. An empty list must not reach remove_buffers,
# which would then strip every buffer.
if {[info exists remove_placement_buffers] && $remove_placement_buffers} {
    set placement_buffers {}
    foreach cell [get_cells -quiet -filter "is_buffer==1" rebuffer*] {
        set nets [get_nets -of_objects [get_pins -of_objects $cell]]
        if {[llength [get_ports -quiet -of_objects $nets]] == 0} {
            lappend placement_buffers $cell
        }
    }
    if {[llength $placement_buffers] > 0} {
        remove_buffers $placement_buffers
    }
    puts "[llength $placement_buffers] placement buffers removed"
}

# Memory clock pins
# The tree builder would give the memories a macro tree of their own, clocked well ahead of
# the registers that read them. Their clock pins leave the clock net until the tree stands.
set memory_sources {}
set memory_pins {}
foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    set is_memory 0
    foreach pattern $memory_masters {
        if {[string match $pattern $master_name]} {
            set is_memory 1
        }
    }
    if {![[$inst getMaster] isBlock] || !$is_memory} {
        continue
    }
    foreach pin [get_pins -of_objects [get_cells [$inst getName]]] {
        if {[get_property $pin is_clock]} {
            set iterm [$inst findITerm [get_property $pin lib_pin_name]]
            dict set memory_sources $inst [[$iterm getNet] getName]
            dict lappend memory_pins $inst $iterm
            $iterm disconnect
        }
    }
}
puts "[dict size $memory_pins] memories held off the tree"

# Tree. At the top a partition's clock pin is a sink whose insertion delay comes from the
# clock tree arcs of the partition's own view, so its registers line up with the top's. Where
# the level's settings give the leaves a size, a span, a cell and a slew, the tree is built to
# them; the partition leaves them to the builder.
set_wire_rc -clock -layer $clock_wire_layer
set tree_options {}
if {[info exists clock_leaf_size]} {
    source $::env(PNR_CLOCK_TREE_SETTINGS)
    set tree_options [concat -sink_clustering_size $clock_leaf_size -sink_clustering_max_diameter $clock_leaf_span \
        -sink_clustering_buffer $clock_leaf_buffer $clock_slew_options]
}
clock_tree_synthesis -buf_list $clock_buffers -root_buf $clock_root_buffer -max_skew $clock_max_skew {*}$tree_options

# Each memory gets a clock buffer of its own, driven from the input net of a buffer of its own
# clock's tree and placed beside that buffer. The memories' clock pins load as much as a hundred
# flops, and on a leaf net they would delay every register there by some 30 ps. The buffer stays
# out of the short rows beside the memory, whose rails reach the grid only far away, since its
# switching current there was the worst spot of the static drop.
proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getInst]
        }
    }
    return ""
}
proc input_net_of {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal]} {
            return [$iterm getNet]
        }
    }
}
proc tree_root {net} {
    while {[set driver [driver_of $net]] ne ""
           && [lsearch -exact $::clock_buffers [[$driver getMaster] getName]] >= 0} {
        set net [input_net_of $driver]
    }
    return [$net getName]
}

set taps {}
foreach inst [$block getInsts] {
    if {[lsearch -exact $clock_buffers [[$inst getMaster] getName]] >= 0} {
        lassign [$inst getLocation] x y
        set feed [input_net_of $inst]
        lappend taps [list $feed [tree_root $feed] $x $y]
    }
}

set dbu [$block getDbUnitsPerMicron]
set memory_buffers {}
dict for {inst iterms} $memory_pins {
    set source [dict get $memory_sources $inst]
    lassign [[lindex $iterms 0] getAvgXY] found x y
    set nearby {}
    foreach tap $taps {
        lassign $tap net root tap_x tap_y
        if {$root eq $source} {
            set place [list [expr {$tap_x / double($dbu)}] [expr {$tap_y / double($dbu)}]]
            lappend nearby [list [expr {abs($tap_x - $x) + abs($tap_y - $y)}] $net $place]
        }
    }
    if {[llength $nearby] == 0} {
        error "no buffer of the $source tree found for [$inst getName]"
    }
    set nearby [lrange [lsort -real -index 0 $nearby] 0 19]
    lassign [lindex $nearby 0] distance nearest place
    set pins {}
    foreach iterm $iterms {
        $iterm connect $nearest
        lappend pins [get_pins [$iterm getName]]
    }
    set name clkbuf_memory_[regsub -all {\W} [$inst getName] _]
    insert_buffer -buffer_cell $memory_clock_buffer -load_pins $pins -location $place \
        -buffer_name $name -net_name $name
    lappend memory_buffers [list $inst [driver_of [[lindex $iterms 0] getNet]] $nearby]
}
foreach iterm [concat {*}[dict values $memory_pins]] {
    if {[$iterm getNet] eq "NULL"} {
        error "[$iterm getName] lost its clock"
    }
}

# Memory clock arrival. Tree buffers of every depth stand near the memories, and the memory
# buffer drives a long wire to the memory pins, so the nearest leaf can leave a memory far from
# its registers (168 ps between the top's memories at SS). Each memory buffer therefore moves to
# whichever of the twenty nearest tree buffers brings the memory closest to the mean clock
# arrival of the registers that talk to it. From here on the estimates follow the extraction
# rules, so that this choice and the repair see what sign-off will extract.
set_extraction_rules_file $::env(PLATFORM_DIR)/rcx_patterns.rules
estimate_parasitics -placement
foreach entry $memory_buffers {
    lassign $entry inst buffer nearby
    set memory [get_cells [$inst getName]]
    set clock_pins {}
    set data_in {}
    set data_out {}
    foreach pin [get_pins -of_objects $memory] {
        if {[get_property $pin is_clock]} {
            lappend clock_pins $pin
        } elseif {[get_property $pin direction] eq "input"} {
            lappend data_in $pin
        } else {
            lappend data_out $pin
        }
    }
    set arrivals {}
    foreach register [concat [get_fanin -to $data_in -startpoints_only -only_cells] \
            [get_fanout -from $data_out -endpoints_only -only_cells]] {
        if {[[[sta::sta_to_db_inst $register] getMaster] isBlock]} {
            continue
        }
        foreach pin [get_pins -quiet -of_objects $register -filter "is_clock==1"] {
            lappend arrivals [get_property $pin arrival_max_rise]
        }
    }
    if {[llength $arrivals] == 0} {
        error "no register talks to [$inst getName]"
    }
    set target [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]

    set feed [$buffer findITerm A]
    set best ""
    foreach tap $nearby {
        lassign $tap distance net place
        $feed disconnect
        $feed connect $net
        $buffer setLocation {*}[lmap coordinate $place {expr {round($coordinate * $dbu)}}]
        estimate_parasitics -placement
        set offset [expr {[get_property [lindex $clock_pins 0] arrival_max_rise] - $target}]
        if {$best eq "" || abs($offset) < abs([lindex $best 0])} {
            set best [list $offset $net $place]
        }
    }
    lassign $best offset net place
    $feed disconnect
    $feed connect $net
    $buffer setLocation {*}[lmap coordinate $place {expr {round($coordinate * $dbu)}}]
    puts [format "%s: clock from %s through %s, %.1f ps from its registers' mean of %.1f ps" \
        [$inst getName] [$net getName] [$buffer getName] $offset $target]
}

# Port budgets now count from the tree's mean arrival.
set ::clock_tree_built 1
read_constraints $::env(SDC)
estimate_parasitics -placement
report_clock_skew
report_clock_latency
report_corner_slack "after the clock tree" $report

# Electrical repair. The scan enable tree was kept from repair through placement, and its
# long nets still need buffers for slew. The functional mode holds scan enable at 0 by case
# analysis, and repair leaves constant nets alone, so the case is lifted for this repair and
# then read again with the constraints.
unset_dont_touch [get_nets -quiet [concat $scan_enable_port scan_enable_tree_*]]
unset_case_analysis [get_ports $scan_enable_port]
repair_design -slew_margin $slew_margin
read_constraints $::env(SDC)
report_check_types -max_slew -max_capacitance -violators

# Timing repair
allow_eco_cells
repair_setup
# Setup repair can take out the buffer that stood between an input port and its logic.
buffer_ports -inputs
repair_hold
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_corner_slack "after repair" $report
report_clock_skew

global_connect
check_supply_connections
save_stage
