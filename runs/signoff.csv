name,figure,value
cidr,bench_h2d_latency_cycles,6
cidr,bench_requests_per_cycle,2
cidr,cell_area_um2,9465.79
cidr,core_area_um2,60137.2
cidr,die_area_um2,61529.9
cidr,excepted_endpoints,324
cidr,exceptions,14
cidr,hold_slack_ns,0.013536
cidr,max_delays_ns,50.889
cidr,period_ns,0.889
cidr,power_mw,145.115
cidr,setup_slack_ns,0.043527
cidr,synth_cells,37996
cidr,timed_endpoints,86898
cidr,wire_length_um,629417
cidr_host,bench_h2d_latency_cycles,6
cidr_host,bench_requests_per_cycle,2
cidr_host,cell_area_um2,3304.41
cidr_host,core_area_um2,7345.08
cidr_host,die_area_um2,7843.28
cidr_host,excepted_endpoints,0
cidr_host,exceptions,8
cidr_host,hold_slack_ns,0.011962
cidr_host,period_ns,0.889
cidr_host,power_mw,22.3466
cidr_host,setup_slack_ns,0.040824
cidr_host,synth_cells,16859
cidr_host,timed_endpoints,30974
cidr_host,wire_length_um,135127
