name,figure,value
cmap_part,cell_area_um2,595842
cmap_part,core_area_um2,1.77734e+06
cmap_part,die_area_um2,1.79772e+06
cmap_part,excepted_endpoints,0
cmap_part,exceptions,3
cmap_part,hold_slack_ns,0.075582
cmap_part,period_ns,8
cmap_part,power_mw,64.4712
cmap_part,setup_slack_ns,0.418887
cmap_part,synth_cells,32361
cmap_part,timed_endpoints,41960
cmap_part,wire_length_um,1.89694e+06
cmap_top,bench_lanes,1
cmap_top,bench_latency_cycles,12
cmap_top,bench_sweep_cycles,4238
cmap_top,cell_area_um2,593746
cmap_top,core_area_um2,8.21448e+06
cmap_top,die_area_um2,8.38198e+06
cmap_top,excepted_endpoints,22288
cmap_top,exceptions,27
cmap_top,hold_slack_ns,0.069137
cmap_top,max_delays_ns,98
cmap_top,period_ns,8
cmap_top,power_mw,292.047
cmap_top,setup_slack_ns,0.33433
cmap_top,sweep_ratio,1.03467
cmap_top,synth_cells,30988
cmap_top,timed_endpoints,62533
cmap_top,wire_length_um,2.02399e+06
