include = "signoff/dpd_tile_1g2.limits.toml"
design = "designs/dpd_tile_131.json"

[files]
synth = "build/dpd_tile_131/synth/netlist.v"
def = "build/dpd_tile_131/layout/results/asap7/dpd_tile/base/6_final.def"
gds = "build/dpd_tile_131/layout/results/asap7/dpd_tile/base/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/dpd_tile_1g2.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/dpd_tile_1g2.shift.sdc"]

# MACROS
[[macro]]
name = "dpd_slice"
lef = "build/dpd_slice_131/layout/views/dpd_slice.lef"
gds = "build/dpd_slice_131/layout/views/dpd_slice.gds"
lib = { slow = "build/dpd_slice_131/layout/views/dpd_slice_slow.lib", typical = "build/dpd_slice_131/layout/views/dpd_slice_typ.lib", fast = "build/dpd_slice_131/layout/views/dpd_slice_fast.lib" }
# The slice is signed off under its level name.
report = "build/signoff/dpd_slice_131/report.json"

[[macro]]
name = "fakeram_256x64"

[[macro]]
name = "fakeram_256x128"

[[macro]]
name = "fakeregfile_128x64"
model = ["tb/macros/fakeregfile_128x64.v"]

# CROSSINGS
[[crossing]]
scheme = "reset"
from = ["rst_dsp_n", "rst_dac_n", "rst_obs_n", "rst_fab_n"]
modes = ["func"]
reason = "each reset pin is asserted asynchronously and released through two-stage reset synchronizers, those of its own domain and of the domains that it resets with it"

[[crossing]]
scheme = "other"
from = ["rst_dsp_n", "rst_dac_n", "rst_obs_n", "rst_fab_n"]
modes = ["shift"]
reason = "shift mode bypasses the reset synchronizers to their pins, and the test controller holds every reset inactive while it shifts"

[[crossing]]
scheme = "synchroniser"
from = ["u_control.u_ahb_slave.request", "u_control.u_registers.acknowledge"]
reason = "the request and acknowledge of the four-phase AHB handshake, each into a two-flop synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["u_converter_fifo.write_gray", "u_converter_fifo.read_gray"]
reason = "the converter FIFO's Gray-coded pointers, each bit into a two-flop synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["u_converter_fifo.underflow_toggle", "u_obs_capture.trigger_toggle", "u_obs_capture.done_toggle"]
reason = "single events cross as toggles into two-flop synchronizers: the FIFO underflow, the capture trigger and the capture done"

[[crossing]]
scheme = "reset"
from = ["u_dsp_reset_sync.reset_stage_1", "u_fab_reset_sync.reset_stage_1", "u_obs_capture.u_obs_reset_sync.reset_stage_1"]
reason = "a synchronized reset tells the other side of a handshake or capture that its partner is in reset, through a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_converter_fifo.memory"]
reason = "a FIFO word is read only once the synchronized write pointer has passed it, and it is not written again until the read pointer has"

[[crossing]]
scheme = "qualified"
from = ["u_control.u_ahb_slave.request_address", "u_control.u_ahb_slave.request_write", "u_control.u_ahb_slave.request_wdata"]
reason = "the AHB access is held from before the request rises until the acknowledge returns"

[[crossing]]
scheme = "qualified"
from = ["u_control.u_registers.response_rdata", "u_control.u_registers.response_error"]
reason = "the response is held while the acknowledge is high"

[[crossing]]
scheme = "qualified"
from = ["u_obs_capture.delay"]
reason = "the capture delay is held in clk_dsp from before the trigger toggles until the capture is done"

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the scan flops are swapped in and stitched into chains after the floorplan; the RTL ties scan_out low"

# PORT BUDGETS
# Scan ports and shift mode are the project's; the functional budgets of the other ports are the specification's.
[[timing.port]]
name = "scan_in*"
modes = ["func"]
input_ns = [0.030, 0.300]

[[timing.port]]
name = "scan_out*"
modes = ["func"]
output_ns = [-0.030, 0.300]

[[timing.port]]
name = "scan_in*"
modes = ["shift"]
input_ns = [0.030, 3.000]

[[timing.port]]
name = "scan_out*"
modes = ["shift"]
output_ns = [-0.030, 3.000]

[[timing.port]]
name = "ch_*"
modes = ["shift"]
input_ns = [0.030, 0.333]

[[timing.port]]
name = "rx_in*"
modes = ["shift"]
input_ns = [0.030, 0.418]

[[timing.port]]
name = "rx_out*"
modes = ["shift"]
output_ns = [-0.030, 0.418]

[[timing.port]]
name = "dac_*"
modes = ["shift"]
output_ns = [-0.030, 1.500]

[[timing.port]]
name = "obs_*"
modes = ["shift"]
input_ns = [0.030, 0.750]

[[timing.port]]
name = "ahb_*"
modes = ["shift"]
input_ns = [0.030, 1.450]
output_ns = [-0.030, 1.450]

[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4

# SLICE CURRENT
# Each slice draws its own workload power (run case=workload, TT, its two macros included) at its supply pins,
# so the tile's drop analysis carries the whole load of the mesh. The figure is release 1.3.1's slice sign-off power.
[power]
macro_mw.dpd_slice = 28.27

# STRUCTURE
[[allow]]
what = "latch"
names = ["scan_lockup_latch_*"]
reason = "lockup latches where a top scan chain passes from one clock domain to the next; transparent only in shift"

[[allow]]
what = "unread_input"
names = ["ahb_htrans[0]"]
reason = "AHB-Lite: HTRANS[1] alone tells NONSEQ and SEQ from IDLE and BUSY, and bursts are served as single accesses"
