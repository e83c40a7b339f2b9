# Partition power grid on M1 to M6, with its supply pins on the M6 straps

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
set_voltage_domain -name CORE -power VDD -ground VSS

# Cell rows and straps
define_pdn_grid -name core -voltage_domains CORE -pins $supply_pin_layer
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
# The M5 straps stand at half the M6 pitch. A row piece beside a memory reaches the grid only
# at its far end, and with 5.4 um between straps a clock buffer there read 0.73% of drop.
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch [expr {$strap_pitch / 2}] -offset 0.300
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch $strap_pitch -offset 0.513
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# Memories: their M4 supply pins meet M5 straps, closer than over the rows so that a memory's
# current does not run far along the thin M4 bars of its pins. The grid's halo is half
# the rows' halo, so that the core straps still reach the first row beside a memory.
define_pdn_grid -name memories -voltage_domains CORE -macro -default -halo [expr {$macro_halo / 2}]
add_pdn_stripe -grid memories -layer M5 -width 0.12 -spacing 0.072 -pitch $memory_strap_pitch -offset 0.300
add_pdn_connect -grid memories -layers {M4 M5}
add_pdn_connect -grid memories -layers {M5 M6}
