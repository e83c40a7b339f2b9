# Release 1.1: the clear mask of the STATUS request is handshake data, like request_theta

set eco_fabric_data [get_cells u_control.u_status_crossing.request_clear*]
# Held still from before the request toggle moves until the acknowledge returns, and taken on
# dsp_clk only once the toggle is synchronized. The bound keeps it ahead of the toggle.
set_max_delay 1250 -ignore_clock_latency -from $eco_fabric_data -to [get_clocks dsp_clk]
# Held data has no hold relation across the crossing.
set_false_path -hold -from $eco_fabric_data -to [get_clocks dsp_clk]
