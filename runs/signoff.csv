name,figure,value
aoa,band_steps_per_sample,152
aoa,bench_band_steps,8512
aoa,bench_cycles,11621
aoa,bench_fit_stall_cycles,0
aoa,bench_samples,56
aoa,cell_area_um2,861996
aoa,core_area_um2,2.28068e+06
aoa,die_area_um2,2.3479e+06
aoa,excepted_endpoints,1644
aoa,exceptions,14
aoa,hold_slack_ns,0.099699
aoa,max_delays_ns,7.27
aoa,period_ns,7.27
aoa,power_mw,100.681
aoa,setup_slack_ns,0.013536
aoa,synth_cells,36693
aoa,timed_endpoints,26134
aoa,wire_length_um,2.94461e+06
