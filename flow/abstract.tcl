# Placed abstract of a level: LEF once, and a timing model for the corner of this session

# The constraints leave the ports' driving cell out for the views.
set ::port_drivers 0
source flow/setup.tcl
estimate_parasitics -placement

set name $::env(LEVEL)
set view ${name}_[string toupper $corner]
file mkdir $::env(ABSTRACT_DIR)
write_timing_model -library_name $view -cell_name $name $::env(ABSTRACT_DIR)/$view.lib
if {$corner eq "ss"} {
    write_abstract_lef -bloat_occupied_layers $::env(ABSTRACT_DIR)/$name.lef
}
