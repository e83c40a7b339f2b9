# Clock insertion delay and skew at the register clock pins of one level, one corner a session

set level $::env(CLOCK_TREE_LEVEL)
set corner $::env(CLOCK_TREE_CORNER)

# Skew bounds. A level's own tree must keep within 5% of the period (62 ps on dsp_clk), the
# sign-off rule for port registers on ASAP7, because its port budgets leave no room for more.
# The level's memories must fall in the same window as its flops. A memory clocked late needs
# hold delay on every input, since its hold time is 50 ps, and one clocked early gives up the
# same time on its read paths. Across the hierarchy the top's tree balances each partition pin
# against the abstract's insertion delay, which is a mean, so there we allow 10% (125 ps on
# dsp_clk).
set own_share 0.05
set hierarchy_share 0.10

# Libraries of the corner
source build/tech/tech.tcl
foreach lib [concat [set ::tech_libs_[string tolower $corner]] $::tech_macro_libs] {
    read_liberty $lib
}

# Netlists, with the partition copies inside the top. The top's parasitics are read ahead of
# each copy's, as in the flat timing run.
read_verilog $::env(CLOCK_TREE_PARTITION_NETLIST)
if {$level eq "cpr_top"} {
    read_verilog $::env(CLOCK_TREE_TOP_NETLIST)
}
link_design $level
set partitions [get_cells -quiet -filter "ref_name == cpr_partition" *]
if {$level eq "cpr_top" && [llength $partitions] == 0} {
    puts "clock_tree $level $corner: FAIL: no partition instance in $::env(CLOCK_TREE_TOP_NETLIST)"
    exit 1
}

if {$level eq "cpr_top"} {
    read_spef $::env(CLOCK_TREE_TOP_SPEF)
    foreach partition $partitions {
        read_spef -path [get_full_name $partition] $::env(CLOCK_TREE_PARTITION_SPEF)
    }
} else {
    read_spef $::env(CLOCK_TREE_PARTITION_SPEF)
}

# Constraints in the functional mode
set ::SIGNOFF_MODE func
read_sdc $::env(CLOCK_TREE_SDC)
set_propagated_clock [all_clocks]
if {[info exists ::env(CLOCK_TREE_EXTRA_SDC)] && $::env(CLOCK_TREE_EXTRA_SDC) ne ""} {
    read_sdc $::env(CLOCK_TREE_EXTRA_SDC)
}

# Figures of one group of clock pins: count, min, max, mean and skew (ps). We take the late
# arrival of the rising edge at every pin, so the derate scales all pins alike and the skew
# holds the tree alone, not the early and late spread of on-chip variation.
proc figures {pins} {
    set arrivals {}
    foreach pin $pins {
        lappend arrivals [get_property $pin arrival_max_rise]
    }
    if {[llength $arrivals] == 0} {
        return {0 0 0 0 0}
    }
    set sorted [lsort -real $arrivals]
    set low [lindex $sorted 0]
    set high [lindex $sorted end]
    set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
    return [list [llength $arrivals] $low $high $mean [expr {$high - $low}]]
}

# Register clock pins of each clock, split by owner, with the flops and the memories on lines
# of their own and the level's own flops and memories together on a third.
set memories [lmap lib $::tech_macro_libs {file rootname [file tail $lib]}]
set report {}
set passed 1
set summary {}
foreach clock [get_clocks *] {
    set name [get_name $clock]
    set period [get_property $clock period]
    set own_bound [expr {int($own_share * $period)}]
    set hierarchy_bound [expr {int($hierarchy_share * $period)}]

    set groups [dict create]
    foreach pin [all_registers -clock $clock -clock_pins] {
        set instance [get_property $pin instance]
        set owner $level
        foreach partition $partitions {
            set prefix "[get_full_name $partition]/"
            if {[string first $prefix [get_full_name $instance]] == 0} {
                set owner [get_full_name $partition]
                break
            }
        }
        set kind [expr {[get_property $instance ref_name] in $memories ? "memory" : "flop"}]
        dict lappend groups "$owner $kind" $pin
        if {$kind eq "flop" && $level eq "cpr_top"} {
            dict lappend groups "hierarchy flop" $pin
        }
    }

    if {[dict exists $groups "$level memory"]} {
        dict set groups "$level flop+memory" \
            [concat [dict get $groups "$level flop"] [dict get $groups "$level memory"]]
    }

    # A clock that never enters a partition has no figure across the hierarchy.
    if {[dict exists $groups "hierarchy flop"] && [dict exists $groups "$level flop"]
        && [llength [dict get $groups "hierarchy flop"]] == [llength [dict get $groups "$level flop"]]} {
        dict unset groups "hierarchy flop"
    }

    foreach key [lsort [dict keys $groups]] {
        lassign $key owner kind
        lassign [figures [dict get $groups $key]] count low high mean skew
        set bound ""
        set verdict ""
        if {$kind in {flop flop+memory} && $owner eq $level} {
            set bound $own_bound
        } elseif {$kind eq "flop" && $owner eq "hierarchy"} {
            set bound $hierarchy_bound
        }
        if {$bound ne ""} {
            set verdict [expr {$skew <= $bound ? "met" : "MISSED"}]
            if {$skew > $bound} {
                set passed 0
            }
            lappend summary [format "%s %s%s skew %.1f ps %s %d" $name $owner \
                [expr {$kind eq "flop+memory" ? " with memories" : ""}] $skew \
                [expr {$skew <= $bound ? "within" : "over"}] $bound]
        }
        lappend report [format "%-11s %-14s %-11s %6d %8.1f %8.1f %8.1f %7.1f %6s %s" \
            $name $owner $kind $count $low $high $mean $skew $bound $verdict]
    }
}

# Table
set heading [format "%-11s %-14s %-11s %6s %8s %8s %8s %7s %6s" clock owner pins count min max mean skew bound]
puts $heading
foreach line $report {
    puts $line
}
if {[info exists ::env(CLOCK_TREE_REPORT)]} {
    file mkdir [file dirname $::env(CLOCK_TREE_REPORT)]
    set file [open $::env(CLOCK_TREE_REPORT) w]
    puts $file "Clock arrivals at $level, corner $corner, late rising edge (ps)"
    puts $file $heading
    foreach line $report {
        puts $file $line
    }
    close $file
}

if {[llength $summary] == 0} {
    puts "clock_tree $level $corner: FAIL: no register clock pins found"
    exit 1
}
puts "clock_tree $level $corner: [expr {$passed ? "PASS" : "FAIL"}]: [join $summary {, }]"
exit [expr {$passed ? 0 : 1}]
