# Synthesis of one Baikonur-CPR level with gatesyn (settings come from tools/tools.mk)

proc setting {name {default ""}} {
    if {[info exists ::env($name)] && $::env($name) ne ""} {
        return $::env($name)
    }
    return $default
}

proc lines_of {path} {
    set handle [open $path]
    set words [split [string trim [read $handle]]]
    close $handle
    return [lsearch -all -inline -not -exact $words ""]
}

set top [setting SYNTH_TOP]
set out [setting SYNTH_OUT]
set tech [setting TECH_DIR build/tech]
file mkdir $out

# Libraries: slow corner, RVT ahead of LVT, macros last
foreach lib [lines_of $tech/libs_ss.txt] {
    read_liberty $lib
}
foreach lib [setting SYNTH_MACRO_LIBS] {
    read_liberty $lib
}
set_dont_use -quiet [lines_of $tech/synth_dont_use.txt]
read_lef [concat [setting SYNTH_LEFS] [setting SYNTH_MACRO_LEFS]]
set_thread_count [setting SYNTH_THREADS 4]

# Registers keep their names and polarity for the equivalence and RTL checks.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity -needed_arms
if {[setting SYNTH_RESETS] ne ""} {
    set_reset_inputs [setting SYNTH_RESETS]
}

# Sources
set options [list -top $top]
foreach parameter [setting SYNTH_PARAMETERS] {
    lappend options -parameter $parameter
}
foreach box [setting SYNTH_BLACKBOXES] {
    lappend options -blackbox $box
}
read_rtl {*}$options {*}[setting SYNTH_FILES]

# Units stay as modules, so that their cells keep the unit's path in the flat netlist.
if {[setting SYNTH_KEEP] ne ""} {
    set_keep_hierarchy -in_place {*}[setting SYNTH_KEEP]
}

read_sdc -read_dir /opt/signoff [setting SYNTH_SDC]

# An always-enabled clock gate would be removed without this.
set gates [get_cells -hierarchical -quiet *u_icg]
puts "clock gates kept: [llength $gates]"
if {[llength $gates]} {
    set_dont_touch $gates
}

synthesize -stages $out/stages -effort [setting SYNTH_EFFORT medium]

report_results > $out/results.txt
report_estimate > $out/estimate.txt
report_cell_usage > $out/cells_by_module.txt
report_cell_usage -flat > $out/cells.txt
report_checks -path_count 20 > $out/paths.txt
write_register_record -flat $out/registers.tsv
write_netlist -flat -paths $out/$top.v
