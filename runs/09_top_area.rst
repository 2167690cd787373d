Run 09: the top's cells and area
================================

From synthesis to the routed layout of run 06 the top grew from 11,589 cells and 1,860 um2 to
25,241 cells and 3,350 um2, while a slice grew by 14%. We broke the routed top down by source
with ``make cell-sources`` (``scripts/cell_sources.py``, which names every cell by the step that
made it and stops on a name that it does not know), read where the repeaters sat, and traced them
to two settings of the layout flow. Run 09 is a whole ``make signoff SIGNOFF_ARGS=--record`` from a
clean checkout at commit ``c9e7244``, with both settings changed.

Causes
------

* **Noise cures.** After global route the router's design repair buffered every net into or over
  a slice for crosstalk. The tile's global-route log of run 06 shows it:

  ::

      [INFO RSZ-0034] Found 2 slew violations.
      [INFO RSZ-9972] Found 4664 net(s) into or over blocks that need sharper edges.
      [INFO RSZ-0038] Inserted 4817 buffers in 4605 nets.

  Only two nets broke a slew limit. No limit of the specification asks for crosstalk margin, and
  the sign-off timer reads no coupling. The same cures ran inside timing-driven placement, which
  kept 453 um2 of buffers (``GPL-1013``, +19.8%).
* **Wire estimate.** Placement and the tree stage estimate signal wires at the platform's average
  of 32 ohm/um. Every top net that crosses the slice row runs on M6 and M7 (12 ohm/um), the only
  layers the top owns there. In run 06 the nets over 50 um ran 75% of their length on M6 and M7,
  and 2% on M2 and M3. At the estimate's resistance a 170 um pass-through wire looked too slow
  for the slew limit, so the placer's repair cut it.

Both made repeaters that had to stand in the strips, the channels and the east column, since no
cell can stand over a slice. The pass-through bus was pulled into the three channels and the east
column to reach them (31% of its M7 and 49% of its M6 lay over the slices).

.. list-table:: Repeaters of run 06 by region
   :header-rows: 1

   * - Source
     - West column
     - North strip
     - South strip
     - Channels
     - East column
   * - timing repair
     - 212
     - 1,309
     - 362
     - 1,383
     - 1,918
   * - design repair (slew, from the cures)
     - 110
     - 1,915
     - 346
     - 631
     - 1,641
   * - hold buffers
     - 29
     - 413
     - 372
     - 517
     - 632

By bus, the pass-through took about 1,600 of them (257 bits, north stage to south stage), the
summer and converter FIFO about 1,300, the slices' contributions and envelopes about 1,100, the
sample broadcast about 500 and ``scan_en`` about 600.

Fixes
-----

* The noise cures are turned off at the tile before global placement (``tools/layout_parts.tcl``),
  which the database keeps for every later stage. The slice reports no such nets and is
  unchanged.
* The tile estimates signal wires with the resistance and capacitance of M6 and M7
  (``flow/dpd_tile/wire_rc.tcl``, the flow's ``LAYER_PARASITICS_FILE``). Global route and sign-off
  use the routed layers and are not affected.

Run 09 then failed one item at the tile, where the cures had hidden a net:

::

    FAIL  electrical   11 of 13 items passed
            fail slew/func/SS: 6 pins over; worst u_slice_clock_gate_1/u_icg/SE 0.3668 ns (at most 0.32)

``scan_mode`` reaches the test enables of the four slice clock gates and the bypass of every reset
synchronizer. Both modes hold it by case analysis, so repair takes its nets for constants and never
buffers them. It now gets a tree of its own at placement, four loads to a buffer, like the scan
enable's (commit ``a84b094``). A partial sign-off on that layout passed ``electrical`` and
``slack`` (setup +90.1 ps, hold +10.9 ps). Every other check of run 09 passed at both levels.

Before and after
----------------

``make cell-sources`` on the routed tops. Taps and end caps are counted here, but not in the placed
cell counts that the sign-off reports (25,241 and 17,749). The resizing and scan-swap rows give
the area that those steps added to synthesized cells.

.. list-table:: The top's cells and area by source
   :header-rows: 1

   * - Source
     - Run 06 cells
     - Run 06 um2
     - Run 09 cells
     - Run 09 um2
   * - synthesized logic
     - 11,475
     - 1,848.2
     - 11,491
     - 1,853.8
   * - resizing of synthesized logic
     - (2,675 resized)
     - 5.4
     - (2,876 resized)
     - 13.8
   * - scan flop swap
     - (3,923 swapped)
     - 286.1
     - (3,923 swapped)
     - 286.1
   * - tie cells
     - 171
     - 7.5
     - 170
     - 7.4
   * - taps and end caps
     - 8,557
     - 249.5
     - 8,557
     - 249.5
   * - clock tree
     - 380
     - 53.5
     - 266
     - 49.7
   * - scan-enable tree and lockup latches
     - 364
     - 54.6
     - 364
     - 54.6
   * - port buffers
     - 867
     - 70.2
     - 1,050
     - 81.1
   * - design repair: slew
     - 4,643
     - 383.6
     - 123
     - 10.3
   * - design repair: wire length
     - 194
     - 29.1
     - 0
     - 0.0
   * - design repair: capacitance, fanout
     - 0
     - 0.0
     - 0
     - 0.0
   * - timing repair
     - 5,184
     - 443.9
     - 1,478
     - 117.1
   * - hold buffers
     - 1,963
     - 167.5
     - 2,807
     - 239.2
   * - placed cells (sign-off), cell area
     - 25,241
     - 3,349.6
     - 17,749
     - 2,713.1

.. list-table:: Run 09 against run 06, tile sign-off
   :header-rows: 1

   * - Figure
     - Run 06
     - Run 09
   * - setup slack, SS
     - +45.1 ps
     - +105.5 ps
   * - hold slack, worst corner
     - +13.9 ps
     - +14.0 ps
   * - hold buffers, share of cell area (targets script)
     - 5.00%
     - 8.81%
   * - static IR drop
     - 1.28%
     - 1.28%
   * - power, workload at TT
     - 158.2 mW
     - 156.7 mW
   * - flat timing, worst setup and hold
     - +13.9 ps, +4.1 ps (FF)
     - +13.9 ps, +12.1 ps (SS)

The top's area fell by 19% and its placed cells by 30%. Hold buffers rose by 844, mostly on the
port paths of the pass-through (``rx_in`` into the north stage, the south stage out to ``rx_out``)
and on the contributions from the slices into the summer, where the repeaters had given the delay
before. They stay under the 10% target.

What remains above synthesis is what the function and its ports need at 1.125 GHz: the scan
swap, taps, the trees, the port buffers, timing repair on the summer and FIFO paths and the hold
buffers that the specification's 30 ps port holds and the boundary call for. The specification's
size estimate is corrected with this breakdown (Fennec-DPD specification, RTL freeze).

Not checked here: the slice was not changed. Run 09's ``make signoff`` was stopped during its own
checks once the tile's sign-off had failed. The flat timing and targets figures above come from a
scratch build of the same commit's settings, whose tile had the same cell count, area and flow
slacks as run 09's.
