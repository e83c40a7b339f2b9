# Power of a level after its clock tree, on estimated wires, with every net toggling at a fixed rate

set ::clock_tree_built 1
source flow/setup.tcl
set_extraction_rules_file $::env(PLATFORM_DIR)/rcx_patterns.rules
estimate_parasitics -placement
set_propagated_clock [all_clocks]

set rate $::env(ACTIVITY_RATE)
set_power_activity -global -activity $rate -duty 0.5
set_power_activity -input -activity $rate -duty 0.5
tee -quiet -variable text {report_power -digits 6}

# Standard cells are the total less the memories and the partitions, which the report counts
# as macros.
set rows {}
foreach line [split $text \n] {
    if {[regexp {^(Sequential|Combinational|Clock|Macro|Pad|Total)\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)} $line -> group internal switching leakage total]} {
        dict set rows $group [list $internal $switching $leakage $total]
    }
}
foreach group {Sequential Combinational Clock Macro Total} {
    if {![dict exists $rows $group]} {
        error "stage_power: the report has no $group row"
    }
}
file mkdir [file dirname $::env(REPORT)]
set out [open $::env(REPORT) w]
puts $out [format "%-16s %12s %12s %12s %12s" group internal_mw switching_mw leakage_mw total_mw]
foreach group {Sequential Combinational Clock Macro Total} {
    puts $out [format "%-16s %12.4f %12.4f %12.4f %12.4f" $group {*}[lmap value [dict get $rows $group] {expr {$value * 1e3}}]]
}
set cells [lmap column {0 1 2 3} {expr {([lindex [dict get $rows Total] $column] - [lindex [dict get $rows Macro] $column]) * 1e3}}]
puts $out [format "%-16s %12.4f %12.4f %12.4f %12.4f" "standard cells" {*}$cells]
puts $out "mode $::env(SIGNOFF_MODE), corner $corner, toggle rate $rate, [llength [get_cells *]] instances"
close $out
puts [format "stage_power: standard cells %.4f mW" [lindex $cells 3]]
