# Netlists and abstract of a routed level

source build/tech/tech.tcl
read_lef $::tech_lef
foreach lef [concat $::tech_cell_lefs $::tech_macro_lefs $::env(BLOCK_LEFS)] {
    read_lef $lef
}
read_def $::env(LAYOUT_DEF)
set block [ord::get_db_block]
if {[$block getName] ne $::env(LEVEL)} {
    error "$::env(LAYOUT_DEF) holds [$block getName], not $::env(LEVEL)"
}

# Fill, decap and tap cells have supply pins only. Tie cells drive a signal and stay.
set physical {}
set count 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set signals [lmap pin [$master getMTerms] {
        expr {[$pin getSigType] in {POWER GROUND} ? [continue] : [$pin getName]}
    }]
    if {[llength $signals] == 0} {
        dict incr physical [$master getName]
        incr count
    }
}
dict for {master instances} $physical {
    puts "physical only: $master $instances"
}
puts "[llength [$block getInsts]] instances, $count physical only"

# Simulation without the physical-only cells, LVS with every cell and the supplies
write_verilog -remove_cells [dict keys $physical] $::env(NETLIST_SIMULATION)
write_verilog -include_pwr_gnd $::env(NETLIST_LVS)

# The abstract obstructs the whole box on every layer it uses. For an outline that is not a
# rectangle the obstructions are cut down to the outline afterwards.
if {[info exists ::env(ABSTRACT_LEF)] && $::env(ABSTRACT_LEF) ne ""} {
    write_abstract_lef -bloat_occupied_layers $::env(ABSTRACT_LEF)
}
