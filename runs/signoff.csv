name,figure,value
ixr,bench_accumulators,12
ixr,bench_clean_latency_cycles,8170
ixr,bench_clean_latency_idle_cycles,5194
ixr,bench_clean_queued_latency_cycles,105456
ixr,bench_clean_queued_sweeps,7
ixr,bench_hub_peak_end_ns,102461
ixr,bench_hub_peak_start_ns,95161
ixr,bench_iteration_cycles,4214
ixr,bench_iterations,24
ixr,bench_lane_peak_end_ns,853361
ixr,bench_lane_peak_start_ns,152961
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
ixr,cell_area_um2,372231
ixr,core_area_um2,1.16821e+07
ixr,die_area_um2,1.177e+07
ixr,excepted_endpoints,5654
ixr,exceptions,11
ixr,hold_slack_ns,0.107733
ixr,iteration_count_margin,0
ixr,max_delays_ns,211.429
ixr,period_ns,7.143
ixr,power_mw,138.376
ixr,setup_slack_ns,0.5111
ixr,synth_cells,10885
ixr,timed_endpoints,20809
ixr,wire_length_um,1.77926e+06
ixr_lane,bench_accumulators,12
ixr_lane,bench_clean_latency_cycles,8170
ixr_lane,bench_clean_latency_idle_cycles,5194
ixr_lane,bench_clean_queued_latency_cycles,105456
ixr_lane,bench_clean_queued_sweeps,7
ixr_lane,bench_hub_peak_end_ns,102461
ixr_lane,bench_hub_peak_start_ns,95161
ixr_lane,bench_iteration_cycles,4214
ixr_lane,bench_iterations,24
ixr_lane,bench_lane_peak_end_ns,853361
ixr_lane,bench_lane_peak_start_ns,152961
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
ixr_lane,cell_area_um2,460876
ixr_lane,core_area_um2,1.72405e+06
ixr_lane,die_area_um2,1.74661e+06
ixr_lane,excepted_endpoints,2890
ixr_lane,exceptions,7
ixr_lane,hold_slack_ns,0.085532
ixr_lane,max_delays_ns,47.143
ixr_lane,period_ns,7.143
ixr_lane,power_mw,30.9779
ixr_lane,setup_slack_ns,0.364075
ixr_lane,synth_cells,17460
ixr_lane,timed_endpoints,21617
ixr_lane,wire_length_um,1.38201e+06
