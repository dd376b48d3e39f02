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
aoa_kit_liberty,band_steps_per_sample,152
aoa_kit_liberty,bench_band_steps,8512
aoa_kit_liberty,bench_band_steps_per_pending_cycle,1
aoa_kit_liberty,bench_cycles,11621
aoa_kit_liberty,bench_fit_pending_cycles,8512
aoa_kit_liberty,bench_fit_stall_cycles,0
aoa_kit_liberty,bench_samples,56
aoa_kit_liberty,cell_area_um2,811904
aoa_kit_liberty,core_area_um2,2.28068e+06
aoa_kit_liberty,die_area_um2,2.3479e+06
aoa_kit_liberty,excepted_endpoints,1800
aoa_kit_liberty,exceptions,14
aoa_kit_liberty,hold_slack_ns,0.08091
aoa_kit_liberty,max_delays_ns,7.27
aoa_kit_liberty,period_ns,7.27
aoa_kit_liberty,power_mw,79.7218
aoa_kit_liberty,setup_slack_ns,0.040584
aoa_kit_liberty,synth_cells,36992
aoa_kit_liberty,timed_endpoints,26382
aoa_kit_liberty,wire_length_um,2.57369e+06
aoa_stave_enable,band_steps_per_sample,152
aoa_stave_enable,bench_band_steps,8512
aoa_stave_enable,bench_band_steps_per_pending_cycle,1
aoa_stave_enable,bench_cycles,11621
aoa_stave_enable,bench_fit_pending_cycles,8512
aoa_stave_enable,bench_fit_stall_cycles,0
aoa_stave_enable,bench_samples,56
aoa_stave_enable,cell_area_um2,812539
aoa_stave_enable,core_area_um2,2.28068e+06
aoa_stave_enable,die_area_um2,2.3479e+06
aoa_stave_enable,excepted_endpoints,1800
aoa_stave_enable,exceptions,14
aoa_stave_enable,hold_slack_ns,0.071186
aoa_stave_enable,max_delays_ns,7.27
aoa_stave_enable,period_ns,7.27
aoa_stave_enable,power_mw,78.7801
aoa_stave_enable,setup_slack_ns,0.111112
aoa_stave_enable,synth_cells,36992
aoa_stave_enable,timed_endpoints,26382
aoa_stave_enable,wire_length_um,2.56985e+06
