# Wire length of a placed level by net group

source build/tech/tech.tcl
read_lef $::tech_lef
set block_lefs [expr {[info exists ::env(BLOCK_LEFS)] ? $::env(BLOCK_LEFS) : ""}]
foreach lef [concat $::tech_cell_lefs $::tech_macro_lefs $block_lefs] {
    read_lef $lef
}
read_def $::env(DEF_IN)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

source flow/units.tcl
set unit_of_inst [unit_labels $block]

# Group of a signal net: scan or clock, else the partition pin or port that it reaches, else the
# unit that drives it
proc group_of {net} {
    set sinks 0
    set scan_sinks 0
    set clock_sinks 0
    set driver ""
    set partition ""
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        set pin [[$iterm getMTerm] getName]
        if {[[$inst getMaster] isBlock] && [string match u_partition* [$inst getName]]} {
            set partition [regsub {\[.*} $pin ""]
        }
        if {[$iterm isOutputSignal]} {
            set driver $inst
            continue
        }
        incr sinks
        if {$pin in {SI SE}} {
            incr scan_sinks
        }
        if {[[$iterm getMTerm] getSigType] eq "CLOCK" || $pin in {CLK GCLK}} {
            incr clock_sinks
        }
    }
    set name [$net getName]
    if {[string match scan_enable_tree_* $name] || $name eq "scan_en" || ($sinks > 0 && $scan_sinks == $sinks)} {
        return scan
    }
    if {$clock_sinks > 0} {
        return clock
    }
    if {$partition ne ""} {
        return "partition $partition"
    }
    foreach bterm [$net getBTerms] {
        return "port [regsub {[0-9]*_.*|\[.*} [$bterm getName] ""]"
    }
    if {$driver eq ""} {
        return undriven
    }
    return [dict get $::unit_of_inst $driver]
}

# Half perimeter of every signal net, from pin to pin
set lengths {}
set counts {}
set total 0.0
foreach net [$block getNets] {
    if {[$net getSigType] ne "SIGNAL"} {
        continue
    }
    set xs {}
    set ys {}
    foreach iterm [$net getITerms] {
        lassign [$iterm getAvgXY] found x y
        if {!$found} {
            set box [[$iterm getInst] getBBox]
            set x [expr {([$box xMin] + [$box xMax]) / 2}]
            set y [expr {([$box yMin] + [$box yMax]) / 2}]
        }
        lappend xs $x
        lappend ys $y
    }
    foreach bterm [$net getBTerms] {
        lassign [$bterm getFirstPinLocation] found x y
        if {$found} {
            lappend xs $x
            lappend ys $y
        }
    }
    if {[llength $xs] < 2} {
        continue
    }
    set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    set length [expr {($width + $height) / double($dbu)}]
    set group [group_of $net]
    dict incr counts $group
    set sum [expr {[dict exists $lengths $group] ? [dict get $lengths $group] : 0.0}]
    dict set lengths $group [expr {$sum + $length}]
    set total [expr {$total + $length}]
}

file mkdir [file dirname $::env(REPORT)]
set out [open $::env(REPORT) w]
foreach group [lsort [dict keys $lengths]] {
    puts $out [format "%-34s %7d %12.1f" $group [dict get $counts $group] [dict get $lengths $group]]
}
puts $out [format "%-34s %7d %12.1f" total [tcl::mathop::+ {*}[dict values $counts]] $total]
close $out

# Cells with their units, for the placement map
if {[info exists ::env(CELLS_OUT)]} {
    set out [open $::env(CELLS_OUT) w]
    set die [$block getDieArea]
    puts $out [format "die %.3f %.3f" [expr {[$die xMax] / double($dbu)}] [expr {[$die yMax] / double($dbu)}]]
    dict for {inst unit} $unit_of_inst {
        set box [$inst getBBox]
        set kind [expr {[[$inst getMaster] isBlock] ? "block" : [[$inst getMaster] getName]}]
        puts $out [format "%s %s %s %.3f %.3f %.3f %.3f" [$inst getName] $unit $kind \
            [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] \
            [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
    }
    close $out
}
