# agu_tile: the specification's limits for one address tile
kind = "block"
kit = "asap7"
cells = 52000                      # twice the planned 26,000 cells a tile

[timing]

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 1.0                    # 1.0 GHz at SS, 0.63 V, 100 C
uncertainty_ns = [0.010, 0.030]    # hold, setup

[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 10.0                   # scan shift at 100 MHz
uncertainty_ns = [0.010, 0.030]

[limits]
ir_drop_pct = 0.5                  # the tile's share of the 3% rail budget

[routing]
top_layer = "M6"
top_supply_layer = "M6"

[[goal]]
figure = "bench_tile_latency_cycles"
max = 9

# outline fixed at RTL freeze: 73.872 x 57.780 um from the tile's 60% utilization
[[goal]]
figure = "die_area_um2"
max = 4268.4
