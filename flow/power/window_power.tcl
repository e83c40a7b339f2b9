# Power of one level in one mode at one corner, with the cell power of every instance

set level $::env(LEVEL)
set corner [string tolower $::env(CORNER)]
set out $::env(POWER_OUT)
file mkdir $out

# Libraries, netlist, parasitics and constraints
source $::env(TECH_TCL)
foreach lib [concat [set ::tech_libs_$corner] $::tech_macro_libs $::env(BLOCK_LIBERTY)] {
    read_liberty $lib
}
read_verilog $::env(NETLIST)
link_design $level
read_spef $::env(SPEF)
set ::env(SIGNOFF_MODE) $::env(MODE)
foreach sdc $::env(SDC) {
    read_sdc $sdc
}
# Scan enable is high through every shift cycle. The shift constraints leave it free so that its
# edges into capture are timed, so the session holds it here, as the constraints did before.
if {$::env(MODE) eq "shift"} {
    set_case_analysis 1 [get_ports scan_en]
}
set_propagated_clock [all_clocks]

# Cells that carry power, and their classes as the power report groups them. A cell all of whose
# outputs lie in a clock network counts with the clock tree, as the report counts it.
set cells {}
set registers {}
foreach instance [get_cells *] {
    set lib_cell [get_lib_cells -quiet -of_objects $instance]
    if {$lib_cell eq ""} {
        continue
    }
    set master [get_property $lib_cell name]
    set outputs [get_pins -quiet -of_objects $instance -filter "direction == output"]
    set clock_outputs [llength [lsearch -all -exact [lmap pin $outputs {sta::is_clock $pin}] 1]]
    if {[get_property $lib_cell is_memory] || [get_property $lib_cell is_macro]} {
        set class [expr {$master eq "cpr_partition" ? "partition" : "memory"}]
    } elseif {[llength $outputs] > 0 && $clock_outputs == [llength $outputs]} {
        set class [expr {[get_property $lib_cell is_clock_gate] ? "clock_gate" : "clock_tree"}]
    } elseif {[get_property $lib_cell is_sequential]} {
        set class register
        lappend registers $instance
    } else {
        set class combinational
    }
    lappend cells [list [get_full_name $instance] $master $class]
}

# Activity. The functional mode takes the simulated activity: a SAIF of the steady window, or
# sign-off's whole-run activity file, which sets for each pin as instance.pin the transitions
# per second (the session counts per picosecond) and the fraction of time at 1. Shift mode has every signal toggling ACTIVITY_RATE
# times a clock cycle, as random patterns do.
set kind $::env(ACTIVITY_KIND)
switch $kind {
    saif {
        read_saif -scope $::env(ACTIVITY_SCOPE) $::env(ACTIVITY)
    }
    signoff {
        namespace eval ::so {}
        set stream [open $::env(ACTIVITY)]
        while {[gets $stream line] >= 0} {
            if {[string match {set "::so::activity(*} $line]} {
                eval $line
            }
        }
        close $stream
        foreach key [array names ::so::activity] {
            lassign $::so::activity($key) density duty
            set dot [string last . $key]
            if {$dot < 0} {
                set objects [get_ports -quiet $key -filter "direction == input"]
                set option -input_ports
            } else {
                set objects [get_pins -quiet "[string range $key 0 $dot-1]/[string range $key $dot+1 end]"]
                set option -pins
            }
            if {[llength $objects] > 0} {
                set_power_activity $option $objects -density [expr {$density * 1e-12}] -duty $duty
            }
        }
    }
    rate {
        set_power_activity -global -activity $::env(ACTIVITY_RATE) -duty 0.5
        set_power_activity -input -activity $::env(ACTIVITY_RATE) -duty 0.5
    }
    default {
        error "unknown activity kind $kind"
    }
}

# Every pin of a cell must take its activity from the simulation, or from the clock where the
# clock reaches it ungated.
if {$kind ne "rate"} {
    set pins 0
    set missing {}
    foreach instance [get_cells *] {
        if {[get_lib_cells -quiet -of_objects $instance] eq ""} {
            continue
        }
        foreach pin [get_pins -quiet -of_objects $instance] {
            if {[get_nets -quiet -of_objects $pin] eq ""} {
                continue
            }
            incr pins
            if {[lindex [get_property $pin activity] 2] ni {saif user clock constant}} {
                lappend missing [get_full_name $pin]
            }
        }
    }
    puts "window_power: activity on [expr {$pins - [llength $missing]}] of $pins pins"
    if {[llength $missing] > 0} {
        error "[llength $missing] pins without simulated activity, first [lrange $missing 0 9]"
    }
}

# Power by group and by instance
report_power -digits 6 > $out/power.rpt
report_power -instances [get_cells *] -format json -digits 6 > $out/instances.json
set stream [open $out/classes.tsv w]
puts $stream "instance\tcell\tclass"
foreach cell $cells {
    puts $stream [join $cell \t]
}
close $stream

# The registers again with only their clock pins switching. Their internal power is then the
# power that each clock edge costs while the stored bit stays, and the difference from the first
# run is what the data and the changes of state cost. The duty of each pin is kept, so the
# state-dependent tables weigh as before. A global rate wins over a pin's own setting in this
# tool, so shift mode sets the global rate to zero instead, which leaves only the clocks switching.
if {$kind eq "rate"} {
    set_power_activity -global -activity 0 -duty 0.5
    set_power_activity -input -activity 0 -duty 0.5
} else {
    # Every duty is read before the first change, because each change makes the tool find the
    # activities of the whole design again at the next read.
    set quiet {}
    foreach register $registers {
        foreach pin [get_pins -of_objects $register] {
            if {[get_property $pin is_clock] || [get_nets -quiet -of_objects $pin] eq ""} {
                continue
            }
            lappend quiet $pin [lindex [get_property $pin activity] 1]
        }
    }
    foreach {pin duty} $quiet {
        set_power_activity -pins $pin -density 0 -duty $duty
    }
}
report_power -instances $registers -format json -digits 6 > $out/clock_pins.json

# Pins and their nets, from which the tables find the unit of a cell that its name does not give
if {[info exists ::env(CONNECTIONS)] && $::env(CONNECTIONS) ne ""} {
    set stream [open $::env(CONNECTIONS) w]
    puts $stream "kind\tname\tpin\tdirection\tnet"
    foreach port [get_ports *] {
        # A port that no net reaches in the netlist (one held constant) joins no unit
        set net [get_nets -quiet -of_objects $port]
        if {$net eq ""} {
            puts "window_power: port [get_full_name $port] has no net"
            continue
        }
        puts $stream "port\t[get_full_name $port]\t\t[get_property $port direction]\t[get_full_name $net]"
    }
    foreach instance [get_cells *] {
        set name [get_full_name $instance]
        foreach pin [get_pins -quiet -of_objects $instance] {
            set net [get_nets -quiet -of_objects $pin]
            if {$net eq ""} {
                continue
            }
            # A pin without a library pin (a partition view's pin that the netlist names but the
            # view leaves out) joins no unit; the tables still require the units to add up.
            if {[catch {get_property $pin lib_pin_name} lib_pin]} {
                puts "window_power: $name pin [get_full_name $pin] has no library pin"
                continue
            }
            if {[catch {list [get_property $pin direction] [get_full_name $net]} words]} {
                puts "window_power: $name pin [get_full_name $pin] not read: $words"
                continue
            }
            puts $stream "cell\t$name\t$lib_pin\t[lindex $words 0]\t[lindex $words 1]"
        }
    }
    close $stream
}

set stream [open $out/done w]
puts $stream "$level $::env(MODE) $corner $kind"
close $stream
puts "window_power: done"
