Run 25: make signoff of all twelve levels from a clean checkout, before the release pass
========================================================================================

Run 25 ran the first step of a release pass alone: ``make signoff`` without ``--record`` in a
clean clone at commit ``052e402`` with an empty build folder, in two lanes (lane A: release 1.0,
ECO 1, the grade and D0; lane B: B0, B1 and C0). It began at 21:28 and ended at 23:23 UTC (1 h 56
min); lane B ended at about 23:00.

Every level gave SIGNOFF PASS, and the record check passed on all twelve: the ten released levels
reproduced their figures in ``runs/signoff.csv`` after this session's changes to synthesis, the
floorplan script and the layout rules, and D0's two levels reproduced run 23's. The project's checks
passed on every tile: targets, flat timing, scan shift, the reset and gate checks, the clock plan,
and the floorplan and spare checks (C0's utilization open under its pending row).

One step failed, and the target with it: D0's pin order comparison, which had not been run before::

    pin order: FAIL, 160 differences
    pin order: FAIL, 2 differences

Every D0 pin was on its side and layer, but along the tile's south edge the scan ports of the top
and of the slices had moved between other ``rx_out`` bits (``scan_in[61]`` now between
``rx_out[134]`` and ``rx_out[135]``), and on the slice's south edge ``con_data[5]`` and
``scan_out[15]`` had swapped places with their neighbours. The released rules spread each bus over
a span of its own (the core's width for ``rx_out``, each slice's foot for its chains), and those
spans do not shrink by one ratio, so the buses interleave in another order on a smaller edge.

The fix is in run 23's fifth layout: each of D0's signal pins is placed at its reference position
(release 1.2's tile table and a committed table of release 1.0's slice) scaled by the ratio of the
edge lengths, on the nearest free track, so the pin map changes only by position. Both comparisons
then pass (1,059 and 297 pins).

Not run here: the steps after ``make signoff``. The release pass itself was not run.
