name,figure,value
cdec,bench_polar_cycles,885
cdec,bench_turbo_cycles,9079
cdec,cell_area_um2,20492.2
cdec,core_area_um2,55558.9
cdec,die_area_um2,57656.6
cdec,excepted_endpoints,472
cdec,exceptions,8
cdec,hold_slack_ns,-0.140342
cdec,max_delays_ns,11.111
cdec,period_ns,1.111
cdec,power_mw,93.7972
cdec,setup_slack_ns,-0.556355
cdec,synth_cells,160337
cdec,timed_endpoints,52086
cdec,wire_length_um,1.71635e+06
