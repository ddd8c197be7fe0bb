name,figure,value
agu_tile,bench_tile_latency_cycles,4
agu_tile,cell_area_um2,2338.54
agu_tile,core_area_um2,3988.62
agu_tile,die_area_um2,4268.32
agu_tile,excepted_endpoints,0
agu_tile,exceptions,2
agu_tile,hold_slack_ns,0.006053
agu_tile,period_ns,1
agu_tile,power_mw,9.44491
agu_tile,setup_slack_ns,0.022626
agu_tile,synth_cells,13629
agu_tile,timed_endpoints,7012
agu_tile,wire_length_um,79012.5
agu_top,bench_block_latency_cycles,11
agu_top,bench_lanes_per_cycle,32
agu_top,bench_lanes_per_tile,4
agu_top,cell_area_um2,6610.28
agu_top,core_area_um2,92168
agu_top,die_area_um2,92994.7
agu_top,excepted_endpoints,544
agu_top,exceptions,10
agu_top,hold_slack_ns,0.00502
agu_top,max_delays_ns,11
agu_top,period_ns,1
agu_top,power_mw,132.114
agu_top,setup_slack_ns,0.006671
agu_top,synth_cells,25477
agu_top,throughput_per_lane,1
agu_top,timed_endpoints,48218
agu_top,wire_length_um,750118
