name,figure,value
aoa,band_steps_per_sample,152
aoa,bench_band_steps,8512
aoa,bench_band_steps_per_pending_cycle,1
aoa,bench_cycles,11621
aoa,bench_fit_pending_cycles,8512
aoa,bench_fit_stall_cycles,0
aoa,bench_samples,56
aoa,cell_area_um2,806267
aoa,core_area_um2,2.28068e+06
aoa,die_area_um2,2.3479e+06
aoa,excepted_endpoints,1640
aoa,exceptions,14
aoa,hold_slack_ns,0.071368
aoa,max_delays_ns,7.27
aoa,period_ns,7.27
aoa,power_mw,78.7007
aoa,setup_slack_ns,0.11052
aoa,synth_cells,36806
aoa,timed_endpoints,26132
aoa,wire_length_um,2.52142e+06
