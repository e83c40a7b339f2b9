# Timing model of the routed top for one corner, on the sign-off run's netlist and parasitics

set corner [string tolower $::env(CORNER)]
set name cpr_top
set view ${name}_$corner

# Libraries of this corner alone, the partitions by their own view of it. With several corners
# loaded, the model of the fast one would take the slow clock-to-output.
source build/tech/tech.tcl
foreach lib [concat [set ::tech_libs_$corner] $::tech_macro_libs $::env(PARTITION_LIB)] {
    read_liberty $lib
}
read_verilog $::env(NETLIST)
link_design $name

# Parasitics ahead of the constraints, because the port delays count from the mean clock arrival
read_spef $::env(SPEF)
report_parasitic_annotation
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]

report_checks -path_delay max -group_path_count 1 -digits 1 -format end
report_checks -path_delay min -group_path_count 1 -digits 1 -format end
file mkdir [file dirname $::env(LIBERTY)]
write_timing_model -library_name $view -cell_name $name $::env(LIBERTY)
