name,figure,value
cpr_partition,bench_cycles,16900
cpr_partition,bench_steady_end_ns,26958.8
cpr_partition,bench_steady_start_ns,5982.5
cpr_partition,bench_symbols_per_cycle,16
cpr_partition,cell_area_um2,3166.34
cpr_partition,core_area_um2,7220.95
cpr_partition,die_area_um2,7592.8
cpr_partition,excepted_endpoints,0
cpr_partition,exceptions,1
cpr_partition,hold_slack_ns,0.020569
cpr_partition,period_ns,1.25
cpr_partition,power_mw,23.6881
cpr_partition,setup_slack_ns,0.005756
cpr_partition,synth_cells,20263
cpr_partition,timed_endpoints,15237
cpr_partition,wire_length_um,97735.8
cpr_partition_900,bench_cycles,16900
cpr_partition_900,bench_steady_end_ns,23960.9
cpr_partition_900,bench_steady_start_ns,5317.25
cpr_partition_900,bench_symbols_per_cycle,16
cpr_partition_900,cell_area_um2,3203.82
cpr_partition_900,core_area_um2,7301.78
cpr_partition_900,die_area_um2,7675.73
cpr_partition_900,excepted_endpoints,0
cpr_partition_900,exceptions,1
cpr_partition_900,hold_slack_ns,0.020559
cpr_partition_900,period_ns,1.111
cpr_partition_900,power_mw,26.7022
cpr_partition_900,setup_slack_ns,0.005787
cpr_partition_900,synth_cells,20411
cpr_partition_900,timed_endpoints,15237
cpr_partition_900,wire_length_um,97007
cpr_top,bench_cycles,16900
cpr_top,bench_steady_end_ns,26958.8
cpr_top,bench_steady_start_ns,5982.5
cpr_top,bench_symbols_per_cycle,16
cpr_top,cell_area_um2,2674.72
cpr_top,core_area_um2,71720.5
cpr_top,die_area_um2,72906.5
cpr_top,excepted_endpoints,544
cpr_top,exceptions,13
cpr_top,hold_slack_ns,0.020563
cpr_top,max_delays_ns,1.25
cpr_top,period_ns,1.25
cpr_top,power_mw,114.963
cpr_top,setup_slack_ns,0.005948
cpr_top,synth_cells,14466
cpr_top,timed_endpoints,19661
cpr_top,wire_length_um,194986
cpr_top_900,bench_cycles,16900
cpr_top_900,bench_steady_end_ns,23960.9
cpr_top_900,bench_steady_start_ns,5317.25
cpr_top_900,bench_symbols_per_cycle,16
cpr_top_900,cell_area_um2,2757.24
cpr_top_900,core_area_um2,71720.5
cpr_top_900,die_area_um2,72906.5
cpr_top_900,excepted_endpoints,544
cpr_top_900,exceptions,13
cpr_top_900,hold_slack_ns,0.020553
cpr_top_900,max_delays_ns,1.111
cpr_top_900,period_ns,1.111
cpr_top_900,power_mw,129.705
cpr_top_900,setup_slack_ns,0.00572
cpr_top_900,synth_cells,14883
cpr_top_900,timed_endpoints,19661
cpr_top_900,wire_length_um,195528
cpr_top_900_eco,bench_cycles,16900
cpr_top_900_eco,bench_steady_end_ns,23960.9
cpr_top_900_eco,bench_steady_start_ns,5317.25
cpr_top_900_eco,bench_symbols_per_cycle,16
cpr_top_900_eco,cell_area_um2,2702.8
cpr_top_900_eco,core_area_um2,71720.5
cpr_top_900_eco,die_area_um2,72906.5
cpr_top_900_eco,excepted_endpoints,544
cpr_top_900_eco,exceptions,15
cpr_top_900_eco,hold_slack_ns,0.020561
cpr_top_900_eco,max_delays_ns,1.111
cpr_top_900_eco,period_ns,1.111
cpr_top_900_eco,power_mw,129.868
cpr_top_900_eco,setup_slack_ns,0.003472
cpr_top_900_eco,synth_cells,14799
cpr_top_900_eco,timed_endpoints,19455
cpr_top_900_eco,wire_length_um,198466
cpr_top_eco,bench_cycles,16900
cpr_top_eco,bench_steady_end_ns,26958.8
cpr_top_eco,bench_steady_start_ns,5982.5
cpr_top_eco,bench_symbols_per_cycle,16
cpr_top_eco,cell_area_um2,2652.34
cpr_top_eco,core_area_um2,71720.5
cpr_top_eco,die_area_um2,72906.5
cpr_top_eco,excepted_endpoints,544
cpr_top_eco,exceptions,15
cpr_top_eco,hold_slack_ns,0.020517
cpr_top_eco,max_delays_ns,1.25
cpr_top_eco,period_ns,1.25
cpr_top_eco,power_mw,114.83
cpr_top_eco,setup_slack_ns,0.005106
cpr_top_eco,synth_cells,14406
cpr_top_eco,timed_endpoints,19455
cpr_top_eco,wire_length_um,192572
