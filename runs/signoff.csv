name,figure,value
agu_tile,bench_tile_latency_cycles,4
agu_tile,cell_area_um2,2247.29
agu_tile,core_area_um2,3825.79
agu_tile,die_area_um2,4100.13
agu_tile,excepted_endpoints,0
agu_tile,exceptions,2
agu_tile,hold_slack_ns,0.008631
agu_tile,period_ns,1
agu_tile,power_mw,8.88926
agu_tile,setup_slack_ns,0.019864
agu_tile,synth_cells,13629
agu_tile,timed_endpoints,6356
agu_tile,wire_length_um,74546
