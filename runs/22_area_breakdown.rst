Run 22: where C0 spends its area, and trial syntheses for D0
=============================================================

Run 22 measured revision C0's routed slice and tile before any change for revision D0 (Fennec-DPD
specification, section Revision D0). The tables come from ``make area-breakdown`` on run 21's build
(release 1.5 at ``7bad00e``), which reads each level's synthesized netlist and reports, its routed
DEF, sign-off's own extraction at SS and the floorplan plan, and fails when its unit totals differ
from synthesis's report or a routed instance falls in no category. It took 63 s. The hold-buffer
classes are those of the targets script after its clock-gate domain fix (``026998b``), run on the
same routed databases (the DEFs hash equal). Areas are LEF sizes, which equal the Liberty areas
cell by cell.

We then synthesized each candidate measure and ran it through the floorplan script's outline
search with D0's settings, before any layout.

Synthesized area of the slice
-----------------------------

.. list-table:: ``dpd_slice_c0`` as synthesized (um2), with setup slack at SS after routing
   :header-rows: 1

   * - Unit
     - Adders, XOR
     - Flops
     - Select cells
     - Buffers
     - Other
     - Total
     - Scan twins add
     - Worst slack (ps)
   * - u_corrector
     - 439.7
     - 315.7
     - 365.6
     - 91.3
     - 226.6
     - 1,438.8
     - 78.4
     - 22.7
   * - u_precoder
     - 129.7
     - 99.5
     - 126.2
     - 26.8
     - 76.1
     - 458.3
     - 24.9
     - 27.7
   * - u_beamformer
     - 126.4
     - 124.3
     - 107.3
     - 28.1
     - 68.3
     - 454.4
     - 31.1
     - 31.0
   * - u_coupling
     - 112.0
     - 112.5
     - 116.9
     - 27.7
     - 69.4
     - 438.5
     - 28.0
     - 30.2
   * - u_basis
     - 60.4
     - 97.7
     - 86.9
     - 18.0
     - 36.4
     - 299.3
     - 24.4
     - 23.7
   * - u_store
     - 1.3
     - 245.5
     - 16.8
     - 10.6
     - 9.7
     - 283.9
     - 61.4
     - 82.4
   * - u_envelope
     - 43.2
     - 68.8
     - 39.0
     - 14.1
     - 25.7
     - 190.8
     - 17.2
     - 42.7
   * - slice top
     - 0.0
     - 55.2
     - 1.9
     - 17.9
     - 3.7
     - 78.6
     - 13.8
     - 30.3
   * - Total
     - 912.8
     - 1,119.2
     - 860.5
     - 234.3
     - 515.9
     - 3,642.6
     - 279.1
     - 22.7

Select cells are the AND-OR and OR-AND cells with two groups of two or more inputs (AO22, AO32,
AO332, OA222 and the like), and "other" includes the clock gates. The worst slack through a unit is
the worst at the outputs of its cells, with the SDC's 5% derates; the slice's worst, 22.7 ps in the
corrector, equals sign-off's. Only the corrector (11 endpoints), the basis unit and the precoder
(one each) have endpoints below 30 ps. At the top, 1,604.6 um2 are synthesized; the converter FIFO
holds 40% of it (1,772 of the top's 3,956 flops), and no top endpoint is within 100 ps of failing.

What the flow adds
------------------

.. list-table:: From synthesis to the routed database (cells, um2)
   :header-rows: 1

   * - Category
     - Slice
     - Tile top
   * - Scan swap (twins)
     - 3,829, +279.1
     - 3,944, +288.0
   * - Sizing (up less down)
     - 1,089, +19.7
     - 589, +14.6
   * - Port buffers
     - 293, +23.5
     - 1,050, +79.0
   * - Repair buffers, rebuilt logic, split ties
     - 1,440, +113.4
     - 1,567, +116.1
   * - Hold buffers
     - 578, +47.2
     - 1,138, +96.0
   * - Clock tree
     - 217, +42.4
     - 485, +99.6
   * - Lockup latches
     - 95, +20.8
     - 165, +36.2
   * - scan_en and scan_mode trees
     - 325, +46.3
     - 351, +50.1
   * - Spare cells
     - 322, +41.6
     - 284, +34.4
   * - Synthesized cells removed
     - 268, -23.6
     - 90, -5.8
   * - Routed (sign-off's cell_area_um2)
     - 4,253.0 (+610.4)
     - 2,412.7 (+808.1)

At the top, 113 of the swapped flops were also resized (counted with the swap). Taps and end caps
(54.0 and 249.5 um2), fill and decaps are not in sign-off's cell area. The hold
buffers by class are 185, 269, 114 and 10 in the slice (crossing, macro, scan, remainder) and 919,
115, 83 and 21 at the top, as in run 21.

What sets the die
-----------------

The floorplan script sizes each outline from the synthesized standard cells, their scan twins, the
taps and end caps that the outline's rows take, the spares and the macros, at the specification's
starting utilization. C0's slice counts 3,642.6 + 279.1 + 54.0 + 41.6 um2 of cells with 2,106.7 um2
of macros. None of the flow's later additions moves the outline, so the die area rests on the
synthesized area and on the floorplan's own choices (channel width, where in the band the
utilization lands). With D0's settings (spares counted, 9.936-um channels, both die goals), the
search finds no outline for C0's netlists: the smallest slice in the band is 60.48 x 185.76 um
(11,234.8 um2 at 58.91%), 80 um2 over the slice goal. The top region is no lever, because the
slice row and the strips set the tile's height, and the top's cells are 72% flops.

Measures and trial syntheses
----------------------------

Each trial is the project's synthesis of the slice, through the outline search with C0's top
(D0's settings, channels 9.936 um). The search counts the capture column's keep-out as the tile's
floorplan script builds it, with a halo between stacked macros and the register files of a pair
apart (775.1 um2 on D0's tile, 698.6 um2 in the plain stack of the released derivation). A first
D0 layout sized with the plain stack measured 53.15% at the top in the targets script, 0.48
points above the derivation's 52.67% and outside the band. The slack is synthesis's own estimate with ideal clocks, which
is far below the routed figure on every run.

.. list-table:: Trial syntheses of the slice
   :header-rows: 1

   * - Trial
     - Cells (um2)
     - Estimated slack (ps)
     - Slice outline (um)
     - Tile outline (um)
     - Utilization
   * - C0 as built
     - 3,642.6
     - -72.3
     - none (11,234.8 um2 at best)
     - none
     -
   * - more effort
     - 3,611.7
     - -70.8
     - none (11,183.4 um2 at best)
     - none
     -
   * - more effort, area goal
     - 3,597.5
     - -70.4
     - 60.048 x 185.76 (11,154.5 um2)
     - 315.36 x 196.83 (62,072.3 um2)
     - 58.93%, 52.51%
   * - more effort, four tries
     - 3,593.1
     - -77.6
     - 60.048 x 185.76
     - 315.36 x 196.83
     - 58.89%, 52.51%
   * - free register policy
     - 3,637.6
     - -83.7
     - none
     - none
     -
   * - + coupling sums in the product trees
     - 3,528.9
     - -91.9
     - 60.048 x 183.6
     - 313.632 x 195.75
     - 58.91%, 52.99%
   * - + coupling's third term from the sum register
     - 3,571.8
     - -76.3
     - 60.48 x 183.6
     - 314.496 x 196.29
     - 58.85%, 52.91%
   * - + beamformer pair in one tree
     - 3,545.1
     - -54.3
     - 59.616 x 185.76
     - 314.496 x 196.29
     - 58.75%, 52.58%
   * - + coupling's y from the delay line
     - 3,532.4
     - -87.6
     - 60.048 x 183.6
     - 313.632 x 195.75
     - 58.86%, 52.99%
   * - + basis b3 from the cube register (D0)
     - 3,504.7
     - -75.0
     - 59.184 x 185.76 (10,994.0 um2)
     - 313.2 x 196.02 (61,393.5 um2)
     - 58.77%, 52.64%
   * - D0's RTL, released setting
     - 3,571.2
     - -69.8
     - 59.616 x 185.76
     - 314.496 x 196.29
     - 58.96%, 52.58%

The RTL steps are cumulative and all with the area setting. Between steps the units that a step
did not change move by up to 20 um2, because the synthesis draws their cells anew, so the single
totals zig-zag; the changed units' own figures fall at every step (coupling 438.5 to 362.7,
beamformer 454.4 to 433.3, basis 299.3 to 285.6 um2 against C0 as built). Over four seeds each, D0's
RTL is 93 um2 below C0's at the area setting, and the seeded runs land between 3,505 and 3,525 um2.

* **Synthesis with more effort and an area goal** (-45.1 um2, 1.2%). Most of it is in the
  corrector (-24.8 um2) with its estimated slack unchanged, so it is a better mapping rather than
  area bought with timing. The area goal alone changed nothing; four tries gave 4 um2 more at 7 ps
  worse estimated slack and were not taken.
* **Coupling unit** (30.2 ps of slack): I and Q each in one product tree with the rounding half
  added in it, and only bits 32:14 held, in place of four 32-bit product registers (the same bits
  after rounding and saturation); the third term read from the sum register, since the corrector
  takes the terms in the cycle after the second is held; y read from the delay line's first tap,
  which holds it through all three terms. 154 fewer flops.
* **Beamformer** (31.0 ps): both chains of a pair in one product tree for each part, a 24-bit
  product register in place of two 23-bit ones. An exact reordering of the sum. 44 fewer flops.
* **Basis unit** (23.7 ps, but no logic on its paths changes): at TAPS 2 the newest tap's b3 is the
  cube register itself, which holds it through the corrector's read. 32 fewer flops.
* **Channels** narrowed from 10.8 to 9.936 um. C0's channels hold 94 to 231 um2 of cells each, of
  which the M6 bus repeaters are 30 to 50 um2; the rest is summer and pass-through logic that the
  placer pulled in. With the trial at more effort and area goal no tile qualifies at 10.8 um, and
  the tile comes to 62,072.3 um2 at 9.936 um and 61,308.8 um2 at 8.64 um.
* **Outline search** picks the smallest tile in both bands, so the slice lands near the band's top
  (58.77% with spares) rather than at 58%.

Not taken:

* Complex products with three real multiplications, tried in the coupling unit: the unit fell by
  16 um2 but needed 96 more flops for the shared product and the widened pre-sums, and the slice
  rose by 19 um2.
* The free register policy: five registers fewer, and sign-off's register matching would need
  exceptions for them.
* The corrector and envelope were left as they are. The corrector holds the slice's worst paths
  and 28 of its endpoints within 30 ps after routing with the router's extraction.

Expected outcome
----------------

D0's netlists (``make d0-sizes``) give a slice of 59.184 x 185.76 um (10,994.0 um2, 6.4% below C0
and 1.4% under the goal) and a tile of 313.2 x 196.02 um (61,393.5 um2, 6.3% below C0 and 1.4%
under the goal), with starting utilizations of 58.77% and 52.64% (spares included) and strips of
5.94 um (north) and 4.32 um (south). One grid step of slice width is about 80 um2 of slice and
about 680 um2 of tile, so these margins are one to two steps.

Not checked here: routed slack of the trials (only D0's final set is laid out), and the
equivalence of any trial netlist.
