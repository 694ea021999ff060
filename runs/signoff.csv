name,figure,value
lane_slice,bench_cycles,2129
lane_slice,bench_seg2_load_interval_cycles,8
lane_slice,bench_seg8_load_interval_cycles,64
lane_slice,cell_area_um2,2242.96
lane_slice,core_area_um2,3900.56
lane_slice,die_area_um2,3900.56
lane_slice,excepted_endpoints,0
lane_slice,exceptions,1
lane_slice,hold_slack_ns,0.00777
lane_slice,period_ns,1.06667
lane_slice,power_mw,21.1468
lane_slice,setup_slack_ns,0.025528
lane_slice,synth_cells,7701
lane_slice,timed_endpoints,22440
lane_slice,wire_length_um,76484.5
memory_port,bench_cycles,2129
memory_port,bench_seg2_load_interval_cycles,8
memory_port,bench_seg8_load_interval_cycles,64
memory_port,cell_area_um2,5125.58
memory_port,core_area_um2,12692.6
memory_port,die_area_um2,12692.6
memory_port,excepted_endpoints,0
memory_port,exceptions,1
memory_port,hold_slack_ns,0.009542
memory_port,period_ns,1.06667
memory_port,power_mw,81.7219
memory_port,setup_slack_ns,0.018464
memory_port,synth_cells,23839
memory_port,timed_endpoints,43688
memory_port,wire_length_um,321092
