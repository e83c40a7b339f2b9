# Buffer tree on scan enable, built by location from the scan flops up to the port

proc split_by_location {pins limit} {
    if {[llength $pins] <= $limit} {
        return [list $pins]
    }
    set xs [lmap pin $pins {lindex $pin 1}]
    set ys [lmap pin $pins {lindex $pin 2}]
    set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    set sorted [lsort -real -index [expr {$width >= $height ? 1 : 2}] $pins]
    set half [expr {[llength $sorted] / 2}]
    return [concat [split_by_location [lrange $sorted 0 [expr {$half - 1}]] $limit] \
        [split_by_location [lrange $sorted $half end] $limit]]
}

set dbu [$block getDbUnitsPerMicron]
set scan_enable_net [[$block findBTerm $scan_enable_port] getNet]
set level 0
while {1} {
    set loads {}
    foreach iterm [$scan_enable_net getITerms] {
        if {[$iterm isInputSignal]} {
            lassign [[$iterm getInst] getLocation] x y
            lappend loads [list $iterm $x $y]
        }
    }
    if {[llength $loads] <= $scan_enable_fanout} {
        break
    }
    set groups [split_by_location $loads $scan_enable_fanout]
    set index 0
    foreach group $groups {
        set x [expr {[tcl::mathop::+ {*}[lmap pin $group {lindex $pin 1}]] / double([llength $group]) / $dbu}]
        set y [expr {[tcl::mathop::+ {*}[lmap pin $group {lindex $pin 2}]] / double([llength $group]) / $dbu}]
        set pins [lmap pin $group {sta::db_to_sta_pin [lindex $pin 0]}]
        insert_buffer -buffer_cell $scan_enable_buffer -load_pins $pins -location [list $x $y] \
            -buffer_name scan_enable_tree_${level}_$index -net_name scan_enable_tree_${level}_$index
        incr index
    }
    puts "scan enable tree level $level: [llength $groups] buffers over [llength $loads] loads"
    incr level
}
