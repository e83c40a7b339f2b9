# Spare cells for metal-only changes, placed and fixed ahead of the scan swap

# Gate mix of a group, each gate with the tie that holds its inputs
set spare_gates {
    INVx1_ASAP7_75t_R   low
    INVx1_ASAP7_75t_R   low
    BUFx2_ASAP7_75t_R   low
    NAND2x1_ASAP7_75t_R high
    NOR2x1_ASAP7_75t_R  low
    AOI21x1_ASAP7_75t_R low
    OAI21x1_ASAP7_75t_R high
    AO22x1_ASAP7_75t_R  low
}
set spare_ties {low TIELOx1_ASAP7_75t_R high TIEHIx1_ASAP7_75t_R}

set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

# Flop master, the one that synthesis used most
set flop_count {}
foreach inst [$block getInsts] {
    set name [[$inst getMaster] getName]
    if {[string match DFFHQN* $name]} {
        dict incr flop_count $name
    }
}
set spare_flop_master ""
set most 0
foreach name [lsort [dict keys $flop_count]] {
    if {[dict get $flop_count $name] > $most} {
        set most [dict get $flop_count $name]
        set spare_flop_master $name
    }
}
if {$spare_flop_master eq ""} {
    error "spare cells: the netlist has no DFFHQN flop"
}
regexp {^DFFHQN(x\d)_ASAP7_75t_(\w+)$} $spare_flop_master -> drive flavour
set scan_twin [$db findMaster SDFH${drive}_ASAP7_75t_$flavour]

# Row pieces by height
set site_width 0
set rows_at {}
foreach row [$block getRows] {
    set box [$row getBBox]
    set site_width [[$row getSite] getWidth]
    dict lappend rows_at [$box yMin] [list [$box xMin] [$box xMax] [$row getOrient]]
}
set row_height [expr {[$box yMax] - [$box yMin]}]
set row_ys [lsort -integer [dict keys $rows_at]]

# Spans of each row that cells, blockages and keep-outs already take
set taken {}
set first_row [lindex $row_ys 0]
proc take {x1 y1 x2 y2} {
    set y [expr {$::first_row + int(floor(double($y1 - $::first_row) / $::row_height)) * $::row_height}]
    for {} {$y < $y2} {incr y $::row_height} {
        dict lappend ::taken $y [list $x1 $x2]
    }
}
foreach inst [$block getInsts] {
    if {[$inst isPlaced]} {
        set box [$inst getBBox]
        take [$box xMin] [$box yMin] [$box xMax] [$box yMax]
    }
}
foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    take [$box xMin] [$box yMin] [$box xMax] [$box yMax]
}

# Width of a group in one row. The flop takes its scan twin's width, since the swap puts the
# wider cell on the same origin.
proc master_width {name} {
    [[ord::get_db] findMaster $name] getWidth
}
set gate_width 0
foreach {name tie} $spare_gates {
    incr gate_width [master_width $name]
}
dict for {tie name} $spare_ties {
    incr gate_width [master_width $name]
}
set flop_width [$scan_twin getWidth]

# A group stands on one row piece, with rows all round it for the clearance, and off every
# cell, blockage and keep-out
set clearance [expr {round($spare_clearance * $dbu)}]
proc row_covers {y x1 x2} {
    if {![dict exists $::rows_at $y]} {
        return 0
    }
    foreach piece [dict get $::rows_at $y] {
        if {[lindex $piece 0] <= $x1 && $x2 <= [lindex $piece 1]} {
            return 1
        }
    }
    return 0
}
proc group_fits {x y width} {
    set x2 [expr {$x + $width}]
    set y2 [expr {$y + $::row_height}]
    if {[dict exists $::taken $y]} {
        foreach span [dict get $::taken $y] {
            if {$x < [lindex $span 1] && [lindex $span 0] < $x2} {
                return 0
            }
        }
    }
    for {set ry [expr {$y - $::clearance}]} {$ry < $y2 + $::clearance} {incr ry $::row_height} {
        set snapped [expr {$y + int(floor(($ry - $y) / double($::row_height))) * $::row_height}]
        if {![row_covers $snapped [expr {$x - $::clearance}] [expr {$x2 + $::clearance}]]} {
            return 0
        }
    }
    return 1
}

# Nearest site to a point where a group fits
proc nearest_fit {tx ty width} {
    set best {}
    set best_distance inf
    foreach y $::row_ys {
        set dy [expr {abs($y - $ty)}]
        if {$dy >= $best_distance} {
            continue
        }
        foreach piece [dict get $::rows_at $y] {
            lassign $piece x1 x2
            set step [expr {4 * $::site_width}]
            set x0 [expr {$x1 + int(round(double($tx - $x1) / $::site_width)) * $::site_width}]
            for {set offset 0} {$dy + $offset < $best_distance} {incr offset $step} {
                foreach x [list [expr {$x0 + $offset}] [expr {$x0 - $offset}]] {
                    if {$x < $x1 || $x + $width > $x2} {
                        continue
                    }
                    if {[group_fits $x $y $width]} {
                        set distance [expr {$dy + abs($x - $tx)}]
                        if {$distance < $best_distance} {
                            set best_distance $distance
                            set best [list $x $y [lindex $piece 2]]
                        }
                    }
                }
                if {$x0 - $offset < $x1 && $x0 + $offset + $width > $x2} {
                    break
                }
            }
        }
    }
    return $best
}

# Grid of points on the rows
set sample_pitch [expr {round(2.0 * $dbu)}]
set all_samples {}
set last_y ""
foreach y $row_ys {
    if {$last_y ne "" && $y - $last_y < $sample_pitch} {
        continue
    }
    set last_y $y
    foreach piece [dict get $rows_at $y] {
        for {set x [lindex $piece 0]} {$x < [lindex $piece 1]} {incr x $sample_pitch} {
            lappend all_samples [list $x [expr {$y + $row_height / 2}]]
        }
    }
}

# Nearest centre to a point, by Manhattan distance
proc nearest_index {point centres} {
    set best 0
    set best_distance inf
    set index 0
    foreach centre $centres {
        set distance [expr {abs([lindex $point 0] - [lindex $centre 0]) + abs([lindex $point 1] - [lindex $centre 1])}]
        if {$distance < $best_distance} {
            set best_distance $distance
            set best $index
        }
        incr index
    }
    list $best $best_distance
}

# A spare cell, placed and held there
proc spare_inst {master_name name x y orient} {
    set inst [odb::dbInst_create $::block [[ord::get_db] findMaster $master_name] $name]
    $inst setOrient $orient
    $inst setLocation $x $y
    $inst setPlacementStatus FIRM
    return $inst
}

# Groups of each clock. The level's own clock has its groups spread over the whole core. The
# fabric clock's groups stand in a box hung below its pins, where the AHB slave and the fabric
# side of the crossings are placed.
set spare_domains [list [list spare $spare_groups $spare_flops $spare_clock_port {}]]
if {[info exists spare_fabric_groups]} {
    set pin_xs {}
    set pin_ys {}
    foreach bterm [$block getBTerms] {
        foreach pattern $spare_fabric_pins {
            if {[string match $pattern [$bterm getName]]} {
                set box [$bterm getBBox]
                lappend pin_xs [$box xMin] [$box xMax]
                lappend pin_ys [$box yMin]
                break
            }
        }
    }
    if {[llength $pin_xs] == 0} {
        error "spare cells: no pin matches $spare_fabric_pins"
    }
    lassign $spare_fabric_box box_width box_depth
    set pin_middle [expr {([tcl::mathfunc::min {*}$pin_xs] + [tcl::mathfunc::max {*}$pin_xs]) / 2}]
    set box_top [tcl::mathfunc::min {*}$pin_ys]
    set fabric_box [list [expr {$pin_middle - round($box_width * $dbu / 2)}] [expr {$box_top - round($box_depth * $dbu)}] \
        [expr {$pin_middle + round($box_width * $dbu / 2)}] $box_top]
    lappend spare_domains [list spare_fabric $spare_fabric_groups $spare_fabric_flops $spare_fabric_clock_port $fabric_box]
}

foreach domain $spare_domains {
    lassign $domain prefix_base domain_groups domain_flops domain_clock_port domain_box
    set spare_clock [[$block findBTerm $domain_clock_port] getNet]
    set samples {}
    foreach point $all_samples {
        lassign $point x y
        if {$domain_box eq "" || ([lindex $domain_box 0] <= $x && $x <= [lindex $domain_box 2]
                && [lindex $domain_box 1] <= $y && $y <= [lindex $domain_box 3])} {
            lappend samples $point
        }
    }
    if {[llength $samples] == 0} {
        error "spare cells: no row inside the box of the $domain_clock_port groups"
    }

    # Group centres. The centres start spread by distance, and then each moves to the row point
    # nearest the middle of the points closest to it, by Manhattan distance, which is how far a
    # change has to route. The set with the shortest reach to its farthest point is kept.
    set sum_x 0.0
    set sum_y 0.0
    foreach point $samples {
        set sum_x [expr {$sum_x + [lindex $point 0]}]
        set sum_y [expr {$sum_y + [lindex $point 1]}]
    }
    set centre [list [expr {$sum_x / [llength $samples]}] [expr {$sum_y / [llength $samples]}]]
    set centres [list [lindex $samples [lindex [nearest_index $centre $samples] 0]]]
    while {[llength $centres] < $domain_groups} {
        set farthest {}
        set farthest_distance -1
        foreach point $samples {
            set distance [lindex [nearest_index $point $centres] 1]
            if {$distance > $farthest_distance} {
                set farthest_distance $distance
                set farthest $point
            }
        }
        lappend centres $farthest
    }
    set best_centres $centres
    set best_reach inf
    for {set iteration 0} {$iteration < 40} {incr iteration} {
        set bounds [lrepeat [llength $centres] {}]
        set reach 0
        foreach point $samples {
            lassign [nearest_index $point $centres] index distance
            set reach [expr {max($reach, $distance)}]
            lassign $point x y
            set u [expr {$x + $y}]
            set v [expr {$x - $y}]
            set bound [lindex $bounds $index]
            if {$bound eq ""} {
                lset bounds $index [list $u $u $v $v]
            } else {
                lassign $bound u1 u2 v1 v2
                lset bounds $index [list [expr {min($u1, $u)}] [expr {max($u2, $u)}] [expr {min($v1, $v)}] [expr {max($v2, $v)}]]
            }
        }
        if {$reach < $best_reach} {
            set best_reach $reach
            set best_centres $centres
        }
        set moved {}
        foreach bound $bounds centre $centres {
            if {$bound eq ""} {
                lappend moved $centre
                continue
            }
            lassign $bound u1 u2 v1 v2
            set u [expr {($u1 + $u2) / 2.0}]
            set v [expr {($v1 + $v2) / 2.0}]
            set middle [list [expr {($u + $v) / 2.0}] [expr {($u - $v) / 2.0}]]
            lappend moved [lindex $samples [lindex [nearest_index $middle $samples] 0]]
        }
        if {$moved eq $centres} {
            break
        }
        set centres $moved
    }
    set centres $best_centres

    # Flops go to the groups farthest apart, the first of them nearest the core's centre
    set flop_groups [list [lindex [nearest_index $centre $centres] 0]]
    while {[llength $flop_groups] < min($domain_flops, $domain_groups)} {
        set farthest -1
        set farthest_distance -1
        set index 0
        foreach candidate $centres {
            set distance inf
            foreach chosen $flop_groups {
                set other [lindex $centres $chosen]
                set distance [expr {min($distance, abs([lindex $candidate 0] - [lindex $other 0]) + abs([lindex $candidate 1] - [lindex $other 1]))}]
            }
            if {[lsearch $flop_groups $index] < 0 && $distance > $farthest_distance} {
                set farthest_distance $distance
                set farthest $index
            }
            incr index
        }
        lappend flop_groups $farthest
    }

    # Groups, in rows of abutted cells, the ties first
    set spare_area 0
    set spare_count 0
    set group 0
    foreach centre $centres {
        set has_flop [expr {[lsearch $flop_groups $group] >= 0}]
        set width [expr {$gate_width + ($has_flop ? $flop_width : 0)}]
        set spot [nearest_fit [expr {round([lindex $centre 0])}] [expr {round([lindex $centre 1])}] $width]
        if {$spot eq ""} {
            error "spare cells: no room for group $group near ([lindex $centre 0], [lindex $centre 1])"
        }
        lassign $spot x y orient
        set prefix [format %s_%02d $prefix_base $group]
        set ties {}
        set cells {}
        dict for {level master_name} $spare_ties {
            set tie [spare_inst $master_name ${prefix}_tie_$level $x $y $orient]
            set net [odb::dbNet_create $block ${prefix}_$level]
            foreach iterm [$tie getITerms] {
                if {[$iterm isOutputSignal]} {
                    $iterm connect $net
                }
            }
            dict set ties $level $net
            lappend cells $tie
            incr x [[$tie getMaster] getWidth]
        }
        set index 0
        foreach {master_name level} $spare_gates {
            set gate [spare_inst $master_name ${prefix}_gate_$index $x $y $orient]
            foreach iterm [$gate getITerms] {
                if {[$iterm isInputSignal]} {
                    $iterm connect [dict get $ties $level]
                }
            }
            lappend cells $gate
            incr x [[$gate getMaster] getWidth]
            incr index
        }

        # The flop loads from the low tie and hangs on its clock's tree. Its output is left to the
        # scan stitch.
        if {$has_flop} {
            set flop [spare_inst $spare_flop_master ${prefix}_flop $x $y $orient]
            [$flop findITerm D] connect [dict get $ties low]
            [$flop findITerm CLK] connect $spare_clock
            lappend cells $flop
        }

        # The repair and the buffer removal must leave the gates and ties alone. The flop stays open
        # to the swap and the stitch, which rebuild and rewire it.
        foreach inst $cells {
            if {![[$inst getMaster] isSequential]} {
                $inst setDoNotTouch 1
            }
        }

        take [lindex $spot 0] $y [expr {[lindex $spot 0] + $width}] [expr {$y + $row_height}]
        foreach inst $cells {
            set spare_area [expr {$spare_area + [[$inst getMaster] getWidth] * [[$inst getMaster] getHeight]}]
            incr spare_count
        }
        puts [format "spare group %s at (%.3f, %.3f) um, %d cells%s" $prefix [expr {[lindex $spot 0] / double($dbu)}] \
            [expr {$y / double($dbu)}] [llength $cells] [expr {$has_flop ? ", flop $spare_flop_master" : ""}]]
        incr group
    }
    puts [format "spare cells on %s: %d groups, %d cells, %d flops, %.3f um2 before the scan swap" $domain_clock_port \
        $domain_groups $spare_count [llength $flop_groups] [expr {$spare_area / double($dbu * $dbu)}]]
}
