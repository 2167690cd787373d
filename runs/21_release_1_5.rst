Run 21: release 1.5
===================

Run 21 is the release run of release 1.5, in a clean checkout with an empty build folder, in one
pass at commit ``7bad00e``. It built all ten levels from their sources: the slice, the tile of 1.0
and ECO 1 on it, the 1.2 GHz grade's slice and tile, revision B0's slice and tile with ECO 2 on
B0's routed tile as revision B1, and revision C0's slice and tile. The steps ran in this order:

.. list-table::
   :header-rows: 1

   * - Step
     - Start and end (UTC)
     - Result
   * - ``make signoff`` (without ``--record``)
     - 14:10 to 15:53
     - SIGNOFF PASS on all ten levels, the record check passing on each; the project's checks pass
       on every tile, with C0's starting utilization open
   * - ``make handoff``
     - 15:53 to 16:10
     - the views of the release, the grade, B1 (with B0's slice) and C0 read back; the grade's,
       B1's and C0's tile LEFs equal release 1.2's, 1,059 pins
   * - ``make power-corners``
     - 16:10 to 17:09
     - PASS on the release, the grade, B1 and C0
   * - ``make liberty-ports``
     - 16:10 to 16:24
     - PASS on the release, the grade, B1 and C0, 16,176 pin checks each
   * - ``make pair``
     - 16:24, 34 s
     - both placements PASS
   * - ``make cases``
     - 16:25 to 16:41
     - every check failed on its bad inputs
   * - ``make picture``
     - 16:41 to 16:42
     - all five pictures redrawn (C0's picture was added to the target after the run, at
       ``b562268``, and drawn from the same layout)
   * - ``make release``
     - 17:09 to 18:17
     - SIGNOFF PASS under the release bars on the slice, the ECO, both grade levels, both B0
       levels, B1 and both C0 levels

The pass took 4 h 06 min for ten levels, against 4 h 15 min for eight in run 18 (4 h 39 min with its
second power step).

Two lanes
---------

``make signoff`` and ``make release`` now run their levels in two lanes side by side: release 1.0,
ECO 1 and the grade in one, B0, B1 and C0 in the other (``7bad00e``). The floorplan sizes and the
patched copies that both lanes read are built once before the lanes start. Each lane runs its steps
one after another, with the layout's 8 threads and sign-off's ``-j 8`` as before, so the machine's
15 cores carry two layouts or sign-off runs at a time. The slice of 1.0 and B0's slice both passed
16 minutes in, as the slice of 1.0 did alone in run 18.

.. list-table::
   :header-rows: 1

   * - Lane
     - Levels
     - End of ``make signoff``
   * - A
     - slice, tile of 1.0, ECO 1, grade's slice and tile, with their checks
     - 15:48 (grade's tile SIGNOFF PASS at 15:47)
   * - B
     - B0's slice and tile, B1, C0's slice and tile, with their checks and pin compares
     - 15:53

``make signoff`` took 1 h 42 min for ten levels, against 2 h 14 min for eight in run 18.

Verdicts
--------

``make signoff``::

    SIGNOFF PASS dpd_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS dpd_tile: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    SIGNOFF PASS dpd_tile_eco1: 31 passed; not applicable: antenna, rebuilt, faults
    SIGNOFF PASS dpd_slice_1g2: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS dpd_tile_1g2: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    SIGNOFF PASS dpd_slice_b0: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS dpd_tile_b0: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    SIGNOFF PASS dpd_tile_b1: 31 passed; not applicable: antenna, rebuilt, faults
    SIGNOFF PASS dpd_slice_c0: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS dpd_tile_c0: 30 passed; not applicable: frozen, antenna, rebuilt, faults

The ``record`` check passed on every level (17 to 19 items), so setup and hold slack, power, cell
area and the bench's cycle counts equal the record of runs 12, 14, 16, 17 and 20. The ECO's and
B1's ``frozen`` checks (7 items each) passed, and so did every level's goals (C0: 3 in the slice, 5
at the top).

.. list-table::
   :header-rows: 1

   * - Figure (sign-off)
     - Setup, SS
     - Hold
     - Power, TT
     - Cell area
   * - dpd_slice
     - +22.1 ps
     - +12.4 ps
     - 26.06 mW
     - 4,395.6 um2
   * - dpd_tile (1.0), dpd_tile_eco1
     - +90.1, +82.4 ps
     - +10.9, +10.9 ps
     - 156.41, 156.43 mW
     - 2,690.8, 2,694.4 um2
   * - dpd_slice_1g2, dpd_tile_1g2
     - +19.0, +86.0 ps
     - +14.2, +14.2 ps
     - 28.29, 169.16 mW
     - 4,515.0, 2,705.6 um2
   * - dpd_slice_b0, dpd_tile_b0, dpd_tile_b1
     - +19.1, +78.8, +59.3 ps
     - +12.7, +12.4, +12.2 ps
     - 26.18, 157.32, 157.33 mW
     - 4,444.6, 2,792.4, 2,792.4 um2
   * - dpd_slice_c0, dpd_tile_c0
     - +22.7, +108.9 ps
     - +12.9, +7.3 ps
     - 19.15, 102.46 mW
     - 4,253.0, 2,412.7 um2

The project's own checks on C0::

    targets dpd_slice: OPEN, 0 failing, 1 open, stage 6_final
    targets dpd_tile: OPEN, 0 failing, 1 open, stage 6_final
    dpd_slice utilization            56.24%    limit 58% +-1%    OPEN
    dpd_tile utilization             50.25%    limit 52% +-1%    OPEN
    dpd_slice cell power             12.386 mW (86.4% of baseline)    limit 0.9 x 14.334 mW    PASS
    dpd_tile cell power              10.083 mW (79.8% of baseline)    limit 0.9 x 12.631 mW    PASS
    dpd_tile hold buffers            3.98% (96.0 of 2412.7 um2)       limit at most 7.0%       PASS
    flat timing: PASS (6 of 6 sessions clean)
    scan shift PASS                                          (slice, then tile)
    reset gates dpd_slice: PASS, 787 checks; 21 gates, 2 macros (2 clock pins)
    reset gates dpd_tile: PASS, 2498 checks; 121 gates, 14 macros (18 clock pins)
    clock plan shift SS: 20051 clock pins checked (20033 register, 18 macro), each with a clock
    check_floorplan dpd_slice: OPEN, 0 faults, 1 open
    check_floorplan dpd_tile: OPEN, 0 faults, 1 open
    pin compare: PASS, 1059 pins
    pin compare: PASS, 297 pins

The checks on the release, the grade, B0 and B1 gave the lines of run 18, among them 322 and 284
spares on B0's levels, 97 taken by B1, and the pin compares of B0 (1,059 and 297 pins).

``make release``, last, after the hand-off, the cases, the pictures and the power step::

    SIGNOFF PASS dpd_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS dpd_tile_eco1: 31 passed; not applicable: antenna, rebuilt, faults
    SIGNOFF PASS dpd_slice_1g2: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS dpd_tile_1g2: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    SIGNOFF PASS dpd_slice_b0: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS dpd_tile_b0: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    SIGNOFF PASS dpd_tile_b1: 31 passed; not applicable: antenna, rebuilt, faults
    SIGNOFF PASS dpd_slice_c0: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS dpd_tile_c0: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Lane A ended at 18:02 and lane B, with five levels, at 18:17 (1 h 08 min, against 1 h 25 min for
seven levels in run 18).

``make liberty-ports``::

    liberty ports: PASS: 16176 pin checks, largest optimistic +17.3 ps (dpd_tile shift SS
    ch_data[8] setup against the sign-off report, latency and extraction)
    liberty ports: PASS: 16176 pin checks, largest optimistic +18.8 ps (dpd_tile func SS rx_in[10]
    hold ...)
    liberty ports: PASS: 16176 pin checks, largest optimistic +17.2 ps (dpd_tile func SS
    rx_in[172] setup ...)
    liberty ports: PASS: 16176 pin checks, largest optimistic +4.5 ps (dpd_tile shift SS
    scan_out[79] hold against the routed level, within the limit), largest pessimistic -32.3 ps
    (dpd_tile shift SS rst_obs_n setup ...)

The four lines are the release, the grade, B1 and C0. The first three equal runs 15 and 18 and
keep the optimism that the release notes state for those views; C0's stays within 5 ps.

``make power-corners``::

    power corners: PASS: slice 23.7 / 26.0 / 30.3 mW, tile 144.9 / 156.3 / 177.1 mW at SS / TT / FF
    power corners: PASS: slice 25.8 / 28.2 / 32.9 mW, tile 156.9 / 169.0 / 191.8 mW at SS / TT / FF
    power corners: PASS: slice 23.8 / 26.1 / 30.4 mW, tile 145.4 / 157.1 / 178.1 mW at SS / TT / FF
    power corners: PASS: slice 17.3 / 19.0 / 22.8 mW, tile 93.4 / 102.1 / 120.1 mW at SS / TT / FF

for the release, the grade, B1 (B0's slice) and C0, all estimates.

We hashed the ten levels' GDS, the four slices' views and every layout stamp of the eight layout
folders (80 files) after ``make signoff``, after ``make handoff``, after ``make picture`` and after
``make release``, and the four lists are equal, so the views, cases, pictures and release bars came
from the GDS that sign-off judged. The first list was taken as the hand-off started, and one of the
hand-off's scratch stamp files, listed and removed in that moment, is missing from it.

Hold-buffer classes of C0
-------------------------

Run 20's class table (crossing 919, macro 115, scan 83, remainder 21 buffers at C0's top) was not
what the committed targets script gave in this run: crossing 1,052, macro 0, scan 83, remainder 3,
with the same 1,138 buffers and 3.98%. C0's shift SDCs define a clock at every gate's output, and
the script classed a path as a crossing whenever its launch and capture clocks had different names.
Every shift-mode path from a clk_dsp register into a gated memory or group was then a crossing, and
a buffer takes the first class that any of its paths meets. The 115 buffers on the capture memories'
inputs, and 18 more, moved to the crossing class, although their paths stay within clk_dsp.

The script now takes a clock generated at a gate's output in the domain of the clock at the gate's
input (``026998b``). On C0's routed levels it gives run 20's table again: the top crossing 919
(3.25%), macro 115 (0.38%), scan 83 (0.28%), remainder 21 (0.07%), and the slice crossing 185,
macro 269, scan 114, remainder 10 (1.11% in all). Its output on the eight released levels is the
same line for line, and ``make targets-domain-case`` fails on a gate clock with two masters. The
commit changes no input of a layout, a sign-off run or a view, and the verdicts are unchanged.

Not run
-------

The two-tile trial was routed with release 1.2's tile LEF only. The grade's, B1's and C0's tile
LEFs equal it pin for pin, so it was not routed again with them. No DRC or LVS of the pair was run.
