# Global placement with scan stitching and the scan enable tree

source flow/setup.tcl

# First placement, by wire length only, so that no repair buffers scan enable ahead of its tree
global_placement -density $place_density

# Scan by location
source flow/scan_stitch.tcl
source flow/scan_enable_tree.tcl

# Timing-driven placement from there. The tree is kept as built, since the repair in this
# placement would otherwise buffer scan enable for fanout all over again.
set_dont_touch [get_nets [concat $scan_enable_port scan_enable_tree_*]]
global_placement -incremental -timing_driven -density $place_density

global_connect
check_supply_connections
check_macros
save_stage
