kind = "block"
kit = "asap7"
cells = 56000

[limits]
ir_drop_pct = 1.0

[routing]
top_layer = "M5"

[power]
macro_mw.fakeram_256x64 = 2.5
macro_mw.fakeram_256x128 = 4.0

[[timing.clock]]
name = "*"
modes = ["func"]
period_ns = 0.8889
uncertainty_ns = [0.010, 0.025]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.300]

# Outline at RTL freeze: 61.776 x 190.08 um, 58% starting utilization.
[[goal]]
figure = "die_area_um2"
max = 11743

# Revision C0, power recovery. Baseline B0 (run 18): 26.18 mW in the workload at TT, 4,444.6 um2 of cells.
# Workload power at least 20% lower, and no more cell area.
[[goal]]
figure = "power_mw"
max = 20.94

[[goal]]
figure = "cell_area_um2"
max = 4444.6

# Cell power, recorded beside B0's: at least 10% below it.
[[goal]]
figure = "cell_power_mw"
value = "power_mw - macro_power_mw"
