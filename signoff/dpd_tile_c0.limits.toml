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

# Outline at RTL freeze: 323.136 x 202.77 um, 1.6:1, 52% starting utilization at the top.
[[goal]]
figure = "die_area_um2"
max = 65523

# Revision C0, power recovery. Baseline B1 (run 18): 157.33 mW in the workload at TT, 2,792.4 um2 of top cells.
# Workload power at least 20% lower, and no more cell area.
[[goal]]
figure = "power_mw"
max = 125.86

[[goal]]
figure = "cell_area_um2"
max = 2792.4

# Cell power at the top, recorded beside B1's: at least 10% below it.
[[goal]]
figure = "cell_power_mw"
value = "power_mw - macro_power_mw"
