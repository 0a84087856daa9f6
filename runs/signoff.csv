name,figure,value
cdec,bench_polar_cycles,885
cdec,bench_turbo_cycles,9079
cdec,cell_area_um2,21784.3
cdec,core_area_um2,55558.9
cdec,die_area_um2,57656.6
cdec,excepted_endpoints,472
cdec,exceptions,8
cdec,hold_slack_ns,-0.08589
cdec,max_delays_ns,11.111
cdec,period_ns,1.111
cdec,power_mw,100.222
cdec,setup_slack_ns,-0.416494
cdec,synth_cells,160337
cdec,timed_endpoints,52670
cdec,wire_length_um,1.7524e+06
cdec_eco,bench_polar_cycles,885
cdec_eco,bench_turbo_cycles,9079
cdec_eco,cell_area_um2,21784.3
cdec_eco,core_area_um2,55558.9
cdec_eco,die_area_um2,57656.6
cdec_eco,eco_touched_share,0.000234889
cdec_eco,excepted_endpoints,472
cdec_eco,exceptions,8
cdec_eco,hold_slack_ns,-0.08589
cdec_eco,max_delays_ns,11.111
cdec_eco,period_ns,1.111
cdec_eco,power_mw,100.224
cdec_eco,setup_slack_ns,-0.416494
cdec_eco,synth_cells,160337
cdec_eco,timed_endpoints,52670
cdec_eco,wire_length_um,1.75457e+06
