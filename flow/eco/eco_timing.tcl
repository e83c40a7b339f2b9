# Slack at the ends that the STATUS bit 10 change reaches, in one mode at one corner, on
# sign-off's extraction of a routed top

set ::clock_tree_built 1
source flow/setup.tcl
package require json

# The port budgets take their reference register when the constraints are read, so they are
# read again once the extraction is loaded, as for the post-route repair's corners.
read_spef $::env(PARASITICS)
read_constraints $::env(SDC)

set handle [open $::env(ECO_MAP)]
set map [json::json2dict [read $handle]]
close $handle

# The new flops' D pins and return_data[10], then every end of a path through a touched net
set ends {}
foreach cell [list [dict get $map clear_flop] [dict get $map sticky_flop] [dict get $map registers return_10 cell]] {
    dict set ends [get_full_name [get_pins $cell/D]] 1
}
set searched 0
foreach name [dict get $map touched_nets] {
    set net [get_nets -quiet $name]
    if {$net eq ""} {
        continue
    }
    incr searched
    foreach delay {max min} {
        foreach path [find_timing_paths -through $net -path_delay $delay -group_path_count 200 -endpoint_path_count 1] {
            dict set ends [get_full_name [get_property $path endpoint]] 1
        }
    }
}

proc slack_of {pin property} {
    set value [get_property [get_pins $pin] $property]
    expr {$value eq "INF" || $value eq "" ? "-" : [format %.1f $value]}
}

set file [open $::env(REPORT) w]
puts $file [format "# %s %s %s, %d of the touched nets in this layout" $::env(SIGNOFF_MODE) $corner \
    [file tail $::env(DESIGN_IN)] $searched]
puts $file [format "design\t%.1f\t%.1f" [worst_slack -max] [worst_slack -min]]
foreach pin [lsort [dict keys $ends]] {
    if {[get_pins -quiet $pin] eq ""} {
        continue
    }
    puts $file "$pin\t[slack_of $pin slack_max]\t[slack_of $pin slack_min]"
}
close $file
