name,figure,value
acl_slice,cell_area_um2,1466.14
acl_slice,core_area_um2,36111.7
acl_slice,die_area_um2,36111.7
acl_slice,excepted_endpoints,0
acl_slice,exceptions,1
acl_slice,hold_slack_ns,0.005427
acl_slice,period_ns,0.8
acl_slice,power_mw,86.8392
acl_slice,setup_slack_ns,0.050776
acl_slice,synth_cells,8225
acl_slice,timed_endpoints,13263
acl_slice,wire_length_um,380105
usedom_acl,bench_clear_against_set,2
usedom_acl,bench_latency_cycles,12
usedom_acl,bench_results_per_cycle,1
usedom_acl,cell_area_um2,2065.48
usedom_acl,core_area_um2,194164
usedom_acl,die_area_um2,194164
usedom_acl,excepted_endpoints,4622
usedom_acl,exceptions,17
usedom_acl,hold_slack_ns,0.00601
usedom_acl,max_delays_ns,10.8
usedom_acl,outline_aspect,4
usedom_acl,period_ns,0.8
usedom_acl,power_mw,376.231
usedom_acl,setup_slack_ns,0.063568
usedom_acl,synth_cells,8647
usedom_acl,timed_endpoints,14568
usedom_acl,wire_length_um,454976
usedom_acl_2x2,bench_clear_against_set,2
usedom_acl_2x2,bench_latency_cycles,12
usedom_acl_2x2,bench_results_per_cycle,1
usedom_acl_2x2,cell_area_um2,2179.75
usedom_acl_2x2,core_area_um2,196893
usedom_acl_2x2,die_area_um2,196893
usedom_acl_2x2,excepted_endpoints,4622
usedom_acl_2x2,exceptions,17
usedom_acl_2x2,hold_slack_ns,0.005115
usedom_acl_2x2,max_delays_ns,10.8
usedom_acl_2x2,period_ns,0.8
usedom_acl_2x2,power_mw,376.274
usedom_acl_2x2,setup_slack_ns,0.069131
usedom_acl_2x2,synth_cells,8647
usedom_acl_2x2,timed_endpoints,14568
usedom_acl_2x2,wire_length_um,552293
