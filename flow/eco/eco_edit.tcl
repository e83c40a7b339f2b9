# Spare-cell edit of the routed top, before any routing

set ::clock_tree_built 1
source flow/setup.tcl
file mkdir $::env(STAGE_DIR)

# Cells and connections of the release
proc cell_places {} {
    set places {}
    foreach inst [[ord::get_db_block] getInsts] {
        dict set places [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient] \
            [$inst getPlacementStatus]]
    }
    return $places
}
proc net_pins {net} {
    lsort [lmap iterm [$net getITerms] { list [[$iterm getInst] getName] [[$iterm getMTerm] getName] }]
}
set places_before [cell_places]
set pins_before {}
foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} {
        dict set pins_before [$net getName] [net_pins $net]
    }
}

# The spares are dont_touch, which stops every change of their pins, so it is released on the
# chosen ones alone and set again once they are wired.
set eco_held {}
proc eco_cell {name} {
    set inst [$::block findInst $name]
    if {$inst eq "NULL"} {
        error "ECO: no cell $name"
    }
    return $inst
}
proc eco_net {name} {
    if {[$::block findNet $name] ne "NULL"} {
        error "ECO: net $name exists already"
    }
    odb::dbNet_create $::block $name
}
proc eco_release {name} {
    set inst [eco_cell $name]
    if {[$inst isDoNotTouch]} {
        $inst setDoNotTouch 0
        lappend ::eco_held $name
        puts "ECO: dont_touch released on $name"
    }
}
proc eco_join {name pin net_name} {
    set iterm [[eco_cell $name] findITerm $pin]
    set net [$::block findNet $net_name]
    if {$iterm eq "NULL" || $net eq "NULL"} {
        error "ECO: cannot join $name/$pin to $net_name"
    }
    set old [$iterm getNet]
    if {$old ne "NULL"} {
        $iterm disconnect
    }
    $iterm connect $net
    puts "ECO: $name/$pin from [expr {$old eq "NULL" ? "no net" : [$old getName]}] to $net_name"
}
proc eco_hold {name} {
    if {$name in $::eco_held} {
        [eco_cell $name] setDoNotTouch 1
        puts "ECO: dont_touch set again on $name"
    }
}

source $::env(ECO_EDITS)

# No cell added, removed, moved or resized
set places_after [cell_places]
set changed 0
dict for {name place} $places_before {
    if {![dict exists $places_after $name]} {
        puts "ECO: cell $name is gone"
        incr changed
    } elseif {[dict get $places_after $name] ne $place} {
        puts "ECO: cell $name moved or changed: $place -> [dict get $places_after $name]"
        incr changed
    }
}
dict for {name place} $places_after {
    if {![dict exists $places_before $name]} {
        puts "ECO: cell $name is new"
        incr changed
    }
}
if {$changed} {
    error "ECO: the edit changed $changed cells"
}
foreach inst [$block getInsts] {
    if {[string match spare* [$inst getName]] && ![[$inst getMaster] isSequential] && ![$inst isDoNotTouch]} {
        error "ECO: spare [$inst getName] is left without dont_touch"
    }
}

# Nets whose pins changed, for the routing stage
set touched {}
foreach net [$block getNets] {
    set name [$net getName]
    if {[$net getSigType] ni {POWER GROUND}
        && (![dict exists $pins_before $name] || [dict get $pins_before $name] ne [net_pins $net])} {
        lappend touched $name
    }
}
set file [open $::env(STAGE_DIR)/touched.tcl w]
puts $file "set eco_touched [list [lsort $touched]]"
close $file
puts "ECO: [llength $eco_held] spares released and held again, 0 cells added, removed, moved or resized,\
    [llength $touched] nets touched"

save_stage
write_verilog $::env(STAGE_DIR)/$::env(LEVEL).v
