name,figure,value
ixr,bench_accumulators,12
ixr,bench_clean_latency_cycles,5514
ixr,bench_clean_latency_idle_cycles,3850
ixr,bench_clean_queued_latency_cycles,104144
ixr,bench_clean_queued_sweeps,7
ixr,bench_hub_peak_end_ns,74061
ixr,bench_hub_peak_start_ns,66861
ixr,bench_iteration_cycles,4214
ixr,bench_iterations,24
ixr,bench_lane_peak_end_ns,806361
ixr,bench_lane_peak_start_ns,105861
ixr,bench_lane_release_cycles,1
ixr,bench_sample_latency_cycles,5
ixr,bench_slow_lane_cycles,111184
ixr,bench_slow_offer_cycles,7705
ixr,bench_slow_sweep_cycles,27606
ixr,bench_slow_window_cycles,112715
ixr,bench_startup_holdoff_cycles,1775
ixr,bench_startup_wait_cycles,1664
ixr,bench_sweep_cycles,25749
ixr,bench_window_cycles,107637
ixr,bench_window_steady_cycles,106869
ixr,cell_area_um2,371927
ixr,core_area_um2,1.16821e+07
ixr,die_area_um2,1.177e+07
ixr,excepted_endpoints,5658
ixr,exceptions,11
ixr,hold_slack_ns,0.119198
ixr,iteration_count_margin,0
ixr,max_delays_ns,211.429
ixr,period_ns,7.143
ixr,power_mw,139.506
ixr,setup_slack_ns,0.508139
ixr,synth_cells,10882
ixr,timed_endpoints,20821
ixr,wire_length_um,1.79704e+06
ixr_lane,bench_accumulators,12
ixr_lane,bench_clean_latency_cycles,5514
ixr_lane,bench_clean_latency_idle_cycles,3850
ixr_lane,bench_clean_queued_latency_cycles,104144
ixr_lane,bench_clean_queued_sweeps,7
ixr_lane,bench_hub_peak_end_ns,74061
ixr_lane,bench_hub_peak_start_ns,66861
ixr_lane,bench_iteration_cycles,4214
ixr_lane,bench_iterations,24
ixr_lane,bench_lane_peak_end_ns,806361
ixr_lane,bench_lane_peak_start_ns,105861
ixr_lane,bench_lane_release_cycles,1
ixr_lane,bench_sample_latency_cycles,5
ixr_lane,bench_slow_lane_cycles,111184
ixr_lane,bench_slow_offer_cycles,7705
ixr_lane,bench_slow_sweep_cycles,27606
ixr_lane,bench_slow_window_cycles,112715
ixr_lane,bench_startup_holdoff_cycles,1775
ixr_lane,bench_startup_wait_cycles,1664
ixr_lane,bench_sweep_cycles,25749
ixr_lane,bench_window_cycles,107637
ixr_lane,bench_window_steady_cycles,106869
ixr_lane,cell_area_um2,468248
ixr_lane,core_area_um2,1.72405e+06
ixr_lane,die_area_um2,1.74661e+06
ixr_lane,excepted_endpoints,3104
ixr_lane,exceptions,7
ixr_lane,hold_slack_ns,0.087689
ixr_lane,max_delays_ns,47.143
ixr_lane,period_ns,7.143
ixr_lane,power_mw,31.0209
ixr_lane,setup_slack_ns,0.399576
ixr_lane,synth_cells,17587
ixr_lane,timed_endpoints,22265
ixr_lane,wire_length_um,1.39463e+06
