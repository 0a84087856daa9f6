name,figure,value
cdec,bench_polar_cycles,848
cdec,bench_turbo_cycles,9079
cdec,cell_area_um2,20162.9
cdec,core_area_um2,55558.9
cdec,die_area_um2,57656.6
cdec,excepted_endpoints,456
cdec,exceptions,8
cdec,hold_slack_ns,-0.142803
cdec,max_delays_ns,11.111
cdec,period_ns,1.111
cdec,power_mw,95.7051
cdec,setup_slack_ns,-0.722872
cdec,synth_cells,160682
cdec,timed_endpoints,51266
cdec,wire_length_um,1.5998e+06
