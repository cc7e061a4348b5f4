name,figure,value
rfe,bench_fuse_cycles,512
rfe,bench_iteration_cycles,1035
rfe,bench_lanes,8
rfe,cell_area_um2,1.39488e+06
rfe,core_area_um2,5.03615e+06
rfe,die_area_um2,5.07459e+06
rfe,excepted_endpoints,3678
rfe,exceptions,18
rfe,fuse_cycles_at_8_lanes,512
rfe,hold_slack_ns,0.126205
rfe,iteration_cycles_at_8_lanes,1035
rfe,max_delays_ns,8
rfe,period_ns,8.333
rfe,power_mw,58.1425
rfe,setup_slack_ns,0.518374
rfe,synth_cells,75160
rfe,timed_endpoints,44798
rfe,wire_length_um,5.91364e+06
