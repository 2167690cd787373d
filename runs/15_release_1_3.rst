Run 15: release 1.3
===================

Run 15 is the release run of release 1.3, in a clean checkout with an empty build folder, in one
pass at commit ``0e49ff8``. It built all five levels from their sources: the slice, the tile of
1.0 and ECO 1 on it, then the 1.2 GHz grade's slice and tile. Every step ran at that commit, in
this order:

.. list-table::
   :header-rows: 1

   * - Step
     - Start and end (UTC)
     - Result
   * - ``make signoff`` (without ``--record``)
     - 19:28 to 20:41
     - SIGNOFF PASS on all five levels; the project's checks pass on both tiles of 1.125 GHz and
       on the grade
   * - ``make handoff``
     - 20:41 to 20:47
     - both levels of both grades read back; the grade's tile LEF equals release 1.2's, 1,059
       pins
   * - ``make power-corners``
     - 20:47 to 21:13
     - PASS on both grades, each within 0.6% of its sign-off at TT, the figures of runs 13 and 14
   * - ``make liberty-ports``
     - 20:47 to 20:54
     - PASS on both grades, 16,176 pin checks each
   * - ``make pair``
     - 20:54, 28 s
     - both placements PASS
   * - ``make cases``
     - 20:54 to 21:01
     - every check failed on its bad inputs, the pin comparison on a moved pin among them
   * - ``make picture``
     - 21:01 to 21:02
     - all three pictures redrawn, equal to the committed ones
   * - ``make release``
     - 21:02 to 21:45
     - SIGNOFF PASS under the release bars on the slice, the ECO and both grade levels

``make power-corners`` ran beside the steps after it, since it reads the sign-off reports only at
its start and then simulates, and it runs both grades side by side. ``make signoff`` ran without
``--record``, so sign-off compared every level with ``runs/signoff.csv``: the 1.125 GHz levels
with the rows of run 12, the grade with the rows that run 14 wrote.

Verdicts
--------

``make signoff``::

    SIGNOFF PASS dpd_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS dpd_tile: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    SIGNOFF PASS dpd_tile_eco1: 31 passed; not applicable: antenna, rebuilt, faults
    SIGNOFF PASS dpd_slice_1g2: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS dpd_tile_1g2: 30 passed; not applicable: frozen, antenna, rebuilt, faults

The ``record`` check passed on every level (17 or 18 items). Setup and hold slack, power and cell
area equal the record at every level: +22.1 / +12.4 ps, +90.1 / +10.9 ps and +82.4 / +10.9 ps at
1.125 GHz, +19.0 / +14.2 ps and +86.0 / +14.2 ps at the grade. The project's own checks, on the
tile of 1.0, then the ECO, then the grade::

    targets dpd_slice: PASS, 0 failing, stage 6_final            (1.125 GHz, then the grade)
    targets dpd_tile: PASS, 0 failing, stage 6_final             (1.0, the ECO, the grade)
    flat timing: PASS (6 of 6 sessions clean)                    (1.0, the ECO, the grade)
    scan shift PASS                                              (every level)
    reset dpd_slice: PASS, 787 checks
    reset dpd_tile: PASS, 2498 checks                            (1.0 RTL, then the patched RTL twice)
    clock plan: done (3 corners)                                 (1.0, the ECO, the grade)

``make release``, last, after ``make handoff``, ``make cases`` and ``make picture``::

    SIGNOFF PASS dpd_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS dpd_tile_eco1: 31 passed; not applicable: antenna, rebuilt, faults
    SIGNOFF PASS dpd_slice_1g2: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS dpd_tile_1g2: 30 passed; not applicable: frozen, antenna, rebuilt, faults

We hashed the five levels' GDS, both slices' views and every layout stamp of the four layout
folders (40 files) after ``make signoff``, after ``make handoff`` and after ``make picture``, and
the three lists are equal, so the views, cases and pictures came from the GDS that sign-off judged.

Grade figures
-------------

.. list-table::
   :header-rows: 1

   * - Figure
     - dpd_slice_1g2
     - dpd_tile_1g2
   * - setup, hold slack (sign-off)
     - +19.0 ps, +14.2 ps
     - +86.0 ps, +14.2 ps
   * - flat timing, func
     - n/a
     - setup +14.5 ps (SS), hold +13.3 ps (FF)
   * - insertion delay, skew
     - 210.8 ps, 20.0 ps
     - 358.3 ps, 69.3 ps top to slices
   * - hold buffers
     - 1.51%
     - 7.75%
   * - SLVT share
     - 18.26% of 31,797 cells
     - 3.16% of 17,549 cells
   * - workload power, SS / TT / FF
     - 25.8 / 28.2 / 32.9 mW (mean of four)
     - 156.9 / 169.0 / 191.8 mW, an estimate

``make liberty-ports`` on the grade::

    liberty ports: PASS: 16176 pin checks, largest optimistic +18.8 ps (dpd_tile func SS rx_in[10]
    hold against the sign-off report, latency and extraction), largest pessimistic -27.7 ps
    (dpd_tile func SS rst_obs_n setup against the routed level, reset margin)

and on the release's views, as in run 13: 16,176 pin checks, +17.3 ps at ``ch_data[8]`` and
-35.1 ps at ``rst_obs_n``.

Not run
-------

The two-tile trial was routed with the release 1.2 tile LEF only. The grade's LEF equals it pin
for pin, in size and in origin, and the trial only reaches the tiles through their pins and
outline, so it was not routed again. No DRC or LVS of the pair was run.
