name,figure,value
lane_slice,bench_cycles,2129
lane_slice,bench_seg2_load_interval_cycles,8
lane_slice,bench_seg8_load_interval_cycles,64
lane_slice,cell_area_um2,2165
lane_slice,core_area_um2,3902.77
lane_slice,die_area_um2,3902.77
lane_slice,excepted_endpoints,0
lane_slice,exceptions,1
lane_slice,hold_slack_ns,0.007469
lane_slice,period_ns,1.06667
lane_slice,power_mw,21.0376
lane_slice,setup_slack_ns,0.031659
lane_slice,synth_cells,7701
lane_slice,timed_endpoints,22440
lane_slice,wire_length_um,72304.4
