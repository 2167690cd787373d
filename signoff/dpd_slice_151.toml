include = "signoff/dpd_slice_c0.limits.toml"
design = "designs/dpd_slice_151.json"

[files]
synth = "build/dpd_slice_151/synth/netlist.v"
def = "build/dpd_slice_151/layout/results/asap7/dpd_slice/base/6_final.def"
gds = "build/dpd_slice_151/layout/results/asap7/dpd_slice/base/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/dpd_slice.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/dpd_slice_c0.shift.sdc"]

[[macro]]
name = "fakeram_256x64"

[[macro]]
name = "fakeram_256x128"

# The slice is tested where it stands, so the tile's observation-capture register files are in the bench.
[[macro]]
name = "fakeregfile_128x64"
model = ["tb/macros/fakeregfile_128x64.v"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the scan flops are swapped in and stitched into chains after the floorplan; the RTL ties scan_out low"

# PORT BUDGETS
# The slice's own budgets, derived from the tile floorplan and clock plan in the constraints notes.
[[timing.port]]
name = "clk"
driver = "ICGx1_ASAP7_75t_R"

[[timing.port]]
name = "smp_*"
input_ns = [0.030, 0.420]

[[timing.port]]
name = "env_in*"
input_ns = [0.030, 0.582]

[[timing.port]]
name = "env_out*"
output_ns = [-0.030, 0.582]

[[timing.port]]
name = "rst_n"
input_ns = [0.030, 0.420]

[[timing.port]]
name = "cfg_*"
input_ns = [0.030, 0.420]
output_ns = [-0.030, 0.350]

[[timing.port]]
name = "seq_*"
input_ns = [0.030, 0.420]
output_ns = [-0.030, 0.350]

[[timing.port]]
name = "con_*"
output_ns = [-0.030, 0.350]

[[timing.port]]
name = "scan_in*"
modes = ["func"]
input_ns = [0.030, 0.500]

[[timing.port]]
name = "scan_out*"
modes = ["func"]
output_ns = [-0.030, 0.500]

[[timing.port]]
name = "scan_in*"
modes = ["shift"]
input_ns = [0.030, 3.200]

[[timing.port]]
name = "scan_out*"
modes = ["shift"]
output_ns = [-0.030, 3.200]

[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 12

# STRUCTURE
[[allow]]
what = "latch"
names = ["scan_lockup_latch_*"]
reason = "lockup latches where a slice chain passes between the branches of the slice clock behind different clock gates; transparent only in shift"
