# Global placement with scan stitching and the scan enable tree

source flow/setup.tcl

# Arm region. The joint estimator, three quarters of the top's cells, belongs with the pilot
# demodulation and the AHB slave beside their memories in the arm east of u_partition0. Left
# free, the first placement put it there in one build and spread it along the spine over the
# lower partitions in the next, after a 30 ps change of two partition arcs, with 8% more wire.
# The first placement holds these units to the arm, down to the lower partitions' halo and out
# to the memories' east edge.
if {[info exists arm_units]} {
    source flow/units.tcl
    set dbu [$block getDbUnitsPerMicron]
    set halo [expr {round($macro_halo * $dbu)}]
    set arm_box [[$block findInst u_partition0] getBBox]
    set x1 [expr {[$arm_box xMax] + $halo}]
    set x2 $x1
    set y1 0
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {![[$inst getMaster] isBlock]} {
            continue
        }
        set box [$inst getBBox]
        if {[string match u_partition* $name] && $name ne "u_partition0"} {
            set y1 [expr {max($y1, [$box yMax] + $halo)}]
        } elseif {![string match u_partition* $name]} {
            set x2 [expr {max($x2, [$box xMax])}]
        }
    }
    set y2 [[$block getCoreArea] yMax]
    set region [odb::dbRegion_create $block arm_logic]
    odb::dbBox_create $region $x1 $y1 $x2 $y2
    set members 0
    dict for {inst unit} [unit_labels $block] {
        if {$unit in $arm_units && ![[$inst getMaster] isBlock]} {
            $region addInst $inst
            incr members
        }
    }
    if {$members == 0} {
        error "no cell of $arm_units found for the arm region"
    }
    puts [format "region arm_logic: %d cells in (%.3f %.3f) (%.3f %.3f)" $members \
        [expr {$x1 / double($dbu)}] [expr {$y1 / double($dbu)}] [expr {$x2 / double($dbu)}] [expr {$y2 / double($dbu)}]]
}

# Placer seed, where the session names one
set seed_options {}
if {[info exists ::env(PLACE_SEED)]} {
    source $::env(PNR_PLACEMENT_SETTINGS)
    set seed_options $placement_seed_options
}

# First placement, by wire length only, so that no repair buffers scan enable ahead of its tree
global_placement -density $place_density {*}$seed_options

# The region has set where the units lie. It goes before the timing-driven placement, whose
# buffers and those of every later repair would otherwise be kept out of it.
if {[info exists region]} {
    odb::dbRegion_destroy $region
}

# Scan by location
source flow/scan_stitch.tcl
source flow/scan_enable_tree.tcl

# Timing-driven placement from there. The tree is kept as built, since the repair in this
# placement would otherwise buffer scan enable for fanout all over again.
set_dont_touch [get_nets [concat $scan_enable_port scan_enable_tree_*]]
global_placement -incremental -timing_driven -density $place_density {*}$seed_options

global_connect
check_supply_connections
check_macros
save_stage
