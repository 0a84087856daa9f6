name,figure,value
cdec,bench_polar_cycles,885
cdec,bench_turbo_cycles,9079
cdec,cell_area_um2,21946
cdec,core_area_um2,55558.9
cdec,die_area_um2,57656.6
cdec,excepted_endpoints,472
cdec,exceptions,8
cdec,hold_slack_ns,-0.06967
cdec,max_delays_ns,11.111
cdec,period_ns,1.111
cdec,power_mw,102.962
cdec,setup_slack_ns,-0.425384
cdec,synth_cells,160893
cdec,timed_endpoints,53058
cdec,wire_length_um,1.74214e+06
cdec_eco,bench_polar_cycles,885
cdec_eco,bench_turbo_cycles,9079
cdec_eco,cell_area_um2,21946
cdec_eco,core_area_um2,55558.9
cdec_eco,die_area_um2,57656.6
cdec_eco,eco_touched_share,0.000235228
cdec_eco,excepted_endpoints,472
cdec_eco,exceptions,8
cdec_eco,hold_slack_ns,-0.069669
cdec_eco,max_delays_ns,11.111
cdec_eco,period_ns,1.111
cdec_eco,power_mw,102.963
cdec_eco,setup_slack_ns,-0.425683
cdec_eco,synth_cells,160893
cdec_eco,timed_endpoints,53058
cdec_eco,wire_length_um,1.74395e+06
