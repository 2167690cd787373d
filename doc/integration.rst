Fennec-DPD integration notes
============================

The radio carries two ``dpd_tile`` instances, one per polarization. A tile is a hard block of
323.136 x 202.77 um in ASAP7 with four hardened slices, its own clock trees, supply mesh and scan
chains, and it is built and signed off on its own. The chip reaches it only through its edge pins
and the supply shapes on M9.

We hand over the tiles and slices of releases 1.2.1, 1.3.1, 1.4.1 and 1.5.1 and of revision D0.
Each of the four releases replaces the levels that release 1.2, 1.3, 1.4 or 1.5 handed over, with
the pins, outline, clocks and constraints of the level it replaces and revision D0's two
corrections at the ports (section Releases 1.2.1 to 1.5.1). Revision D0 has outlines and pin
positions of its own (section Revision D0).

The sections from Outline on describe the 1.125 GHz tile of release 1.2, which is the tile of
release 1.0 with ECO 1 applied to its routed database (section Release 1.1). Their figures are
from run 12, the release run of 1.1 (the routed tile, its sign-off and the project's own checks),
unless a table says otherwise. Run 13, the release run of 1.2, reproduced them within sign-off's
record, and its figures are those of the views, the port comparison and the two-tile trial. Tables
marked run 10 give figures of the 1.0 layout that ECO 1 does not change. Where run 12 measured
them again on the ECO's tile (clock arrivals, insertion delays and IR drop), they agree within
0.3 ps and 0.01%. Release 1.2.1 keeps that tile's outline, pins, supply, clocks and constraints,
and its own figures are in section Releases 1.2.1 to 1.5.1.

Views
-----

``make handoff`` writes the views of each of releases 1.2.1 to 1.5.1 into
``build/handoff_R/dpd_tile/`` and ``build/handoff_R/dpd_slice/`` (R is 121, 131, 141 or 151), and
D0's into ``build/handoff_d0/``, from the routed results that ``make signoff`` leaves. It then reads
every view back and fails on a mismatch. This section describes the views of release 1.2, written
into ``build/handoff/`` from the ECO's tile and the 1.0 slice. Those of the handed-over releases
have the same files and are written by C0's rules (section Revision C0).

.. list-table:: Hand-off files of a level (LEVEL is ``dpd_tile`` or ``dpd_slice``)
   :header-rows: 1

   * - File
     - Contents
   * - ``LEVEL.gds``, ``LEVEL.lef``
     - the layout that sign-off judged, and its abstract
   * - ``LEVEL.v``, ``LEVEL_slow.spef`` (also ``_typ``, ``_fast``)
     - the final netlist and its parasitics, one extraction for every corner
   * - ``LEVEL_slow.lib`` (also ``_typ``, ``_fast``)
     - functional mode, library ``LEVEL_slow`` and so on
   * - ``LEVEL_shift_slow.lib`` (also ``_typ``, ``_fast``)
     - shift mode with the ``scan_en`` arcs, library ``LEVEL_shift_slow`` and so on
   * - ``LEVEL.func.sdc``, ``LEVEL.shift.sdc``
     - the sign-off constraints of each mode, with the sign-off helper resolved so that they read
       standalone
   * - ``LEVEL.scan_en.sdc``
     - read after ``LEVEL.shift.sdc``, frees ``scan_en`` (section Scan)
   * - ``readback.txt``
     - the record of the read-back

Every Liberty view is written from the routed level at one corner in a session of its own, from
its mode's constraints without ``set_driving_cell``. The cell keeps the level's name in both modes,
so the chip reads one set of views per mode. The slice's functional views are byte for byte those
that the tile was built and signed off with. The tile's functional views differ from the timing
model only at the four reset pins (section Resets). The shift views are timed with every clock pin
at 100 MHz and ``scan_mode`` at 1. At the tile the slice clock gates' test enable is held at 0 in
these sessions, so that the slice chains are timed through the gates' clock arc, as sign-off times
them. Every ``scan_in``, ``scan_out`` and reset pin and ``scan_en`` has its arcs in every shift
view, and every clock pin is a clock pin of the view. ``make handoff`` fails otherwise, and its
record of each view lies in ``build/handoff_work/LEVEL/liberty/``.

In the release 1.2 hand-off both levels read back without a mismatch. The LEF, the Liberty views
of both modes and the netlist carry the same 1,057 signal pins at the tile and 295 at the slice.
The read-back does not compare the GDS with the LEF pin by pin or run DRC or LVS on the views.
``make liberty-ports`` times each level's Liberty views at its ports against the routed level
(section Liberty views against sign-off).

Releases 1.2.1 to 1.5.1
-----------------------

Releases 1.2.1, 1.3.1, 1.4.1 and 1.5.1 replace the levels that releases 1.2 to 1.5 handed over
(Fennec-DPD specification, section Releases 1.2.1 to 1.5.1). Each is a new layout of the replaced
levels' function with D0's two corrections, built by their flow settings, outlines, pins, spare
plans and constraints. Run 27 signed off all eight levels.

.. list-table:: Handed-over releases
   :header-rows: 1

   * - Release
     - Tile, slice
     - Replaces
     - Views
   * - 1.2.1
     - ``dpd_tile_121``, ``dpd_slice_121``
     - release 1.2's tile (ECO 1) and slice (release 1.0's)
     - ``build/handoff_121/``
   * - 1.3.1
     - ``dpd_tile_131``, ``dpd_slice_131``
     - the 1.2 GHz grade of release 1.3
     - ``build/handoff_131/``
   * - 1.4.1
     - ``dpd_tile_141``, ``dpd_slice_141``
     - B1's tile and B0's slice (release 1.4)
     - ``build/handoff_141/``
   * - 1.5.1
     - ``dpd_tile_151``, ``dpd_slice_151``
     - C0's tile and slice (release 1.5)
     - ``build/handoff_151/``

For the chip, each release keeps from the levels it replaces:

- the outline, the origin and every pin of release 1.2's tile (1,059 pins), and every pin of
  release 1.0's slice (297 pins), with the same layers and shapes (``make fix-R-pin-compare``
  against the committed pin tables). The sections Outline, Pins, Supply and Two tiles hold for every
  release;
- the clocks, modes, constraints, port budgets and cycle counts, with latency 34: those of sections
  Clocks and Port timing in 1.2.1, 1.4.1 and 1.5.1, and the grade's in 1.3.1 (section 1.2 GHz
  grade);
- the register map and the function, except that a reset clears each slice's delay line and a
  LOAD reaches a slice whose disable waits for a boundary (Fennec-DPD interface). CLIP_CHAIN is in
  1.4.1 and 1.5.1 alone;
- 24 top scan chains and 16 in each slice, C0's clock gates in 1.5.1 (section Revision C0) and B0's
  spare plan in 1.4.1 and 1.5.1.

The GDS, netlists, SPEF and Liberty views are new, and so are the clock arrivals and the scan
order. The tile of 1.4.1 has a clock tree of its own, which clocks the slice clock pins 12 ps late,
as C0's does.

.. list-table:: Figures of releases 1.2.1 to 1.5.1 (sign-off and the project's checks, run 27)
   :header-rows: 1

   * - Figure
     - 1.2.1
     - 1.3.1
     - 1.4.1
     - 1.5.1
   * - Setup slack at SS, slice; tile (flat)
     - +20.9; +59.0 (+15.8) ps
     - +22.4; +43.3 (+18.6) ps
     - +26.6; +73.1 (+21.0) ps
     - +22.2; +111.7 (+16.4) ps
   * - Hold slack, slice; tile (flat), worst at FF
     - +13.2; +12.4 (+13.4) ps
     - +13.0; +12.0 (+12.7) ps
     - +13.3; +13.2 (+13.5) ps
     - +11.2; +4.4 (+8.2) ps
   * - clk_dsp mean arrival at the port registers, SS / TT / FF
     - 294.6 / 220.8 / 179.3 ps
     - 300.7 / 223.3 / 179.3 ps
     - 284.1 / 212.8 / 173.0 ps
     - 317.7 / 236.1 / 190.3 ps
   * - clk_dsp port registers, largest offset from that mean at SS
     - 16.6 ps
     - 15.9 ps
     - 20.8 ps
     - 22.2 ps
   * - Insertion delay; skew top to slices, at SS
     - 350.6; 64.9 ps
     - 364.4; 69.9 ps
     - 328.3; 49.2 ps
     - 375.7; 62.6 ps
   * - Static IR drop, slice + top (VDD)
     - 0.22 + 1.28 = 1.50%
     - 0.23 + 1.38 = 1.61%
     - 0.22 + 1.29 = 1.51%
     - 0.09 + 0.94 = 1.03%
   * - Workload power at TT, slice; tile
     - 26.21; 157.08 mW
     - 28.27; 169.06 mW
     - 26.37; 158.09 mW
     - 19.11; 102.24 mW

The power figures are sign-off's and estimates, as every SRAM figure is (section What rests on
typical-only SRAM views). ``make fix-R-power-corners`` gives the workload at SS, TT and FF, within
0.7% of sign-off at TT:

.. list-table:: Workload power at SS / TT / FF (mW, estimates, run 27)
   :header-rows: 1

   * - Release
     - Slice
     - Tile
   * - 1.2.1
     - 23.8 / 26.1 / 30.4
     - 145.4 / 156.9 / 177.8
   * - 1.3.1
     - 26.0 / 28.1 / 32.9
     - 157.6 / 168.9 / 191.6
   * - 1.4.1
     - 24.1 / 26.2 / 30.7
     - 146.9 / 157.9 / 179.2
   * - 1.5.1
     - 17.3 / 19.0 / 22.8
     - 93.2 / 102.0 / 119.9

.. list-table:: Scan chains of releases 1.2.1 to 1.5.1 (the project's scan check, run 27)
   :header-rows: 1

   * - Release
     - Top chains: longest (flops), lockup latches
     - Top chains that do not invert
     - Slice chains: longest, chains that invert
   * - 1.2.1
     - 168 (chain 16), 37 in 17 chains
     - 2, 3, 9, 16
     - 240, chain 15 alone
   * - 1.3.1
     - 167 (chain 15), 33 in 15 chains
     - 1, 3, 9, 17
     - 240, chain 15 alone
   * - 1.4.1
     - 169 (chain 13), 39 in 18 chains
     - 1, 3, 8, 16
     - 243, all but chain 15
   * - 1.5.1
     - 169 (chain 15), 169 in 23 chains
     - 1, 3, 10, 11
     - 243, all but chain 15

Each release's test patterns must follow its own row, since the chains were stitched again in every
layout. The slice chains of 1.5.1 hold 93 lockup latches in 10 chains, and those of the other
releases hold none.

``make fix-R-handoff`` writes each release's views as C0's are written (section Revision C0), with
sign-off's extraction in the views and the SPEF and the reference arrivals of the release's own
sign-off runs in the SDCs. Each release keeps the constraints, reset bound and reset margin of the
levels it replaces: the reset arcs of 1.3.1 are bounded by one grade period, 833.3 ps, and take a
margin of 15 ps, those of 1.4.1 take 20 ps and those of 1.2.1 and 1.5.1 take 5 ps.

The views of every release read back without a mismatch. ``make fix-R-liberty-ports`` compares every
pin with sign-off and the routed levels, as for C0, and every release passed its 16,176 pin checks
with no arc more than 5 ps optimistic (the closest, ``rx_in[118]`` hold of 1.4.1 at SS, 4.98 ps).
The largest pessimistic differences are at the reset pins (the reset margin): -14.1 ps in 1.2.1,
-28.5 ps in 1.3.1, -31.1 ps in 1.4.1 and -23.3 ps in 1.5.1. Some tile inputs have long nets from
the pin to their input buffer, 10.6 to 27.4 fF against 1 to 8 fF on the other pins, which the views
carry as pin capacitance, so their hold arcs carry margins that bring them within 5 ps:

- in 1.2.1, eight inputs by 1 to 4 ps (4 ps at ``scan_in[15]``, 3 ps at ``scan_in[11]`` and
  ``scan_in[12]``);
- in 1.3.1, 25 inputs by 1 to 8 ps (8 ps at ``rx_in[203]`` and ``scan_in[11]``, 5 ps at
  ``scan_in[12]``, 4 ps at ``rx_in[202]``);
- in 1.4.1, eight inputs by 1 to 7 ps (7 ps at ``scan_in[12]``, 4 ps at ``scan_in[11]``);
- in 1.5.1, ``ch_sync`` by 3 ps (21.8 fF at the pin), ``rx_in[187]`` by 2 ps, and ``rx_in[198]``,
  ``rx_in[86]``, ``rx_in[134]`` and ``ahb_haddr[7]`` by 1 ps each.

The slice's ``scan_en`` hold arc of 1.5.1 carries 3 ps as well, since the view session left it
7.0 ps optimistic at SS against the routed slice. The hand-off include lists every margin with the
figure that set it.

Two tiles of every release were laid out from its hand-off LEF as in section Two tiles (``make
fix-R-pair``). Each pair routed without global-route overflow or detailed-route violations at
242.816 um in R0/R0 and at 242.802 um with the south tile in MX, with every signal pin joined.

Release 1.2
-----------

For the chip, the views of release 1.2 differ from those of 1.1 only as follows:

- The GDS, LEF, netlist and SPEF of both levels and the slice's functional Liberty views are those
  of release 1.1.
- The tile's functional Liberty carries its own arcs at the four reset pins (section Reset pin
  timing). Every other arc is that of 1.1.
- Both levels gain shift-mode Liberty views with the ``scan_en`` arcs, and a ``scan_en`` SDC that is
  read after the shift SDC (section Scan enable).
- The two tiles stand at a pitch of 242.816 um, snapped to the routing tracks, in place of the
  242.77 um suggested before (section Two tiles).

Release 1.1
-----------

ECO 1 adds bit 7 of FLAGS (0x0024), CLIPPED, a sticky flag set by every output word that the
saturation to 12 bits changed (the Fennec-DPD interface notes, section Registers). For the chip,
the tile of 1.1 differs from that of 1.0 only as follows:

- The outline, the pins and their order, the supply straps, the clock tree and the place of every
  cell of 1.0 are the same. Six gates were removed and 34 cells added (run 12).
- The LEF is unchanged. The Liberty views, the netlist, the SPEF and the GDS are new, from the
  ECO's database.
- Top chain 5 holds five more flops, 168, and no longer inverts (section Scan).
- Firmware clears CLIPPED only once OUT_STAMP shows the word of a swap's boundary, because words
  formed up to 34 cycles after the boundary still carry the old sets.

1.2 GHz grade
-------------

The 1.2 GHz grade is a second build of the tile for a radio that runs 300 MS/s a chain. Its levels
are ``dpd_tile_1g2`` and ``dpd_slice_1g2``, built from the function of release 1.2 (the RTL of 1.0
with ECO 1) through the whole flow at 833.3 ps, with the outline, pins, ports and cycle counts of
release 1.2 (the Fennec-DPD specification, section 1.2 GHz grade). A chip takes one grade or the
other, and the cell and library names are the same in both. For the chip, the grade differs from
the 1.125 GHz tile only as follows.

.. list-table:: Clocks and functional port budgets of the grade
   :header-rows: 1

   * - Pin or ports
     - 1.125 GHz
     - 1.2 GHz grade
   * - ``clk_dsp`` (and the slice clocks inside)
     - 888.9 ps
     - 833.3 ps
   * - ``clk_dac``, four clk_dsp periods
     - 3555.6 ps
     - 3333.3 ps
   * - ``clk_obs``
     - 1777.8 ps
     - 1666.7 ps
   * - ``clk_fab``
     - 2666.7 ps
     - 2666.7 ps
   * - ``ch_data``, ``ch_sync`` input
     - 355 ps
     - 333 ps
   * - ``rx_in`` input, ``rx_out`` output
     - 445 ps
     - 418 ps
   * - ``dac_data``, ``dac_valid`` output
     - 1600 ps
     - 1500 ps
   * - ``obs_data``, ``obs_valid`` input
     - 800 ps
     - 750 ps
   * - ``ahb_*``, scan ports, shift mode
     - unchanged
     - unchanged

- Each neighbour keeps the share of its clock's period that it has at 1.125 GHz. The minimum
  delays (30 ps in, -30 ps out), the port drivers and loads and shift mode at 100 MHz are
  unchanged. The reset pins keep the minimum low time of 40 ns (48 clk_dsp cycles at the grade).
- clk_dac stays frequency-locked at exactly a quarter of clk_dsp. The grade's SDC gives clk_dac
  3333.2 ps and clk_obs 1666.6 ps, exactly four and two clk_dsp periods, so that the timer finds a
  common period (the Fennec-DPD constraints notes, section 1.2 GHz grade). A chip SDC that uses the
  rounded figures can see the scan chain's lockup latch from clk_dac into clk_obs as a zero-cycle
  path in functional mode.
- Run 14 signed off both levels, and run 15, the release run of 1.3, reproduced its figures: setup +19.0 ps in the slice and +86.0 ps at the top, hold +14.2 ps
  at both, flat timing of the whole tile +14.5 ps setup and +13.3 ps hold (FF). At SS the tree
  reaches the slice pins 136.5 to 146.7 ps after the ``clk_dsp`` pin and the registers 291.2 to
  330.5 ps after it, 69.3 ps of skew between top and slices.
- Power and IR drop are higher with the clock. The grade's sign-off counts 4.3 mW for each
  256x128 macro and 2.7 mW for each other macro, its workload power at TT is 169.2 mW a tile and
  28.3 mW a slice, and the static drop is 0.20% in the slice and 1.38% at the top (VDD), 1.58% of
  the 3%. ``make grade-power-corners`` gives the grade's workload at SS, TT and FF on run 14's
  layout: 156.9, 169.0 and 191.8 mW a tile, 25.8, 28.2 and 32.9 mW a slice, within 0.4% of sign-off
  at TT. Every figure is an estimate, since 93.4 mW of the tile is SRAM power. Two tiles draw about
  338 mW at TT, about 483 mA at 0.7 V.
- The views are written as for release 1.2, from the grade's routed levels, into
  ``build/handoff_1g2/dpd_tile/`` and ``build/handoff_1g2/dpd_slice/``, which are also reached as
  ``build/handoff/dpd_tile_1g2/`` and ``build/handoff/dpd_slice_1g2/``. The tile's reset arcs are
  bounded by one grade period, 833.3 ps, and take a margin of 15 ps instead of 5 ps, because
  sign-off's delay from a reset pin exceeded the routed session's by up to 13.8 ps at single
  endpoints of the grade (rst_dsp_n in shift mode). At SS the functional arc of rst_dsp_n is 271.2
  to 331.9 ps against clk_dsp over 0 to 320 ps of input transition.
- ``make grade-liberty-ports`` compares the grade's views pin by pin as for 1.2, with the grade's
  own written reasons: 16,176 pin checks passed on run 14's views. The Liberty is optimistic by up
  to 18.8 ps (``rx_in[10]`` hold at SS against sign-off) and 16.2 ps (``rx_in[149]`` hold against
  the routed level), against 17.3 ps at 1.2, so the chip should keep that much hold margin at the
  ``rx_in`` pins when it times them with the views. The largest pessimism is -27.7 ps at
  ``rst_obs_n`` (setup against the routed level, the reset margin).
- ``make pin-compare`` holds the grade's tile LEF to the tile LEF of release 1.2 pin by pin: every
  pin with the same name, direction, use, layer and shapes, and the same size and origin. The chip
  floorplan, the pin and supply positions of sections Pins and Supply and the two-tile trial of
  section Two tiles therefore hold for both grades. The trial was not routed again with the grade's
  LEF.

Revisions B0 and B1
-------------------

Revision B0 (``dpd_tile_b0`` with ``dpd_slice_b0``) is a respin of the 1.125 GHz tile with spare
cells at both levels, and revision B1 (``dpd_tile_b1``) is ECO 2 made on B0 in the metal layers
alone (the Fennec-DPD specification, sections Revision B0 and Revision B1). Release 1.4 handed
over B1's tile with B0's slice. ``make b1-handoff`` writes their views into ``build/handoff_b1/``
and reads them back, and ``make b1-liberty-ports`` compares every pin with sign-off and the routed
levels (16,176 pin checks, PASS, largest optimistic +17.2 ps at rx_in setup against the sign-off
report; run 17, and again in run 18). The other tables of these notes hold for release 1.2, and
B0's and B1's figures are those of runs 16 and 17. B1 keeps B0's hold buffers, 9.88% of the top's
cell area against the limit of 10% (8.15% at release 1.2). The rise comes from B0's clock tree,
which clocks the pass-through's output flops a median 11.2 ps before clk_dsp's mean arrival at FF
(3.0 ps at release 1.2), so more ``rx_out`` bits need hold delay for the neighbour's 30 ps (run 18). B1's reset arcs take a margin of 20 ps over the routed session (5 ps at
release 1.2), since sign-off's delay from ``rst_dsp_n`` exceeded the routed session's by up to
17.9 ps in shift mode. B1's workload power is 145.4 / 157.1 / 178.1 mW at SS / TT / FF, an
estimate.

For the chip, B0 and B1 keep:

- the outline, the origin and every pin of release 1.2's tile, with the same layers and shapes
  (``make b0-pin-compare``: 1,059 pins against release 1.2's hand-off LEF), and every pin of the
  release 1.0 slice (297 pins);
- the clocks, modes, constraints, port budgets and cycle counts of release 1.2, with 24 top scan
  chains and 16 in each slice;
- the function of release 1.2 in B0. B1 adds CLIP_CHAIN, FLAGS bits 15:8, bit 8+c for chain c,
  each cleared by a write of 1 to itself (Fennec-DPD interface, FLAGS). Firmware written for
  release 1.2 reads those bits as 0 in B0 and may see them set in B1; it writes back exactly the
  bits that it read.

Spares for a later metal-only change are listed in the spare report (Fennec-DPD spare cells), with
those that B1 left by region. After B1 the top keeps 12 clk_dsp flops (8 in the east column, 4 at
the summer, none beside the register bank), two clk_fab flops beside the AHB slave, two clk_obs
flops beside the observation capture, and 123 gates and buffers, 50 of them beside the register
bank. Each slice keeps its 23 clusters. A further change to the register bank that needs new flops
has to take them from the clusters at the summer or in the east column, 150 um and more away.

Revision C0
-----------

Revision C0 (``dpd_tile_c0`` with ``dpd_slice_c0``) is the next all-layer revision after B1. It
has B1's function and gates the clocks of its 18 memory clock pins and of the register groups that
load rarely (Fennec-DPD specification, section Revision C0: clock gating for power). Both levels
were signed off in run 20 and again in run 21, the release run of 1.5, which handed C0 over.

For the chip, C0 keeps:

- the outline, the origin and every pin of release 1.2's tile (1,059 pins, ``make
  c0-pin-compare``), and every pin of the release 1.0 slice (297 pins);
- B1's function, register map and cycle counts, with latency 34 and every port's behaviour
  unchanged (Fennec-DPD interface);
- the clocks, modes, port budgets, scan chains (24 at the top, 16 in each slice) and B0's spare
  plan.

In shift mode every gate is held open through its test enable (``scan_mode`` at the top,
``scan_en`` in the slices), and the hand-off SDCs define a clock at each gate's output, so that a
timer that passes no edge through a gate with its test enable held still times the registers
behind it. The port budgets still count from clk_dsp's mean register arrival. The top's clk_fab
tree now starts with a delay of 14 buffers, so its registers are clocked about as late as
clk_dsp's; the AHB budgets count from clk_fab's own mean and move with it.

.. list-table:: Workload power at TT (estimates)
   :header-rows: 1

   * - Level
     - B0 / B1
     - C0
   * - Slice
     - 26.18 mW
     - 19.15 mW
   * - Tile, slices included
     - 157.33 mW
     - 102.46 mW
   * - Tile cells alone
     - 12.63 mW
     - 10.08 mW

At SS, TT and FF the C0 tile draws 93.4, 102.1 and 120.1 mW in the workload, and a slice 17.3,
19.0 and 22.8 mW (``make c0-power-corners``, runs 20 and 21; B1: 145.4, 157.1 and 178.1 mW).

``make c0-handoff`` writes C0's views into ``build/handoff_c0/`` and reads them back. Their
parasitics come from an extraction with sign-off's rules and via resistances, the same SPEF that is
handed over, and each hand-off SDC carries the early and late arrival at sign-off's reference
register of every clock, from which the port budgets count. ``make c0-liberty-ports`` compares
every pin with sign-off and the routed levels (16,176 pin checks, PASS, largest optimistic +4.5 ps
at ``scan_out[79]`` hold in shift mode). The hold arcs of ``ch_*``, ``rx_in*`` and ``scan_in*``
carry 3 ps of margin and the tile's ``scan_en`` 5 ps, the slice's ``scan_en`` 9 ps, since the view
sessions, with no driver on the clock pin, left them up to 8.5 ps optimistic. The reset arcs are
pessimistic by up to 32.3 ps (``rst_obs_n`` in shift mode at SS), 15.2 ps of it the layout tool's
delay of one OA33x2 cell in the observation capture against the sign-off timer's. B1's reset gap of
17.9 ps came from the flow's own extraction, which C0's views no longer use.

The saving rests on the typical-only views of the kit's fake memories, whose clock pin draws the
same 1.345 pJ an edge whether or not the memory is enabled. The workload accesses a memory in a few
dozen of its 19,452 cycles, so its gated clock pins draw almost nothing. A compiled SRAM that gates
its own clock internally would save less, so the chip's power budget should take C0's memory figures
as an upper bound on the saving, not as a measurement.

Revision D0
-----------

Revision D0 (``dpd_tile_d0`` with ``dpd_slice_d0``) has C0's function, clock gates and constraints in
smaller outlines, derived from D0's own netlists, with two corrections at the ports (Fennec-DPD
specification, section Revision D0: area recovery). Run 26 signed both levels off, wrote and read
back their views, compared them with sign-off, ran the workload at three corners and laid out two D0
tiles as the radio places them.

For the chip, D0 keeps:

- C0's register map, ports, port budgets and cycle counts, with latency 34 (Fennec-DPD interface),
  and C0's function except in two cases: a reset clears each slice's delay line, and a LOAD reaches
  a slice whose disable waits for a boundary;
- the clocks, both modes and their constraints, the clock gates, and the scan chains (24 at the top,
  16 in each slice);
- every pin's side, layer, shape and order along its edge, against release 1.2's tile and release
  1.0's slice (``make d0-pin-compare``);
- the supply mesh and its rules. The supply pins are 28 VDD and 29 VSS straps on M9 (29 and 30 in
  C0), with 18 M8 straps of each net under them as pin shapes.

.. list-table:: Outlines (um)
   :header-rows: 1

   * - Item
     - D0
     - C0
   * - Tile die
     - 313.2 x 196.02 (61,393.5 um2)
     - 323.136 x 202.77 (65,522.3 um2)
   * - Slice die
     - 59.184 x 185.76 (10,994.0 um2)
     - 61.776 x 190.08 (11,742.4 um2)
   * - Slices, in R0 at y = 4.32
     - x = 6.912, 76.032, 145.152, 214.272
     - x = 6.912, 79.488, 152.064, 224.64
   * - Channels between the slices
     - 9.936
     - 10.8
   * - West column, east column
     - 6.912, 39.744
     - 6.912, 36.72
   * - South strip, north strip
     - 4.32, 5.94
     - 4.32, 8.37

The core stays 2.16 um inside every die edge. A chip floorplan made for C0's tile must be redrawn for
D0, since the outline and most pin positions change.

Pins
~~~~

The pin positions follow from D0's edges by the rule of the specification (section Revision D0: area
recovery): each signal pin stands at its release 1.2 position along its edge scaled by the ratio of
the edge lengths (0.9692 north and south, 0.9667 east and west), on the nearest free track, so the
pins keep their order along every edge. D0's hand-off LEF is the pin table, and the spans below are
read from it. Pins on the east and west edges
are on M6, those on the north and south edges on M7.

.. list-table:: Signal pins of D0's tile (hand-off LEF, run 26, as in run 24)
   :header-rows: 1

   * - Ports
     - Edge
     - Layer
     - Pins
     - Span along the edge (um)
     - Step (um)
   * - ``ch_data``, ``ch_sync``
     - west
     - M6
     - 49
     - y 6.096 to 186.064
     - 3.71 to 3.78
   * - ``obs_data``, ``obs_valid``, ``clk_obs``, ``rst_obs_n``
     - east
     - M6
     - 27
     - y 4.880 to 42.128
     - 1.41 to 1.54
   * - ``dac_data``, ``dac_valid``, ``clk_dac``, ``rst_dac_n``
     - east
     - M6
     - 195
     - y 43.280 to 193.552
     - 0.70 to 0.83
   * - ``rx_in``
     - north
     - M7
     - 257
     - x 2.704 to 310.480
     - 1.15 to 1.28
   * - ``ahb_*``, ``clk_fab``, ``rst_fab_n``
     - north
     - M7
     - 92
     - x 2.512 to 79.248
     - 0.70 to 1.02
   * - ``rx_out``
     - south
     - M7
     - 257
     - x 2.704 to 310.480
     - 1.09 to 1.28
   * - ``clk_dsp``, ``rst_dsp_n``, ``scan_en``, ``scan_mode``
     - south
     - M7
     - 4
     - x 156.560, 158.544, 160.464, 162.448
     - 1.92 to 1.98
   * - ``scan_in``, ``scan_out`` 0 to 23 (top chains)
     - south
     - M7
     - 48
     - x 5.264 to 307.856
     - 6.34 to 6.59
   * - ``scan_in``, ``scan_out`` 24+16s to 39+16s (slice s)
     - south
     - M7
     - 32 a slice
     - under slice s (x 7.632 to 65.616 for slice 0)
     - 1.73 to 1.98

Eight ``rx_out`` bits leave one M7 track (0.064 um) from the x where their ``rx_in`` bits enter, bit
2 to the west and bits 15, 91, 128, 133, 189, 206 and 211 to the east, because another pin of the
south edge holds that track. Every other bit leaves at the x where it enters.

Views and port timing
~~~~~~~~~~~~~~~~~~~~~

``make d0-handoff`` writes D0's views into ``build/handoff_d0/``, also reached as
``build/handoff/dpd_tile_d0/`` and ``build/handoff/dpd_slice_d0/``, and reads them back (PASS at both
levels, run 26). They are written as C0's are, with sign-off's extraction in the views and the SPEF,
and with the reference arrivals of D0's own sign-off runs in the SDCs. ``make d0-liberty-ports``
compares every pin with sign-off and the routed levels. Of 16,176 pin checks, 24 fail, all at SS on
the tile pins of the slices' chain 2 (``scan_out[26]``, ``scan_out[42]``, ``scan_out[58]`` and
``scan_out[74]``), where the hold arcs are up to 6.0 ps optimistic against the routed tile and
within 0.4 ps of sign-off. The tile is built and signed off with slice views from the router's
extraction, whose arc to the slice's ``scan_out[2]`` is 5.0 ps later than sign-off's extraction
gives. The chip should take 6 ps off the hold margin of those four scan outputs. Every other pin is
within 5 ps on the optimistic side; the largest pessimistic difference is -29.7 ps (``rst_obs_n``
setup in shift mode at SS, the reset arcs' margin).

Some tile inputs have long nets from the pin to their first cell, which the views carry as pin
capacitance: ``rx_in[11]``, ``rx_in[201]``, ``rx_in[203]``, ``rx_in[205]``, ``rx_in[254]``,
``rx_in[255]``, ``rx_in[256]`` and ``obs_valid``. The views make their hold paths faster than the
routed tile's, by up to 12.6 ps, and their setup paths slower. The hold arcs of ``rx_in[256]``,
``rx_in[255]``, ``rx_in[201]``, ``rx_in[200]`` and ``rx_in[94]`` carry margins of 9, 8, 3, 3 and 2 ps,
the tile's ``scan_en`` 3 ps and the slice's ``scan_en`` 7 ps, so that no other hold arc is more
than 5 ps optimistic. The setup arcs of the long-net inputs stay pessimistic by up to 19 ps, so the
chip gives up that much setup margin there when it times them with the views. C0's margins at
``ch_*`` and ``scan_in`` are not needed in D0.

Timing and power
~~~~~~~~~~~~~~~~

D0's sign-off (run 26) gives setup slack of +23.8 ps in the slice and +68.3 ps at the top at SS, hold
slack of +12.5 ps and +7.1 ps (the top's at FF), and a static IR drop of 0.11% in the slice and 1.23%
at the top, 1.34% of the 3%. Both levels meet D0's goals, which hold C0's power goals.

.. list-table:: Workload power at TT (sign-off, estimates)
   :header-rows: 1

   * - Level
     - C0
     - D0
   * - Slice
     - 19.15 mW
     - 18.65 mW
   * - Tile, slices included
     - 102.46 mW
     - 100.13 mW
   * - Tile cells alone
     - 10.08 mW
     - 9.79 mW

At SS, TT and FF the D0 tile draws 92.7, 100.2 and 117.6 mW in the workload, and a slice 17.2, 18.6
and 22.3 mW (``make d0-power-corners``, run 26; C0: 93.4, 102.1 and 120.1 mW). At TT the run is within
0.3% of sign-off for the slice and the tile. Two D0 tiles draw about 200 mW at TT.

Two tiles
~~~~~~~~~

Run 26 laid out two D0 tiles as in section Two tiles, from D0's hand-off LEF, with a channel of at
least 40 um. The pitch snaps to 236.032 um with both tiles in R0 (channel 40.012 um) and to
236.052 um with the south tile in MX (channel 40.032 um). Both placements routed without global-route
overflow or detailed-route violations, with all 1,057 signal pins of each tile joined and on their
tracks. The busiest cross-section of the channel used 188 of 834 M4 tracks and 109 of 625 M6 tracks
(R0/R0). The pitch is no multiple of the 5.4-um M6 strap pitch, so a chip grid takes each tile's own
M6 phase beside it, as for release 1.2. The pair was not timed, and its layout was not run through
DRC or LVS.

SRAM figures
~~~~~~~~~~~~

D0 has C0's memories and gates, so every SRAM figure of D0 is an estimate, as in C0 (section What
rests on typical-only SRAM views). That holds for the memories' timing at every corner, for the macro
power, 42.8 mW of the tile's 100.1 mW at TT in the workload (sign-off), and for the IR drop that
carries it.
C0's memory saving stays an upper bound for D0 as well.

Outline
-------

The outline has been fixed since the RTL freeze (the Fennec-DPD specification, section RTL
freeze). Coordinates are in um from the tile's south-west corner in orientation R0.

.. list-table:: Outline (run 10)
   :header-rows: 1

   * - Item
     - Size or place
   * - Die
     - 323.136 x 202.77 um (65,522 um2), 1.594:1
   * - Core
     - 318.816 x 198.45 um, 2.16 um inside every die edge
   * - Slices
     - four of 61.776 x 190.08 um in R0, at y = 4.32 and x = 6.912, 79.488, 152.064, 224.64
   * - Channels between the slices
     - 10.8 um
   * - West column, east column
     - 6.912 um (input and broadcast registers), 36.72 um (summer, FIFO, six capture macros)
   * - South strip, north strip
     - 4.32 um, 8.37 um

Pins
----

Every signal pin lies on the die edge, on M6 at the east and west edges and on M7 at the north
and south edges. Each shape is 0.032 um wide and reaches 0.070 um into the die.

.. list-table:: Signal pins (run 10)
   :header-rows: 1

   * - Ports
     - Edge
     - Layer
     - Pins
     - Span along the edge (um)
     - Step (um)
   * - ``ch_data``, ``ch_sync``
     - west
     - M6
     - 49
     - y 6.288 to 192.464
     - 3.84 to 3.90
   * - ``obs_data``, ``obs_valid``, ``clk_obs``, ``rst_obs_n``
     - east
     - M6
     - 27
     - y 5.072 to 43.600
     - 1.47 to 1.54
   * - ``dac_data``, ``dac_valid``, ``clk_dac``, ``rst_dac_n``
     - east
     - M6
     - 195
     - y 44.752 to 200.208
     - 0.77 to 0.83
   * - ``rx_in``
     - north
     - M7
     - 257
     - x 2.768 to 320.336
     - 1.22 to 1.28
   * - ``ahb_*``, ``clk_fab``, ``rst_fab_n``
     - north
     - M7
     - 92
     - x 2.576 to 81.744
     - 0.77 to 0.96
   * - ``rx_out``
     - south
     - M7
     - 257
     - x 2.768 to 320.336
     - 1.22 to 1.28
   * - ``clk_dsp``, ``rst_dsp_n``, ``scan_en``, ``scan_mode``
     - south
     - M7
     - 4
     - x 161.552, 163.600, 165.584, 167.568
     - about 2
   * - ``scan_in``, ``scan_out`` 0 to 23 (top chains)
     - south
     - M7
     - 48
     - x 5.456 to 317.648
     - 6.53 to 6.72
   * - ``scan_in``, ``scan_out`` 24+16s to 39+16s (slice s)
     - south
     - M7
     - 32 a slice
     - under slice s (x 7.888 to 67.728 for slice 0)
     - 1.86 to 1.98

Each ``rx_out`` bit leaves at the x where its ``rx_in`` bit enters, except ``rx_out[128]``, which
lies one M7 track (0.064 um) east of ``rx_in[128]`` because ``clk_dsp`` holds that track. The scan
pins alternate in and out along their span.

Supply
------

The tile's supply pins are the M9 straps of its mesh, 29 for VDD and 30 for VSS. The LEF view also
gives the M8 straps as pin shapes, 18 for VDD and 19 for VSS, under the M9 pins and inside the
obstruction. M8 and M9 carry the mesh alone, M7 joins it to the M6 straps, and the M6 straps cross
the whole tile and feed the slices' own M5 straps.

.. list-table:: Supply straps (run 10)
   :header-rows: 1

   * - Layer
     - Direction
     - Width (um)
     - Pitch of a net (um)
     - First VSS, first VDD centre (um)
     - Straps VDD, VSS
   * - M9 (pins)
     - vertical
     - 1.6
     - 10.8
     - x 6.16, x 8.96
     - 29, 30
   * - M8
     - horizontal
     - 1.6
     - 10.8
     - y 6.16, y 8.96
     - 18, 19
   * - M7
     - vertical
     - 0.544
     - 5.4
     - x 4.160, x 4.832
     - 59, 59
   * - M6
     - horizontal
     - 0.288
     - 5.4
     - y 2.673, y 3.057
     - 37, 37

The M9 pins run from y = 2.151 um to 200.619 um (VDD) and 201.36 um (VSS). The chip must connect
every one of them. The tile's drop analysis holds each M9 shape at the ideal supply along its
whole length, so the chip should meet the straps from above (V9 from straps on the Pad layer)
rather than only at their ends. A chip that feeds the straps at the north and south edges alone
adds the drop along nearly 200 um of M9, which the tile's figures do not contain.

Keep-outs
---------

- The chip must not route over the tile on M1 to M9. The tile's signals and straps fill M1 to M7
  (the east-west buses run on M6 over the slices and the pass-through bus on M7), and M8 and M9
  hold the mesh. The only chip shapes allowed over the tile are the supply connections to the M9
  pins.
- The chip reaches each signal pin on the pin's own layer from outside the die edge.
- The chip's driver and receiver of every port must stand within 20 um of the tile edge, because
  the port loads of the timing assume no more wire than that (see "Port timing").

Two tiles
---------

We place both tiles in R0, one above the other at the same x, at a pitch of 242.816 um in y.

- Both tiles take ``ch_*`` on the west edge and ``dac_*`` and ``obs_*`` on the east edge, so the
  chain inputs of both polarizations arrive on one side of the pair and both converter interfaces
  leave on the other.
- R0 is the orientation that was signed off. A mirrored tile has been routed in the trial below,
  but not signed off.
- At the same x the vertical straps of both tiles (M7 and M9) lie on one grid, so one vertical
  supply pattern serves both. The horizontal straps do not line up, as set out below.

The north tile's south edge (``clk_dsp``, ``rst_dsp_n``, ``scan_en``, ``scan_mode``, 176 scan
pins and ``rx_out``) then faces the south tile's north edge (``rx_in``, the AHB pins, ``clk_fab``
and ``rst_fab_n``). The tiles cannot abut, because the chip must reach the clock, reset, scan and
AHB pins between them.

The channel width follows from the wires that turn in it:

- If one receive bus runs through both tiles, each ``rx_out`` bit of the north tile meets its
  ``rx_in`` bit of the south tile at the same x and crosses the channel straight on M7. The bus
  then takes four clk_dsp cycles across the pair instead of two, and 272 wires turn in the
  channel (180 at the north tile, 92 at the south tile).
- If each tile carries its own bus, both buses turn as well, 786 wires in all.
- M4 and M6 alone give 20.8 + 15.6 = 36.5 horizontal tracks per um of channel.

A 40 um channel holds about 1,460 such tracks, so even 786 wires use about half of them, and it
leaves a 20 um band beside each edge for that tile's port buffers. We therefore keep at least 40 um
between the tiles.

The pitch must also put every pin of the north tile on the chip's tracks. The platform's M6
tracks lie at y = 0.016 + 0.064k um and its M7 tracks at x = 0.016 + 0.064k um, and every M6 and
M7 pin of the tile sits on the same phase in the tile's own coordinates. A tile origin must
therefore lie on a multiple of 64 nm in x and y. The pitch of 202.77 + 40 = 242.77 um would put the
north tile's 271 M6 pins 18 nm off their tracks, so it is snapped up to 242.816 um (3,794 M6
tracks), a channel of 40.046 um. The M7 pins need nothing more, since both tiles stand at the same
x. The south tile's origin must lie on the same 64 nm grid of the chip's tracks.

The pitch is no multiple of the tile's 5.4 um M6 strap pitch (242.816 um is 44 x 5.4 um and
5.216 um), so an M6 grid at the north tile's y lies 184 nm off the south tile's straps. A chip grid
must therefore take each tile's own M6 y beside it (see "Supply" for the positions) and change
phase in the channel, where either tile's y will do as long as the straps keep their spacing. With
the south tile in MX its VDD strap lies below its VSS strap, so the pattern beside it starts with
VDD.

Run 13 laid out the pair on this pitch with the worst case of 786 wires, a driver or receiver
standing in for the chip at every port of both tiles and a supply grid for those cells in the
channel and around the pair. The grid's M6 straps run in two bands that meet at the middle of the
channel, each at the y of the tile beside it, and every M6 and M7 strap of the pair lies on the
strap positions of the tile beside it. The pair routed without global-route overflow or
detailed-route violations, and every one of the 1,057 signal pins of each tile was joined. The
busiest cross-section of the channel used these tracks at global route:

.. list-table:: Channel tracks used at global route (run 13, R0/R0, channel 40.046 um)
   :header-rows: 1

   * - Layer
     - Direction
     - Used
     - Tracks in the channel
   * - M2
     - horizontal
     - 158
     - 1,039
   * - M4
     - horizontal
     - 187
     - 834
   * - M6
     - horizontal
     - 101
     - 625
   * - M3, M5, M7
     - vertical
     - 5, 3, 0 across its middle line
     -

The pair thus used under a quarter of the channel's horizontal tracks. In side runs of the same
script a 12 um channel also routed clean and a 10 um channel overflowed at global route, so the
40 um are set by the port buffers' band and the margin rather than by the wires.

With the south tile turned MX, its pins lie on the tracks only for an origin 14 nm above a multiple
of 64 nm, and the snapped pitch is 242.802 um (channel 40.032 um). That placement routed as cleanly
in run 13. The tile's timing, supply analysis and sign-off hold for R0 alone.

Clocks
------

.. list-table:: Clock pins
   :header-rows: 1

   * - Pin
     - Edge
     - Period (ps)
     - Relation to clk_dsp
   * - ``clk_dsp``
     - south
     - 888.9 (1.125 GHz)
     - the chip PLL's datapath clock
   * - ``clk_dac``
     - east
     - 3555.6
     - frequency-locked at exactly a quarter of clk_dsp, phase free
   * - ``clk_obs``
     - east
     - 1777.8
     - asynchronous
   * - ``clk_fab``
     - north
     - 2666.7
     - asynchronous

The slice clocks are gated branches of clk_dsp inside the tile, so the chip sees only the four
pins. No clock may run faster than its period above, and the minimum reset length was set from
these periods. clk_obs and clk_fab may run slower than these periods, and clk_obs may stop while no
capture runs. Each reset is then held for 45 clk_dsp, 22 clk_obs, 15 clk_fab and 11 clk_dac cycles
as well as 40 ns.

clk_dac must be frequency-locked to clk_dsp at exactly a quarter of its frequency, for example
divided by four from the same PLL. The converter FIFO absorbs a fixed phase but no lasting frequency
offset. It starts reading at four of its eight words, and any offset ends in whole-word slips
flagged by FIFO_UNDERFLOW or FIFO_OVERFLOW (the Fennec-DPD specification, section Converter FIFO,
and the design review, finding R6). At 281.25 million words a second, an offset of 1 ppm moves the
FIFO level by one word every 3.6 ms, so the first slip comes within about 14 ms. Because the phase
is free, the chip need not balance clk_dac against clk_dsp.

Insertion delay
~~~~~~~~~~~~~~~

The port budgets count from the mean clock arrival at the tile's port registers, not from the
pin (see "Port timing"). The chip's tree therefore takes each tile's clock pins as sinks with the
tile's own latency and balances the chip registers that exchange data with the tile against the
mean arrival below. The two tiles need no balance between them except where the chip joins their
chains or buses.

.. list-table:: Tile latencies (ps)
   :header-rows: 1

   * - Figure
     - SS
     - TT
     - FF
     - Source
   * - clk_dsp, mean arrival at the tile's port registers
     - 292.6
     - 216.8
     - 174.4
     - sign-off, run 10
   * - clk_dsp, largest offset of the 608 port registers from that mean
     - 20.2
     - 13.9
     - 12.7
     - sign-off, run 10
   * - clk_dsp insertion delay, pin to the latest slice register, in place
     - 340.8
     - 252.5
     - 204.5
     - clock plan, run 10
   * - the same with the slice's stand-alone tree added at its pin
     - 368.4
     -
     -
     - targets script, run 10 (SS only)
   * - clk_dac, mean arrival at its port registers
     - 157.8
     - 113.3
     - 88.9
     - sign-off, run 10
   * - clk_obs, mean arrival at its port registers
     - 162.0
     - 124.5
     - 103.8
     - sign-off, run 10
   * - clk_fab, mean arrival at its port registers
     - 59.2
     - 43.3
     - 34.8
     - sign-off, run 10

At SS the clk_dsp pin reaches the slice pins in 151.2 to 162.4 ps, the top registers in 299.3 to
334.1 ps (333.9 ps in 1.0) and the slice registers in 323.9 to 340.8 ps, measured on the flat tile
with its routed slices. The targets script adds the slice's stand-alone tree to its own pin arrivals and gives 345.4
to 368.4 ps for the slice registers. The specification's limit on the insertion delay is 595 ps.

The hand-off SDCs name, for each port budget, the register nearest the mean arrival with the three
corners loaded in one session. Their comments give means up to 2.1 ps from the table (clk_dsp 291.8,
215.6 and 173.0 ps).

Clock pin drive
~~~~~~~~~~~~~~~

The constraints set no clock transition. Every input, the clock pins included, is driven by a
``BUFx4_ASAP7_75t_R`` standing at the pin (the Fennec-DPD constraints notes, section Tile ports),
and each clock pin feeds one root buffer of the tile's tree. The transitions that this driver
gives on the routed pin nets are below. The chip must drive each clock pin at least as fast,
because a slower edge adds latency and skew that the tile's timing does not contain.

.. list-table:: Clock pin nets, BUFx4 driver (run 10 layout, functional constraints)
   :header-rows: 1

   * - Pin
     - Load at SS (fF)
     - Slew SS (ps)
     - Slew TT (ps)
     - Slew FF (ps)
   * - ``clk_dsp``
     - 5.6
     - 31.7
     - 21.5
     - 16.4
   * - ``clk_dac``
     - 11.1
     - 57.5
     - 40.7
     - 32.5
   * - ``clk_obs``
     - 3.0
     - 21.5
     - 14.5
     - 11.0
   * - ``clk_fab``
     - 2.9
     - 21.0
     - 14.2
     - 10.7

The slews are the worse of rise and fall at the root buffer's input. The ``clk_dac`` net carries 10.3
fF of wire from its pin at the north end of the east edge to the root buffer, hence its slower edge.
Inside the tile the worst clock slew at a register was 35.0 ps at TT, against a limit of 60 ps
(sign-off, run 12).

Port timing
-----------

Every budget counts from the mean arrival of the port's clock at the tile's port registers. For an
input, the maximum is the latest arrival at the tile pin and the minimum the earliest change after
the edge. For an output, the maximum is the chip's share from the tile pin to its capturing
register, setup included, and the minimum of -30 ps means the tile holds the output until 30 ps
after the edge. The chip's clock skew to the tile's registers comes out of the chip's share.

.. list-table:: Port budgets, functional mode (runs 10 and 12 were signed off against them)
   :header-rows: 1

   * - Ports
     - Clock
     - Input max / min (ps)
     - Output max / min (ps)
   * - ``ch_data``, ``ch_sync``
     - clk_dsp
     - 355 / 30
     -
   * - ``rx_in`` / ``rx_out``
     - clk_dsp
     - 445 / 30
     - 445 / -30
   * - ``dac_data``, ``dac_valid``
     - clk_dac
     -
     - 1600 / -30
   * - ``obs_data``, ``obs_valid``
     - clk_obs
     - 800 / 30
     -
   * - ``ahb_*``
     - clk_fab
     - 1450 / 30
     - 1450 / -30
   * - ``scan_in`` / ``scan_out``
     - clk_dsp
     - 300 / 30
     - 300 / -30

The budgets are the specification's, but for the scan ports, whose budgets are the project's (the
Fennec-DPD constraints notes, section Tile ports). The chip must therefore hold every input 30 ps
past the edge, and its capturing registers must meet hold with the 30 ps that the tile's outputs
hold at the neighbour. In shift mode the scan ports get 3000 ps each way with the same 30 ps holds,
and the other ports keep their functional budgets.

The timing assumes a ``BUFx4_ASAP7_75t_R`` driving every input and 4 fF on every output. The 4 fF
stands for the input of a BUFx4 (0.51 fF at SS) and 20 um of M5 (3.4 fF). A chip port driver
weaker than a BUFx4, or a receiver further than 20 um from the edge, is outside the tile's timing.

Resets
------

.. list-table:: Reset pins
   :header-rows: 1

   * - Pin
     - Edge
     - What it resets alone
   * - ``rst_dsp_n``
     - south
     - the clk_dsp domain, the slices, the register bank and the sequencer. It flushes the FIFO
       and abandons a capture. The pass-through has no reset and keeps passing data.
   * - ``rst_dac_n``
     - east
     - the FIFO read side, and through a synchronizer its write side
   * - ``rst_obs_n``
     - east
     - the observation capture's write side
   * - ``rst_fab_n``
     - north
     - the AHB-Lite slave

The full effects are in the Fennec-DPD specification, section Resets. Each pin is active low and
must be held low for at least 40 ns with all four clocks running, because every functional
register resets synchronously and each far side sees the reset through its own synchronizer. No
order is required. The resets may be asserted together or one at a time, and each is asserted
asynchronously and released through two-stage synchronizers inside the tile, so the chip needs no
timed release. A port accepts transfers from the first cycle after the release has reached the
logic behind it, and AHB accesses get ERROR until the clk_dsp domain is out of reset.

During scan shift the reset synchronizers are bypassed to their pins, so the chip must hold all
four resets high while it shifts.

The project's reset check ran the RTL in four states with every reset at its 40 ns minimum and
the clocks running, all four together and each alone, and found no unknown value at the control
outputs (run 12, on the RTL of 1.1, 2,498 checks at the tile and 787 at the slice).

Reset pin timing
~~~~~~~~~~~~~~~~

The constraints bound each reset pin by a maximum delay that ignores clock latency, 888.9 ps in
functional mode and 5000 ps in shift mode. The bound runs from the pin to every reset synchronizer
and bypass input in functional mode, and to every register of the pin's domain in shift mode, with
the endpoint's setup or recovery time included. The tile's Liberty views turn that bound into one
setup arc a pin, related to the clock pin of the pin's own domain:

.. list-table:: Reset pin arcs
   :header-rows: 1

   * - Pin
     - Related clock pin
     - Arc, functional mode (ps)
     - Arc, shift mode (ps)
   * - ``rst_dsp_n``
     - ``clk_dsp``
     - D + 5
     - D + 5 + 5000
   * - ``rst_dac_n``
     - ``clk_dac``
     - D + 5 + 2666.7
     - D + 5 + 5000
   * - ``rst_obs_n``
     - ``clk_obs``
     - D + 5 + 888.9
     - D + 5 + 5000
   * - ``rst_fab_n``
     - ``clk_fab``
     - D + 5 + 1777.8
     - D + 5 + 5000

D is the tile's worst delay from the pin at the pin's input transition, and each arc holds
D + M + T - B, with the margin M of 5 ps, the related clock's period T and the bound B. The chip's
setup check a + S <= T at the clock pin is then a + D + M <= B. In words, the reset's arrival at
the tile pin, counted from the chip's launching edge, plus the tile's own delay stays within the
bound. The arc counts from the clock edge at the tile's clock pin and credits none of the tile's
clock latency, so with propagated clocks the check is exact. Where the chip's tree brings the tile's
clock pin early to balance the tile's insertion delay, and where a timer with ideal clocks takes the
views' clock tree delay off the required time (248 ps for ``clk_dsp`` at SS in OpenSTA), the check
is pessimistic by that amount. The pins have no hold arc, since removal is not timed.

We relate each pin to its own domain's clock because the chip releases each reset from a register
of that domain. Its timer then sees a path within one clock and checks it without any constraint of
the chip's own, whereas a path to another domain's clock pin would be a crossing that the chip may
leave untimed.

Each arc is a table over the reset pin's input transition from 0 to 320 ps, which covers every pin's
maximum transition. Each value was timed at that transition on the routed tile, rise and fall
apart, and raised by up to 1.3 ps where a transition halfway between two table points gave more
than the straight line between them. The margin covers sign-off's extraction. Timed with the
sign-off drivers, sign-off's delay on the paths that its reports start at a reset pin exceeded the
routed session's by at most 3.4 ps (``rst_dsp_n``, shift mode, FF), and ``make handoff`` fails if
any path exceeds it by more than 5 ps. The views carry no other arc at these pins.

.. list-table:: D + M at 0 ps input transition, worse of rise and fall (ps, release 1.2 hand-off)
   :header-rows: 1

   * - Pin
     - Functional SS / TT / FF
     - Shift SS / TT / FF
   * - ``rst_dsp_n``
     - 302.8 / 215.6 / 172.2
     - 1342.2 / 937.4 / 713.1
   * - ``rst_dac_n``
     - 66.6 / 49.5 / 40.2
     - 1120.9 / 782.8 / 596.5
   * - ``rst_obs_n``
     - 159.0 / 122.0 / 99.1
     - 832.1 / 564.6 / 418.6
   * - ``rst_fab_n``
     - 46.9 / 32.9 / 25.5
     - 556.6 / 371.2 / 272.1

At 320 ps of input transition the figures grow by up to 65 ps in functional mode and 67 ps in
shift mode. Sign-off gives D with a ``BUFx4_ASAP7_75t_R`` driving the pin, which in the chip belongs
to a: 331.1, 228.9 and 180.3 ps for ``rst_dsp_n`` and 49.7, 32.9 and 23.8 ps for ``rst_fab_n`` in
functional mode, and 1344.9, 938.4 and 713.4 ps and 547.9, 365.2 and 266.4 ps in shift mode.
``rst_dac_n`` and ``rst_obs_n`` start no path of sign-off's reports, since another pin's path is
worse at each of their endpoints.

Scan
----

The tile has 88 chains, each with its own ``scan_in`` and ``scan_out`` pin. Chains 0 to 23 are the
top's, and chains 24+16s to 39+16s are slice s's. In shift mode the test controller drives all four
clock pins at 100 MHz from one source and holds ``scan_en`` and ``scan_mode`` at 1. ``scan_mode``
forces every clock gate open and bypasses the reset synchronizers. In functional use the chip ties
both low.

.. list-table:: Scan chains (run 12)
   :header-rows: 1

   * - Chains
     - Ports
     - Longest (flops)
     - Lockup latches
     - Chains that invert
   * - top, 24
     - 0 to 23
     - 168 (chain 5)
     - 35, inside 16 of the chains
     - all but 2, 3, 5, 9, 10 and 23
   * - each slice, 16
     - 24+16s to 39+16s
     - 240
     - none
     - slice chain 15 (ports 39, 55, 71, 87)

A load therefore takes 240 shift cycles, 2.4 us at 100 MHz. The flops have inverted outputs, so
an inverting chain returns the complement of what was shifted in, and the test patterns must
follow the table.

Each top chain starts and ends on rising-edge clk_dsp flops. Where it passes through another
domain, a lockup latch on the launching clock holds the bit for half a cycle. Slice chains start
and end on the slice's own flops, whose clock is clk_dsp through the forced gate. The tile has no
lockup latch at its scan pins. Where the chip joins a tile chain to a chain on another clock tree
(the other tile's or the test controller's), it must place a lockup latch at the junction, because
the two 30 ps port holds meet with no margin beyond the wire between them.

The project's scan check shifted a pattern through all 16 slice chains and all 24 top chains in
the stitched netlists of run 12, the top chains in the ECO's final netlist, and each gave it back
after exactly its traced length. The 64 slice chains were not shifted through the tile pins in one
netlist.

Scan enable
~~~~~~~~~~~

``scan_en`` is held constant in both sign-off modes, at 1 in shift mode and at 0 in functional mode,
so neither mode times it. It reaches about 19,000 scan flops. ``LEVEL.scan_en.sdc``, read after the
shift constraints, takes its case analysis off and gives it input delays, and a session of its own
at each corner writes the ``scan_en`` arcs that the shift views carry. At the tile that session
reads the slices as their shift views with these arcs.

The budget is one test clock cycle (10 ns) from the test controller's edge to the next capture edge
at every scan flop. The chip has half of it, 5000 ps, to bring ``scan_en`` to the tile pin, and
the tile takes the other half, less the 300 ps setup uncertainty. The controller holds ``scan_en``
for 30 ps past its edge at the pin. Both figures count from the clk_dsp reference register of the
shift constraints, as the other shift budgets do. The tile's top takes up to 500 ps of its half to
the slice pins, so the slice's budget is 5500 ps.

.. list-table:: ``scan_en`` arcs, worst over the table (ps, release 1.2 hand-off)
   :header-rows: 1

   * - Level, related clock
     - Setup SS / TT / FF
     - Hold SS / TT / FF
   * - tile, ``clk_dsp``
     - 413.8 / 307.2 / 223.4
     - 123.9 / 91.7 / 76.9
   * - tile, ``clk_dac``
     - 496.9 / 377.1 / 298.0
     - -58.4 / -44.3 / -34.1
   * - tile, ``clk_obs``
     - 464.0 / 350.1 / 273.4
     - -54.4 / -42.5 / -32.0
   * - tile, ``clk_fab``
     - 379.9 / 279.8 / 215.1
     - -142.3 / -106.6 / -83.7
   * - slice, ``clk``
     - 275.8 / 206.1 / 156.3
     - 39.0 / 42.4 / 42.2

The tile therefore uses well under 1 ns of its 5 ns. Timed at SS with these budgets, the 3,932
endpoints of ``scan_en`` at the tile, the four slice pins among them, have 3957 ps of setup slack
and 184 ps of hold slack at the worst.

IR drop
-------

The specification's static IR-drop limit of 3% a rail is shared between the tile's levels, 1%
inside a slice and 2% at the top (the Fennec-DPD specification, section Power grid and IR drop).
The whole 3% is the tile's, and none of it is left for the chip. Both analyses hold their supply
pins at the ideal supply, so any drop in the chip's grid up to the tile's M9 pins lies outside the
specification's budget and must be covered by the chip's own supply tolerance.

.. list-table:: Static IR drop (sign-off, run 12, at 0.7 V)
   :header-rows: 1

   * - Level
     - Limit
     - VDD
     - VSS
   * - dpd_slice
     - 1%
     - 0.20% (1.40 mV)
     - 0.18% (1.24 mV)
   * - dpd_tile top
     - 2%
     - 1.28% (8.93 mV)
     - 1.18% (8.28 mV)
   * - sum
     - 3%
     - 1.48%
     - 1.36%
   * - chip, up to the M9 pins
     - none of the 3%
     -
     -

The sum leaves about 1.5% unused in run 12, as in run 10. That margin rests on estimated SRAM power and is not
a share that the chip may take. Dynamic drop and electromigration were not analysed.

Power
-----

The sign-off computes power on the bench's ``workload`` run, sustained traffic through all four
slices with their own sets, in functional mode at TT, and counts each slice at its own workload
power. ``make power-corners`` gives the same workload at SS, TT and FF: the bench's workload run is
simulated on the routed netlists of a release's slice and tile, and each corner's cell Liberty and
the routed parasitics time both levels flat.

.. list-table:: Workload power (mW, run 12)
   :header-rows: 1

   * - Corner
     - Tile
     - Slice, mean of four
     - Cells, dynamic (tile)
     - Cells, leakage (tile)
     - SRAM (tile)
   * - SS
     - 144.9
     - 23.7
     - 55.9
     - 1.63
     - 87.4
   * - TT
     - 156.3 (sign-off 156.4)
     - 26.0 (sign-off 26.05)
     - 68.7
     - 0.23
     - 87.4
   * - FF
     - 177.1
     - 30.3
     - 89.6
     - 0.14
     - 87.4

Every figure is an estimate, because 87.4 mW of the tile (56% at TT) is SRAM power: the macros'
typical-only views at every corner, plus the specification's 4 mW for a 256x128 macro and 2.5 mW
for every other macro. At TT the run is within 0.6% of sign-off for the slice, the top and the
tile. Cell leakage at SS is 7.2 times that at TT. At 0.7 V a tile draws about 223 mA at TT, and
the two tiles 313 mW. The activity comes from a simulation without cell delays, so glitch power
is not included, and the simulator recorded 97.9% of the driven nets, the timer propagating the
rest through their cells.

Liberty views against sign-off
------------------------------

``make liberty-ports`` times each level's hand-off Liberty at its ports, pin by pin, against the
routed level and against sign-off's own timing report, at SS, TT and FF. Each session reads one
corner, updates the timing once and then reads the setup and hold slack of every port pin. Three
kinds of session run at each level:

.. list-table:: Port sessions
   :header-rows: 1

   * - Kind
     - Liberty side
     - Routed side
     - Sign-off report
   * - func
     - functional views, func SDC
     - func SDC, slices as their functional views
     - func mode
   * - shift
     - shift views, shift SDC
     - shift SDC and the tile's clock-gate setting, slices as their functional views
     - shift mode
   * - scan_en
     - shift views, shift SDC and the level's scan_en SDC
     - the same SDC files and the tile's clock-gate setting, slices as their shift views
     - none

The Liberty is timed in a top of the level's own ports with the hand-off SDC. Each budget counts
from a reference register that this top does not contain, so the SDC's mean arrival of that clock,
derated, is added to every input budget and taken from every output budget. The tile's views turn
the bound on a reset pin (``set_max_delay -ignore_clock_latency``) into a setup arc against the
pin's own clock, which the chip checks with that clock's period. In the Liberty's session each
reset pin is therefore bounded by that period, still without clock latency. The routed level is
timed with its netlist, the router's SPEF and the hand-off SDC with sign-off's reference registers
written in, and the tile holds its slices as Liberty cells, as sign-off times it. In the tile's
shift and scan_en sessions the routed side also holds the slice clock gates' test enable at 0, so
that the slice chains are timed through the gates' clock arc as sign-off times them. With it,
``scan_in[30]`` reads hold +30.9 ps and setup +6562.1 ps at SS, against sign-off's +31.0 and
+6562.0 ps (run 13).

Every pin is judged as follows:

- The Liberty and the routed level must both time it or both leave it untimed. Where sign-off's
  report has the pin, the routed level must time it, and every output that the routed level times
  must be in the report.
- Every ``scan_in``, ``scan_out`` and reset pin and ``scan_en`` must have arcs in the shift views,
  and every pin that the routed level times in functional mode must have arcs in the functional
  views.
- A difference is optimistic where the Liberty's slack is larger than the routed level's or
  sign-off's, and pessimistic where it is smaller. A difference over 5 ps needs a written reason in
  ``scripts/release_reasons.toml`` of the same sign whose bound covers it. The routed session must
  also agree with the report within such a reason.
- A reset pin of the tile, which the SDC bounds by a maximum delay that ignores clock latency,
  may differ only on the pessimistic side. An optimistic reset difference over
  0.01 ps fails whatever the reasons say, the tolerance being the rounding of two Liberty values
  printed to 0.01 ps.
- The report gives an input port's slack only where the port starts the worst path of an endpoint,
  so for inputs that figure bounds the slack from above, and only the optimistic side is judged
  against it.
- Sign-off holds ``scan_en`` constant in both modes, so the scan_en rows compare the Liberty
  against the routed level only. The other pins of those sessions are not judged there.

The record ``build/release/liberty_ports.rst`` gives a table by port group for each level and kind
of session and lists every failing pin, ``build/release/liberty_ports.txt`` gives the verdict, and
``build/release/liberty_ports/pins.tsv`` holds every pin's figures. The 36 sessions take about
4 minutes at two sessions of two threads. ``make cases`` fails the target on the tile's views as
the hand-off writes them before correction, on a ``scan_in`` hold arc made 20 ps optimistic and on
a shift view without the ``scan_en`` arcs, and ``make liberty-ports-case`` checks the comparison
alone on a small table in CI.

.. list-table:: Written reasons
   :header-rows: 1

   * - Reason
     - Sign
     - Bound (ps)
     - Against
     - Cause
   * - clock latency
     - optimistic at inputs, pessimistic at outputs
     - 12
     - routed level
     - the mean arrival that the Liberty's session adds, against the routed early and late arrivals
       of the reference register (162.5 and 196.9 ps about the slice's mean of 179.5 ps at SS)
   * - extraction
     - optimistic, pessimistic
     - 18, 24
     - routed session against the report
     - sign-off's own extraction at each corner, against the router's SPEF that the views are
       written from
   * - latency and extraction
     - optimistic, pessimistic at outputs
     - 18, 26
     - sign-off report
     - both of the above
   * - reset margin
     - pessimistic at the tile's reset pins
     - 36
     - routed level
     - the tile's worst delay from the pin with a 5 ps margin in each reset arc

In run 13 the release 1.2 views passed, 16,176 pin checks over both levels, three session kinds
and three corners (``make liberty-ports``, 221 s)::

    liberty ports: PASS: 16176 pin checks, largest optimistic +17.3 ps (dpd_tile shift SS ch_data[8]
    setup against the sign-off report, latency and extraction), largest pessimistic -35.1 ps
    (dpd_tile shift SS rst_obs_n setup against the routed level, reset margin)

.. list-table:: Largest differences of the Liberty views (ps, run 13)
   :header-rows: 1

   * - Level and pin
     - Kind, check, corner
     - Liberty
     - Routed
     - Sign-off report
     - Difference
   * - tile, ``ch_data[8]``
     - func and shift, setup, SS
     - 335.6
     - 329.1
     - 318.3
     - +17.3 against sign-off
   * - tile, ``ahb_hrdata[25]``
     - func, setup, SS
     - 894.3
     - 896.9
     - 919.9
     - -25.6 against sign-off
   * - tile, ``rx_in[150]``
     - scan_en free, hold, TT
     - 90.0
     - 79.4
     - --
     - +10.6 against the routed level
   * - tile, ``scan_en``
     - scan_en free, hold, TT
     - 170.5
     - 160.2
     - --
     - +10.4 against the routed level
   * - slice, ``rst_n``
     - func and shift, hold, SS
     - 31.8
     - 23.8
     - 22.6
     - +8.0 against the routed level, +9.2 against sign-off
   * - tile, ``rst_obs_n``
     - shift, setup, SS
     - 4118.9
     - 4154.0
     - --
     - -35.1 against the routed level
   * - tile, ``rst_dsp_n``
     - func, setup, SS
     - 535.5
     - 548.8
     - 557.8
     - -13.3 against the routed level

Every reset pin of the tile is pessimistic in both modes, by 4.8 to 35.1 ps against the routed
level. Of the 35.1 ps at ``rst_obs_n``, 5 ps is the views' margin and up to 1.3 ps the raising of
the table. We have not traced the rest, which stays on the safe side. The slice's ``rst_n`` is a
synchronous input with a port budget, and its arcs carry the clock-latency difference of every
slice input (up to +8.3 ps at SS), as in release 1.1. The slice's views are inputs of the tile's
build and stay as they were. The chip's hold check at the inputs of either level must keep that
clock-latency margin of up to 11 ps. ``ahb_htrans[0]`` is not connected in the tile, so no side
times it.

The tile's functional reset arcs of release 1.1 were optimistic by up to 174 ps against the SDC's
bound (run 12), and by up to 1.86 ns against their clocks' periods, and there were no shift views.
``make cases`` shows the comparison failing on those views, on a scan_in hold arc made 20 ps
optimistic and on a shift view without the ``scan_en`` arcs.

What rests on typical-only SRAM views
-------------------------------------

The SRAM macros (``fakeram_256x64``, ``fakeram_256x128`` and ``fakeregfile_128x64``) have a
typical Liberty view only, which serves every corner with a 10% cell derate instead of 5%.
Every figure that involves them is an estimate:

- all SRAM timing, at the tile and inside the slices, and with it the slice views that the tile
  is timed with;
- all macro power, which is the typical view's figure plus the specification's 4 mW for a 256x128
  macro and 2.5 mW for every other macro, about 87 mW of the tile's 156.4 mW;
- the IR drop, which carries that power.

Open items
----------

- The port paths have not been timed with the chip's clock tree. The views and the port
  comparison time the tile from its own pins.
- Dynamic IR drop and electromigration were not analysed. The kit gives no current-density rules,
  so there is nothing to check electromigration against.
- Crosstalk was not analysed. The router's noise repair is off at the tile, and every timing
  figure is without coupling.
- D0's tile views are up to 6.0 ps optimistic in hold at SS at the slices' chain 2 scan outputs
  (section Revision D0, Views and port timing).
- The two-tile trial was routed but not timed, and its layout was not run through DRC or LVS. A
  tile in MX was routed in the trial and has not been signed off.
- Every SRAM figure rests on typical-only views, and C0's power saving at the memories is an upper
  bound (section Revision C0).
- C0's starting utilization is below the specification's (56.24% in the slice, 50.25% at the top),
  since C0 keeps B0's outlines and pins while its gates replaced the enable multiplexers. Release
  1.5.1 has the same cause and starts at 56.40% and 50.23%.
- Release 1.4.1's tile starts at 53.09% utilization, against 52% within one point. It keeps B0's
  outline and spare plan, and ECO 2's logic, which B1 built from spares, is synthesized cells.
