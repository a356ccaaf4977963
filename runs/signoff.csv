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
