# Worst slack through each group of partition pins, in the top with the partition's timing views
# or in the flat hierarchy, one mode, corner and kind a session

set kind $::env(VIEW_KIND)
set mode $::env(SIGNOFF_MODE)
set corner $::env(VIEW_CORNER)
set label "view_paths $kind $mode $corner"
# scan_en has a group of its own, so that scan_in's paths do not hide its hold. Func mode holds it
# at 0, so it is timed in shift alone.
set groups {in_ out_ pilot_ phase_ cfg_ stat_ scan_in scan_out dsp_rst_n}
if {$mode eq "shift"} {
    lappend groups scan_en
}

proc fail {message} {
    puts "$::label: FAIL: $message"
    exit 1
}

# Libraries of the corner, and the partition as its view or as its netlist
source build/tech/tech.tcl
foreach lib [concat [set ::tech_libs_[string tolower $corner]] $::tech_macro_libs] {
    read_liberty $lib
}

# The place-and-route timers build their netlist from LEF, while sta needs none.
if {$kind eq "views"} {
    read_liberty $::env(VIEW_PARTITION_LIB)
    if {[info commands read_lef] ne ""} {
        read_lef $::tech_lef
        foreach lef [concat $::tech_cell_lefs $::tech_macro_lefs [list $::env(VIEW_PARTITION_LEF)]] {
            read_lef $lef
        }
    }
} elseif {$kind eq "flat"} {
    read_verilog $::env(VIEW_PARTITION_NETLIST)
} else {
    fail "kind $kind is neither views nor flat"
}
read_verilog $::env(VIEW_TOP_NETLIST)
link_design cpr_top
set partitions [get_cells -filter "ref_name == cpr_partition" *]
if {[llength $partitions] == 0} {
    fail "no partition instance in $::env(VIEW_TOP_NETLIST)"
}

read_spef $::env(VIEW_TOP_SPEF)
if {$kind eq "flat"} {
    foreach partition $partitions {
        read_spef -path [get_full_name $partition] $::env(VIEW_PARTITION_SPEF)
    }
}

# Constraints of the top in this mode. They are read before the clock tree is declared, so that
# port budgets count from the clock edge in both kinds. Declared, the budgets would count from the
# mean clock arrival at the registers, which takes in the partitions' registers only in the flat
# hierarchy and moves by 17 to 27 ps.
read_sdc $::env(VIEW_SDC)
set_propagated_clock [all_clocks]

# The register file inside the partition has a typical view only and gets the partition's 10%,
# as in the flat timing check.
if {$kind eq "flat"} {
    set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeregfile_32x46]
    set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeregfile_32x46]
}
if {[info exists ::env(VIEW_EXTRA_SDC)] && $::env(VIEW_EXTRA_SDC) ne ""} {
    read_sdc $::env(VIEW_EXTRA_SDC)
}

# Annotation. A driver whose net has no load carries no parasitics and is not counted.
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [sta::redirect_string_end]
set unannotated 0
set listing 0
foreach line [split $annotation "\n"] {
    set name [string trim $line]
    if {[regexp {^Found} $name]} {
        set listing [regexp {unannotated drivers} $name]
        continue
    }
    if {!$listing || $name eq ""} {
        continue
    }
    if {[string first / $name] >= 0} {
        set driver [get_pins -quiet $name]
        set net [get_nets -quiet -of_objects $driver]
    } else {
        set driver [get_ports -quiet $name]
        set net [get_nets -quiet $name]
    }
    set loads [llength [get_pins -quiet -of_objects $net -filter "direction == input"]]
    incr loads [llength [get_ports -quiet -of_objects $net -filter "direction == output"]]
    if {$driver eq "" || $loads > 0} {
        puts "unannotated: $name"
        incr unannotated
    }
}
if {$unannotated > 0} {
    fail "$unannotated loaded nets without parasitics"
}

# Worst path through each group on every partition copy (ps)
file mkdir [file dirname $::env(VIEW_RESULT)]
set result [open $::env(VIEW_RESULT).partial w]
set report [open $::env(VIEW_REPORT) w]
puts $result [join {kind mode corner group check slack_ps startpoint endpoint} \t]
foreach group $groups {
    set pins [get_pins -quiet [lmap partition $partitions { string cat [get_full_name $partition] / $group * }]]
    if {[llength $pins] == 0} {
        fail "no pin of group $group on the partitions"
    }
    foreach {check delay} {setup max hold min} {
        set path [lindex [find_timing_paths -through $pins -path_delay $delay -group_path_count 1 -sort_by_slack] 0]
        if {$path eq ""} {
            fail "no $check path through group $group"
        }
        puts $result [join [list $kind $mode $corner $group $check [format %.2f [get_property $path slack]] \
            [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]] \t]
        sta::redirect_string_begin
        report_checks -through $pins -path_delay $delay -fields {slew cap} -digits 2
        puts $report "$group $check\n[sta::redirect_string_end]"
    }
}
close $report

# Mean clock arrival at the registers, which the port budgets of sign-off and of the flat timing
# count from. The views leave the partitions' registers out of it.
set ::clock_tree_built 1
puts $result [join [list $kind $mode $corner - mean_arrival [format %.2f [mean_clock_arrival dsp_clk]] - -] \t]
close $result
file rename -force $::env(VIEW_RESULT).partial $::env(VIEW_RESULT)
puts "$label: done, [llength $groups] groups"
