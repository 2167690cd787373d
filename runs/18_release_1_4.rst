Run 18: release 1.4
===================

Run 18 is the release run of release 1.4, in a clean checkout with an empty build folder, in one
pass at commit ``0b3aa8b``. It built all eight levels from their sources: the slice, the tile of
1.0 and ECO 1 on it, the 1.2 GHz grade's slice and tile, then revision B0's slice and tile with
their spare cells and ECO 2 on B0's routed tile as revision B1. The steps ran in this order, each
at that commit but the second power step:

.. list-table::
   :header-rows: 1

   * - Step
     - Start and end (UTC)
     - Result
   * - ``make signoff`` (without ``--record``)
     - 02:42 to 04:56
     - SIGNOFF PASS on all eight levels; the project's checks pass on the tiles of 1.0, ECO 1, the
       grade, B0 and B1, and the spare check on both B0 levels and on B1
   * - ``make handoff``
     - 04:56 to 05:06
     - the views of the release, the grade and B1 (with B0's slice) read back; the grade's and
       B1's tile LEFs equal release 1.2's, 1,059 pins
   * - ``make power-corners``
     - 05:06 to 05:36
     - FAIL: the release's and the grade's power PASS, B1's stopped at its start (see below)
   * - ``make liberty-ports``
     - 05:06 to 05:18
     - PASS on the release, the grade and B1, 16,176 pin checks each
   * - ``make pair``
     - 05:18, 38 s
     - both placements PASS
   * - ``make cases``
     - 05:19 to 05:29
     - every check failed on its bad inputs, the spare check on a missing cluster and a floating
       input and ECO 2's mapping on a missing type and a distance among them
   * - ``make picture``
     - 05:29 to 05:30
     - all five pictures redrawn, equal to the committed ones
   * - ``make release``
     - 05:30 to 06:55
     - SIGNOFF PASS under the release bars on the slice, the ECO, both grade levels, both B0 levels
       and B1
   * - ``make power-corners``, again at ``7152b5b``
     - 06:55 to 07:21
     - PASS on the release, the grade and B1, each within 0.6% of its sign-off at TT

The first ``make power-corners`` ran beside the steps after it, as in run 15, since it reads the sign-off
reports only at its start. ``make signoff`` ran without ``--record``, so sign-off compared every
level with ``runs/signoff.csv``: the 1.125 GHz levels with the rows of run 12, the grade with those
of run 14, B0 with those of run 16 and B1 with those of run 17.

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

The ``record`` check passed on every level (17 or 18 items), so setup and hold slack, power and
cell area equal the record at every level. B1's ``frozen`` check (7 items) and its goals (8 items)
passed as in run 17. The project's own checks on B0 and B1::

    targets dpd_slice: PASS, 0 failing, stage 6_final            (B0)
    targets dpd_tile: PASS, 0 failing, stage 6_final             (B0, then B1)
    flat timing: PASS (6 of 6 sessions clean)                    (B0, then B1)
    scan shift PASS                                              (B0's two levels, then B1)
    reset dpd_slice: PASS, 787 checks
    reset dpd_tile: PASS, 2498 checks                            (B0, then ECO 2's RTL)
    clock plan: done (3 corners)                                 (B0, then B1)
    floorplan_spares 322 / final_spares 322                      (B0's slice)
    floorplan_spares 284 / final_spares 284                      (B0's tile)
    final_spares 284 / final_spares_taken 97                     (B1)
    pin compare: PASS, 1059 pins                                 (B0's tile against release 1.2)
    pin compare: PASS, 297 pins                                  (B0's slice against release 1.0)

The checks on the release and on the grade gave the lines of run 15.

.. list-table::
   :header-rows: 1

   * - Figure (sign-off, then flat timing)
     - dpd_slice_b0
     - dpd_tile_b0
     - dpd_tile_b1
   * - Setup slack, SS
     - +19.1 ps
     - +78.8 ps; flat +13.7 ps
     - +59.3 ps; flat +13.7 ps
   * - Hold slack
     - +12.7 ps
     - +12.4 ps; flat +13.0 ps (FF)
     - +12.2 ps; flat +12.8 ps (FF)
   * - Workload power, TT
     - 26.18 mW
     - 157.3 mW
     - 157.3 mW
   * - Cell area
     - 4,444.6 um2
     - 2,792.4 um2
     - 2,792.4 um2

``make release``, last but for the second power step, after ``make handoff``, ``make cases`` and
``make picture``::

    SIGNOFF PASS dpd_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS dpd_tile_eco1: 31 passed; not applicable: antenna, rebuilt, faults
    SIGNOFF PASS dpd_slice_1g2: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS dpd_tile_1g2: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    SIGNOFF PASS dpd_slice_b0: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS dpd_tile_b0: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    SIGNOFF PASS dpd_tile_b1: 31 passed; not applicable: antenna, rebuilt, faults

``make liberty-ports``::

    liberty ports: PASS: 16176 pin checks, largest optimistic +17.3 ps (dpd_tile shift SS
    ch_data[8] setup against the sign-off report, latency and extraction), largest pessimistic
    -35.1 ps (dpd_tile shift SS rst_obs_n setup against the routed level, reset margin)
    liberty ports: PASS: 16176 pin checks, largest optimistic +18.8 ps (dpd_tile func SS rx_in[10]
    hold ...), largest pessimistic -27.7 ps (dpd_tile func SS rst_obs_n setup ...)
    liberty ports: PASS: 16176 pin checks, largest optimistic +17.2 ps (dpd_tile func SS
    rx_in[172] setup ...), largest pessimistic -28.9 ps (dpd_tile shift SS rst_dsp_n setup ...)

The three lines are the release, the grade and B1, as in runs 15 and 17.

We hashed the eight levels' GDS, the three slices' views and every layout stamp of the six layout
folders after ``make signoff``, after ``make handoff`` and after ``make picture``, and the three
lists are equal, so the views, cases and pictures came from the GDS that sign-off judged.

The power step
--------------

``make power-corners`` starts the grade's and B1's power runs as two makes side by side, and both
made ECO 1's copy stamp at the same moment. The stamp was written to one scratch file name
(``source.sha.new``) and moved into place when its content differed, so one make compared the
other's half-written file, moved it in and rebuilt the copy, and the other's move found no file::

    mv: cannot stat 'build/eco1/source.sha.new': No such file or directory
    make[1]: *** [eco/eco.mk:20: build/eco1/source.sha] Error 1

The release's and the grade's power ran to the end and passed with the figures of run 15. B1's
power never started. ECO 1's copy was written again at 05:06 from the same files and patches, so
the steps after it read the same content. The race was absent in run 15, which had one side-by-side
make.

The fix gives each shell its own scratch file in both stamp macros (``ecfe732``), and ``make
power-corners`` makes the ECO copies before its side-by-side runs (``7152b5b``). Twelve makes of
ECO 2's copy started at once then passed and rebuilt nothing. With the old macro, eleven of twelve
failed and seven rebuilt the copy. Neither commit changes an input of a layout, a sign-off run or a
view, so ``make power-corners`` ran again at ``7152b5b`` on this run's build folder, after ``make
release``.

The second power step gave::

    power corners: PASS: slice 23.7 / 26.0 / 30.3 mW, tile 144.9 / 156.3 / 177.1 mW at SS / TT / FF
    power corners: PASS: slice 25.8 / 28.2 / 32.9 mW, tile 156.9 / 169.0 / 191.8 mW at SS / TT / FF
    power corners: PASS: slice 23.8 / 26.1 / 30.4 mW, tile 145.4 / 157.1 / 178.1 mW at SS / TT / FF

for the release, the grade and B1 (B0's slice), all estimates, as in runs 15 and 17. The release's
and the grade's figures equal those of the failed step, whose workload activity the second step
read again, since its inputs were unchanged. It rebuilt neither ECO copy, and the hashes of the GDS,
views and layout stamps after it equal those after ``make picture``.

Hold buffers of B0's tile
-------------------------

Run 16 left the cause of B0's hold buffers (9.88% of the top's cell area, against 8.15% at release
1.2) open. We read it from the two routed tiles of this run. The targets script's hold paths at the
fast corner give each buffer its class and its ends, and a timing session of each tile at FF and at
SS with the same reader gave every clk_dsp register's clock arrival and the slices' clock pins. The
release 1.2 column is the tile of 1.0, whose tree ECO 1's tile keeps with the same 1,933 crossing
buffers. The port budgets of ``rx_in``, ``rx_out`` and ``scan_out`` count from the mean arrival of
clk_dsp's registers.

.. list-table::
   :header-rows: 1

   * - Crossing buffers by ends
     - Release 1.2
     - B0
     - Cause
   * - pass-through register to ``rx_out``
     - 244
     - 573
     - the launch flops are clocked a median 11.2 ps before the mean (3.0 ps at 1.2), and 206 of
       them need buffers (139)
   * - ``rx_in`` to pass-through register
     - 253
     - 298
     - the capture flops are clocked a median 8.5 ps after the mean (2.0 ps)
   * - slice to ``scan_out``
     - 221
     - 330
     - the slice registers are clocked 25 to 41 ps after the top's mean at SS (33 to 56 ps at
       1.2): the slice clock pins come 30 to 41 ps earlier, the slice's own tree is 10 to 14 ps
       longer, and the mean is 11 ps earlier
   * - clk_fab to clk_dsp in u_control, both modes
     - 112
     - 200
     - not traced
   * - every other group on a timed path
     - 1,099
     - 1,157
     -
   * - untimed at sign-off, padded by the flow's own constraints
     - 4
     - 19
     -

The crossing class holds 1,933 buffers at release 1.2 and 2,577 in B0. So the rise comes from
B0's clock tree, whose balance changed with the spare flops and the new placement, and not from the
spares' own paths: five hold buffers of B0 sit on scan paths into or out of spare flops (scan
class), and none of the crossing class does. B0 passes the 10% limit and is left as it is. A
later all-layer revision could recover the margin with the pass-through's output flops clocked
nearer the mean.

Not run
-------

The two-tile trial was routed with the release 1.2 tile LEF only. The grade's and B1's LEFs equal
it pin for pin, so it was not routed again. No DRC or LVS of the pair was run.
