name,figure,value
cpr_partition,bench_cycles,16900
cpr_partition,bench_steady_end_ns,26958.8
cpr_partition,bench_steady_start_ns,5982.5
cpr_partition,bench_symbols_per_cycle,16
cpr_partition,cell_area_um2,3172.89
cpr_partition,core_area_um2,7565.15
cpr_partition,die_area_um2,7945.63
cpr_partition,excepted_endpoints,0
cpr_partition,exceptions,2
cpr_partition,hold_slack_ns,0.017236
cpr_partition,period_ns,1.25
cpr_partition,power_mw,24.7475
cpr_partition,setup_slack_ns,0.028262
cpr_partition,synth_cells,20283
cpr_partition,timed_endpoints,12228
cpr_partition,wire_length_um,98409.1
cpr_top,bench_cycles,16900
cpr_top,bench_steady_end_ns,26958.8
cpr_top,bench_steady_start_ns,5982.5
cpr_top,bench_symbols_per_cycle,16
cpr_top,cell_area_um2,3097.78
cpr_top,core_area_um2,74486.3
cpr_top,die_area_um2,75694.7
cpr_top,excepted_endpoints,540
cpr_top,exceptions,12
cpr_top,hold_slack_ns,0.018678
cpr_top,max_delays_ns,1.25
cpr_top,period_ns,1.25
cpr_top,power_mw,121.08
cpr_top,setup_slack_ns,0.053439
cpr_top,synth_cells,15565
cpr_top,timed_endpoints,15836
cpr_top,wire_length_um,196525
