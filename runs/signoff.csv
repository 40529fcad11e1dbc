name,figure,value
ixr,bench_accumulators,12
ixr,bench_hub_peak_end_ns,18741
ixr,bench_hub_peak_start_ns,9941
ixr,bench_iteration_cycles,4214
ixr,bench_iterations,24
ixr,bench_lane_peak_end_ns,1.03884e+06
ixr,bench_lane_peak_start_ns,186141
ixr,bench_sweep_cycles,26852
ixr,bench_window_cycles,110259
ixr,cell_area_um2,432807
ixr,core_area_um2,1.16821e+07
ixr,die_area_um2,1.177e+07
ixr,excepted_endpoints,6202
ixr,exceptions,11
ixr,hold_slack_ns,0.149529
ixr,iteration_count_margin,0
ixr,max_delays_ns,216.085
ixr,period_ns,8.695
ixr,power_mw,149.421
ixr,setup_slack_ns,0.439314
ixr,synth_cells,16364
ixr,timed_endpoints,22313
ixr,wire_length_um,2.26449e+06
ixr_lane,bench_accumulators,12
ixr_lane,bench_hub_peak_end_ns,18741
ixr_lane,bench_hub_peak_start_ns,9941
ixr_lane,bench_iteration_cycles,4214
ixr_lane,bench_iterations,24
ixr_lane,bench_lane_peak_end_ns,1.03884e+06
ixr_lane,bench_lane_peak_start_ns,186141
ixr_lane,bench_sweep_cycles,26852
ixr_lane,bench_window_cycles,110259
ixr_lane,cell_area_um2,470869
ixr_lane,core_area_um2,1.72405e+06
ixr_lane,die_area_um2,1.74661e+06
ixr_lane,excepted_endpoints,2820
ixr_lane,exceptions,7
ixr_lane,hold_slack_ns,0.102739
ixr_lane,max_delays_ns,48.695
ixr_lane,period_ns,8.695
ixr_lane,power_mw,31.3622
ixr_lane,setup_slack_ns,1.06496
ixr_lane,synth_cells,20006
ixr_lane,timed_endpoints,21467
ixr_lane,wire_length_um,1.37924e+06
