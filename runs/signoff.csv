name,figure,value
lane_slice,bench_cycles,2129
lane_slice,bench_seg2_load_interval_cycles,8
lane_slice,bench_seg8_load_interval_cycles,64
lane_slice,cell_area_um2,2236.86
lane_slice,core_area_um2,3897.88
lane_slice,die_area_um2,3897.88
lane_slice,excepted_endpoints,0
lane_slice,exceptions,1
lane_slice,hold_slack_ns,0.008821
lane_slice,period_ns,1.06667
lane_slice,power_mw,21.3515
lane_slice,setup_slack_ns,0.028068
lane_slice,synth_cells,7701
lane_slice,timed_endpoints,22440
lane_slice,wire_length_um,77547.6
memory_port,bench_cycles,2129
memory_port,bench_seg2_load_interval_cycles,8
memory_port,bench_seg8_load_interval_cycles,64
memory_port,cell_area_um2,5120.47
memory_port,core_area_um2,12651.4
memory_port,die_area_um2,12651.4
memory_port,excepted_endpoints,0
memory_port,exceptions,1
memory_port,hold_slack_ns,0.009272
memory_port,period_ns,1.06667
memory_port,power_mw,81.5281
memory_port,setup_slack_ns,0.013644
memory_port,synth_cells,23839
memory_port,timed_endpoints,43556
memory_port,wire_length_um,312257
segment_lsu,bench_cycles,2129
segment_lsu,bench_seg2_load_interval_cycles,8
segment_lsu,bench_seg8_load_interval_cycles,64
segment_lsu,cell_area_um2,3428.4
segment_lsu,core_area_um2,36514.9
segment_lsu,die_area_um2,36641.6
segment_lsu,excepted_endpoints,0
segment_lsu,exceptions,1
segment_lsu,hold_slack_ns,0.009015
segment_lsu,period_ns,1.06667
segment_lsu,power_mw,172.624
segment_lsu,setup_slack_ns,0.045044
segment_lsu,synth_cells,16582
segment_lsu,timed_endpoints,31546
segment_lsu,wire_length_um,232619
segment_lsu_eco,bench_cycles,2129
segment_lsu_eco,bench_seg2_load_interval_cycles,8
segment_lsu_eco,bench_seg8_load_interval_cycles,64
segment_lsu_eco,bench_serial_seg2_load_interval_cycles,53
segment_lsu_eco,bench_serial_seg8_load_interval_cycles,119
segment_lsu_eco,cell_area_um2,3428.4
segment_lsu_eco,core_area_um2,36514.9
segment_lsu_eco,die_area_um2,36641.6
segment_lsu_eco,excepted_endpoints,0
segment_lsu_eco,exceptions,1
segment_lsu_eco,hold_slack_ns,0.009015
segment_lsu_eco,period_ns,1.06667
segment_lsu_eco,power_mw,172.625
segment_lsu_eco,setup_slack_ns,0.045019
segment_lsu_eco,synth_cells,16697
segment_lsu_eco,timed_endpoints,31551
segment_lsu_eco,wire_length_um,232826
