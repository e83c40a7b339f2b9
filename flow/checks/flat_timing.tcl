# Flat timing of the top with every partition copy inside it, one mode and corner a session

set mode $::env(FLAT_MODE)
set corner $::env(FLAT_CORNER)
set parasitics [expr {[info exists ::env(FLAT_PARASITICS)] ? $::env(FLAT_PARASITICS) : "spef"}]

# Libraries of the corner. The memories have a typical view only.
source build/tech/tech.tcl
foreach lib [concat [set ::tech_libs_[string tolower $corner]] $::tech_macro_libs] {
    read_liberty $lib
}

# Both levels' netlists, linked as one hierarchy
read_verilog $::env(FLAT_PARTITION_NETLIST)
read_verilog $::env(FLAT_TOP_NETLIST)
link_design cpr_top
set partitions [get_cells -filter "ref_name == cpr_partition" *]
if {[llength $partitions] == 0} {
    puts "flat_timing $mode $corner: FAIL: no partition instance in $::env(FLAT_TOP_NETLIST)"
    exit 1
}

# Parasitics of the top and of each partition copy. They are read ahead of the constraints,
# because the port delays count from the mean clock arrival, which depends on them.
if {$parasitics eq "spef"} {
    read_spef $::env(FLAT_TOP_SPEF)
    foreach partition $partitions {
        read_spef -path [get_full_name $partition] $::env(FLAT_PARTITION_SPEF)
    }
}

# Port budgets count from the mean clock arrival at the top's own registers, as in the top's
# sign-off, where the partitions are blocks, and as the integration notes give it to the chip.
# Flat, the partitions' registers would join that mean and move it about 17 ps earlier at FF,
# so the constraints take their reference pin from this procedure instead.
proc flat_port_reference {clock} {
    if {[info commands ::clock_arrival::sinks] eq ""} {
        error "flat_port_reference: the constraints' clock arrival helper is not loaded"
    }
    set off {}
    dict for {corner pins} [::clock_arrival::sinks $clock] {
        set own [dict filter $pins script {pin time} {
            expr {![regexp {^u_partition[0-9]+/} [get_full_name $pin]]}
        }]
        set mean [expr {[tcl::mathop::+ {*}[dict values $own]] / [dict size $own]}]
        dict for {pin time} $own {
            dict lappend off $pin [expr {abs($time - $mean)}]
        }
        puts [format "flat_port_reference %s %s: mean arrival %.1f ps over %d of %d registers" \
            $clock $corner $mean [dict size $own] [dict size $pins]]
    }
    if {![dict size $off]} {
        return [list -clock $clock]
    }
    set ranked [lmap {pin gaps} $off { list [tcl::mathfunc::max {*}$gaps] [get_full_name $pin] $pin }]
    return [list -clock $clock -reference_pin [lindex [lsort -real -index 0 [lsort -index 1 $ranked]] 0 2]]
}

# Constraints of the top in this mode. A netlist from before the clock tree is timed with ideal
# clocks, since its clock nets still have thousands of loads on one driver.
set ::SIGNOFF_MODE $mode
set ::clock_tree_built [expr {$parasitics eq "spef"}]

# A project file that the constraints source by a path from the project's root, such as the
# release constraints under an ECO's, is written in place so that its budgets are rewritten too.
proc constraints_text {path} {
    set channel [open $path]
    set text [read $channel]
    close $channel
    set lines {}
    foreach line [split $text "\n"] {
        if {[regexp {^\s*source\s+([^/\s]\S*)\s*$} $line -> sourced]} {
            lappend lines [constraints_text $sourced]
        } else {
            lappend lines $line
        }
    }
    return [join $lines "\n"]
}
set text [constraints_text $::env(FLAT_SDC)]
if {[string first {[at_mean_arrival } $text] < 0} {
    puts "flat_timing $mode $corner: FAIL: $::env(FLAT_SDC) sets no port budget from the mean clock arrival"
    exit 1
}
set channel [file tempfile flat_sdc flat_constraints.sdc]
puts -nonewline $channel [string map {{[at_mean_arrival } {[flat_port_reference }} $text]
close $channel
read_sdc $flat_sdc
file delete $flat_sdc
if {$::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# The partition's register file is not in the top's own logic, so the top's constraints leave
# out its derate for a typical-only view. It gets the partition's 10% here.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeregfile_32x46]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeregfile_32x46]
if {[info exists ::env(FLAT_EXTRA_SDC)] && $::env(FLAT_EXTRA_SDC) ne ""} {
    read_sdc $::env(FLAT_EXTRA_SDC)
}

# Paths
if {[info exists ::env(FLAT_REPORT)]} {
    file mkdir [file dirname $::env(FLAT_REPORT)]
    report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 1 > $::env(FLAT_REPORT)
    report_checks -path_delay min -group_path_count 5 -fields {slew cap fanout} -digits 1 >> $::env(FLAT_REPORT)
}

# Annotation. A driver whose net has no load carries no parasitics and is not counted.
set unannotated 0
if {$parasitics eq "spef"} {
    sta::redirect_string_begin
    report_parasitic_annotation -report_unannotated
    set annotation [sta::redirect_string_end]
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
        set driver [expr {[string first / $name] >= 0 ? [get_pins -quiet $name] : [get_ports -quiet $name]}]
        set net [get_nets -quiet -of_objects $driver]
        set loads [llength [get_pins -quiet -of_objects $net -filter "direction == input"]]
        incr loads [llength [get_ports -quiet -of_objects $net -filter "direction == output"]]
        if {$driver eq "" || $loads > 0} {
            puts "unannotated: $name"
            incr unannotated
        }
    }
}

# Figures (ps)
set setup_wns [worst_slack -max]
set setup_tns [total_negative_slack -max]
set hold_wns [worst_slack -min]
set hold_tns [total_negative_slack -min]
set passed [expr {$setup_wns >= 0 && $hold_wns >= 0 && $unannotated == 0}]
set note [expr {$parasitics eq "spef" ? "$unannotated loaded nets without parasitics" : "no parasitics, an estimate"}]
puts [format "flat_timing %s %s: %s: setup WNS %.1f ps TNS %.1f ps, hold WNS %.1f ps TNS %.1f ps, %d partitions, %s" \
    $mode $corner [expr {$passed ? "PASS" : "FAIL"}] $setup_wns $setup_tns $hold_wns $hold_tns [llength $partitions] $note]
exit [expr {$passed ? 0 : 1}]
