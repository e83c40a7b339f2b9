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
    east  {scan_ test_mode}
}
set pin_layer_horizontal_edges M5
set pin_layer_vertical_edges M4
set pin_pitch_tracks 4

# Power
set tap_distance 20
set rail_pitch 0.54
set strap_pitch 5.4
set block_strap_pitch 10.8
set mesh_pitch 21.6

# Routing
set route_min_layer M2
set route_max_layer M7

# Scan
set scan_chains {dsp_clk 3 fabric_clk 1}
set scan_enable_port scan_en
set scan_in_port scan_in
set scan_out_port scan_out
set scan_enable_fanout 24
set scan_enable_buffer BUFx4_ASAP7_75t_R
set synchronizer_first_stage {*first_stage*}

# Placement
set place_density 0.6
