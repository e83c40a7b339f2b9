# Functional ECO on the routed top: the edits of flow/eco/eco_plan.py, placed and routed
# incrementally, with every released cell where it was. The repair follows in a session of its
# own, on parasitics from sign-off's extractor.

set ::clock_tree_built 1
source flow/setup.tcl
source $::env(ECO_EDITS)
file mkdir $::env(STAGE_DIR)

# Released cells and their placement, for the check at the end
set released {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[string match FILLER_* $name]} {
        continue
    }
    dict set released $name [list {*}[$inst getLocation] [$inst getOrient] [[$inst getMaster] getName]]
}

# Fill goes, and comes back once the new cells are placed
remove_fillers
global_route -start_incremental

# Cells and nets that only the changed registers used
set touched {}
foreach name $eco_removed {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
        error "ECO: cell $name to remove is not in the database"
    }
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
            dict set touched [$net getName] 1
        }
    }
    odb::dbInst_destroy $inst
}

# New nets and cells
foreach name $eco_nets {
    if {[odb::dbNet_create $block $name] eq "NULL"} {
        error "ECO: net $name exists already"
    }
}
set db [ord::get_db]
set new_cells {}
foreach cell $eco_cells {
    lassign $cell name master_name
    set master [$db findMaster $master_name]
    if {$master eq "NULL"} {
        error "ECO: no cell $master_name"
    }
    # Names from synthesis keep their bus brackets escaped, as the released cells have them
    regsub -all {([][])} $name {\\\1} db_name
    set inst [odb::dbInst_create $block $master $db_name]
    if {$inst eq "NULL"} {
        error "ECO: cell $name exists already"
    }
    lappend new_cells $inst
}

# Pins that change net, then every connection of the new logic
foreach pin $eco_disconnect {
    lassign $pin name pin_name
    set iterm [[$block findInst $name] findITerm $pin_name]
    dict set touched [[$iterm getNet] getName] 1
    $iterm disconnect
}
foreach name $eco_removed_nets {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
        error "ECO: net $name to remove is not in the database"
    }
    if {[llength [$net getITerms]] > 0 || [llength [$net getBTerms]] > 0} {
        error "ECO: net $name still has pins"
    }
    dict unset touched $name
    odb::dbNet_destroy $net
}
foreach connection $eco_connect {
    lassign $connection name pin_name net_name
    set inst [$block findInst $name]
    set net [$block findNet $net_name]
    if {$inst eq "NULL" || $net eq "NULL"} {
        error "ECO: cannot connect $name/$pin_name to $net_name"
    }
    set iterm [$inst findITerm $pin_name]
    if {$iterm eq "NULL"} {
        error "ECO: $name has no pin $pin_name"
    }
    if {[$iterm getNet] ne "NULL"} {
        error "ECO: $name/$pin_name is connected already"
    }
    $iterm connect $net
    dict set touched $net_name 1
}
global_connect

# The ECO's own constraints name the new registers, so they are read once these exist
read_constraints $::env(ECO_SDC)

# Each new cell starts at the mean of the released cells it joins, a new flop at its scan
# predecessor. Cells that join only new cells take the mean of those, in a few passes.
proc released_neighbours {inst} {
    set points {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
            continue
        }
        foreach other [$net getITerms] {
            set other_inst [$other getInst]
            if {$other_inst ne $inst && [$other_inst getPlacementStatus] ne "NONE"
                && [$other_inst getPlacementStatus] ne "UNPLACED" && ![[$other_inst getMaster] isBlock]} {
                lappend points [$other_inst getLocation]
            }
        }
    }
    return $points
}
foreach pass {1 2 3 4} {
    foreach inst $new_cells {
        if {[$inst getPlacementStatus] eq "PLACED"} {
            continue
        }
        set points [released_neighbours $inst]
        if {[llength $points] == 0} {
            continue
        }
        set x 0
        set y 0
        foreach point $points {
            set x [expr {$x + [lindex $point 0]}]
            set y [expr {$y + [lindex $point 1]}]
        }
        $inst setLocation [expr {$x / [llength $points]}] [expr {$y / [llength $points]}]
        $inst setPlacementStatus PLACED
    }
}
foreach inst $new_cells {
    if {[$inst getPlacementStatus] ne "PLACED"} {
        error "ECO: [$inst getName] joins no placed cell"
    }
}

# Legalize the new cells alone
set locked {}
foreach inst [$block getInsts] {
    if {[lsearch -exact $new_cells $inst] < 0 && [$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}

# The touched nets lose their wires and are routed again
foreach name [dict keys $touched] {
    set net [$block findNet $name]
    if {$net ne "NULL" && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
global_route -end_incremental
set_routing_layers -signal $route_min_layer-$route_max_layer -clock $clock_route_min_layer-$route_max_layer
detailed_route -output_drc $::env(STAGE_DIR)/drc.rpt -droute_end_iter 64 -verbose 1

# The new cells, the touched nets and the released placement, for the repair session
set file [open $::env(STAGE_DIR)/edit.tcl w]
puts $file "set eco_new_cells {[lmap inst $new_cells {$inst getName}]}"
puts $file "set eco_touched {[dict keys $touched]}"
puts $file "set eco_released {$released}"
close $file
puts "ECO: [llength $new_cells] cells added, [llength $eco_removed] removed, [dict size $touched] nets rerouted by the edit"
save_stage
