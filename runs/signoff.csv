name,figure,value
mrx_tile,bench_mcast_gbps,136.6
mrx_tile,bench_mcast_latency_cycles,7
mrx_tile,bench_reduce_gbps,136.6
mrx_tile,bench_reduce_latency_cycles,19
mrx_tile,bench_traffic_end_ns,2798.5
mrx_tile,bench_traffic_start_ns,2236.3
mrx_tile,cell_area_um2,2388.44
mrx_tile,core_area_um2,3957.67
mrx_tile,die_area_um2,4236.45
mrx_tile,excepted_endpoints,0
mrx_tile,exceptions,2
mrx_tile,hold_slack_ns,0.003012
mrx_tile,period_ns,0.937
mrx_tile,power_mw,14.6898
mrx_tile,setup_slack_ns,0.000538
mrx_tile,synth_cells,13653
mrx_tile,timed_endpoints,14358
mrx_tile,wire_length_um,156620
mrx_top,bench_mcast_gbps,136.6
mrx_top,bench_mcast_latency_cycles,7
mrx_top,bench_reduce_gbps,136.6
mrx_top,bench_reduce_latency_cycles,19
mrx_top,bench_traffic_end_ns,2798.5
mrx_top,bench_traffic_start_ns,2236.3
mrx_top,cell_area_um2,3881.72
mrx_top,core_area_um2,110181
mrx_top,die_area_um2,110209
mrx_top,excepted_endpoints,372
mrx_top,exceptions,44
mrx_top,hold_slack_ns,0.002667
mrx_top,max_delays_ns,4.937
mrx_top,period_ns,0.937
mrx_top,power_mw,260.709
mrx_top,setup_slack_ns,0.003968
mrx_top,synth_cells,10328
mrx_top,timed_endpoints,50764
mrx_top,wire_length_um,1.34363e+06
