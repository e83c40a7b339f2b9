# Power of one level at one corner and mode

set corner [string tolower $::env(CORNER)]

source build/tech/tech.tcl
foreach lib [concat [set ::tech_libs_$corner] $::tech_macro_libs $::env(LIBERTY)] {
    read_liberty $lib
}
read_verilog $::env(NETLIST)
link_design $::env(LEVEL)
read_spef $::env(SPEF)
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]

# The sign-off run's activity file sets, for each pin as instance.pin and each input port, the
# transitions per second and the fraction of time at 1. Only those settings are taken from it.
# The session's time unit is the picosecond.
if {$::env(ACTIVITY) ne ""} {
    namespace eval ::so {}
    set stream [open $::env(ACTIVITY)]
    while {[gets $stream line] >= 0} {
        if {[string match {set "::so::activity(*} $line]} {
            eval $line
        }
    }
    close $stream
    set annotated 0
    set missing 0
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
        if {[llength $objects] == 0} {
            incr missing
            continue
        }
        set_power_activity $option $objects -density [expr {$density * 1e-12}] -duty $duty
        incr annotated
    }
    puts "activity on $annotated pins and ports, $missing names not found"
} else {
    # Without a simulation run every signal toggles ACTIVITY_RATE times a clock cycle. This is
    # scan shift, where scan enable stays high; the shift constraints leave it free for timing.
    set_case_analysis 1 [get_ports scan_en]
    set_power_activity -global -activity $::env(ACTIVITY_RATE) -duty 0.5
    set_power_activity -input -activity $::env(ACTIVITY_RATE) -duty 0.5
}

report_power -digits 4
with_output_to_variable text { report_power -digits 6 }
set file [open $::env(REPORT) w]
puts $file $text
close $file
