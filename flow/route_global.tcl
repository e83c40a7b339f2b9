# Global routing, and repair on the global routes at every corner of the session

set ::clock_tree_built 1
source flow/setup.tcl
source flow/repair.tcl
set report $::env(STAGE_DIR)/slack.txt
file delete $report

set_routing_layers -signal $route_min_layer-$route_max_layer -clock $clock_route_min_layer-$route_max_layer
set_global_routing_layer_adjustment $route_min_layer-$route_max_layer $route_layer_adjustment
set_extraction_rules_file $::env(PLATFORM_DIR)/rcx_patterns.rules

# Route
global_route -congestion_report_file $::env(STAGE_DIR)/congestion.rpt -verbose
estimate_parasitics -global_routing
report_corner_slack "after global routing" $report

# Repair, then route again what the repair touched
global_route -start_incremental
repair_design -slew_margin $slew_margin
allow_eco_cells
repair_timing -setup -setup_margin $setup_margin
# Setup repair can take out the buffer that stood between an input port and its logic.
buffer_ports -inputs
repair_hold
detailed_placement
check_placement -verbose
global_route -end_incremental -congestion_report_file $::env(STAGE_DIR)/congestion_repair.rpt

estimate_parasitics -global_routing
report_corner_slack "after repair on the global routes" $report
report_clock_skew
report_check_types -max_slew -max_capacitance -max_fanout -violators

global_connect
check_supply_connections
save_stage
write_guides $::env(STAGE_DIR)/$::env(LEVEL).guide
