name,figure,value
cmap_part,cell_area_um2,557650
cmap_part,core_area_um2,1.72063e+06
cmap_part,die_area_um2,1.74068e+06
cmap_part,excepted_endpoints,0
cmap_part,exceptions,3
cmap_part,hold_slack_ns,0.064087
cmap_part,period_ns,8
cmap_part,power_mw,46.6709
cmap_part,setup_slack_ns,0.759313
cmap_part,synth_cells,23176
cmap_part,timed_endpoints,42356
cmap_part,wire_length_um,1.88987e+06
cmap_top,bench_lanes,1
cmap_top,bench_latency_cycles,12
cmap_top,bench_sweep_cycles,4238
cmap_top,cell_area_um2,522652
cmap_top,core_area_um2,7.91618e+06
cmap_top,die_area_um2,8.08162e+06
cmap_top,excepted_endpoints,20052
cmap_top,exceptions,27
cmap_top,hold_slack_ns,0.069885
cmap_top,max_delays_ns,98
cmap_top,period_ns,8
cmap_top,power_mw,202.773
cmap_top,setup_slack_ns,0.210711
cmap_top,sweep_ratio,1.03467
cmap_top,synth_cells,19665
cmap_top,timed_endpoints,56137
cmap_top,wire_length_um,1.96532e+06
cmap_top_eco1,bench_lanes,1
cmap_top_eco1,bench_latency_cycles,12
cmap_top_eco1,bench_sweep_cycles,4238
cmap_top_eco1,cell_area_um2,522700
cmap_top_eco1,core_area_um2,7.91618e+06
cmap_top_eco1,die_area_um2,8.08162e+06
cmap_top_eco1,excepted_endpoints,20052
cmap_top_eco1,exceptions,27
cmap_top_eco1,hold_slack_ns,0.069884
cmap_top_eco1,max_delays_ns,98
cmap_top_eco1,period_ns,8
cmap_top_eco1,power_mw,202.774
cmap_top_eco1,setup_slack_ns,0.210694
cmap_top_eco1,sweep_ratio,1.03467
cmap_top_eco1,synth_cells,19728
cmap_top_eco1,timed_endpoints,56137
cmap_top_eco1,wire_length_um,1.96666e+06
cmap_top_eco2,bench_lanes,1
cmap_top_eco2,bench_latency_cycles,12
cmap_top_eco2,bench_sweep_cycles,4238
cmap_top_eco2,cell_area_um2,522700
cmap_top_eco2,core_area_um2,7.91618e+06
cmap_top_eco2,die_area_um2,8.08162e+06
cmap_top_eco2,excepted_endpoints,20052
cmap_top_eco2,exceptions,27
cmap_top_eco2,hold_slack_ns,0.069884
cmap_top_eco2,max_delays_ns,98
cmap_top_eco2,period_ns,8
cmap_top_eco2,power_mw,202.776
cmap_top_eco2,setup_slack_ns,0.210694
cmap_top_eco2,sweep_ratio,1.03467
cmap_top_eco2,synth_cells,19694
cmap_top_eco2,timed_endpoints,56137
cmap_top_eco2,wire_length_um,1.96898e+06
cmap_top_eco3,bench_lanes,1
cmap_top_eco3,bench_latency_cycles,12
cmap_top_eco3,bench_sweep_cycles,4238
cmap_top_eco3,cell_area_um2,522324
cmap_top_eco3,core_area_um2,7.91618e+06
cmap_top_eco3,die_area_um2,8.08162e+06
cmap_top_eco3,excepted_endpoints,19028
cmap_top_eco3,exceptions,27
cmap_top_eco3,hold_slack_ns,0.069885
cmap_top_eco3,max_delays_ns,98
cmap_top_eco3,period_ns,8
cmap_top_eco3,power_mw,202.778
cmap_top_eco3,setup_slack_ns,0.210694
cmap_top_eco3,sweep_ratio,1.03467
cmap_top_eco3,synth_cells,19854
cmap_top_eco3,timed_endpoints,55113
cmap_top_eco3,wire_length_um,1.96825e+06
