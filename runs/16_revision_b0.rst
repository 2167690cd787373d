Run 16: revision B0 with spare cells
====================================

Run 16 built revision B0, ``dpd_slice_b0`` and ``dpd_tile_b0``, from ECO 1's patched sources at
1.125 GHz with the floorplans of release 1.2 and spare clusters at both levels (``make
b0-layout``), tried ECO 2's mapping on B0's placement, changed the spare plan where the trial and
B1's timing failed, and signed off both levels. Each B0 layout to GDS took about two and a half
minutes for both levels.

Spare plan
----------

The plans come from a global placement of B0's own netlist without spares (``make
b0-spare-plans``). The first plan had 21 standard clusters at the top (37.97 um2).

.. list-table::
   :header-rows: 1

   * - Plan
     - Top
     - Result
     - Change that followed
   * - 1
     - 21 standard clusters, 37.97 um2
     - The flow's grid check found spares on M1 rails with no via: the placement of a cluster
       took free sites from row segments at the same height on the far side of a slice. The
       floorplan check then gave 53.03% at the top, against 52% within one point, and the
       observation capture's cluster 25 um from its point: its centre of area lay over slice 3.
     - sites kept inside their own row segment; each cluster's point moved onto the nearest cell of
       its region; 19 clusters
   * - 2
     - 19 standard clusters, 34.35 um2, 52.99%
     - Both levels placed and signed off. ECO 2's trial: the change needs 96 spares (16 flops,
       17 NAND2, 19 NOR2, 23 INV, 13 AOI21, 5 OAI21, 3 AOI22), against 19 NAND2 and 19 NOR2 on the
       whole top, and a NAND2 found no spare within 60 um of the register bank.
     - six logic clusters beside the register bank (three NAND2 and NOR2, four INV); 17 clusters
   * - 3
     - 17 clusters, 34.06 um2
     - A NOR2 of the saturation's chain detection at (182, 13) had no spare within 80 um: the
       summer's four clusters stood at its clipping registers in the channel between slices 2
       and 3, none at the saturation in the south strip.
     - two of the summer's clusters at the logic that feeds the clipping registers
   * - 4
     - 17 clusters, 34.06 um2
     - Trial passed. B1's layout (run 17) missed setup by 115 ps: a flag's AOI21 came from a
       cluster 40 um west, since the six logic clusters held 12 AOI21 against 13 needed.
     - logic clusters with four AOI21 and two OAI21; one area cluster fewer
   * - 5
     - 16 clusters (six logic, ten standard), 34.35 um2, 52.99%
     - trial passed; B1 met timing (run 17); signed off
     - none

The slice's plan (23 standard clusters, 41.58 um2) did not change its clusters; its layout was
identical at every plan, but each new merge gave a new GDS, so the slice was signed off again.

Sign-off and checks
-------------------

``signoff run`` with ``--record`` on each new level alone, after plan 5:

.. list-table::
   :header-rows: 1

   * - Figure
     - dpd_slice (run 15)
     - dpd_slice_b0
     - dpd_tile, ECO 1 (run 15)
     - dpd_tile_b0
   * - Verdict
     - SIGNOFF PASS
     - SIGNOFF PASS, 28 checks
     - SIGNOFF PASS
     - SIGNOFF PASS, 29 checks
   * - Setup slack, SS
     - +22.1 ps
     - +19.1 ps
     - +82.4 ps
     - +78.8 ps
   * - Hold slack
     - +12.4 ps
     - +12.7 ps
     - +10.9 ps
     - +12.4 ps
   * - Flat timing, setup SS and hold FF
     - n/a
     - n/a
     - +13.9 and +7.3 ps
     - +13.7 and +13.0 ps
   * - Insertion delay
     - 204.8 ps
     - 214.7 ps
     - 368.4 ps
     - 342.2 ps
   * - Skew
     - 15.8 ps
     - 11.3 ps
     - 79.8 ps
     - 61.5 ps
   * - Hold buffers, share of cell area
     - 1.54%
     - 1.39%
     - 8.15%
     - 9.88%
   * - Starting utilization
     - 57.9%
     - 58.31%
     - 52.6%
     - 52.99%
   * - Placed cells, spares apart
     - 30,256
     - 30,264 (and 322 spares)
     - 17,562
     - 18,315 (and 284 spares)
   * - IR drop
     - 0.20%
     - 0.21%
     - 1.28%
     - 1.28%
   * - Power, TT workload
     - 26.05 mW
     - 26.18 mW
     - 156.4 mW
     - 157.3 mW

Placed cells are sign-off's count.

The project's checks on B0 (``make b0-checks``) passed: the targets on both levels, flat timing in
both modes at SS, TT and FF, the scan shift through every chain of both levels with the spare flops
in them, the four-state reset check, the clock plan, the cell sources and the spare check at the
floorplan and in the final database of both levels. ``make b0-pin-compare`` found every one of
release 1.2's 1,059 tile pins in B0's tile LEF, and the 297 pins of the release slice in B0's.

The top's hold buffers take 9.88% of its cell area against 8.15% in release 1.2, within the 10%
limit: crossing 8.06% (6.28% in release 1.2), macro 0.75%, scan 0.78%, remainder 0.30%. The rise
is in the crossing class, 747 of its buffers for shift mode alone. Its cause was not analysed in
this run. It is the closest margin of B0 and is left as it is.

Not checked in this run: the hand-off views of B0's slice, its port comparison and its power at
three corners, which the release pass of 1.4 makes.
