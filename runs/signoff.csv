name,figure,value
ibc_search,bench_block_cycles,83
ibc_search,bench_paced_block_cycles,512
ibc_search,bench_paced_end_ns,29135
ibc_search,bench_paced_start_ns,4559
ibc_search,bench_refine_latency,13
ibc_search,bench_winner_latency,6
ibc_search,bench_workload_end_ns,39443
ibc_search,bench_workload_start_ns,465
ibc_search,cell_area_um2,8216.5
ibc_search,core_area_um2,53761.6
ibc_search,die_area_um2,55811.9
ibc_search,excepted_endpoints,312
ibc_search,exceptions,20
ibc_search,hold_slack_ns,0.016917
ibc_search,max_delays_ns,26
ibc_search,period_ns,1
ibc_search,power_mw,123.876
ibc_search,setup_slack_ns,0.078485
ibc_search,synth_cells,39834
ibc_search,timed_endpoints,46711
ibc_search,wire_length_um,688872
ibc_search_eco1,bench_block_cycles,83
ibc_search_eco1,bench_refine_latency,13
ibc_search_eco1,bench_winner_latency,6
ibc_search_eco1,cell_area_um2,7994.8
ibc_search_eco1,core_area_um2,53761.6
ibc_search_eco1,die_area_um2,55811.9
ibc_search_eco1,excepted_endpoints,312
ibc_search_eco1,exceptions,20
ibc_search_eco1,hold_slack_ns,0.020004
ibc_search_eco1,max_delays_ns,26
ibc_search_eco1,period_ns,1
ibc_search_eco1,power_mw,123.531
ibc_search_eco1,setup_slack_ns,0.076648
ibc_search_eco1,synth_cells,38016
ibc_search_eco1,timed_endpoints,45559
ibc_search_eco1,wire_length_um,625779
ibc_search_eco21,bench_block_cycles,83
ibc_search_eco21,bench_paced_block_cycles,512
ibc_search_eco21,bench_paced_end_ns,29135
ibc_search_eco21,bench_paced_start_ns,4559
ibc_search_eco21,bench_refine_latency,13
ibc_search_eco21,bench_winner_latency,6
ibc_search_eco21,bench_workload_end_ns,39443
ibc_search_eco21,bench_workload_start_ns,465
ibc_search_eco21,cell_area_um2,8041.44
ibc_search_eco21,core_area_um2,53761.6
ibc_search_eco21,die_area_um2,55811.9
ibc_search_eco21,excepted_endpoints,312
ibc_search_eco21,exceptions,20
ibc_search_eco21,hold_slack_ns,0.01781
ibc_search_eco21,max_delays_ns,26
ibc_search_eco21,period_ns,1
ibc_search_eco21,power_mw,123.455
ibc_search_eco21,setup_slack_ns,0.036625
ibc_search_eco21,synth_cells,46250
ibc_search_eco21,timed_endpoints,45559
ibc_search_eco21,wire_length_um,668269
