# Clock trees of a level after its tree stage: buffers, levels and arrivals by group of sinks

set ::clock_tree_built 1
source flow/setup.tcl
set_extraction_rules_file $::env(PLATFORM_DIR)/rcx_patterns.rules
estimate_parasitics -placement
set_propagated_clock [all_clocks]

# Insertion delay of a block's clock pin from its timing view: the late clock tree arc, rising,
# at the pin's slew
proc view_insertion {lib_file pin_name slew} {
    set text [read [set file [open $lib_file]]]
    close $file
    set pin_start [string first "pin(\"$pin_name\")" $text]
    set arc_start [string first max_clock_tree_path $text $pin_start]
    if {$pin_start < 0 || $arc_start < 0
        || ![regexp -start $arc_start {cell_rise\((\w+)\)\s*.\s*values\("([^"]+)"\)} $text -> template values]
        || ![regexp -start [string first "lu_table_template($template)" $text] {index_1\("([^"]+)"\)} $text -> index]} {
        error "no clock tree arc for $pin_name in $lib_file"
    }
    set slews [split [string map {" " ""} $index] ,]
    set delays [split [string map {" " ""} $values] ,]
    for {set i 1} {$i < [llength $slews] - 1 && [lindex $slews $i] < $slew} {incr i} {}
    lassign [lrange $slews [expr {$i - 1}] $i] s0 s1
    lassign [lrange $delays [expr {$i - 1}] $i] d0 d1
    return [expr {$d0 + ($d1 - $d0) * ($slew - $s0) / ($s1 - $s0)}]
}

proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getInst]
        }
    }
    return ""
}

proc summary {values} {
    if {[llength $values] == 0} {
        return [list 0 0 0 0 0]
    }
    set sorted [lsort -real $values]
    set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
    return [list [llength $values] [lindex $sorted 0] $mean [lindex $sorted end] [expr {[lindex $sorted end] - [lindex $sorted 0]}]]
}

# Walk each clock from its port through buffers and clock gates. Every other pin on the way is a
# sink: a register, a memory or a block's clock pin.
set lines {}
foreach clock [get_clocks *] {
    set name [get_name $clock]
    set port [$block findBTerm [get_property [lindex [get_property $clock sources] 0] full_name]]
    set buffers {}
    set leaves 0
    set levels {}
    set groups [dict create registers {} memories {} gates {} blocks {}]
    set queue [list [list [$port getNet] 0]]
    while {[llength $queue] > 0} {
        set queue [lassign $queue item]
        lassign $item net level
        set is_leaf 0
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            set master [$inst getMaster]
            set pin [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
            set is_buffer [get_property [get_cells [$inst getName]] is_buffer]
            set is_gate [get_property [get_lib_cells -of_objects [get_cells [$inst getName]]] is_clock_gate]
            if {$is_buffer || $is_gate} {
                if {$is_buffer} {
                    dict incr buffers [$master getName]
                    lappend levels $level
                } else {
                    dict lappend groups gates [get_property $pin arrival_max_rise]
                }
                foreach output [$inst getITerms] {
                    if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                        lappend queue [list [$output getNet] [expr {$level + 1}]]
                    }
                }
                continue
            }
            set is_leaf 1
            set arrival [get_property $pin arrival_max_rise]
            set is_memory 0
            foreach pattern $memory_masters {
                if {[string match $pattern [$master getName]]} {
                    set is_memory 1
                }
            }
            if {[$master isBlock] && !$is_memory} {
                set slew [get_property $pin slew_max_rise]
                set insertion [view_insertion [lindex [corner_libs $corner] end] [[$iterm getMTerm] getName] $slew]
                dict lappend groups blocks [expr {$arrival + $insertion}]
                dict lappend groups block_pins $arrival
            } elseif {[$master isBlock]} {
                dict lappend groups memories $arrival
            } else {
                dict lappend groups registers $arrival
            }
        }
        if {$is_leaf && [set driver [driver_of $net]] ne "" && [dict exists $buffers [[$driver getMaster] getName]]} {
            incr leaves
        }
    }
    set count [tcl::mathop::+ 0 {*}[dict values $buffers]]
    lappend lines [format "clock %s buffers %d leaves %d levels %d" $name $count $leaves \
        [expr {[llength $levels] > 0 ? [tcl::mathfunc::max {*}$levels] + 1 : 0}]]
    foreach {master number} [lsort -stride 2 $buffers] {
        lappend lines [format "clock %s master %s %d" $name $master $number]
    }
    set own [concat [dict get $groups registers] [dict get $groups memories]]
    dict set groups own $own
    foreach group {own registers memories gates block_pins blocks} {
        if {[dict exists $groups $group] && [llength [dict get $groups $group]] > 0} {
            lassign [summary [dict get $groups $group]] number low mean high spread
            lappend lines [format "clock %s group %s count %d min %.1f mean %.1f max %.1f spread %.1f" \
                $name $group $number $low $mean $high $spread]
        }
    }
}

file mkdir [file dirname $::env(REPORT)]
set out [open $::env(REPORT) w]
puts $out "Clock trees at corner $corner, late rising arrival (ps)"
puts $out [join $lines \n]
close $out
puts [join $lines \n]
