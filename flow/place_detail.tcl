# Repair and detailed placement

source flow/setup.tcl

# Electrical repair
estimate_parasitics -placement
buffer_ports
repair_design

# Legal placement
detailed_placement
check_placement -verbose
global_connect
check_supply_connections
check_power_grid -net VDD
check_power_grid -net VSS

save_stage
