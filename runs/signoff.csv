name,figure,value
rfe,bench_fuse_cycles,1024
rfe,bench_iteration_cycles,1563
rfe,bench_lanes,4
rfe,cell_area_um2,1.26754e+06
rfe,core_area_um2,4.86999e+06
rfe,die_area_um2,4.90779e+06
rfe,excepted_endpoints,3698
rfe,exceptions,18
rfe,fuse_cycles_at_8_lanes,512
rfe,hold_slack_ns,0.136752
rfe,iteration_cycles_at_8_lanes,781.5
rfe,max_delays_ns,8
rfe,period_ns,8.333
rfe,power_mw,40.7807
rfe,setup_slack_ns,0.705219
rfe,synth_cells,60346
rfe,timed_endpoints,42844
rfe,wire_length_um,4.90096e+06
rfe_eco,bench_fuse_cycles,1024
rfe_eco,bench_iteration_cycles,1563
rfe_eco,bench_lanes,4
rfe_eco,cell_area_um2,1.26754e+06
rfe_eco,core_area_um2,4.86999e+06
rfe_eco,die_area_um2,4.90779e+06
rfe_eco,disturbed_cells,74
rfe_eco,disturbed_pct,0.0981198
rfe_eco,excepted_endpoints,3698
rfe_eco,exceptions,18
rfe_eco,fuse_cycles_at_8_lanes,512
rfe_eco,hold_slack_ns,0.135856
rfe_eco,iteration_cycles_at_8_lanes,781.5
rfe_eco,max_delays_ns,8
rfe_eco,period_ns,8.333
rfe_eco,power_mw,40.789
rfe_eco,setup_slack_ns,0.650938
rfe_eco,synth_cells,60346
rfe_eco,timed_endpoints,42844
rfe_eco,wire_length_um,4.92094e+06
