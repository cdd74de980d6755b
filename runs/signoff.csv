name,figure,value
acl_slice,cell_area_um2,1479.45
acl_slice,core_area_um2,36111.7
acl_slice,die_area_um2,36111.7
acl_slice,excepted_endpoints,0
acl_slice,exceptions,1
acl_slice,hold_slack_ns,0.01177
acl_slice,period_ns,1
acl_slice,power_mw,69.9047
acl_slice,setup_slack_ns,0.089143
acl_slice,synth_cells,7727
acl_slice,timed_endpoints,13263
acl_slice,wire_length_um,380135
usedom_acl,bench_latency_cycles,12
usedom_acl,bench_results_per_cycle,1
usedom_acl,cell_area_um2,2429.41
usedom_acl,core_area_um2,194164
usedom_acl,die_area_um2,194164
usedom_acl,excepted_endpoints,4850
usedom_acl,exceptions,17
usedom_acl,hold_slack_ns,0.005592
usedom_acl,max_delays_ns,11
usedom_acl,outline_aspect,4
usedom_acl,period_ns,1
usedom_acl,power_mw,314.057
usedom_acl,setup_slack_ns,0.085386
usedom_acl,synth_cells,8559
usedom_acl,timed_endpoints,14970
usedom_acl,wire_length_um,505530
