name,figure,value
acl_slice,cell_area_um2,1479.45
acl_slice,core_area_um2,36111.7
acl_slice,die_area_um2,36111.7
acl_slice,excepted_endpoints,0
acl_slice,exceptions,1
acl_slice,hold_slack_ns,0.011713
acl_slice,period_ns,1
acl_slice,power_mw,69.7456
acl_slice,setup_slack_ns,0.088897
acl_slice,synth_cells,7762
acl_slice,timed_endpoints,13263
acl_slice,wire_length_um,380360
usedom_acl,bench_clear_against_set,2
usedom_acl,bench_latency_cycles,12
usedom_acl,bench_results_per_cycle,1
usedom_acl,cell_area_um2,2429.41
usedom_acl,core_area_um2,194164
usedom_acl,die_area_um2,194164
usedom_acl,excepted_endpoints,4850
usedom_acl,exceptions,17
usedom_acl,hold_slack_ns,0.005603
usedom_acl,max_delays_ns,11
usedom_acl,outline_aspect,4
usedom_acl,period_ns,1
usedom_acl,power_mw,313.513
usedom_acl,setup_slack_ns,0.081108
usedom_acl,synth_cells,8885
usedom_acl,timed_endpoints,14972
usedom_acl,wire_length_um,506252
