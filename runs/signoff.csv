name,figure,value
acl_slice,bench_latency_cycles,12
acl_slice,bench_results_per_cycle,1
acl_slice,cell_area_um2,1434.63
acl_slice,core_area_um2,40226.8
acl_slice,die_area_um2,40226.8
acl_slice,excepted_endpoints,6656
acl_slice,exceptions,3
acl_slice,hold_slack_ns,0.011921
acl_slice,multicycles,1
acl_slice,period_ns,1
acl_slice,power_mw,67.3971
acl_slice,setup_slack_ns,0.176226
acl_slice,synth_cells,7779
acl_slice,timed_endpoints,13270
acl_slice,wire_length_um,350175
