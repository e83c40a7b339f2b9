# Detailed routing on the global routes, with every row filled first

set ::clock_tree_built 1
source flow/setup.tcl
file mkdir $::env(STAGE_DIR)

# Fill every row
filler_placement $fill_cells
check_placement -verbose
global_connect

# Route
set_routing_layers -signal $route_min_layer-$route_max_layer -clock $clock_route_min_layer-$route_max_layer
detailed_route -output_drc $::env(STAGE_DIR)/drc.rpt -droute_end_iter 64 -verbose 1

# ASAP7 has no antenna rules, so this only confirms that none applies
check_antennas -report_file $::env(STAGE_DIR)/antenna.rpt

check_supply_connections
save_stage
