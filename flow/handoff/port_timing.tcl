# Worst slack of each port group, on a routed level or on its model in a wrapper

set corner [string tolower $::env(CORNER)]

source build/tech/tech.tcl
foreach lib [concat [set ::tech_libs_$corner] $::tech_macro_libs $::env(LIBERTY)] {
    read_liberty $lib
}
read_verilog $::env(NETLIST)
link_design $::env(DESIGN)
if {$::env(SPEF) ne ""} {
    read_spef $::env(SPEF)
}

# Sign-off counts the port budgets from the mean clock arrival at the registers. A model's arcs
# count from its clock pin, so here both the layout and the model take the budgets against the
# clock as it enters the port.
set ::clock_tree_built 0
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]

proc worst_slack_of {direction ports delay} {
    if {[llength $ports] == 0} {
        return ""
    }
    set worst ""
    foreach path [find_timing_paths $direction $ports -path_delay $delay -group_path_count 1 -endpoint_path_count 1] {
        set slack [get_property $path slack]
        if {$worst eq "" || $slack < $worst} {
            set worst $slack
        }
    }
    return $worst
}

# Port groups, of which PORT_GROUPS picks those of the mode
set groups {
    eq_     {eq_*}                    {}
    dm_     {}                        {dm_*}
    ahb_    {ahb_*}                   {ahb_*}
    scan_   {scan_in*}                {scan_out*}
    scan_en {scan_en}                 {}
    resets  {dsp_rst_n fabric_rst_n}  {}
}
foreach {group inputs outputs} $groups {
    dict set ports $group [list $inputs $outputs]
}
set table [open $::env(TABLE) w]
puts $table "group\tsetup_ps\thold_ps"
foreach group $::env(PORT_GROUPS) {
    if {![dict exists $ports $group]} {
        error "no port group $group"
    }
    lassign [dict get $ports $group] inputs outputs
    set from [get_ports -quiet $inputs -filter "direction == input"]
    set to [get_ports -quiet $outputs -filter "direction == output"]
    set row $group
    foreach delay {max min} {
        set slacks [lsearch -all -inline -not -exact [list \
            [worst_slack_of -from $from $delay] [worst_slack_of -to $to $delay]] ""]
        lappend row [expr {[llength $slacks] ? [format %.1f [tcl::mathfunc::min {*}$slacks]] : "-"}]
    }
    puts $table [join $row \t]
    puts [join $row \t]
}
close $table
