Run 14: the 1.2 GHz grade, closure and first sign-off
=====================================================

Run 14 built the grade's two levels, ``dpd_slice_1g2`` and ``dpd_tile_1g2``, through the whole
flow from the patched sources (the 1.0 RTL with ECO 1's patch, TAPS 2), with the grade's
constraints at 833.3 ps and the 1.125 GHz outlines, pins and flow settings (``make
grade-layout``). It then signed both levels off with ``--record`` on those two alone, which wrote
their first rows into ``runs/signoff.csv``, and ran the project's checks on them (``make
grade-checks``). No RTL was changed and no retiming patch was needed.

Slice
-----

Synthesis at 833.3 ps gave 29,135 cells (27,800 at 888.9 ps), with 30.5% SLVT before layout. At
detailed placement, with ideal clocks, scan flops, 5% derates and 25 ps of uncertainty, the worst
setup slack was -8.6 ps on three endpoints of the basis unit's level detector, a chain of RVT
``OR2`` and ``NOR2`` cells::

    u_basis/level[6]$_DFF_P_/D   783.28  791.84   -8.57 (VIOLATED)
    u_basis/level[7]$_DFF_P_/D   779.31  785.73   -6.42 (VIOLATED)
    u_basis/level[3]$_DFF_P_/D   782.28  788.01   -5.73 (VIOLATED)

The repair after the clock tree, which runs against the built tree's port budgets, swapped and
sized these cones and closed them: +16.0 ps at SS after the tree, +14.5 ps in the flow's final
report. The slice's settings are those of 1.125 GHz, and no lever of the closure plan beyond the
flow's own repair was needed. The SLVT share fell from 30.5% after synthesis to 18.3% of the placed
cells.

Sign-off's worst path is now in a corrector product tree, not the envelope squarer of 1.125 GHz:

.. list-table::
   :header-rows: 1

   * - Slice, SS, sign-off
     - 1.125 GHz (run 13)
     - 1.2 GHz (run 14)
   * - worst path
     - envelope squarer, 744.5 ps of cells
     - ``u_corrector/gen_unit[0].data_operand[2]`` to ``product_qi[28]``, 743.2 ps from the
       launch clock pin to the D pin
   * - launch and capture clock arrival
     - n/a
     - 196.3 ps and 164.0 ps, with 19.2 ps of common-path credit
   * - setup slack
     - +22.1 ps
     - +19.0 ps
   * - hold slack
     - +12.4 ps
     - +14.2 ps

The squarer's paths are not among the five worst at the grade. The worst path's data path is as
long as the squarer's was at 1.125 GHz, so it was not brought down to the plan's figure of about
705 ps of cells (constraints notes, section 1.2 GHz grade). It meets because it loses 71.0 ps to
the clock and the register at the grade: 32.3 ps of skew less 19.2 ps of common-path credit,
32.9 ps of setup time and 25 ps of uncertainty.

Tile
----

The first layout of the tile ended at -99.8 ps in the flow's own report, on one path::

    Startpoint: scan_lockup_latch_16_21 (negative level-sensitive latch clocked by clk_dac)
    Endpoint: u_obs_capture/sample_index[1]$_DFFE_PP_ (rising edge-triggered flip-flop clocked by clk_obs)
      1666.7   clock clk_dac (fall edge)
      1666.7   clock clk_obs (rise edge)
       -99.8   slack (VIOLATED)
    [WARNING STA-1010] clocks clk_dac and clk_obs have no common period in reach.

The specification's grade periods, rounded to 0.1 ps, are not whole multiples of 833.3 ps, so the
timer aligned the two asynchronous clocks' edges arbitrarily and timed the scan chain's lockup
latch from ``clk_dac`` into a ``clk_obs`` scan flop as a zero-cycle path. Sign-off did the same in
functional mode (-101.4 ps at SS, -83.9 ps at TT, -73.9 ps at FF, one endpoint of 9,133). At
1.125 GHz the periods are exact multiples and the path has a full ``clk_obs`` cycle. Two fixes
followed:

- ``constraints/dpd_tile_1g2.func.sdc`` gives ``clk_dac`` four ``clk_dsp`` periods (3,333.2 ps)
  and ``clk_obs`` two (1,666.6 ps), each 0.1 ps faster than the specification's figure, which
  sign-off's ``sdc`` check accepts as no easier.
- The grade tile's flow SDC releases setup between ``clk_dac``, ``clk_obs`` and ``clk_fab``, which
  share no functional path, so that the flow's repair spends nothing on such alignments. Hold
  stays timed there, as at 1.125 GHz, for the shift-mode crossings.

The tile then closed at +63.4 ps at SS in the flow and +86.0 ps in sign-off, with every slack item
passing.

Sign-off and checks
-------------------

::

    SIGNOFF PASS dpd_slice_1g2: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF FAIL dpd_tile_1g2 (not signed off): 28 passed; failed: levels; ...
        fail dpd_slice: no run of its own has judged this GDS

The tile's ``levels`` check looked for the slice's own run under the macro's name,
``build/signoff/dpd_slice``, which holds the 1.125 GHz slice. The grade tile's ``[[macro]]`` entry
now names the grade slice's report, and the tile was signed off again with ``--record``. The
first run's figures were written to ``runs/signoff.csv`` and replaced by the second run's.

.. list-table::
   :header-rows: 1

   * - Figure
     - dpd_slice_1g2
     - dpd_tile_1g2
   * - setup slack, SS (sign-off)
     - +19.0 ps
     - +86.0 ps
   * - hold slack, every corner and mode
     - +14.2 ps
     - +14.2 ps
   * - flat timing, func (SS, TT, FF)
     - n/a
     - setup +14.5, hold +13.3 (FF); boundary setup +94.3, hold +19.3 (FF)
   * - cell area, synthesized cells
     - 4,515 um2, 29,135
     - 2,705.6 um2, 11,694
   * - SLVT share, placed cells
     - 18.26% of 31,797
     - 3.16% of 17,549
   * - insertion delay, skew (targets script, SS)
     - 210.8 ps, 20.0 ps
     - 358.3 ps from the tile pin, 69.3 ps top to slices
   * - hold buffers
     - 1.51%: crossing 0.31, macro 0.90, scan 0.30
     - 7.75%: crossing 6.62, macro 0.64, scan 0.45, remainder 0.04
   * - workload power, TT (sign-off)
     - 28.29 mW
     - 169.16 mW

The project's checks passed on both levels: the targets script, flat timing in both modes at SS,
TT and FF (6 of 6 sessions clean), the scan shift through every chain, the four-state reset check
on the patched RTL (787 and 2,498 checks) and the clock plan.

Clock plan against the review's skew bound
------------------------------------------

No useful skew was applied. The slice's tree is built with the 1.125 GHz settings (``-max_skew
50``), and the tile's likewise. In the flat clock plan at SS the slice registers are clocked 303.0
to 330.5 ps after the ``clk_dsp`` pin and the top registers 291.2 to 319.3 ps, against 323.9 to
340.8 ps and 299.3 to 333.9 ps in run 10. No slice capture register is clocked later than the latest
slice arrival of release 1.2, and the targets script's top-to-slice skew is 69.3 ps of the 100 ps.

Not done in this run
--------------------

- The hand-off views, the port comparison, workload power at three corners and the picture of
  the grade came after this run (run 15).
- The 1.125 GHz levels were not rebuilt here. A comparison of the make commands of the release's
  layout, hand-off, picture and check targets before and after the grade's changes to the make
  includes showed only the added ``--constraints constraints`` argument, which is the scripts'
  default, and the ECO copy's source stamp, which now hashes the grade's committed case files.
