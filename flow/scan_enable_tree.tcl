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

# Block pins. Each partition's scan enable pin gets a strong driver of its own at the pin, which
# the tree below then takes as one of its loads. Inside the partition the pin feeds a long net,
# whose far capacitance sits behind about 1.3 kohm, and its timing view can only lump that load.
# A weak driver far from the pin reads about 9 ps later in the view than in the flat hierarchy;
# a strong one at the pin keeps the two within a few picoseconds. Repair must leave it as built,
# but the drivers are marked only once the tree stands, since the tree cannot buffer the input of
# a cell under dont_touch.
set block_drivers {}
if {[info exists scan_enable_block_buffer]} {
    set index 0
    foreach iterm [$scan_enable_net getITerms] {
        if {![[[$iterm getInst] getMaster] isBlock] || ![$iterm isInputSignal]} {
            continue
        }
        lassign [$iterm getAvgXY] found x y
        insert_buffer -buffer_cell $scan_enable_block_buffer -load_pins [list [sta::db_to_sta_pin $iterm]] \
            -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] \
            -buffer_name scan_enable_block_$index -net_name scan_enable_block_$index
        set pin_net [$iterm getNet]
        foreach each [$pin_net getITerms] {
            if {[$each isOutputSignal]} {
                set driver [$each getInst]
            }
        }
        set_dont_touch [get_nets [$pin_net getName]]
        lappend block_drivers [$driver getName]
        puts "scan enable of [[$iterm getInst] getName]: driver [$driver getName]"
        incr index
    }
}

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

foreach driver $block_drivers {
    set_dont_touch [get_cells $driver]
}
