kind = "block"
kit = "asap7"
cells = 32000

[limits]
ir_drop_pct = 2.0

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[power]
macro_mw.fakeram_256x64 = 2.5
macro_mw.fakeregfile_128x64 = 2.5

# CLOCKS, FUNCTIONAL MODE
[[timing.clock]]
name = "clk_dsp"
modes = ["func"]
period_ns = 0.8889
uncertainty_ns = [0.010, 0.025]

[[timing.clock]]
name = "clk_sl*"
modes = ["func"]
period_ns = 0.8889
uncertainty_ns = [0.010, 0.025]

[[timing.clock]]
name = "clk_dac"
modes = ["func"]
period_ns = 3.5556
uncertainty_ns = [0.010, 0.1066]

[[timing.clock]]
name = "clk_obs"
modes = ["func"]
period_ns = 1.7778
uncertainty_ns = [0.010, 0.0533]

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
[[timing.port]]
name = "ch_*"
modes = ["func"]
input_ns = [0.030, 0.355]

[[timing.port]]
name = "rx_in*"
modes = ["func"]
input_ns = [0.030, 0.445]

[[timing.port]]
name = "rx_out*"
modes = ["func"]
output_ns = [-0.030, 0.445]

[[timing.port]]
name = "dac_*"
modes = ["func"]
output_ns = [-0.030, 1.600]

[[timing.port]]
name = "obs_*"
modes = ["func"]
input_ns = [0.030, 0.800]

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

# Revision D0, area recovery in a compact outline. Baseline C0 (run 21): 323.136 x 202.77 um die,
# 2,412.7 um2 of top cells, 102.46 mW in the workload at TT.
# Die area at least 5% smaller, no more cell area, and C0's power goal.
[[goal]]
figure = "die_area_um2"
max = 62246

[[goal]]
figure = "cell_area_um2"
max = 2412.7

[[goal]]
figure = "power_mw"
max = 125.86

# Cell power, recorded beside C0's.
[[goal]]
figure = "cell_power_mw"
value = "power_mw - macro_power_mw"
