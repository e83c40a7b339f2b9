# Taps and power grid

source flow/setup.tcl

# Taps, which also end every row
tapcell -distance $tap_distance -tapcell_master TAPCELL_ASAP7_75t_R -endcap_master TAPCELL_ASAP7_75t_R \
    -halo_width_x $macro_halo -halo_width_y $macro_halo

# Every row needs a tap for its wells, and short row pieces beside macros are the ones that miss out.
set taps_of_row {}
foreach inst [$block getInsts] {
    if {[string match TAPCELL* [[$inst getMaster] getName]]} {
        lassign [$inst getLocation] x y
        dict lappend taps_of_row $y $x
    }
}
set untapped 0
foreach row [$block getRows] {
    set box [$row getBBox]
    set tapped 0
    if {[dict exists $taps_of_row [$box yMin]]} {
        foreach x [dict get $taps_of_row [$box yMin]] {
            if {$x >= [$box xMin] && $x < [$box xMax]} {
                set tapped 1
                break
            }
        }
    }
    if {!$tapped} {
        puts "row [$row getName] has no tap"
        incr untapped
    }
}
if {$untapped > 0} {
    error "$untapped rows have no tap"
}

# Grid
source flow/$::env(LEVEL)_grid.tcl
pdngen
global_connect
check_supply_connections
check_power_grid -net VDD -floorplanning
check_power_grid -net VSS -floorplanning

save_stage
