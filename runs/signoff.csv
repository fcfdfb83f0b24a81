name,figure,value
tau_slice,bench_cells_per_kcycle,1000
tau_slice,bench_cells_per_kcycle_zero_deg,998
tau_slice,bench_cycles,74312
tau_slice,bench_lanes,4
tau_slice,bench_measure_end_ns,67252
tau_slice,bench_measure_start_ns,33745
tau_slice,cell_area_um2,2827.65
tau_slice,core_area_um2,9934.93
tau_slice,die_area_um2,10376.3
tau_slice,excepted_endpoints,0
tau_slice,exceptions,2
tau_slice,hold_slack_ns,0.00151
tau_slice,period_ns,0.909
tau_slice,setup_slack_ns,0.024017
tau_slice,synth_cells,16835
tau_slice,timed_endpoints,12980
tau_slice,wire_length_um,99761.8
tau_top,bench_cells_per_kcycle,1000
tau_top,bench_cells_per_kcycle_zero_deg,998
tau_top,bench_cycles,74312
tau_top,bench_lanes,4
tau_top,bench_measure_end_ns,67252
tau_top,bench_measure_start_ns,33745
tau_top,cell_area_um2,7793.91
tau_top,cells_per_kcycle_at_8_lanes,2000
tau_top,core_area_um2,71678.5
tau_top,die_area_um2,73101.8
tau_top,excepted_endpoints,70
tau_top,exceptions,17
tau_top,hold_slack_ns,-0.007092
tau_top,max_delays_ns,0.5
tau_top,period_ns,0.909
tau_top,setup_slack_ns,0.010143
tau_top,synth_cells,34867
tau_top,timed_endpoints,78965
tau_top,wire_length_um,573352
