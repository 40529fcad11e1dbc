name,figure,value
ixr,bench_accumulators,12
ixr,bench_clean_latency_cycles,8170
ixr,bench_clean_latency_idle_cycles,5194
ixr,bench_clean_queued_latency_cycles,105456
ixr,bench_clean_queued_sweeps,7
ixr,bench_hub_peak_end_ns,124541
ixr,bench_hub_peak_start_ns,115841
ixr,bench_iteration_cycles,4214
ixr,bench_iterations,24
ixr,bench_lane_peak_end_ns,1.03884e+06
ixr,bench_lane_peak_start_ns,186141
ixr,bench_lane_release_cycles,1
ixr,bench_sample_latency_cycles,5
ixr,bench_slow_lane_cycles,112528
ixr,bench_slow_offer_cycles,7705
ixr,bench_slow_sweep_cycles,27942
ixr,bench_slow_window_cycles,114059
ixr,bench_startup_holdoff_cycles,3119
ixr,bench_startup_wait_cycles,2976
ixr,bench_sweep_cycles,26085
ixr,bench_window_cycles,110261
ixr,bench_window_steady_cycles,109468
ixr,cell_area_um2,377791
ixr,core_area_um2,1.16821e+07
ixr,die_area_um2,1.177e+07
ixr,excepted_endpoints,5654
ixr,exceptions,11
ixr,hold_slack_ns,0.134946
ixr,iteration_count_margin,0
ixr,max_delays_ns,216.085
ixr,period_ns,8.695
ixr,power_mw,114.232
ixr,setup_slack_ns,1.21094
ixr,synth_cells,10827
ixr,timed_endpoints,20809
ixr,wire_length_um,1.87991e+06
ixr_lane,bench_accumulators,12
ixr_lane,bench_clean_latency_cycles,8170
ixr_lane,bench_clean_latency_idle_cycles,5194
ixr_lane,bench_clean_queued_latency_cycles,105456
ixr_lane,bench_clean_queued_sweeps,7
ixr_lane,bench_hub_peak_end_ns,124541
ixr_lane,bench_hub_peak_start_ns,115841
ixr_lane,bench_iteration_cycles,4214
ixr_lane,bench_iterations,24
ixr_lane,bench_lane_peak_end_ns,1.03884e+06
ixr_lane,bench_lane_peak_start_ns,186141
ixr_lane,bench_lane_release_cycles,1
ixr_lane,bench_sample_latency_cycles,5
ixr_lane,bench_slow_lane_cycles,112528
ixr_lane,bench_slow_offer_cycles,7705
ixr_lane,bench_slow_sweep_cycles,27942
ixr_lane,bench_slow_window_cycles,114059
ixr_lane,bench_startup_holdoff_cycles,3119
ixr_lane,bench_startup_wait_cycles,2976
ixr_lane,bench_sweep_cycles,26085
ixr_lane,bench_window_cycles,110261
ixr_lane,bench_window_steady_cycles,109468
ixr_lane,cell_area_um2,478279
ixr_lane,core_area_um2,1.72405e+06
ixr_lane,die_area_um2,1.74661e+06
ixr_lane,excepted_endpoints,2824
ixr_lane,exceptions,7
ixr_lane,hold_slack_ns,0.075988
ixr_lane,max_delays_ns,48.695
ixr_lane,period_ns,8.695
ixr_lane,power_mw,25.4621
ixr_lane,setup_slack_ns,1.10552
ixr_lane,synth_cells,17244
ixr_lane,timed_endpoints,21419
ixr_lane,wire_length_um,1.38223e+06
