name,figure,value
olingo_cse,bench_cycles,2.56487e+06
olingo_cse,bench_lanes,4
olingo_cse,bench_midamble_cycles,4105
olingo_cse,bench_passthrough_latency_cycles,2
olingo_cse,bench_sweep_cycles,64
olingo_cse,bench_workload_end_ns,2.08722e+07
olingo_cse,bench_workload_start_ns,4891
olingo_cse,cell_area_um2,762529
olingo_cse,core_area_um2,2.84903e+06
olingo_cse,die_area_um2,2.92413e+06
olingo_cse,excepted_endpoints,12
olingo_cse,exceptions,8
olingo_cse,hold_slack_ns,0.066244
olingo_cse,max_delays_ns,8.138
olingo_cse,period_ns,8.138
olingo_cse,power_mw,39.2112
olingo_cse,setup_slack_ns,0.120718
olingo_cse,sweep_lane_cycles,256
olingo_cse,synth_cells,33146
olingo_cse,timed_endpoints,33604
olingo_cse,wire_length_um,3.51946e+06
