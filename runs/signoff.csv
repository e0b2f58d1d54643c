name,figure,value
mrx_tile,bench_mcast_gbps,136.6
mrx_tile,bench_mcast_latency_cycles,7
mrx_tile,bench_reduce_gbps,136.6
mrx_tile,bench_reduce_latency_cycles,19
mrx_tile,bench_traffic_end_ns,2798.5
mrx_tile,bench_traffic_start_ns,2236.3
mrx_tile,cell_area_um2,2296.67
mrx_tile,core_area_um2,3664.36
mrx_tile,die_area_um2,3941.83
mrx_tile,excepted_endpoints,0
mrx_tile,exceptions,2
mrx_tile,hold_slack_ns,0.004194
mrx_tile,period_ns,0.937
mrx_tile,power_mw,15.3756
mrx_tile,setup_slack_ns,0.001089
mrx_tile,synth_cells,13549
mrx_tile,timed_endpoints,12780
mrx_tile,wire_length_um,151478
mrx_top,bench_mcast_gbps,136.6
mrx_top,bench_mcast_latency_cycles,7
mrx_top,bench_reduce_gbps,136.6
mrx_top,bench_reduce_latency_cycles,19
mrx_top,bench_traffic_end_ns,2798.5
mrx_top,bench_traffic_start_ns,2236.3
mrx_top,cell_area_um2,3237.85
mrx_top,core_area_um2,104157
mrx_top,die_area_um2,104161
mrx_top,excepted_endpoints,384
mrx_top,exceptions,44
mrx_top,hold_slack_ns,0.006097
mrx_top,max_delays_ns,4.937
mrx_top,period_ns,0.937
mrx_top,power_mw,271.854
mrx_top,setup_slack_ns,0.050607
mrx_top,synth_cells,10350
mrx_top,timed_endpoints,50792
mrx_top,wire_length_um,1.35499e+06
mrx_top-eco,bench_mcast_gbps,136.6
mrx_top-eco,bench_mcast_latency_cycles,7
mrx_top-eco,bench_reduce_gbps,136.6
mrx_top-eco,bench_reduce_latency_cycles,19
mrx_top-eco,bench_traffic_end_ns,2798.5
mrx_top-eco,bench_traffic_start_ns,2236.3
mrx_top-eco,cell_area_um2,3853.46
mrx_top-eco,core_area_um2,110181
mrx_top-eco,die_area_um2,110209
mrx_top-eco,excepted_endpoints,388
mrx_top-eco,exceptions,52
mrx_top-eco,hold_slack_ns,0.005382
mrx_top-eco,max_delays_ns,4.937
mrx_top-eco,period_ns,0.937
mrx_top-eco,power_mw,299.692
mrx_top-eco,setup_slack_ns,0.014416
mrx_top-eco,synth_cells,10337
mrx_top-eco,timed_endpoints,50770
mrx_top-eco,wire_length_um,1.4118e+06
