# Final database, DEF and netlist

set ::clock_tree_built 1
source flow/setup.tcl

# Placement and supplies as routed
check_placement -verbose
global_connect
check_supply_connections

# The router's own check of the final wires
file mkdir $::env(STAGE_DIR)
detailed_route -check_only -output_drc $::env(STAGE_DIR)/drc.rpt
check_antennas

# The DEF is written before any extraction, which would drop the router's patches.
save_stage
write_verilog $::env(STAGE_DIR)/$::env(LEVEL).v
write_verilog -include_pwr_gnd $::env(STAGE_DIR)/$::env(LEVEL)_supplies.v
write_sdc $::env(STAGE_DIR)/$::env(LEVEL).sdc
report_design_area
