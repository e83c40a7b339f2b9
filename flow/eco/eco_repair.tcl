# Repair of the ECO's own nets on the routed edit, fill, and the final database

set ::clock_tree_built 1
source flow/setup.tcl
source flow/repair.tcl
source $::env(ECO_EDITS)
source $::env(ECO_EDIT_LIST)
file mkdir $::env(STAGE_DIR)

# The router's own extraction read hold at FF up to 9 ps better than sign-off on the top's input
# registers, and the port budgets taken before any parasitics counted from an early register. So
# the repair times sign-off's extraction, and the constraints are read again once it is loaded.
foreach each $corners {
    read_spef -corner $each $::env(ECO_PARASITICS)
}
read_constraints $::env(SDC)
read_constraints $::env(ECO_SDC)
foreach each $corners {
    read_spef -corner $each $::env(ECO_PARASITICS)
}
report_corner_slack "ECO routed, before repair" $::env(STAGE_DIR)/repair.rpt

# Released cells and the nets the edit left alone are dont_touch, so new buffers go only on the
# ECO's nets
set new_names {}
foreach name $eco_new_cells {
    dict set new_names $name 1
}
set touched {}
foreach name $eco_touched {
    dict set touched $name 1
}
set released_cells {}
foreach inst [$block getInsts] {
    if {![dict exists $new_names [$inst getName]] && ![string match FILLER_* [$inst getName]]} {
        lappend released_cells [$inst getName]
    }
}
set_dont_touch [get_cells $released_cells]
foreach net [$block getNets] {
    if {[$net getSigType] eq "SIGNAL" && ![dict exists $touched [$net getName]]} {
        set_dont_touch [get_nets [$net getName]]
    }
}

remove_fillers
global_route -start_incremental
allow_eco_cells
# The edit adds loads to released nets, some driven by a partition pin, and the wires that the
# router then draws read slower in sign-off than the estimate here: keep a margin to the limit.
repair_design -slew_margin 20 -cap_margin 20
repair_timing -setup -setup_margin $setup_margin
repair_hold
report_corner_slack "ECO after repair, before routing" $::env(STAGE_DIR)/repair.rpt

# New buffers are legalized among locked cells
set locked {}
set repaired {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[lsearch -exact $released_cells $name] >= 0 || [dict exists $new_names $name]} {
        if {[$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    } else {
        lappend repaired $name
    }
}
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}

# Nets that repair split or moved lose their wires and are routed again
foreach inst $repaired {
    foreach iterm [[$block findInst $inst] getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
            dict set touched [$net getName] 1
            if {[$net getWire] ne "NULL"} {
                odb::dbWire_destroy [$net getWire]
            }
        }
    }
}
global_route -end_incremental
set_routing_layers -signal $route_min_layer-$route_max_layer -clock $clock_route_min_layer-$route_max_layer
detailed_route -output_drc $::env(STAGE_DIR)/drc.rpt -droute_end_iter 64 -verbose 1

filler_placement $fill_cells
global_connect
check_placement -verbose
check_supply_connections
detailed_route -check_only -output_drc $::env(STAGE_DIR)/drc_check.rpt

# No released cell may have moved, changed or gone, beyond what the plan removes
set moved 0
set gone 0
dict for {name place} $eco_released {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
        if {[lsearch -exact $eco_removed $name] < 0} {
            incr gone
            puts "ECO: released cell $name is gone"
        }
        continue
    }
    if {[list {*}[$inst getLocation] [$inst getOrient] [[$inst getMaster] getName]] ne $place} {
        incr moved
        puts "ECO: released cell $name moved or changed"
    }
}
if {$moved || $gone} {
    error "ECO: $moved released cells moved or changed, $gone lost"
}

puts "ECO: [expr {[llength $eco_new_cells] + [llength $repaired]}] cells added ([llength $repaired] by repair), [llength $eco_removed] removed, [dict size $touched] nets rerouted"
save_stage
write_verilog $::env(STAGE_DIR)/$::env(LEVEL).v
write_verilog -include_pwr_gnd $::env(STAGE_DIR)/$::env(LEVEL)_supplies.v
