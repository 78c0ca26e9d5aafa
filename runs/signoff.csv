name,figure,value
cidr,bench_h2d_latency_cycles,6
cidr,bench_power_virus_from_ns,1683.77
cidr,bench_power_virus_to_ns,3017.27
cidr,bench_requests_per_cycle,2
cidr,cell_area_um2,9438.89
cidr,core_area_um2,60137.2
cidr,die_area_um2,61529.9
cidr,excepted_endpoints,324
cidr,exceptions,14
cidr,hold_slack_ns,0.011786
cidr,max_delays_ns,50.889
cidr,period_ns,0.889
cidr,power_mw,176.715
cidr,setup_slack_ns,0.038841
cidr,synth_cells,38029
cidr,timed_endpoints,86898
cidr,wire_length_um,635155
cidr_host,bench_h2d_latency_cycles,6
cidr_host,bench_power_virus_from_ns,1683.77
cidr_host,bench_power_virus_to_ns,3017.27
cidr_host,bench_requests_per_cycle,2
cidr_host,cell_area_um2,3290.75
cidr_host,core_area_um2,7345.08
cidr_host,die_area_um2,7843.28
cidr_host,excepted_endpoints,0
cidr_host,exceptions,8
cidr_host,hold_slack_ns,0.012364
cidr_host,period_ns,0.889
cidr_host,power_mw,26.1815
cidr_host,setup_slack_ns,0.035731
cidr_host,synth_cells,16878
cidr_host,timed_endpoints,30974
cidr_host,wire_length_um,133409
