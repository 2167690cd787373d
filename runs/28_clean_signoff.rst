Run 28: make signoff from a clean checkout on releases 1.2.1 to 1.5.1 and D0
============================================================================

Run 28 ran ``make signoff`` in a clean checkout of ``a865616`` with an empty build folder, the
build of the ten handed-over levels in two lanes: releases 1.2.1 and 1.3.1 and D0 in one, 1.4.1 and
1.5.1 in the other. It took 5,558 s (1 h 33 min) beside other work and exited 0.

- Every level gave SIGNOFF PASS, with the record check against ``runs/signoff.csv`` (run 27 for the
  four releases, run 26 for D0), so the clean build gave the recorded figures::

      SIGNOFF PASS dpd_tile_121: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults
      SIGNOFF PASS dpd_tile_141: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults
      SIGNOFF PASS dpd_tile_d0: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults
      signoff lane A (releases 1.2.1 and 1.3.1, D0): exit 0
      signoff lane B (releases 1.4.1 and 1.5.1): exit 0

- The project's checks passed on every release and on D0: the targets (three open items, the
  starting utilization of 1.4.1's tile and of 1.5.1's two levels), flat timing in six sessions each,
  the scan shift of all ten levels, the reset and gate checks, the clock plans and the spare checks.
  Every tile kept the 1,059 pins of release 1.2's table and every slice the 297 of release 1.0's.

The checkout had no lock folder beside it, so sign-off's lock check had nothing to judge (N/A);
``signoff lock`` passes in the project's own checkout. The hand-off, power, pair, cases, picture and
release steps of ``make release-pass`` were not part of this run.
