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
