Run 20: revision C0, clock gating and the top's hold buffers
============================================================

Run 20 built revision C0, ``dpd_slice_c0`` and ``dpd_tile_c0``: B1's function with every memory
clock pin and the rarely loaded register groups behind clock gates (Fennec-DPD specification,
section Revision C0: clock gating for power), on B0's outlines, pins and spare plan. The RTL is
ECO 2's copy with the patches of ``eco/c0/`` (``make c0-source``). The slice was signed off as
first laid out; a trial without lockup latches (layout 2 below) was built and taken back. The tile
took seven layouts, about four minutes each, to bring its hold buffers down, and was signed off on
the seventh. Both first passing sign-offs were recorded with
``--record`` on the two levels alone.

Gates
-----

Each slice has 21 gates (two memory clock pins, 1,626 flops), and the top 33 (ten memory clock
pins, 1,899 flops). Every gate is an ICGx1 behind the clock-gate wrapper. The locked bench's twelve
runs pass on C0's RTL with the same lines as on B1 (latency 34, 2.000 samples a cycle in
``workload``), with and without the two gate checkers bound in (``make c0-bench``). A gate enable
forced to 1 makes the checker fail, for example::

    %Error: dpd_slice_gate_checker.sv:55: Assertion failed in tb_dpd_tile.dut.u_slice_0.u_store.u_check_config_ram: u_gate_config_ram opened with no pending request or load condition

The four-state gate check finds no unknown enable or gated clock of the 121 gates of the tile, and
no unknown clock at the 18 memory clock pins, after reset (``make reset-check-gates``). Its case,
an enable from a flop without reset, fails on that gate.

Sign-off
--------

.. list-table::
   :header-rows: 1

   * - Figure
     - B0 slice
     - C0 slice
     - B1 tile
     - C0 tile
   * - Verdict
     - PASS (run 18)
     - PASS
     - PASS (run 18)
     - PASS
   * - Workload power at TT (mW), goal
     - 26.18
     - 19.15, at most 20.94
     - 157.33
     - 102.46, at most 125.86
   * - Macro power (mW)
     - 11.84
     - 6.76
     - 144.70
     - 92.37
   * - Cell power (mW), at most 0.9 x baseline
     - 14.33
     - 12.39 (86.4%)
     - 12.63
     - 10.08 (79.8%)
   * - Cell area (um2), goal
     - 4,444.6
     - 4,253.0, at most 4,444.6
     - 2,792.4
     - 2,412.7, at most 2,792.4
   * - Setup slack, SS (ps)
     - +19.1
     - +22.7
     - +59.3
     - +108.9
   * - Hold slack, worst corner and mode (ps)
     - +12.7
     - +12.9
     - +12.2
     - +7.3
   * - Clock skew (ps), sign-off's figure
     - 9.0
     - 20.6
     - 37.7
     - 39.9
   * - Insertion delay (ps), targets script
     - 214.7
     - 240.5
     - 342.2
     - 393.3
   * - Hold buffers (% of cell area)
     - 1.39
     - 1.11
     - 9.88
     - 3.98

The tile counts each slice at the C0 slice's own sign-off power (19.15 mW). Sign-off's equivalence
check proves each level's synthesized and final netlists equal to C0's RTL, and its bench, gate-level
runs, coverage and crossings pass on both. Every SRAM figure
rests on the typical-only views of the kit's fake memories and is an estimate. The mutants check
passed on both levels (27 of 30 at the slice). Three of its survivors lie in C0's own gating logic,
and each was applied by hand to a copy of C0's sources and run with the gate checkers:

- A gate's clock pin inverted (tile, ``u_slice_0.u_store.u_gate_access``): the slice checker fails
  in 9 of 12 runs ("u_gate_access stayed closed on an edge that needed it").
- ``write_valid`` stuck at 1 in word 5's write enable (tile, converter FIFO): the tile checker fails
  in 12 of 12 runs ("gate open with no pending request, load condition or reset").
- ``swap_travel`` stuck at 0 in the enable of shadow configuration word 3 (slice): every run passes
  with both checkers. The term keeps a shadow word from loading while a swap travels, and the store
  never returns a word then, since a travelling swap holds the loads back: a probe in all four
  slices over the twelve runs counted no cycle with both. No check without stimulus can tell this
  mutant apart. It cannot stand as a pending row either, since sign-off refuses a row under which
  nothing fails, and its mutants check passes.

Power by class
--------------

``scripts/power_breakdown.py`` split the workload power of sign-off's tables as in run 19, with
the register clock pins taken apart in a second power session.

.. list-table::
   :header-rows: 1

   * - mW at TT
     - B0 slice
     - C0 slice
     - B1 tile
     - C0 tile
   * - Memory clock pins
     - 5.08
     - 0.00
     - 24.21 (top's ten)
     - 0.00
   * - Clock-tree buffers and inverters
     - 1.98
     - 1.42
     - 2.88
     - 2.84
   * - Clock gates
     - 0.00
     - 0.01
     - 0.01
     - 0.02
   * - Register clock pins
     - 4.22
     - 2.70
     - 4.75
     - 2.44
   * - Register data
     - 1.32
     - 1.34
     - 1.39
     - 1.71
   * - Combinational logic
     - 6.71
     - 6.82
     - 2.81
     - 2.81
   * - Hold buffers
     - 0.06
     - 0.05
     - 0.79
     - 0.26
   * - Leakage of cells
     - 0.05
     - 0.06
     - 0.01
     - 0.01

``make c0-power-corners`` gives the workload power at each corner from the routed levels: the
slice 17.3 / 19.0 / 22.8 mW and the tile 93.4 / 102.1 / 120.1 mW at SS / TT / FF, estimates (B1's
tile: 145.4 / 157.1 / 178.1 mW, run 18).

The memory clock pins fall from 945 MHz to about 0.5 MHz in the slices and to none at the top,
since the workload runs no capture. The register clock pins drop most in the store (0.93 to
0.06 mW) and the converter FIFO (2.13 to 0.58 mW of the unit). The FIFO's words lost their enable
multiplexers, so their data pins now see the write data every cycle, which is the rise in register
data at the top. The slice came out 0.45 mW and the tile 2.16 mW under run 19's forecast.

Hold buffers of the top
-----------------------

The first C0 tile, laid out with B0's settings, had more hold buffers than B0. Each later layout
changed what the hold paths showed.

.. list-table::
   :header-rows: 1

   * - Layout
     - Change
     - Buffers
     - Share
     - What the paths showed
   * - B0 (run 18)
     -
     - 3,230
     - 9.88%
     -
   * - 1
     - C0's netlists with B0's settings
     - 3,736
     - 12.36%
     - 750 on clk_fab to clk_dsp in the register bank, now that the held access is gated; the
       flow pads every crossing's data pins for hold
   * - 2
     - no lockup latch between gated branches; port and boundary registers offset; crossing data
       pins released in the flow
     - 5,449
     - 16.46%
     - 2,470 scan buffers: without the lockup latches the chains step between branches that the
       tree clocks up to 50 ps apart; each offset capture stage pushed the miss onto its next
       stage (summer 99 to 488 buffers)
   * - 3
     - lockup latches back; only rx_out's launch flops (+22 ps), the read-back's capture (-15 ps)
       and the slice clock pins (+12 ps) offset
     - 2,870
     - 9.49%
     - rx_out and rx_in paths with 40 to 70 ps of hold slack at FF and SS behind their buffers
   * - 4
     - hold margin 5 ps instead of 15
     - 2,519
     - 8.29%
     - the repair went on adding buffers after its last violation was gone (570 to 1,809 at global
       route, worst slack 6.6 ps throughout): the layout tool keeps slack in hand at ends that
       already meet the margin
   * - 5
     - hold repair pads only the ends that miss, margin 8 ps
     - 821
     - 2.88%
     - sign-off's timer times a scan flop's data pin in shift mode too (its hold check without a
       condition): ``request`` to ``u_request_sync`` missed by 180 ps there
   * - 6
     - crossing data pins padded again
     - 1,517
     - 5.46%
     - 540 on clk_fab to clk_dsp: clk_fab's tree ends some 290 ps before clk_dsp's
   * - 7
     - 14 buffers at the root of clk_fab's tree; scan inputs padded 20 ps for shift mode
     - 1,138
     - 3.98%
     - signed off

The classes of the targets script's hold-buffer report, B0 against C0 (layout 7):

.. list-table::
   :header-rows: 1

   * - Class
     - B0
     - C0
     - Cause and fix
   * - crossing
     - 2,577 (225.1 um2)
     - 919 (78.4 um2)
     - rx_out's launch flops sat 11.2 ps before clk_dsp's mean at FF (B0) and are now clocked
       after it, within sign-off's port skew of 27.5 ps against 44.4 allowed (573 to 231
       buffers); clk_fab's registers are clocked about as late as clk_dsp's (578 to 240); the
       repair's slack in hand is gone from every group
   * - macro
     - 267 (20.8 um2)
     - 115 (9.1 um2)
     - the capture memories' gates are branch points that the tree balances with the registers
   * - scan
     - 279 (21.7 um2)
     - 83 (6.9 um2)
     - no slack in hand
   * - remainder
     - 107 (8.4 um2)
     - 21 (1.6 um2)
     - no slack in hand

The slice keeps its settings: 578 hold buffers, 1.11% (B0: 729, 1.39%), and its macro class falls
from 440 to 269 buffers, since the memories' gated branches are balanced with the registers (the
memory clocks at 361 to 364 ps at SS, the slice's registers at 359 to 388 ps, clock plan).

Project checks
--------------

``make c0-checks`` and ``make c0-pin-compare`` on the routed levels:

- Flat timing: PASS in both modes at SS, TT and FF (func setup +18.2 ps, hold +4.0 ps at FF;
  shift hold +8.5 ps at FF).
- Scan shift through every chain, the gated groups included: PASS at both levels.
- Four-state reset: PASS (787 and 2,498 checks), and the gate check as above.
- Clock plan: 20,051 register and memory clock pins, each with a clock in func and in shift.
- Targets: hold buffers 1.11% (slice, under 8%) and 3.98% (top, at most 7.0%), cell power 86.4% and
  79.8% of the baseline, insertion delay 240.5 and 393.3 ps, skew 26.6 and 55.7 ps. Starting
  utilization fails, below.
- Spare check: 322 spares in the slice and 284 at the top, each in its plan's place and on its
  plan's clock; it fails on the starting utilization alone.
- Pins: the C0 tile LEF equals release 1.2's (1,059 pins) and the C0 slice LEF holds every pin of
  release 1.0's slice (297 pins).

Hand-off
--------

``make c0-handoff`` wrote and read back both levels' views (PASS). ``make c0-liberty-ports`` first
failed on 2,814 of 16,176 pin checks, almost all in shift mode, largest optimistic +294.8 ps. The
views were within 2.4 ps of sign-off at every output; the comparison's own routed sessions were
wrong. The shift SDC's gate section updated the timing before ``set_load``, which left every output
net without its wire, and with the test enables held at 1 the gate clocks started at the gate
without the tree ahead of it. The routed sessions now take sign-off's gate clocks and hold the
gates' test enables at 0 (47 failing checks, +7.8 ps). Hold margins of 3 to 9 ps on the inputs
and ``scan_en``, and pessimistic reasons for the reset arcs (up to 32.3 ps, ``rst_obs_n``) and a
few AHB and ``scan_en`` arcs, then gave PASS: 16,176 pin checks, largest optimistic +4.5 ps
(``scan_out[79]`` hold, shift, SS), largest pessimistic -32.3 ps.

The release bars (``--release``, each into a folder of its own) passed on both C0 levels:
SIGNOFF PASS.

Open
----

- Starting utilization is 56.24% in the slice and 50.25% at the top, against 58% and 52% within
  one point. C0 keeps B0's outlines, since the tile LEF must equal release 1.2's, and the gates
  removed the enable multiplexers that B0's outlines were sized for (synthesized cells: slice
  3,643 um2 against 3,868, top 1,605 against 1,862). The item stands in the pending list.
- The release pass of 1.5 (all ten levels from a clean checkout) was not run.
