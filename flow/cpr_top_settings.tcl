# Top settings, by stage

# Floorplan of the L
set aspect_ratio 1.5
set channel 12.0
set side_margin 15.0
set south_strip 12.0
set spine 10.0
set arm_gap 2.0
set north_strip 20.0
set core_margin 1.08
set macro_halo 2.0
set macro_pin_keepout 6.0

# Blocks and memories. The partitions take their regions of the plan, unturned. The top's
# memories stand in two columns at the notch side of the arm, with their pins, which are on
# the west edge, facing the estimator logic between the columns and u_partition0.
set macro_plan {
    u_partition0     {arm}                R0
    u_partition1     {lower 0}            R0
    u_partition2     {lower 1}            R0
    u_partition3     {lower 2}            R0
    u_pilot_ram.*    {memories 1.0 1.0}   R0
    u_offset_x_ram.* {memories 1.0 0.0}   R0
    u_offset_y_ram.* {memories 0.35 0.0}  R0
}

# Pins by edge, in order from west to east and from north to south
set pin_edges {
    west  {eq_sc0_ dsp_clk dsp_rst_n eq_sc1_ eq_sc2_ eq_sc3_}
    south {dm_sc0_ dm_sc1_ dm_sc2_ dm_sc3_}
    north {ahb_ fabric_clk fabric_rst_n}
    east  {scan_}
}
set pin_layer_horizontal_edges M5
set pin_layer_vertical_edges M4
set pin_pitch_tracks 4

# Power
set tap_distance 20
set rail_pitch 0.54
set strap_pitch 5.4
set memory_strap_pitch 0.54
# The M7 straps that reach the partitions' M6 pins stand 5.4 um apart. At 10.8 um the top's
# drop (2.24% at 800 MHz, highest on VSS over u_partition3) would scale to 2.52% at 900 MHz.
set block_strap_pitch 5.4
set register_file_strap_pitch 2.7
# The supply comes in at bumps 50 um apart on each rail. At this pitch every 16 um bump pad
# lands on a mesh strap of its own net. The straps are nearly as wide as M8 and M9 allow
# (2 um), since the arm east of u_partition0, furthest from the bumps, is where the drop peaks.
set mesh_pitch 10.8
set mesh_width 1.96

# Routing. Clock trunks keep to the upper layers, and global routing leaves a quarter of each
# layer to the detailed router.
set route_min_layer M2
set route_max_layer M7
set clock_route_min_layer M4
set route_layer_adjustment 0.25

# The platform gives M8 and M9 no resistance, which stops every analysis of the mesh. These are
# the extraction rules' values (ohm per square).
set upper_layer_rc {M8 8.4e-3 M9 8.9e-3}

# Scan
# Five dsp chains keep every chain of the top's own shorter than a partition chain, since the
# longest chain at the pins sets the shift time on the tester.
set scan_chains {dsp_clk 5 fabric_clk 1}
set scan_enable_port scan_en
set scan_in_port scan_in
set scan_out_port scan_out
set scan_enable_fanout 24
set scan_enable_buffer BUFx4_ASAP7_75t_R
set scan_enable_block_buffer BUFx24_ASAP7_75t_R
set synchronizer_first_stage {*first_stage*}

# Spare cells. Four flops leave the longest dsp chain at 644 flops, the even share of 3,219. The
# reach bounds the Manhattan distance from any register to its nearest group.
set spare_groups 12
set spare_flops 4
set spare_clock_port dsp_clk
set spare_clearance 1.0
set spare_reach 70

# Fabric spare cells. A new configuration bit takes a flop in each of the three fabric registers
# that carry it (the CONFIG value, the snapshot and the committed copy), so each of three groups
# holds a flop on the fabric clock. The 184 fabric registers sit within about 30 by 26 um below
# the AHB-Lite pins, and the groups spread over a box a little larger (width and depth) hung
# centrally below those pins. The reach bounds the distance from any fabric register to its
# nearest fabric spare flop.
set spare_fabric_groups 3
set spare_fabric_flops 3
set spare_fabric_clock_port fabric_clk
set spare_fabric_pins {ahb_* fabric_clk fabric_rst_n}
set spare_fabric_box {32 36}
set spare_fabric_reach 30

# Placement
set place_density 0.6
# Units that the first placement keeps to the arm east of u_partition0, with the memories: the
# joint estimator, the pilot demodulator that reads the pilot memory, and the AHB slave.
set arm_units {u_joint_estimator u_pilot_demod u_control}

# Clock tree. The memories' clock pins leave the clock net while the tree is built, and each
# memory then gets a buffer of its own beside the nearest leaf buffer.
set clock_buffers {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L}
set clock_root_buffer BUFx12_ASAP7_75t_L
set clock_wire_layer M5
# Leaves hold up to 32 registers of one clock gate, or of the free registers, within 80 um, and
# are driven by BUFx12 at a slew of 50 ps at SS. The count binds before the span, so the number of
# leaves follows the netlist and not where the placement spreads a group. The skew limit is the
# 900 MHz grade's 5% of the period, above what the builder keeps back for legalizing and routing
# (about 49 ps), so that it no longer pads every sink towards one arrival.
set clock_leaf_size 32
set clock_leaf_span 80
set clock_leaf_buffer BUFx12_ASAP7_75t_L
set clock_leaf_slew 50
set clock_max_skew 55
set memory_masters {fakeregfile_* fakeram7_*}
set memory_clock_buffer BUFx8_ASAP7_75t_L

# The 3,600 buffers that timing-driven placement leaves are taken out before the tree, but for
# those at ports. The repair after the tree puts back some 550 for slew and none for setup, and
# the top routes with 1,900 fewer cells and 34 ps more setup slack at SS.
set remove_placement_buffers 1

# Repair after the tree and after global routing, at each corner of the session (ps, and
# percent for slew)
set setup_margin 5
set hold_margin 20
set slew_margin 10
# After the tree, setup is repaired by sizing first, and buffered only if an end still misses
# the margin. The full repair buffers whenever sizing leaves an end short of its own aim, which
# is the margin plus an allowance for wires to come. An end 1.4 ps short of that aim, and 16 ps
# over the margin, was enough for it to put in 287 buffers and take out 157.
set setup_sizing_first 1

# Fill, before detailed routing so that the router sees it. Decap cells take most of the room,
# which keeps the instance count down, and fillers close the gaps between them.
set fill_cells {}
foreach vt {R L} {
    foreach cell {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
        lappend fill_cells ${cell}_ASAP7_75t_$vt
    }
}
