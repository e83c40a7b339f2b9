# The block's abstract placed in a chip, with standard cells legalized in its notch

source build/tech/tech.tcl
set name $::env(NOTCH_BLOCK)
set report $::env(NOTCH_REPORT)

# The kit's technology LEF has its OVERLAP layer commented out, so the layer is added before
# the abstract is read.
read_lef $::tech_lef
set tech [ord::get_db_tech]
if {[$tech findLayer OVERLAP] eq "NULL"} {
    odb::dbTechLayer_create $tech OVERLAP OVERLAP
}
foreach lef [concat $::tech_cell_lefs $::tech_macro_lefs $::env(NOTCH_LEF)] {
    read_lef $lef
}
set db [ord::get_db]
set master [$db findMaster $name]
if {$master eq "NULL"} {
    error "$::env(NOTCH_LEF) has no macro $name"
}

# Chip of the block's box and a margin, with rows everywhere
set chip [odb::dbChip_create $db $tech]
set block [odb::dbBlock_create $chip chip]
ord::design_created
set units [$block getDbUnitsPerMicron]
set margin 10.8
set width [expr {[$master getWidth] / double($units)}]
set height [expr {[$master getHeight] / double($units)}]
set die [list 0 0 [expr {$width + 2 * $margin}] [expr {$height + 2 * $margin}]]
initialize_floorplan -die_area $die -core_area $die -site asap7sc7p5t

set instance [odb::dbInst_create $block $master u_block]
$instance setLocation [expr {round($margin * $units)}] [expr {round($margin * $units)}]
$instance setPlacementStatus FIRM

# The notch, from the routed layout's outline: the cells of a grid on the outline's corners that
# lie in the box but outside the polygon, in chip coordinates
set stream [open $::env(NOTCH_DEF)]
set def_units 0
while {[gets $stream line] >= 0 && ![regexp {^DIEAREA} $line]} {
    regexp {^UNITS DISTANCE MICRONS (\d+)} $line -> def_units
}
close $stream
set corners [regexp -all -inline {\(\s*(-?\d+)\s+(-?\d+)\s*\)} $line]
set polygon {}
foreach {all x y} $corners {
    lappend polygon [expr {$x / double($def_units)}] [expr {$y / double($def_units)}]
}
if {[llength $polygon] < 12} {
    error "the outline in $::env(NOTCH_DEF) is a rectangle or unreadable: $line"
}

proc inside_polygon {x y polygon} {
    set count 0
    set points [concat $polygon [lrange $polygon 0 1]]
    foreach {x0 y0} [lrange $points 0 end-2] {x1 y1} [lrange $points 2 end] {
        if {$x0 == $x1 && $x0 > $x && $y > min($y0, $y1) && $y < max($y0, $y1)} {
            incr count
        }
    }
    return [expr {$count % 2}]
}

set xs [lsort -real -unique [lmap {x y} $polygon {set x}]]
set ys [lsort -real -unique [lmap {x y} $polygon {set y}]]
set notch {}
foreach x0 [lrange $xs 0 end-1] x1 [lrange $xs 1 end] {
    foreach y0 [lrange $ys 0 end-1] y1 [lrange $ys 1 end] {
        if {![inside_polygon [expr {($x0 + $x1) / 2}] [expr {($y0 + $y1) / 2}] $polygon]} {
            lappend notch [list [expr {$x0 + $margin}] [expr {$y0 + $margin}] [expr {$x1 + $margin}] [expr {$y1 + $margin}]]
        }
    }
}
set area [lindex [lsort -real -decreasing -index 0 [lmap box $notch {
    lassign $box x0 y0 x1 y1
    list [expr {($x1 - $x0) * ($y1 - $y0)}] $box
}]] 0 1]
lassign $area notch_x0 notch_y0 notch_x1 notch_y1
puts [format "notch %.2f %.2f to %.2f %.2f um" $notch_x0 $notch_y0 $notch_x1 $notch_y1]
lassign [lmap value $area {expr {round($value * $units)}}] low_x low_y high_x high_y

# Standard cells dropped at the notch's centre for the legalizer
proc on_grid {value pitch} {
    expr {round(ceil($value / $pitch - 1e-6) * $pitch * [[ord::get_db_block] getDbUnitsPerMicron])}
}
set cell_master [$db findMaster BUFx2_ASAP7_75t_R]
set centre_x [on_grid [expr {($notch_x0 + $notch_x1) / 2}] 0.054]
set centre_y [on_grid [expr {($notch_y0 + $notch_y1) / 2}] 0.27]
set cells {}
for {set index 0} {$index < 400} {incr index} {
    set cell [odb::dbInst_create $block $cell_master u_notch_cell_$index]
    $cell setLocation $centre_x $centre_y
    $cell setPlacementStatus PLACED
    lappend cells $cell
}

# Legalization and the placement check stop with an error on any overlap.
set failures {}
if {[catch {detailed_placement} message]} {
    lappend failures "legalization: $message"
} elseif {[catch {check_placement -verbose} message]} {
    lappend failures "placement check: $message"
}

# Every cell must have stayed in the notch.
set outside 0
foreach cell $cells {
    set box [$cell getBBox]
    if {[$box xMin] < $low_x || [$box yMin] < $low_y || [$box xMax] > $high_x || [$box yMax] > $high_y} {
        incr outside
    }
}
if {$outside > 0} {
    lappend failures "$outside of [llength $cells] cells were moved out of the notch"
}

# No obstruction of the block on a routing or overlap layer may reach into the notch.
set origin_x [[$instance getBBox] xMin]
set origin_y [[$instance getBBox] yMin]
set blocked {}
foreach box [$master getObstructions] {
    set layer [$box getTechLayer]
    if {[$layer getType] ni {ROUTING OVERLAP}} {
        continue
    }
    if {[$box xMin] + $origin_x < $high_x && [$box xMax] + $origin_x > $low_x
        && [$box yMin] + $origin_y < $high_y && [$box yMax] + $origin_y > $low_y} {
        lappend blocked [$layer getName]
    }
}
if {[llength $blocked] > 0} {
    lappend failures "obstructions over the notch on [join [lsort -unique $blocked] {, }]"
}

set verdict [expr {[llength $failures] ? "FAIL: [join $failures {; }]" : "PASS: [llength $cells] cells legal in the notch beside $name, no obstruction over it"}]
file mkdir [file dirname $report]
set file [open $report w]
puts $file "notch_placement $name: $verdict"
close $file
puts "notch_placement $name: $verdict"
exit [expr {[llength $failures] > 0}]
