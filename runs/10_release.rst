Run 10: release 1.0
===================

Run 10 built commit ``15f968c`` from a clean checkout with an empty build folder and ran, in this
order, ``make signoff SIGNOFF_ARGS=--record``, ``make handoff``, ``make release``, ``make cases`` and
``make picture``. It carries the tile's layout fixes of run 09 (noise cures off, the M6 and M7 wire
estimate) and the ``scan_mode`` tree that run 09's electrical failure called for. The slice is
built as in run 06. ``runs/signoff.csv`` is the file that this run's ``--record`` wrote, and the
release bars compared the run's figures with it.

Verdicts
--------

``make signoff``::

    SIGNOFF PASS dpd_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS dpd_tile: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

``make release``::

    SIGNOFF PASS dpd_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS dpd_tile: 30 passed; not applicable: frozen, antenna, rebuilt, faults

The checks that stay not applicable have nothing to judge here: nothing is frozen, the kit has no
antenna rules, no committed view is listed for rebuilding, the slice holds no hardened block, and
no project-specific fault is listed. ``record`` is written by ``--record`` and compared under the
release bars.

The project's own checks in ``make signoff`` all passed::

    targets dpd_slice: PASS, 0 failing, stage 6_final
    targets dpd_tile: PASS, 0 failing, stage 6_final
    flat timing: PASS (6 of 6 sessions clean)
    scan shift PASS            (16 slice chains, 229 to 240 flops; 24 top chains, 158 to 167, 35 lockup latches)
    reset dpd_slice: PASS, 787 checks
    reset dpd_tile: PASS, 2498 checks
    clock plan: done (3 corners)

``make handoff`` read back every view (``handoff dpd_slice read-back: PASS``,
``handoff dpd_tile read-back: PASS``), and ``make cases`` saw each check that reads a routed layout
fail on its bad input.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - dpd_slice
     - dpd_tile
   * - setup slack, SS
     - +22.1 ps
     - +90.1 ps
   * - hold slack, worst corner
     - +12.4 ps
     - +10.9 ps
   * - flat timing, setup and hold
     - \-
     - +13.9 ps (SS), +10.2 ps (FF)
   * - insertion delay
     - 204.8 ps
     - 368.4 ps (slice pins 156.4 to 163.6 ps)
   * - skew
     - 15.8 ps
     - 79.8 ps top to slice registers
   * - hold buffers
     - 1.54% (805)
     - 8.16% (2,560)
   * - placed cells, cell area
     - 30,256, 4,395.6 um2
     - 17,534, 2,690.8 um2
   * - static IR drop
     - 0.20%
     - 1.28%
   * - power, workload at TT
     - 26.1 mW
     - 156.4 mW
   * - mutants caught (all, control)
     - 28/30, 18/20
     - 28/30, 19/20
   * - coverage, lines and branches
     - 100%, 100%
     - 98.2%, 98.2%

Against run 06 the tile's setup slack rose from +45.1 to +90.1 ps and its hold slack fell from
+13.9 to +10.9 ps, with the repeaters gone from the long buses. The tile pin now reaches the slice
pins in 156 to 164 ps (132 to 139 ps in run 06), and the top-to-slice skew rose from 71.2 to
79.8 ps, both inside their limits. Every SRAM timing and power figure rests on typical-only views
and is an estimate.

Not run: the gate-level bench of the new ``meet`` run outside the sign-off command's own
``gatesim`` check, and SS and FF power.
