Fennec-DPD release notes
========================

Every release of Fennec-DPD is a set of levels that the sign-off command passed. We hand over the
levels of releases 1.2.1 to 1.5.1 and of revision D0, and ``make signoff`` builds and signs off
these ten levels from their sources. The levels of releases 1.0 to 1.5 and the stages of ECO 1 and
ECO 2 on the routed tiles stay in the tree and are no longer handed over, and ``make signoff`` and
the steps after it no longer build them. They build and sign off at commit ``c0b1682``, where
``make signoff`` still runs them.

.. list-table::
   :header-rows: 1

   * - Release
     - Levels
     - Release run
   * - 1.0
     - ``dpd_slice``, ``dpd_tile`` at 1.125 GHz
     - run 10
   * - 1.1
     - ``dpd_tile`` with ECO 1
     - run 12
   * - 1.2
     - hand-off views, scripts and notes, no layout
     - run 13
   * - 1.2.1
     - ``dpd_slice_121``, ``dpd_tile_121`` (release 1.2 with both port corrections)
     - not yet run
   * - 1.3
     - ``dpd_slice_1g2``, ``dpd_tile_1g2`` (1.2 GHz grade)
     - run 15
   * - 1.3.1
     - ``dpd_slice_131``, ``dpd_tile_131`` (the grade with both port corrections)
     - not yet run
   * - 1.4
     - ``dpd_slice_b0``, ``dpd_tile_b0`` (revision B0), ``dpd_tile_b1`` (revision B1)
     - run 18
   * - 1.4.1
     - ``dpd_slice_141``, ``dpd_tile_141`` (B1's function with both port corrections)
     - not yet run
   * - 1.5
     - ``dpd_slice_c0``, ``dpd_tile_c0`` (revision C0)
     - run 21
   * - 1.5.1
     - ``dpd_slice_151``, ``dpd_tile_151`` (C0 with both port corrections)
     - not yet run
   * - 1.6
     - ``dpd_slice_d0``, ``dpd_tile_d0`` (revision D0)
     - not yet run

Releases 1.0 to 1.5 were each built in their release run from a clean checkout with an empty build
folder, and each release run signed off the levels of the earlier releases again.

Release 1.0
-----------

Release 1.0 is the slice and the tile built from the RTL at 1.125 GHz and signed off in run 10.
The tile of 1.0 is kept as its own level (``dpd_tile 1.0`` in the targets below), and the release
runs of 1.1 to 1.5 rebuilt it and signed it off again.

Release 1.1
-----------

Release 1.1 is release 1.0 with ECO 1, which adds the sticky flag CLIPPED (FLAGS bit 7) for the
firmware's gain loop (Fennec-DPD specification, section Output clipping flag). The change was made
on the routed tile of 1.0 by a scripted ECO stage. The slice, the ports, the clock tree and the
places of the 1.0 cells stayed as they were. We added 34 cells, removed six gates of the old
read-data logic and routed 122 nets again (runs 11 and 12).

The patches of the RTL, the model and the testbench are in ``eco/`` and are applied to a copy, so
the sources of 1.0 stay as they were signed off.

The ECO's own goals hold: no base cell moved, 34 cells were added (bound 48) and 122 nets were
rerouted (bound 144), with the bounds derived from the change's synthesized size in run 11. The
flat hold slack moved from +10.2 to +7.3 ps, on ``rx_out[109]``, whose path is that of 1.0. The
port budgets count from the register nearest the clock's mean arrival, and the ECO's flops moved
the mean by 0.02 ps, so another register became the reference. That register shares less of the
clock tree with the port's launch register, and the path lost 15 ps of common-path credit (run 13).

Release 1.2
-----------

Release 1.2 changes the hand-off views, the scripts and the notes, and no layout. The slice, the
tile of 1.0 and the ECO's tile are those of release 1.1 and keep their sign-off.

- The tile's functional Liberty carries its own arcs at the four reset pins, never optimistic
  against the sign-off bound. New shift-mode views of both levels (``LEVEL_shift_slow.lib`` and so
  on) carry every scan and reset pin and the ``scan_en`` arcs, which a session of its own times
  with ``scan_en`` free (integration notes, sections Reset pin timing and Scan enable).
- ``make liberty-ports`` compares every pin of both levels in both modes and with ``scan_en`` free
  against sign-off's report and the routed level, and each written reason has a sign and a bound.
- ``make handoff``, ``make cases`` and ``make picture`` no longer merge the GDS again, so the views
  and pictures come from the GDS that sign-off judged and the release runs in one pass.
- ``make pair`` lays out the two tiles of the radio from the tile's hand-off LEF, with a driver or
  receiver at every port, a supply grid for them and the worst case of 786 wires in the channel
  (integration notes, section Two tiles).

Run 13, the release run of 1.2, rebuilt every level and reproduced run 12's figures. The tile of
releases 1.1 and 1.2 is drawn in ``doc/dpd_tile.png``.

Release 1.3
-----------

Release 1.3 adds the 1.2 GHz speed grade, ``dpd_slice_1g2`` and ``dpd_tile_1g2``, for a radio that
runs 300 MS/s a chain. It has the function of release 1.2 (the RTL of 1.0 with ECO 1's patch),
built through the whole flow at 833.3 ps with the same outline, pins, ports and cycle counts
(Fennec-DPD specification, section 1.2 GHz grade). Release 1.2 stays as built and keeps its
sign-off, and no RTL changed for the grade.

The grade's twelve bench runs are generated for its clocks (``tests/cases/grade_1g2``). In the runs
that place AHB accesses on exact cycles, clk_fab runs at three grade periods, and every access
after a reset comes in the first cycle after it.

- Run 14 signed off both grade levels (SIGNOFF PASS, recorded with ``--record`` on those two alone)
  and passed the project's checks on them. The slice closed with the 1.125 GHz settings and the
  flow's own repair. The tile's SDC gives clk_dac and clk_obs exact multiples of the clk_dsp
  period, so that the timer finds their common period.
- ``make grade-handoff`` writes the grade's views into ``build/handoff_1g2/``, and ``make
  pin-compare`` holds the grade's tile LEF to release 1.2's, pin by pin (1,059 pins, identical), so
  the chip floorplan and the two-tile trial hold for both grades.
- Run 15, the release run of 1.3, rebuilt all five levels from a clean checkout in one pass and
  reproduced the figures of runs 13 and 14.

The grade's tile is drawn in ``doc/dpd_tile_1g2.png``.

Release 1.4
-----------

Release 1.4 is revision B0, an all-layer respin of release 1.2's function with spare cells at both
levels (``dpd_slice_b0``, ``dpd_tile_b0``), and on it revision B1, ECO 2 made in the metal layers
alone (``dpd_tile_b1``). ECO 2 adds CLIP_CHAIN, FLAGS bits 15:8, one sticky clipping flag for each
chain, each cleared by a write of 1 to itself (Fennec-DPD specification, sections Per-chain
clipping flags, Revision B0 and Revision B1, and the spare report). ECO 2's patches, copy and
include are in ``eco/eco2/``, apart from ECO 1's. The 1.2 GHz grade holds no spares. Release 1.4
handed over B1's tile with B0's slice.

- Run 16 built B0 and signed off both levels (SIGNOFF PASS, recorded with ``--record`` on the new
  levels alone). The project's checks passed on them, and B0's tile keeps release 1.2's 1,059
  pins.
- Run 17 made ECO 2 on B0's routed tile with 97 spares and no cell added, moved or resized, and
  signed it off (SIGNOFF PASS, frozen base layers, recorded).
- The hand-off views of B1's tile and B0's slice are written and read back. B1's tile LEF equals
  release 1.2's pin by pin, every pin passed the port comparison (16,176 checks), and B1's picture
  (``doc/dpd_tile_b1.png``) marks its spares and those that ECO 2 took.
- Run 18, the release run of 1.4, rebuilt all eight levels from a clean checkout in one pass,
  reproduced the figures of runs 16 and 17 and passed the release bars on B0 and B1. The power
  step was run again after a fix of a make race (below).

.. list-table:: Revisions B0 and B1 (runs 16 and 17, reproduced by run 18)
   :header-rows: 1

   * - Target (the specification's)
     - Limit
     - dpd_slice_b0
     - dpd_tile_b0
     - dpd_tile_b1
   * - Setup slack, SS
     - at least 0
     - +19.1 ps
     - +78.8 ps; flat +13.7 ps
     - +59.3 ps; flat +13.7 ps
   * - Hold slack, every corner and mode
     - at least 0
     - +12.7 ps
     - +12.4 ps; flat +13.0 ps (FF)
     - +12.2 ps; flat +12.8 ps (FF)
   * - Insertion delay; skew
     - 350 and 595 ps; 80 and 100 ps
     - 214.7 ps; 11.3 ps
     - 342.2 ps; 61.5 ps
     - clock tree of B0, kept
   * - Hold buffers, share of cell area
     - under 8% slice, 10% top
     - 1.39%
     - 9.88%: crossing 8.06, macro 0.75, scan 0.78, remainder 0.30 (the rise from 1.2 comes from
       B0's clock tree, run 18)
     - B0's
   * - Starting utilization
     - 58% slice, 52% top, within one point
     - 58.31% (41.58 um2 of spares)
     - 52.99% (34.35 um2 of spares)
     - B0's
   * - Static IR drop
     - 1% slice, 2% top
     - 0.21%
     - 1.28%
     - 1.28%
   * - Placed cells, spares apart
     - estimates
     - 30,264 and 322 spares
     - 18,315 and 284 spares
     - 97 spares taken, 187 left
   * - Workload power, TT (SS, FF)
     - none
     - 26.18 mW
     - 157.3 mW
     - 157.1 mW (145.4, 178.1), an estimate

Release 1.5
-----------

Release 1.5 is revision C0, an all-layer revision with B1's function, outline and pins, in which the
18 memory clock pins and the register groups that load rarely are clocked through gates (Fennec-DPD
specification, section Revision C0: clock gating for power). C0's patches are kept in ``eco/c0/``
and applied to a copy of ECO 2's copy, so the sources of the earlier levels stay as they were.
Release 1.5 handed over C0's tile with C0's slice.

- Run 19 measured where B0's slice and B1's tile spend their workload power and fixed the baseline
  of C0's cell-power goal (14.334 and 12.631 mW).
- Run 20 built C0, laid the tile out seven times to cut the top's hold buffers at their cause, and
  signed off both levels (SIGNOFF PASS, recorded with ``--record`` on the two levels alone).
- Run 21, the release run of 1.5, rebuilt all ten levels from a clean checkout in one pass,
  reproduced the figures of runs 12 to 20 and passed the release bars on all nine levels that carry
  them.

.. list-table:: Revision C0 (run 20, reproduced by run 21)
   :header-rows: 1

   * - Target
     - Limit
     - dpd_slice_c0
     - dpd_tile_c0
   * - Setup slack, SS
     - at least 0
     - +22.7 ps
     - +108.9 ps; flat +18.2 ps
   * - Hold slack, every corner and mode
     - at least 0
     - +12.9 ps
     - +7.3 ps; flat +4.0 ps (FF)
   * - Insertion delay; skew
     - 350 and 595 ps; 80 and 100 ps
     - 240.5 ps; 26.6 ps
     - 393.3 ps; 55.7 ps
   * - Hold buffers, share of cell area
     - under 8% slice, at most 7.0% top (C0's goal)
     - 1.11%: crossing 0.36, macro 0.54, scan 0.20, remainder 0.02
     - 3.98%: crossing 3.25, macro 0.38, scan 0.28, remainder 0.07
   * - Starting utilization
     - 58% slice, 52% top, within one point
     - 56.24%, open
     - 50.25%, open
   * - Static IR drop
     - 1% slice, 2% top
     - 0.10%
     - 0.94%
   * - Workload power, TT (C0's goal)
     - 20.94 and 125.86 mW
     - 19.15 mW
     - 102.46 mW
   * - Cell power, TT (C0's goal)
     - 0.9 of 14.334 and 12.631 mW
     - 12.39 mW (86.4%)
     - 10.08 mW (79.8%)
   * - Cell area (C0's goal)
     - 4,444.6 and 2,792.4 um2
     - 4,253.0 um2
     - 2,412.7 um2

Every power figure is an estimate, since the memories have typical-only views whose clock pin
draws the same energy whether or not the memory is enabled (integration notes, section Revision
C0). The starting utilization stands open in the pending list: C0 keeps B0's outlines and pins,
and its gates replaced the enable multiplexers that those outlines were sized for.

Releases 1.2.1 to 1.5.1
-----------------------

Releases 1.2.1, 1.3.1, 1.4.1 and 1.5.1 replace the levels that releases 1.2 to 1.5 handed over.
Each has the function of the levels it replaces with the two corrections at the ports that revision
D0 made (Fennec-DPD specification, section Releases 1.2.1 to 1.5.1):

- a reset clears the slice's basis delay line and cube register, so the first word after
  ``rst_dsp_n`` has no terms of samples from before the reset;
- a LOAD reaches a slice whose disable still waits for a boundary, so a slice whose bit is set
  again before that boundary stays live with the new load.

Each release is laid out anew from a copy of its release's sources, by the released levels' own
flow settings, outlines, pins, spare plans and constraints (``make fix-R-layout``). The copy takes
the two RTL patches (``eco/fix/rtl_slice_reset.patch`` and ``eco/d0/rtl_top.patch``) and the bench
and model patches that check them: ``eco/fix/eco1/`` for release 1.2's function, and D0's
``eco/d0/bench.patch`` and ``eco/d0/model.patch`` for B1's and C0's.

.. list-table::
   :header-rows: 1

   * - Release
     - Levels
     - Replaces
     - Built as
   * - 1.2.1
     - ``dpd_slice_121``, ``dpd_tile_121``
     - ``dpd_slice``, ``dpd_tile_eco1``
     - release 1.0's slice and tile flows at 1.125 GHz, the tile with release 1.2's function.
       ECO 1's CLIPPED is synthesized with the rest, in place of ECO 1's edit on the routed tile.
   * - 1.3.1
     - ``dpd_slice_131``, ``dpd_tile_131``
     - ``dpd_slice_1g2``, ``dpd_tile_1g2``
     - the 1.2 GHz grade's flows at 833.3 ps, with the grade's runs in ``tests/cases/grade_131``
   * - 1.4.1
     - ``dpd_slice_141``, ``dpd_tile_141``
     - ``dpd_slice_b0``, ``dpd_tile_b1``
     - B0's slice flow, and B1's function laid out on B0's tile flow with B0's spare plans, in
       place of ECO 2's metal-only change
   * - 1.5.1
     - ``dpd_slice_151``, ``dpd_tile_151``
     - ``dpd_slice_c0``, ``dpd_tile_c0``
     - C0's flows, clock gates and outlines

Release 1.4.1's tile has flow settings of its own (``flow/dpd_tile_141/``), which clock the slice
clock pins 12 ps late, as C0's do. At B0's balance the top's hold buffers came to 10.23% of its cell
area, over the limit of 10%, nearly all of them on paths across the slice boundary.

- Every fixed copy's bench passes its twelve runs, and the grade's runs pass at 833.3 ps. The runs
  ``resets`` and ``slice_enable`` check both corrections, and ``make fix-fault-cases`` shows each
  copy and the grade failing both runs on their checked words without the two RTL patches.
  Release 1.2's function has no CLIP_CHAIN, so its reset check reads CLIPPED alone.
- Run 27 signed off all eight levels (SIGNOFF PASS, recorded with ``--record``). The project's
  checks passed on every release (``make fix-R-checks``): the targets script, flat timing, the
  scan shift, the reset check and the clock plan, with the cell sources on 1.2.1 to 1.4.1, the
  spare checks on 1.4.1 and 1.5.1 and the four-state check of every clock gate on 1.5.1.
- Every tile pin equals release 1.2's pin table and every slice pin release 1.0's (``make
  fix-R-pin-compare``).
- ``make fix-R-handoff`` writes each release's views into ``build/handoff_R/`` by C0's rules, with
  the constraints, reset bound and reset margin of the levels it replaces (integration notes,
  section Releases 1.2.1 to 1.5.1). The views of every release read back without a mismatch and
  passed the port comparison (16,176 pin checks each, no arc more than 5 ps optimistic), and two
  tiles of each routed clean side by side at release 1.2's pitches. ``make fix-R-power-corners``
  gives each release's workload power at SS, TT and FF, within 0.7% of sign-off at TT.

.. list-table:: Slices of releases 1.2.1 to 1.5.1 (run 27), released slices in parentheses
   :header-rows: 1

   * - Target
     - Limit
     - dpd_slice_121 (dpd_slice)
     - dpd_slice_131 (dpd_slice_1g2)
     - dpd_slice_141 (dpd_slice_b0)
     - dpd_slice_151 (dpd_slice_c0)
   * - Setup slack, SS
     - at least 0
     - +20.9 ps (+22.1)
     - +22.4 ps at 833.3 ps (+19.0)
     - +26.6 ps (+19.1)
     - +22.2 ps (+22.7)
   * - Hold slack, every corner and mode
     - at least 0
     - +13.2 ps (+12.4)
     - +13.0 ps (+14.2)
     - +13.3 ps (+12.7)
     - +11.2 ps (+12.9)
   * - Insertion delay; skew
     - 350 ps; 80 ps
     - 213.8; 12.0 ps (204.8; 15.8)
     - 218.8; 14.7 ps (210.8; 20.0)
     - 213.3; 21.4 ps (214.7; 11.3)
     - 240.5; 30.5 ps (240.5; 26.6)
   * - Hold buffers, share of cell area
     - under 8%
     - 1.30% (1.54%)
     - 1.52% (1.51%)
     - 1.84% (1.39%)
     - 1.21% (1.11%)
   * - Starting utilization
     - 58%, within one point
     - 57.80% (57.9%)
     - 58.56% (58.8%)
     - 58.18% (58.31%)
     - 56.40%, open (56.24%)
   * - Static IR drop
     - 1%
     - 0.22% (0.20%)
     - 0.23% (0.20%)
     - 0.22% (0.21%)
     - 0.09% (0.10%)
   * - Cell area
     - C0's goal for 1.5.1: 4,444.6 um2
     - 4,382.5 um2 (4,395.6)
     - 4,481.4 um2 (4,515.0)
     - 4,451.4 um2 (4,444.6)
     - 4,247.9 um2 (4,253.0)
   * - Workload power, TT
     - C0's goal for 1.5.1: 20.94 mW
     - 26.21 mW (26.05)
     - 28.27 mW (28.29)
     - 26.37 mW (26.18)
     - 19.11 mW (19.15)
   * - Cell power, TT
     - C0's goal for 1.5.1: 0.9 of 14.334 mW
     - --
     - --
     - --
     - 12.35 mW, 86.1% (12.39, 86.4%)

.. list-table:: Tiles of releases 1.2.1 to 1.5.1 (run 27), released tiles in parentheses
   :header-rows: 1

   * - Target
     - Limit
     - dpd_tile_121 (dpd_tile_eco1)
     - dpd_tile_131 (dpd_tile_1g2)
     - dpd_tile_141 (dpd_tile_b1)
     - dpd_tile_151 (dpd_tile_c0)
   * - Setup slack, SS
     - at least 0
     - +59.0 ps; flat +15.8 (+82.4; +13.9)
     - +43.3 ps; flat +18.6 at 833.3 ps (+86.0; +14.5)
     - +73.1 ps; flat +21.0 (+59.3; +13.7)
     - +111.7 ps; flat +16.4 (+108.9; +18.2)
   * - Hold slack, every corner and mode
     - at least 0
     - +12.4 ps; flat +13.4 (+10.9; +7.3)
     - +12.0 ps; flat +12.7 (+14.2; +13.3)
     - +13.2 ps; flat +13.5 (+12.2; +12.8)
     - +4.4 ps; flat +8.2 (+7.3; +4.0)
   * - Insertion delay; skew
     - 595 ps; 100 ps
     - 350.6; 64.9 ps (368.4; 79.8)
     - 364.4; 69.9 ps (358.3; 69.3)
     - 328.3; 49.2 ps (B0's 342.2; 61.5)
     - 375.7; 62.6 ps (393.3; 55.7)
   * - Hold buffers, share of cell area
     - under 10%, at most 7.0% for 1.5.1 (C0's goal)
     - 9.11% (8.15%)
     - 8.68% (7.75%)
     - 9.73% (B0's 9.88%)
     - 4.87% (3.98%)
   * - Starting utilization
     - 52%, within one point
     - 52.63% (52.6%)
     - 52.74% (52.7%)
     - 53.09%, open (B0's 52.99%)
     - 50.23%, open (50.25%)
   * - Static IR drop
     - 2%
     - 1.28% (1.28%)
     - 1.38% (1.38%)
     - 1.29% (1.28%)
     - 0.94% (0.94%)
   * - Cell area
     - C0's goal for 1.5.1: 2,792.4 um2
     - 2,708.2 um2 (2,694.4)
     - 2,736.2 um2 (2,705.6)
     - 2,785.7 um2 (2,792.4)
     - 2,437.7 um2 (2,412.7)
   * - Workload power, TT
     - C0's goal for 1.5.1: 125.86 mW
     - 157.08 mW (156.43)
     - 169.06 mW (169.16)
     - 158.09 mW (157.33)
     - 102.24 mW (102.46)
   * - Cell power, TT
     - C0's goal for 1.5.1: 0.9 of 12.631 mW
     - --
     - --
     - --
     - 10.03 mW, 79.4% (10.08, 79.8%)

The released figures are those of the tables of releases 1.0 to 1.5 above, and the cell areas and
powers those recorded by their sign-off. The tiles' slacks are hierarchical and flat, and the worst
hold slack lies at FF in every level. Release 1.3.1 is held to the grade's limits (Fennec-DPD
specification, section 1.2 GHz grade) and release 1.5.1 to C0's goals. Every power figure is an
estimate, since the memories have typical-only views.

The tiles are drawn in ``doc/dpd_tile_121.png``, ``doc/dpd_tile_131.png``, ``doc/dpd_tile_141.png``
and ``doc/dpd_tile_151.png``, and release 1.2.1's slice in ``doc/dpd_slice.png``.

We note these open items:

- Release 1.4.1's tile starts at 53.09% utilization, against 52% within one point (pending row
  ``fix141_utilization``). It has B0's outline and spare plan, and ECO 2's logic, which B1 built
  from spares, is now synthesized cells.
- Release 1.5.1's starting utilization, 56.40% in the slice and 50.23% at the top, stands open with
  C0's (pending row ``c0_utilization``).
- The release run of the four releases, one clean checkout through the release bars, has not been
  run. Run 28 ran its first step: ``make signoff`` from a clean checkout at ``a865616`` gave SIGNOFF
  PASS on all ten handed-over levels with their recorded figures, and the project's checks passed.
- Release 1.3.1, as the grade before it, holds no spare cells.

Revision D0, release 1.6
------------------------

Revision D0 is C0's function and gates with two corrections at the ports, in outlines derived
again from its own netlists (Fennec-DPD specification, section Revision D0: area recovery). Its
patches are kept in ``eco/d0/`` and applied to a copy of C0's copy, so the sources of the earlier
levels stay as they were, and so do their floorplan sizes, byte for byte (``make
floorplan-released-sizes``). D0 is signed off level by
level; its release run, which makes it release 1.6, has not been run.

- Run 22 measured where C0's routed levels spend their area and synthesized each measure through
  the outline search before any layout.
- Run 23 built D0, laid the tile out four times to correct the search's keep-out count and the
  capture column's place, and signed off both levels (SIGNOFF PASS, recorded with ``--record`` on
  the two levels alone).
- Run 25 ran ``make signoff`` on all twelve levels from a clean checkout (every level SIGNOFF PASS
  with its record check) and found D0's pin order broken on the south edges. D0's pins now keep the
  reference pin maps scaled to its edges, and both levels were laid out, signed off and recorded
  again (run 23, fifth layout).
- Run 26 made two corrections at the tile's ports in D0's RTL (a reset clears the basis delay line,
  and a LOAD reaches a slice whose disable waits for a boundary), added their checks to the runs
  ``resets`` and ``slice_enable``, laid both levels out again with a hold repair on the routed tile,
  and signed them off and recorded them again.

.. list-table:: Revision D0 (run 26)
   :header-rows: 1

   * - Target
     - Limit
     - dpd_slice_d0
     - dpd_tile_d0
   * - Die area (D0's goal)
     - 11,155 and 62,246 um2
     - 10,994.0 um2 (59.184 x 185.76 um)
     - 61,393.5 um2 (313.2 x 196.02 um)
   * - Setup slack, SS
     - at least 0
     - +23.8 ps
     - +68.3 ps; flat +17.3 ps
   * - Hold slack, every corner and mode
     - at least 0
     - +12.5 ps
     - +7.1 ps (FF); flat +4.6 ps (FF, shift)
   * - Insertion delay; skew
     - 350 and 595 ps; 80 and 100 ps
     - 240.5 ps; 37.7 ps
     - 405.6 ps; 64.1 ps
   * - Hold buffers, share of cell area
     - under 8% slice, at most 7.0% top
     - 0.98%: 466 buffers (crossing 128, macro 222, scan 100, remainder 16)
     - 3.00%: 830 buffers (crossing 638, macro 104, scan 81, remainder 7)
   * - Starting utilization
     - 58% slice, 52% top, within one point
     - 58.90%
     - 52.56%
   * - Static IR drop
     - 1% slice, 2% top
     - 0.11%
     - 1.23%
   * - Workload power, TT (D0's goal)
     - 20.94 and 125.86 mW
     - 18.65 mW
     - 100.13 mW
   * - Cell power, TT (recorded)
     - none
     - 11.89 mW
     - 9.79 mW
   * - Cell area (D0's goal)
     - 4,253.0 and 2,412.7 um2
     - 4,100.6 um2
     - 2,386.6 um2

Every power figure is an estimate, as for C0, since the memories have typical-only views.

Run 18
------

The figures of release 1.4 come from commit ``0b3aa8b``, built from a clean checkout with an empty
build folder in one pass (run 18). The steps were ``make signoff`` without ``--record``, which
compares each level with its recorded figures (runs 12, 14, 16 and 17), then ``make handoff``,
``make power-corners`` beside ``make liberty-ports``, ``make pair``, ``make cases``,
``make picture`` and ``make release``.

The power step failed there on a race between its own side-by-side makes, before B1's power had
started. It passed at ``7152b5b``, which fixes the race and changes no input of a layout, a
sign-off run or a view, on the same build folder.

``make signoff`` gave SIGNOFF PASS on all eight levels (the slice, the tile of 1.0, the ECO, the
grade's slice and tile, B0's slice and tile, and B1), each with its recorded figures. The project's
own checks passed on all five tiles: the targets script, flat timing across the hierarchy, the scan
shift through every chain, the four-state reset check and the clock plan, with the spare check on
B0 and B1. The release bars passed on the slice, the ECO, both grade levels, both B0 levels and B1,
after the hand-off, the cases and the pictures.

Every pin of the three hand-offs' views passed the port comparison, and the grade's and B1's tile
LEFs equal release 1.2's pin by pin. The two tiles routed clean at the snapped pitch of
242.816 um, and with the south tile in MX at 242.802 um.

We note these limits of the release:

- SRAM timing and power rest on typical-only views and are estimates.
- Nothing is listed as pending.
- The 1.2 GHz grade holds no spare cells.
- The open items are in the integration notes (section Open items): port timing with the chip's
  clock tree, dynamic IR drop and electromigration, and a pair or chip timed with the grade's
  views.

Targets of releases 1.0 to 1.3
------------------------------

Figures come from run 18 (sign-off and the project's checks on the routed layouts) unless the row
says otherwise. Run 18, like run 15 before it, reproduced run 13's figures for the 1.125 GHz
columns and run 14's for the grade's. The tile's 1.0 column is the release's database, which run 18
rebuilt and signed off again, and the ECO column is the tile of releases 1.1 and 1.2. The grade's
limits are those of 1.125 GHz but for the clocks and port budgets (Fennec-DPD specification,
section 1.2 GHz grade).

.. list-table::
   :header-rows: 1

   * - Target (the specification's)
     - Limit
     - dpd_slice
     - dpd_tile 1.0
     - dpd_tile 1.1 and 1.2 (ECO 1)
     - dpd_slice_1g2
     - dpd_tile_1g2
   * - Throughput
     - 2 chain samples a cycle
     - 2.000 (bench run ``workload``)
     - 2.000
     - 2.000
     - 2.000 (grade's run ``workload``)
     - 2.000
   * - Latency to the converter FIFO
     - at most 40 cycles
     - 34 (bench run ``workload``)
     - 34
     - 34
     - 34 (grade's run ``workload``)
     - 34
   * - Setup slack, SS with OCV, 25 ps uncertainty
     - at least 0
     - +22.1 ps
     - +90.1 ps; flat +13.9 ps
     - +82.4 ps; flat +13.9 ps
     - +19.0 ps at 833.3 ps
     - +86.0 ps; flat +14.5 ps
   * - Hold slack, every corner and mode
     - at least 0
     - +12.4 ps
     - +10.9 ps; flat +10.2 ps (FF)
     - +10.9 ps; flat +7.3 ps (FF)
     - +14.2 ps
     - +14.2 ps; flat +13.3 ps (FF)
   * - Insertion delay
     - 350 ps from a slice pin, 595 ps from the tile pin
     - 204.8 ps
     - 368.4 ps
     - 368.4 ps
     - 210.8 ps
     - 358.3 ps
   * - Skew
     - 80 ps in a slice, 100 ps top to slice
     - 15.8 ps
     - 79.8 ps
     - 79.8 ps
     - 20.0 ps
     - 69.3 ps
   * - Hold buffers, share of cell area
     - under 8% slice, 10% top
     - 1.54%: crossing 0.39, macro 0.83, scan 0.32
     - 8.16%: crossing 6.29, macro 0.83, scan 0.89, remainder 0.16
     - 8.15%: crossing 6.28, macro 0.83, scan 0.89, remainder 0.16
     - 1.51%: crossing 0.31, macro 0.90, scan 0.30
     - 7.75%: crossing 6.62, macro 0.64, scan 0.45, remainder 0.04
   * - SLVT share of cells
     - at most 32%
     - 15.1%
     - 3.2%
     - 3.2%
     - 18.3%
     - 3.2%
   * - Starting utilization
     - 58% slice, 52% top
     - 57.9%
     - 52.6%
     - 52.6% (the 1.0 floorplan)
     - 58.8%
     - 52.7%
   * - Outline and channels
     - 1.6:1, channels at most 12 um
     - 61.8 x 190.1 um
     - 323.1 x 202.8 um (1.594:1), 10.8 um
     - the same
     - 61.8 x 190.1 um, as at 1.125 GHz
     - 323.1 x 202.8 um, 10.8 um, as at 1.125 GHz
   * - Routing layers
     - M1 to M5 slice, M1 to M7 top, M8 and M9 power
     - M1 to M5
     - M1 to M7, mesh on M8 and M9
     - the same
     - M1 to M5
     - M1 to M7, mesh on M8 and M9
   * - Static IR drop
     - 1% slice, 2% top (3% in all)
     - 0.20%
     - 1.28%
     - 1.28%
     - 0.20%
     - 1.38%
   * - Scan chains
     - 16 a slice, 24 at the top, at most 400 flops
     - 16, at most 240
     - 24, at most 167
     - 24, at most 168
     - 16, at most 240
     - 24, at most 167
   * - Cells (estimates)
     - about 28,000 a slice and 128,000 in all
     - 27,800 synthesized, 30,256 placed
     - 11,589 synthesized, 17,534 placed at the top
     - 11,594 synthesized, 17,562 placed at the top; 138,586 in all
     - 29,135 synthesized, 31,797 placed
     - 11,694 synthesized, 17,549 placed at the top; 144,737 in all
   * - Workload power, TT (SS, FF)
     - none
     - 26.05 mW (23.7, 30.3)
     - 156.4 mW
     - 156.4 mW (144.9, 177.1), an estimate
     - 28.29 mW (25.8, 32.9)
     - 169.2 mW (156.9, 191.8), an estimate

The placed counts are above the specification's estimates, which the specification corrects with
the as-built breakdown (Fennec-DPD specification, RTL freeze). The power at SS and FF is the
project's own figure (``make power-corners``), because sign-off gives TT only.

Hand-off views
--------------

Chip integration takes the tile and one slice of a release. ``make handoff`` writes the views of
each of releases 1.2.1 to 1.5.1 into ``build/handoff_R/dpd_tile/`` and
``build/handoff_R/dpd_slice/`` (R is 121, 131, 141 or 151) and those of D0 into
``build/handoff_d0/``, from the routed results that ``make signoff`` leaves. It reads every view
back and fails on a mismatch. The record of what was read, and what was not, is ``readback.txt`` in
each folder. The views are written from the GDS and databases that sign-off judged, and rewrite
neither.

``make handoff-cases`` shows the read-back failing on a slice LEF with one pin left out, on a shift
view without the arcs of one scan output and on a sign-off report whose reset delay exceeds the
views' margin.

.. list-table::
   :header-rows: 1

   * - View
     - Files
     - How it is made
   * - GDS
     - ``LEVEL.gds``
     - the layout flow's final GDS, into which the tile's flow merges the slice GDS
   * - LEF abstract
     - ``LEVEL.lef``
     - from the routed database, with every used layer obstructed over the whole outline and
       the signal pins at the edges. The slice's supply pins are its M5 straps. The tile's are
       the M9 grid pins and the M8 straps, which the view script adds because the abstract
       writer brings out only the grid's top layer
   * - Liberty, functional
     - ``LEVEL_slow.lib``, ``LEVEL_typ.lib``, ``LEVEL_fast.lib``
     - one timer session a corner on the routed database and its parasitics, from the
       functional sign-off SDC without ``set_driving_cell``, with propagated clocks. At the
       tile's four reset pins the model's arcs are replaced by arcs from the worst delay to every
       synchronizer and bypass input, with no clock latency credited (integration notes, section
       Reset pin timing)
   * - Liberty, shift
     - ``LEVEL_shift_slow.lib``, ``LEVEL_shift_typ.lib``, ``LEVEL_shift_fast.lib``
     - the same from the shift SDC, every clock at 100 MHz. The tile's sessions time the slice
       chains through the slice clock gates. The ``scan_en`` arcs come from a session of their
       own with ``scan_en`` free, and the reset arcs are replaced as in the functional views
   * - Netlist
     - ``LEVEL.v``
     - the final netlist, without supply ports
   * - SPEF
     - ``LEVEL_slow.spef``, ``LEVEL_typ.spef``, ``LEVEL_fast.spef``
     - ASAP7 has one extraction rule set, so the three files are the same extraction of the
       routed layout and the corner lies in the Liberty views
   * - SDC
     - ``LEVEL.func.sdc``, ``LEVEL.shift.sdc``, ``LEVEL.scan_en.sdc``
     - the sign-off SDC of each mode with the sign-off helper resolved, so that it reads
       standalone (see below), and the lines that free ``scan_en`` after the shift SDC

The sign-off SDCs take their port budgets from the sign-off command's helper, which chip
integration does not have. In the hand-off copies each of those lines names the clock and the
register clock pin that the helper picks with the slow, typical and fast corners loaded (the
register nearest the clock's mean arrival at all three), and a comment gives that mean arrival at
each corner. The read-back reads both copies on the netlist without the helper.

Releases 1.2.1 to 1.5.1 and D0 take C0's rules for the views (integration notes, section Revision
C0). Their Liberty views and SPEF come from an extraction with sign-off's rules and via
resistances, and each hand-off SDC carries the early and late arrival of every clock at sign-off's
reference register, from which the port budgets count.

The figures below are those of release 1.2's views, built in run 13, the tile's from the ECO's
database.

.. list-table::
   :header-rows: 1

   * - Figure
     - dpd_slice
     - dpd_tile
   * - Outline (LEF and GDS)
     - 61.776 x 190.080 um
     - 323.136 x 202.770 um
   * - Signal pins (LEF, Liberty, netlist)
     - 295: 196 north, 99 south, all on M5
     - 1,057: 349 north and 437 south on M7, 222 east and 49 west on M6
   * - Supply pin shapes
     - VDD 28, VSS 28, on M5
     - VDD 29 on M9 and 18 on M8, VSS 30 on M9 and 19 on M8
   * - Obstructions
     - M1 to M5 and the Vt layers
     - M1 to M9 and the Vt layers
   * - GDS
     - 30 layers, 210 cells
     - 44 layers, 279 cells, dpd_slice placed four times
   * - Mean clock arrival, SS / TT / FF
     - clk 179.5 / 132.8 / 107.1 ps
     - clk_dsp 291.8 / 215.6 / 173.0 ps

Every SRAM figure rests on the macros' typical-only views, which covers all SRAM timing and power.
The Liberty views of the slow and fast corners were timed with the typical SRAM arcs and the 10%
derate, as sign-off was. No port reaches an SRAM pin within one register stage at either level
(the read-back counts such paths at SS in the functional mode and found none), so no arc at the
pins of the Liberty views passes through an SRAM.

Note these limits of the views:

- The Liberty views carry no power figures.
- The timing models leave out the path exceptions that name ``-through`` or ``-to`` points, such
  as the bounds between the tile's clocks, so they can be tighter than the sign-off timing.
- The memory macros have no layout in the kit, so their cells are empty in both GDS files.
- The read-back does not compare the GDS with the LEF pin by pin or run DRC or LVS on the views.
  ``make liberty-ports`` times each Liberty view at its ports against the routed level
  (integration notes, section Liberty views against sign-off).
