# Clock tree, then setup and hold repair at every corner of the session

source flow/setup.tcl
source flow/repair.tcl
set report $::env(STAGE_DIR)/slack.txt
file delete $report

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
# clock tree arcs of the partition's own view, so its registers line up with the top's.
set_wire_rc -clock -layer $clock_wire_layer
clock_tree_synthesis -buf_list $clock_buffers -root_buf $clock_root_buffer -max_skew $clock_max_skew

# Each memory gets a clock buffer of its own, driven from the net that feeds the nearest leaf
# buffer of its own clock and placed beside that leaf buffer. The memories' clock pins load as
# much as a hundred flops, and on a leaf net they would delay every register there by some
# 30 ps. The buffer stays out of the short rows beside the memory, whose rails reach the grid
# only far away, since its switching current there was the worst spot of the static drop.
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

set register_clock_pins {}
foreach pin [all_registers -edge_triggered -clock_pins] {
    dict set register_clock_pins [get_full_name $pin] 1
}
set leaves {}
foreach net [$block getNets] {
    set driver [driver_of $net]
    if {$driver eq "" || [lsearch -exact $clock_buffers [[$driver getMaster] getName]] < 0} {
        continue
    }
    foreach iterm [$net getITerms] {
        if {[dict exists $register_clock_pins [$iterm getName]]} {
            lassign [$driver getLocation] x y
            set feed [input_net_of $driver]
            lappend leaves [list $feed [tree_root $feed] $x $y]
            break
        }
    }
}

set dbu [$block getDbUnitsPerMicron]
dict for {inst iterms} $memory_pins {
    set source [dict get $memory_sources $inst]
    lassign [[lindex $iterms 0] getAvgXY] found x y
    set nearest ""
    foreach leaf $leaves {
        lassign $leaf net root leaf_x leaf_y
        set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
        if {$root eq $source && ($nearest eq "" || $distance < $best)} {
            set nearest $net
            set best $distance
            set place [list [expr {$leaf_x / double($dbu)}] [expr {$leaf_y / double($dbu)}]]
        }
    }
    if {$nearest eq ""} {
        error "no leaf of $source found for [$inst getName]"
    }
    set pins {}
    foreach iterm $iterms {
        $iterm connect $nearest
        lappend pins [get_pins [$iterm getName]]
    }
    set name clkbuf_memory_[regsub -all {\W} [$inst getName] _]
    insert_buffer -buffer_cell $memory_clock_buffer -load_pins $pins -location $place \
        -buffer_name $name -net_name $name
    puts "[$inst getName]: clock from [$nearest getName] through $name"
}
foreach iterm [concat {*}[dict values $memory_pins]] {
    if {[$iterm getNet] eq "NULL"} {
        error "[$iterm getName] lost its clock"
    }
}

# Port budgets now count from the tree's mean arrival. From here on the estimates follow the
# extraction rules, so that repair sees what sign-off will extract.
set ::clock_tree_built 1
read_constraints $::env(SDC)
set_extraction_rules_file $::env(PLATFORM_DIR)/rcx_patterns.rules
estimate_parasitics -placement
report_clock_skew
report_clock_latency
report_corner_slack "after the clock tree" $report

# Electrical repair. The scan enable tree was kept from repair through placement, and its
# long nets still need buffers for slew. Case analysis holds scan enable still in both modes,
# and repair leaves constant nets alone, so the case is lifted for this repair and then read
# again with the constraints.
unset_dont_touch [get_nets -quiet [concat $scan_enable_port scan_enable_tree_*]]
unset_case_analysis [get_ports [list $scan_enable_port test_mode]]
repair_design -slew_margin $slew_margin
read_constraints $::env(SDC)
report_check_types -max_slew -max_capacitance -violators

# Timing repair
allow_eco_cells
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_corner_slack "after repair" $report
report_clock_skew

global_connect
check_supply_connections
save_stage
