# Constraints of a level as the timer reads them, written out for comparison

source build/tech/tech.tcl
foreach lib [concat $::tech_libs_ss $::tech_macro_libs $::env(LIBERTY)] {
    read_liberty $lib
}
read_verilog $::env(NETLIST)
link_design $::env(LEVEL)

if {$::env(MODE) ne ""} {
    set ::SIGNOFF_MODE $::env(MODE)
}
read_sdc $::env(SDC)
write_sdc $::env(WRITTEN)
