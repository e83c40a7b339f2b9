# Reset ports of the routed top: delay to their synchronizer's first stage and the bound on it

set corner [string tolower $::env(CORNER)]

source build/tech/tech.tcl
foreach lib [concat [set ::tech_libs_$corner] $::tech_macro_libs $::env(LIBERTY)] {
    read_liberty $lib
}
read_verilog $::env(NETLIST)
link_design cpr_top
read_spef $::env(SPEF)
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]

# The bound ignores clock latency, so the required time is the bound less the capture flop's
# setup and the uncertainty, and the arrival is the pure data delay from the pin.
set table [open $::env(TABLE) w]
puts $table "port\tendpoint\tendpoints\tdelay_ps\trequired_ps\tslack_ps"
foreach port {dsp_rst_n fabric_rst_n} {
    set paths [find_timing_paths -from [get_ports $port] -path_delay max -group_path_count 1000 \
        -endpoint_path_count 1 -unique_paths_to_endpoint]
    if {[llength $paths] == 0} {
        puts "reset_paths: no timed path from $port"
        exit 1
    }
    set worst [lindex $paths 0]
    foreach path $paths {
        if {[get_property $path slack] < [get_property $worst slack]} {
            set worst $path
        }
    }
    set endpoint [get_full_name [get_property $worst endpoint]]
    set arrival [format %.1f [get_property $worst arrival]]
    set required [format %.1f [get_property $worst required]]
    set slack [format %.1f [get_property $worst slack]]
    puts $table [join [list $port $endpoint [llength $paths] $arrival $required $slack] \t]
    puts "$port: $endpoint of [llength $paths] endpoints, delay $arrival ps, required $required ps, slack $slack ps"
}
close $table
