kind = "block"
kit = "asap7"
cells = 32000

[limits]
ir_drop_pct = 2.0

[routing]
top_layer = "M7"
top_supply_layer = "M9"

# Macro power at 1.2 GHz: the 1.125 GHz figures scaled with the access rate.
[power]
macro_mw.fakeram_256x64 = 2.7
macro_mw.fakeregfile_128x64 = 2.7

# CLOCKS, FUNCTIONAL MODE
[[timing.clock]]
name = "clk_dsp"
modes = ["func"]
period_ns = 0.8333
uncertainty_ns = [0.010, 0.025]

[[timing.clock]]
name = "clk_sl*"
modes = ["func"]
period_ns = 0.8333
uncertainty_ns = [0.010, 0.025]

[[timing.clock]]
name = "clk_dac"
modes = ["func"]
period_ns = 3.3333
uncertainty_ns = [0.010, 0.100]

[[timing.clock]]
name = "clk_obs"
modes = ["func"]
period_ns = 1.6667
uncertainty_ns = [0.010, 0.050]

[[timing.clock]]
name = "clk_fab"
modes = ["func"]
period_ns = 2.6667
uncertainty_ns = [0.010, 0.080]

# CLOCKS, SCAN SHIFT
[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.300]

# PORT BUDGETS, FUNCTIONAL MODE
# Each neighbour keeps its 1.125 GHz share of its clock's period (x 0.9375, rounded up to the ps).
[[timing.port]]
name = "ch_*"
modes = ["func"]
input_ns = [0.030, 0.333]

[[timing.port]]
name = "rx_in*"
modes = ["func"]
input_ns = [0.030, 0.418]

[[timing.port]]
name = "rx_out*"
modes = ["func"]
output_ns = [-0.030, 0.418]

[[timing.port]]
name = "dac_*"
modes = ["func"]
output_ns = [-0.030, 1.500]

[[timing.port]]
name = "obs_*"
modes = ["func"]
input_ns = [0.030, 0.750]

[[timing.port]]
name = "ahb_*"
modes = ["func"]
input_ns = [0.030, 1.450]
output_ns = [-0.030, 1.450]

[[goal]]
figure = "bench_samples_per_cycle"
min = 2.0

[[goal]]
figure = "bench_latency_cycles"
max = 40

# Outline of the 1.125 GHz tile: 323.136 x 202.77 um.
[[goal]]
figure = "die_area_um2"
max = 65523
