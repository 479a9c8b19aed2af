name,figure,value
chest,bench_cycles,64745
chest,bench_ready_cycles,14415
chest,cell_area_um2,8829.76
chest,core_area_um2,35927
chest,die_area_um2,37630.9
chest,excepted_endpoints,8
chest,exceptions,8
chest,hold_slack_ns,0.000413
chest,max_delays_ns,3
chest,period_ns,1
chest,power_mw,68.8612
chest,setup_slack_ns,0.02295
chest,synth_cells,62497
chest,timed_endpoints,28110
chest,wire_length_um,366217
chest-eco,bench_cycles,64745
chest-eco,bench_ready_cycles,14415
chest-eco,cell_area_um2,8687.58
chest-eco,core_area_um2,35927
chest-eco,die_area_um2,37630.9
chest-eco,excepted_endpoints,12
chest-eco,exceptions,8
chest-eco,hold_slack_ns,0.007003
chest-eco,max_delays_ns,3
chest-eco,period_ns,1
chest-eco,power_mw,68.8216
chest-eco,setup_slack_ns,0.014771
chest-eco,synth_cells,62861
chest-eco,timed_endpoints,28112
chest-eco,wire_length_um,364808
