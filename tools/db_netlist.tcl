# Netlist of a placed database, for the equivalence check

source build/tech/tech.tcl
foreach lib [concat $::tech_libs_ss $::tech_macro_libs] {
    read_liberty $lib
}

set design_in $::env(DESIGN_IN)
if {[file extension $design_in] eq ".odb"} {
    read_db $design_in
} else {
    read_lef $::tech_lef
    foreach lef [concat $::tech_cell_lefs $::tech_macro_lefs] {
        read_lef $lef
    }
    read_def $design_in
}

write_verilog $::env(NETLIST_OUT)
