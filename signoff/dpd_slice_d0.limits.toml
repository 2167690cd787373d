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

# Revision D0, area recovery in a compact outline. Baseline C0 (run 21): 61.776 x 190.08 um die,
# 4,253.0 um2 of cells, 19.15 mW in the workload at TT.
# Die area at least 5% smaller, no more cell area, and C0's power goal.
[[goal]]
figure = "die_area_um2"
max = 11155

[[goal]]
figure = "cell_area_um2"
max = 4253.0

[[goal]]
figure = "power_mw"
max = 20.94

# Cell power, recorded beside C0's.
[[goal]]
figure = "cell_power_mw"
value = "power_mw - macro_power_mw"
