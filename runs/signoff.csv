name,figure,value
rfe,bench_fuse_cycles,1024
rfe,bench_iteration_cycles,1563
rfe,bench_lanes,4
rfe,cell_area_um2,1.24033e+06
rfe,core_area_um2,4.86999e+06
rfe,die_area_um2,4.90779e+06
rfe,excepted_endpoints,3730
rfe,exceptions,18
rfe,fuse_cycles_at_8_lanes,512
rfe,hold_slack_ns,0.086313
rfe,iteration_cycles_at_8_lanes,781.5
rfe,max_delays_ns,7
rfe,period_ns,8.333
rfe,power_mw,39.1538
rfe,setup_slack_ns,1.11313
rfe,synth_cells,59969
rfe,timed_endpoints,41496
rfe,wire_length_um,4.60561e+06
rfe_133,bench_fuse_cycles,1024
rfe_133,bench_iteration_cycles,1563
rfe_133,bench_lanes,4
rfe_133,cell_area_um2,1.24033e+06
rfe_133,core_area_um2,4.86999e+06
rfe_133,die_area_um2,4.90779e+06
rfe_133,excepted_endpoints,3730
rfe_133,exceptions,18
rfe_133,fuse_cycles_at_8_lanes,512
rfe_133,hold_slack_ns,0.086313
rfe_133,iteration_cycles_at_8_lanes,781.5
rfe_133,max_delays_ns,7
rfe_133,period_ns,7.5
rfe_133,power_mw,43.4251
rfe_133,setup_slack_ns,0.280135
rfe_133,synth_cells,59969
rfe_133,timed_endpoints,41496
rfe_133,wire_length_um,4.60561e+06
rfe_133_eco,bench_fuse_cycles,1024
rfe_133_eco,bench_iteration_cycles,1563
rfe_133_eco,bench_lanes,4
rfe_133_eco,cell_area_um2,1.24043e+06
rfe_133_eco,core_area_um2,4.86999e+06
rfe_133_eco,die_area_um2,4.90779e+06
rfe_133_eco,disturbed_cells,102
rfe_133_eco,disturbed_pct,0.136883
rfe_133_eco,excepted_endpoints,3730
rfe_133_eco,exceptions,18
rfe_133_eco,fuse_cycles_at_8_lanes,512
rfe_133_eco,hold_slack_ns,0.086313
rfe_133_eco,iteration_cycles_at_8_lanes,781.5
rfe_133_eco,max_delays_ns,7
rfe_133_eco,period_ns,7.5
rfe_133_eco,power_mw,43.4357
rfe_133_eco,setup_slack_ns,0.280135
rfe_133_eco,synth_cells,59969
rfe_133_eco,timed_endpoints,41496
rfe_133_eco,wire_length_um,4.62526e+06
rfe_eco,bench_fuse_cycles,1024
rfe_eco,bench_iteration_cycles,1563
rfe_eco,bench_lanes,4
rfe_eco,cell_area_um2,1.24043e+06
rfe_eco,core_area_um2,4.86999e+06
rfe_eco,die_area_um2,4.90779e+06
rfe_eco,disturbed_cells,102
rfe_eco,disturbed_pct,0.136883
rfe_eco,excepted_endpoints,3730
rfe_eco,exceptions,18
rfe_eco,fuse_cycles_at_8_lanes,512
rfe_eco,hold_slack_ns,0.086313
rfe_eco,iteration_cycles_at_8_lanes,781.5
rfe_eco,max_delays_ns,7
rfe_eco,period_ns,8.333
rfe_eco,power_mw,39.1633
rfe_eco,setup_slack_ns,1.11313
rfe_eco,synth_cells,59969
rfe_eco,timed_endpoints,41496
rfe_eco,wire_length_um,4.62526e+06
