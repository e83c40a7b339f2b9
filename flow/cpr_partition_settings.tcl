# Partition settings, by stage

# Floorplan
set target_utilization 52
set aspect_ratio 0.96
set core_margin 1.08
set hold_buffers_per_memory_input 5
set repair_growth 0.08
set utilization_band 4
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
    east  {scan_ test_mode}
}
set pin_layer_horizontal_edges M5
set pin_layer_vertical_edges M4
set pin_pitch_tracks 4

# Power
set tap_distance 20
set supply_pin_layer M6
set rail_pitch 0.54
set strap_pitch 5.4

# Routing
set route_min_layer M2
set route_max_layer M6

# Scan
set scan_chains {dsp_clk 4}
set scan_enable_port scan_en
set scan_in_port scan_in
set scan_out_port scan_out
set scan_enable_fanout 24
set scan_enable_buffer BUFx4_ASAP7_75t_R
set synchronizer_first_stage {*first_stage*}

# Placement
set place_density 0.62
