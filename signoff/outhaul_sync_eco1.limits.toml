kind = "block"
kit = "ihp-sg13g2"
cells = 214000                 # twice the planned 107,000, as a ceiling

[[corner]]
name = "slow_1p08V_125C"
role = "slow"

[[corner]]
name = "typ_1p20V_25C"
role = "typical"

[[corner]]
name = "fast_1p32V_m40C"
role = "fast"

# CLOCKS
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 9.009
uncertainty_ns = [0.05, 0.3]

[[timing.clock]]
name = "axi_clk"
modes = ["func"]
period_ns = 18.018
uncertainty_ns = [0.05, 0.3]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 50.0
uncertainty_ns = [0.05, 0.3]

[[timing.clock]]
name = "*"
modes = ["func"]
uncertainty_ns = [0.05, 0.3]

# PORT BUDGETS
[[timing.port]]
name = ["chan*"]               # channelizer, west edge
modes = ["func"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

[[timing.port]]
name = ["sym*"]                # symbol buffer, east edge
modes = ["func"]
input_ns = [0.0, 3.6]
output_ns = [0.0, 3.6]

[[timing.port]]
name = ["fft_*"]               # FFT link, north edge
modes = ["func"]
input_ns = [0.0, 5.85]
output_ns = [0.0, 5.85]

[[timing.port]]
name = ["axi_*"]               # AXI4-Lite on axi_clk, south edge
modes = ["func"]
input_ns = [0.0, 9.0]
output_ns = [0.0, 9.0]

[[timing.port]]
name = ["*"]                   # any other functional port: the tightest budget
modes = ["func"]
input_ns = [0.0, 5.85]
output_ns = [0.0, 5.85]

[[timing.port]]
name = ["*"]                   # scan shift at 50 ns
modes = ["shift"]
input_ns = [0.0, 20.0]
output_ns = [0.0, 20.0]

[[timing.port]]
name = ["*"]
driver = "sg13g2_buf_4"
load_ff = 15.0

[limits]
ir_drop_pct = 2.5

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal1"

# GOALS
[[goal]]
figure = "bench_lane_msps"     # FIGURE lane_msps: the slower lane's sustained input rate
min = 77.824

[[goal]]
figure = "bench_max_latency_cycles"   # FIGURE latency_cycles: input-to-output latency, highest over the runs
max = 16

[[goal]]
figure = "die_area_um2"        # outline fixed at RTL freeze: die 2941.44 x 1965.60 um, core 2926.08 x 1950.48 um at 63% utilization
max = 5781695
