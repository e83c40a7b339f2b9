# Routed abstract of a level: LEF once, and a timing model for the one corner of this session

set ::clock_tree_built 1
source flow/setup.tcl

# The timer sees the extraction only once it is read back as SPEF.
set name $::env(LEVEL)
set view ${name}_$corner
file mkdir $::env(ABSTRACT_DIR)
set spef $::env(ABSTRACT_DIR)/$view.spef
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $spef
read_spef $spef

write_timing_model -library_name $view -cell_name $name $::env(ABSTRACT_DIR)/$view.lib
if {$corner eq "ss"} {
    write_abstract_lef -bloat_occupied_layers $::env(ABSTRACT_DIR)/$name.lef
}
