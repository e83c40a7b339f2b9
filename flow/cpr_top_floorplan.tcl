# Top floorplan: the L outline, partitions, memories, keep-outs and pins

source flow/setup.tcl
source $::env(FLOORPLAN_DIR)/size.tcl

# Outline and rows. Die and core are polygons, so the notch gets no rows.
initialize_floorplan -die_area $die_area -core_area $core_area -site asap7sc7p5t
source $::env(PLATFORM_DIR)/openRoad/make_tracks.tcl
set_routing_layers -signal $route_min_layer-$route_max_layer

# Partitions and memories
source $::env(FLOORPLAN_DIR)/macros.tcl
check_macros

# Keep-outs: a halo cut out of the rows around every block, and beside the pins of each memory
# a soft blockage that leaves room for its hold buffers
set dbu [$block getDbUnitsPerMicron]
set halo [expr {round($macro_halo * $dbu)}]
set core_left [expr {[[$block getCoreArea] xMin] / double($dbu)}]
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    odb::dbBox_create $inst $halo $halo $halo $halo
    if {[[$inst getMaster] getName] eq "cpr_partition"} {
        continue
    }
    set box [$inst getBBox]
    set strip_right [expr {[$box xMin] / double($dbu) - $macro_halo}]
    set strip_left [expr {max($core_left, $strip_right - $macro_pin_keepout)}]
    create_blockage -region [list $strip_left [expr {[$box yMin] / double($dbu)}] \
        $strip_right [expr {[$box yMax] / double($dbu)}]] -soft
}
cut_rows -halo_width_x $macro_halo -halo_width_y $macro_halo

# Pins
source $::env(FLOORPLAN_DIR)/pins.tcl
if {![all_pins_placed]} {
    error "some ports have no pin"
}

save_stage
