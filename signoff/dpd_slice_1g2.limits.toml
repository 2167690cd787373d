kind = "block"
kit = "asap7"
cells = 56000

[limits]
ir_drop_pct = 1.0

[routing]
top_layer = "M5"

# Macro power at 1.2 GHz: the 1.125 GHz figures scaled with the access rate.
[power]
macro_mw.fakeram_256x64 = 2.7
macro_mw.fakeram_256x128 = 4.3

[[timing.clock]]
name = "*"
modes = ["func"]
period_ns = 0.8333
uncertainty_ns = [0.010, 0.025]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.300]

# Outline of the 1.125 GHz slice: 61.776 x 190.08 um.
[[goal]]
figure = "die_area_um2"
max = 11743
