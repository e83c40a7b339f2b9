# Top power grid: cell rails and straps for the top's own logic, M7 straps down to the
# partitions' M6 supply pins, and a mesh on M8 and M9 over the L

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
set_voltage_domain -name CORE -power VDD -ground VSS

# Cell rails and lower straps
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch $strap_pitch -offset 0.300
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch $strap_pitch -offset 0.513
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# Upper straps and mesh. Cuts between M6 and M7 go at a wider pitch than the default, whose
# 34 nm spacing breaks the via rule, and so do those between M8 and M9.
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.544 -pitch $block_strap_pitch -offset 1.0
add_pdn_stripe -grid core -layer M8 -width $mesh_width -spacing [expr {3.2 - $mesh_width}] -pitch $mesh_pitch -offset 2.0
add_pdn_stripe -grid core -layer M9 -width $mesh_width -spacing [expr {3.2 - $mesh_width}] -pitch $mesh_pitch -offset 2.0
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.34 0.08}
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# Partitions: their M6 supply pins meet the M7 straps that cross them
define_pdn_grid -name partitions -voltage_domains CORE -macro -cells cpr_partition -halo $macro_halo
add_pdn_connect -grid partitions -layers {M6 M7} -cut_pitch {0.34 0.08}

# Memories: their M4 supply pins meet M5 straps. The grid's halo is half the rows' halo, so
# that the core straps still reach the first row beside a memory. The straps stand closer over
# a memory than over the rows, since its current would otherwise run along the thin M4 bars of
# its pins to two straps only, which made each memory a spot of extra drop.
define_pdn_grid -name memories -voltage_domains CORE -macro -cells fakeram7_256x32 \
    -halo [expr {$macro_halo / 2}]
add_pdn_stripe -grid memories -layer M5 -width 0.12 -spacing 0.072 -pitch $memory_strap_pitch -offset 0.300
add_pdn_connect -grid memories -layers {M4 M5}
add_pdn_connect -grid memories -layers {M5 M6}

# The register files between the M7 straps of the core grid fed their M6 straps only from far
# away, and u_offset_x_ram read 3.2% of drop. They get M7 straps of their own, joined to the mesh.
define_pdn_grid -name register_files -voltage_domains CORE -macro -cells fakeregfile_64x64 \
    -halo [expr {$macro_halo / 2}]
add_pdn_stripe -grid register_files -layer M5 -width 0.12 -spacing 0.072 -pitch $memory_strap_pitch -offset 0.300
add_pdn_stripe -grid register_files -layer M7 -width 0.544 -spacing 0.544 -pitch $register_file_strap_pitch -offset 1.0
add_pdn_connect -grid register_files -layers {M4 M5}
add_pdn_connect -grid register_files -layers {M5 M6}
add_pdn_connect -grid register_files -layers {M6 M7} -cut_pitch {0.34 0.08}
add_pdn_connect -grid register_files -layers {M7 M8}
