# Parasitics of a routed level, extracted as sign-off extracts them: for the partition's timing
# views, and for the repair of the top's ECO

source build/tech/tech.tcl
read_lef $::tech_lef
set block_lefs [expr {[info exists ::env(BLOCK_LEFS)] ? $::env(BLOCK_LEFS) : ""}]
foreach lef [concat $::tech_cell_lefs $::tech_macro_lefs $block_lefs] {
    read_lef $lef
}

# The platform's via resistances are given in the libraries' unit, so the libraries come first.
foreach lib [concat $::tech_libs_ss $::tech_macro_libs] {
    read_liberty $lib
}
read_def $::env(DEF_IN)

# Vias take the platform's resistances, and wires the kit's extraction rules.
source $::env(PLATFORM_DIR)/setRC.tcl
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $::env(SPEF_OUT)
