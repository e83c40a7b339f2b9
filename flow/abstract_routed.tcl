# Routed abstract of a level: LEF once, and a timing model for the one corner of this session

set ::clock_tree_built 1
source flow/setup.tcl
read_spef $::env(VIEW_PARASITICS)

set name $::env(LEVEL)
set view ${name}_$corner
file mkdir $::env(ABSTRACT_DIR)
write_timing_model -library_name $view -cell_name $name $::env(ABSTRACT_DIR)/$view.lib
if {$corner eq "ss"} {
    write_abstract_lef -bloat_occupied_layers $::env(ABSTRACT_DIR)/$name.lef
}
