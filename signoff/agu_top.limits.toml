# agu_top: the specification's limits for the top partition
kind = "block"
kit = "asap7"
cells = 34000                      # twice the planned 17,000 cells of the top's own logic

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

[[timing.clock]]
name = "apb_clk"
modes = ["func", "shift"]
period_ns = 10.0                   # APB at 100 MHz, asynchronous to clk
uncertainty_ns = [0.010, 0.030]

[[timing.port]]
name = "apb_*"
modes = ["func", "shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 4.0

[[timing.port]]
name = "scan_*"
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 4.0

[[timing.port]]
name = "*"
modes = ["func", "shift"]
input_ns = [0.0, 0.4]              # south and north neighbours abut
output_ns = [0.0, 0.4]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 4.0

[limits]
ir_drop_pct = 2.5                  # the top's share of the 3% rail budget

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[power]
macro_mw.fakeram7_128x64 = 1.0
macro_mw.fakeram7_64x256 = 2.5

[[goal]]
figure = "throughput_per_lane"
value = "bench_lanes_per_cycle / (8 * bench_lanes_per_tile)"
min = 1.0

[[goal]]
figure = "bench_block_latency_cycles"
max = 22

# outline fixed at RTL freeze: 652.320 x 142.560 um from the top's 52% utilization
[[goal]]
figure = "die_area_um2"
max = 92995.0
