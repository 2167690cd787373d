Run 27: releases 1.2.1 to 1.5.1, the two port fixes in every handed-over level
==============================================================================

Run 27 put the two fixes of run 26 into the levels that releases 1.2 to 1.5 hand over, as four
releases of their own: 1.2.1 (release 1.0's slice with release 1.2's tile function), 1.3.1 (the
1.2 GHz grade), 1.4.1 (B0's slice with B1's function on B0's tile) and 1.5.1 (C0). Each release is
a new layout of its two levels by the flow settings, outlines, pins, spare plans and
constraints of the levels that it replaces, from a copy of their sources with the fixes applied.
All eight levels were signed off with ``--record``, and the project's checks and pin comparisons
were run on them.

Fixes and copies
----------------

The RTL fixes are those of run 26. The sequencer's patch (``eco/d0/rtl_top.patch``) applies to
every released copy as it is. The basis unit of the released slices keeps its shifting delay line
with TAPS 2, so the reset fix is written again in that context (``eco/fix/rtl_slice_reset.patch``):
the slice's registered reset clears ``basis_line`` (192 flops) and the cube register (32), 224 flops
a slice.
D0's bench and model patches apply to ECO 2's and C0's copies, whose benches are C0's. ECO 1's bench
has no CLIP_CHAIN, so its patches (``eco/fix/eco1/``) check CLIPPED alone after the reset; the run
folders were generated again from the patched generator and model, and the grade's
(``tests/cases/grade_131``) from the fixed ECO 1 generator. Every fixed copy passes its twelve runs,
and each copy without the two RTL patches fails both checks on their words (``make
fix-fault-cases``)::

    fault case eco1 resets: fails on word 1669 of cycle 12127 as expected
    fault case eco1 slice_enable: fails on word 2048 of cycle 12846 as expected
    fault case eco2 resets: fails on word 1669 of cycle 12127 as expected
    fault case eco2 slice_enable: fails on word 2048 of cycle 12846 as expected
    fault case c0 resets: fails on word 1669 of cycle 12127 as expected
    fault case c0 slice_enable: fails on word 2048 of cycle 12846 as expected
    fault case grade resets: fails on word 1669 of cycle 12131 as expected
    fault case grade slice_enable: fails on word 2048 of cycle 12846 as expected

Sign-off
--------

Every level passed: ``SIGNOFF PASS`` with 28 checks on each slice and 29 on each tile, and the
figures recorded in ``runs/signoff.csv``. Setup slack is at SS and hold slack the worst of every
mode and corner; the released figures are those of run 21 (``runs/signoff.csv`` at ``c0b1682``).

=========  ================  ==============  ==================  ==============  ============
Level      Setup (ps)        Hold (ps)       Cell area (um2)     Power, TT (mW)  Hold buffers
=========  ================  ==============  ==================  ==============  ============
slice 121  +22.1 -> +20.9    +12.4 -> +13.2  4,395.6 -> 4,382.5  26.05 -> 26.21  1.30%
tile 121   +82.4 -> +59.0    +10.9 -> +12.4  2,694.4 -> 2,708.2  156.4 -> 157.1  9.11%
slice 131  +19.0 -> +22.4    +14.2 -> +13.0  4,515.0 -> 4,481.4  28.29 -> 28.27  1.52%
tile 131   +86.0 -> +43.3    +14.2 -> +12.0  2,705.6 -> 2,736.2  169.2 -> 169.1  8.68%
slice 141  +19.1 -> +26.6    +12.7 -> +13.3  4,444.6 -> 4,451.4  26.18 -> 26.37  1.84%
tile 141   +59.3 -> +73.1    +12.2 -> +13.2  2,792.4 -> 2,785.7  157.3 -> 158.1  9.73%
slice 151  +22.7 -> +22.2    +12.9 -> +11.2  4,253.0 -> 4,247.9  19.15 -> 19.11  1.21%
tile 151   +108.9 -> +111.7  +7.3 -> +4.4    2,412.7 -> 2,437.7  102.5 -> 102.2  4.87%
=========  ================  ==============  ==================  ==============  ============

Each arrow runs from the released level (release 1.0's slice, ECO 1's tile, the grade, B0's slice,
B1's tile, C0) to its fixed level. The hold buffers are the project's targets on the routed levels.
The fixed slices' cell areas lie within 0.8% of the released ones. The tile of 1.2.1 has ECO 1's
logic synthesized with the rest, where ECO 1 had added it on the routed tile of 1.0.

The project's checks pass on every release (``make fix-R-checks``: targets, flat timing, scan
shift, reset check, clock plan, cell sources, and the spare checks of 1.4.1 and 1.5.1) with two
open items, and every tile LEF keeps the 1,059 pins of release 1.2's table and every slice LEF the
297 pins of release 1.0's (``make fix-R-pin-compare``).

Release 1.4.1's tile
--------------------

The first layout of the 1.4.1 tile, with B0's flow settings, failed the hold-buffer target::

    dpd_tile hold buffers           10.23% (286.6 of 2801.9 um2)                 limit under 10%              FAIL
        crossing   2615 buffers    224.7 um2   8.02% of cell area, 712 by shift mode alone

B1 kept B0's hold buffers (9.88%), since ECO 2 added no cell. Laid out anew, ECO 2's logic is
synthesized with the rest and the slice's views are the fixed slice's, and nearly all the buffers
sit on paths across the slice boundary. A trial with the flow's hold margin cut from 15 to 10 ps
gave 10.12%, with the crossing class unchanged (225.1 um2), so the margin was not the cause and the
trial was dropped. The tile's own flow settings (``flow/dpd_tile_141/``) then clock the slice clock
pins 12 ps later than the top registers, as C0 does, which meets the hold of the slice-to-top
paths by the clock::

    dpd_tile hold buffers           9.73% (271.1 of 2785.7 um2)                  limit under 10%              PASS
        crossing   2430 buffers    210.9 um2   7.57% of cell area, 720 by shift mode alone

The tile's starting utilization is 53.09% against 52% within one point, and stays open (pending
row ``fix141_utilization``). ECO 2's logic adds some 9 um2 of cells at the floorplan to B0's
52.99%, in B0's outline, which the tile keeps so that its LEF stays pin-equal with release 1.2's.
Synthesis at high effort with an area goal rated its builds 0.1% worse and kept the same netlist.
Release 1.5.1 keeps C0's open utilization (pending row ``c0_utilization``): 56.40% and 50.23%.

Hand-off
--------

Each release's views are written by C0's rules (``make fix-R-handoff``): sign-off's extraction in
the views and SPEF, the reference arrivals of the release's own sign-off runs, and the constraints,
reset bound and reset margin of the levels that it replaces. The views of releases 1.2 to 1.4 had
been written from the router's extraction, with optimistic differences of up to 19 ps under
written reasons, which the 5 ps rule does not allow. Before hold margins every comparison failed,
on 114, 330, 120 and 217 of 16,176 pin checks, all at tile inputs whose net from the pin to the
input buffer holds 10.6 to 27.4 fF, which the views carry as pin capacitance::

    liberty ports: FAIL: 114 failing pin checks of 16176, ... largest optimistic +8.4 ps (dpd_tile func SS scan_in[15] hold against the sign-off report, no reason)

Each such pin takes the margin that brings it within 5 ps, and every release then passed:

=======  =====================================  ==============================  =============================  ====
Release  Largest optimistic (ps)                Slice power, SS / TT / FF (mW)  Tile power, SS / TT / FF (mW)  Pair
=======  =====================================  ==============================  =============================  ====
1.2.1    +4.9, ``ahb_haddr[13]`` hold, func SS  23.8 / 26.1 / 30.4              145.4 / 156.9 / 177.8          PASS
1.3.1    +4.9, ``rx_in[30]`` hold, func TT      26.0 / 28.1 / 32.9              157.6 / 168.9 / 191.6          PASS
1.4.1    +5.0, ``rx_in[118]`` hold, func SS     24.1 / 26.2 / 30.7              146.9 / 157.9 / 179.2          PASS
1.5.1    +4.9, ``rx_in[24]`` hold, shift SS     17.3 / 19.0 / 22.8              93.2 / 102.0 / 119.9           PASS
=======  =====================================  ==============================  =============================  ====

The power figures are estimates and lie within 0.7% of sign-off at TT. Both placements of each
pair routed clean at 242.816 um (R0/R0) and 242.802 um (R0/MX). The hand-off's bad-input cases,
run on release 1.2.1's views, failed on their faults; the reset case now expects the full 20 ps,
since with sign-off's extraction in the views the two sessions agree at its endpoint.

Floorplan sizes rewritten during the run
----------------------------------------

A synthesis trial of the 1.4.1 tile with an area goal, started as a make call with the synthesis
folders on its command line, also synthesized release 1.0's slice with that goal and wrote the
floorplan sizes from it (slice 61.776 x 187.92 um, tile 321.84 x 201.69 um). The checks of 1.2.1
and 1.4.1 that followed laid their levels out again in those outlines, and 1.2.1's tile failed its
final report on 42 shorts. The sizes were written again from the released synthesis, which gave
the released outlines back (61.776 x 190.08 um and 323.136 x 202.77 um), and both releases were laid
out again. Their DEFs are those that sign-off had judged, byte for byte. A stopped sign-off run had
emptied the report folders of both 1.2.1 levels and of 1.4.1's slice; those three runs and 1.4.1's
tile were signed off again, all four passing.

What was not run
----------------

- ``make signoff`` from a clean checkout and the release pass were not run on this change. The levels
  were built and signed off one release at a time in one build folder.
- The released levels of releases 1.0 to 1.5 and ECO 1's and ECO 2's stages were not built; they
  stay in the tree and run at ``c0b1682``.
