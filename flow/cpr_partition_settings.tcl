# Partition settings, by stage

# Floorplan
set target_utilization 52
set aspect_ratio 0.96
set core_margin 1.08
# Growth of the scan netlist's area, measured on the routed partition: 94 um2 in placement
# and 55 um2 from the tree to routing, of 3,005 um2
set placement_growth 0.031
set routing_growth 0.018
set placed_utilization_band 1.0
set utilization_band 0.5
# The 900 MHz grade keeps release 1.2's 308 rows, so that the partition's height and the top's
# west pins stay where they were, and takes its width from the area. Its netlist grows more from
# scan to routing (177 um2 of 3,025 um2, against 148 um2 planned at 800 MHz, which routed at 52.5%),
# and the slot of 7,700 um2 leaves no die for 52.0% at that height, so it is sized for 52.2%.
set core_rows_900 308
set routing_growth_900 0.0275
set sizing_utilization_900 52.2
# From release 1.4 the core is frozen at release 1.3.1's at each grade, since the top's box and
# channels are built around it. The area that the band leaves goes to spare cells.
set core_rows 308
set core_width 86.832
set core_width_900 87.804
set macro_halo 2.0
set macro_pin_keepout 6.0

# Macros by data flow. Each entry is an instance pattern, the core-relative point of its lower
# left corner, and its orientation. The memory pins are on the west edge of every macro, so
# each memory keeps the logic that reads and writes it to its west.
set macro_plan {
    *u_pilot_wait_ram.* {0.24 0.36} R0
    *u_history_ram.*    {0.62 0.56} R0
    *u_coarse_ram.*     {0.76 0.00} MX
}

# Pins by edge
set pin_edges {
    west  {in_}
    south {out_}
    north {pilot_ stat_ dsp_clk dsp_rst_n cfg_ phase_}
    east  {scan_}
}
set pin_layer_horizontal_edges M5
set pin_layer_vertical_edges M4
set pin_pitch_tracks 4

# Power
set tap_distance 20
set supply_pin_layer M6
set rail_pitch 0.54
set strap_pitch 5.4
set memory_strap_pitch 0.54

# Routing. Clock trunks keep to the upper layers, and global routing leaves a quarter of each
# layer to the detailed router.
set route_min_layer M2
set route_max_layer M6
set clock_route_min_layer M4
set route_layer_adjustment 0.25

# Scan
set scan_chains {dsp_clk 4}
set scan_enable_port scan_en
set scan_in_port scan_in
set scan_out_port scan_out
set scan_enable_fanout 24
set scan_enable_buffer BUFx4_ASAP7_75t_R
set synchronizer_first_stage {*first_stage*}

# Spare cells, per copy of the partition. Two flops keep the dsp chains at 732 flops, the even
# share of 2,927. The reach bounds the Manhattan distance from any register to its nearest group.
set spare_groups 4
set spare_flops 2
set spare_clock_port dsp_clk
set spare_clearance 1.0
set spare_reach 45

# Placement
set place_density 0.62

# Clock tree. The memories' clock pins leave the clock net while the tree is built, and each
# memory then gets a buffer of its own beside the nearest leaf buffer.
set clock_buffers {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L}
set clock_root_buffer BUFx12_ASAP7_75t_L
set clock_wire_layer M5
set clock_max_skew 30
set memory_masters {fakeregfile_* fakeram7_*}
set memory_clock_buffer BUFx8_ASAP7_75t_L

# Repair after the tree and after global routing, at each corner of the session (ps, and
# percent for slew)
set setup_margin 5
set hold_margin 20
set slew_margin 10

# Fill, before detailed routing so that the router sees it. Decap cells take most of the room,
# which keeps the instance count down, and fillers close the gaps between them.
set fill_cells {}
foreach vt {R L} {
    foreach cell {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
        lappend fill_cells ${cell}_ASAP7_75t_$vt
    }
}
