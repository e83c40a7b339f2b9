# Checks of a globally placed level: constraints, macros and supplies

source flow/setup.tcl
set results {}

proc record {name script} {
    if {[catch {uplevel 1 $script} message]} {
        lappend ::results "FAIL $name: $message"
    } else {
        lappend ::results "PASS $name"
    }
}

# Every endpoint constrained, every register clocked, no loop
record constraints {
    with_output_to_variable messages { check_setup -verbose }
    if {[string trim $messages] ne ""} {
        error [string trim $messages]
    }
}

# Memories legal, and the whole placement legal once the cells are put on their sites
record macros { check_macros }
record placement {
    detailed_placement
    check_placement -verbose
}

# Supplies
record supply_pins { check_supply_connections }
record grid_vdd { check_power_grid -net VDD -floorplanning }
record grid_vss { check_power_grid -net VSS -floorplanning }

set file [open $::env(REPORT) w]
puts $file [join $results \n]
close $file
puts [join $results \n]
if {[llength [lsearch -all $results FAIL*]] > 0} {
    error "checks failed"
}
