Run 13: the two-tile trial
==========================

Run 13 laid out the two tiles that the chip carries, from the tile's hand-off views alone (the
ECO's tile), and routed the chip's side of every port. Its first development pass left the M6
straps beside the south tile off that tile's own strap positions (see "Strap phase"). The figures
below are those of the second development pass, ``make pair`` and then ``make pair-cases`` at
commit 1e8f58d from an empty ``build/pair/`` with 4 threads, and the release pass of run 13 at
``acca0d3`` (``13_release_1_2.rst``) gave the same figures in both placements. ``make pair`` took
32 s in all, of which the router took 3.3 to 3.6 s for each placement, and the checks and the
picture the rest. The router peaked at 738 MB. ``make pair-cases`` took 99 s.

What was laid out
-----------------

- Both tiles at x = 25.92 um, the south tile's origin at y = 25.92 um and the north tile's one
  snapped pitch above it, on a die of 374.976 x 497.426 um.
- ``scripts/pair_netlist.py`` writes the pair from the tile's LEF: a ``BUFx4_ASAP7_75t_R`` driving
  each of the 485 inputs of a tile and one receiving each of its 572 outputs, 2,114 stand-in cells
  in all, which is the cell and load that the tile's port timing assumes.
- Each tile has its own receive bus, so 786 wires turn in the channel (272 clock, reset, scan and
  AHB wires and both 257-bit buses). Their pair pins lie on M4 at the nearer end of the channel,
  on every other track. Every other pair pin lies straight across from its tile pin on the die
  edge, on the tile pin's layer.
- Each stand-in cell is put across from its tile pin, 2.5 or 3.4 um out from the tile, and then
  legalized.
- The supply grid has M1 and M2 rails and straps of the tile's widths and pitches: M5 and M7 at the
  tiles' x, and M6 beside each tile at that tile's y. No strap comes within 2 um of a tile, so the
  tile pins' wires leave on their own layer. M8 and M9 are left to the chip's mesh, and the tiles'
  supply pins stay open in the pair.
- Signals route on M2 to M7 outside the tiles, which are obstructions on every layer.

The snapped pitch
-----------------

The platform's M6 tracks lie at y = 16 + 64k nm and its M7 tracks at x = 16 + 64k nm. Every M6
pin of the tile has its centre at 16 nm modulo 64 in the tile's coordinates, and so has every M7
pin in x. ``scripts/pair_tracks.py plan`` reads this from the LEF and the platform's
``make_tracks.tcl``:

.. code-block:: text

    pair plan: M6 pins of the north tile (R0): origin y = 0 mod 64 nm
    pair plan: M6 pins of the south tile (R0): origin y = 0 mod 64 nm
    pair plan: M7 pins of both tiles: origin x = 0 mod 64 nm
    pair plan: 202.77 + 40 = 242.770 um snaps to a pitch of 242.816 um, channel 40.046 um

242.77 um is 3,793 M6 tracks and 18 nm, which leaves the north tile's M6 pins 18 nm off. The next
multiple of 64 nm above it is 242.816 um. With the south tile in MX, a pin at local y lands at
origin + 202.77 - y, so the south origin must lie at 14 nm modulo 64. It moves up to 25.934 um,
the north tile stays at 268.736 um, and the pitch is 242.802 um (channel 40.032 um).

``scripts/pair_tracks.py check`` lists every tile pin's offset from its layer's tracks as the DEF
gives them, on the floorplan and again on the routed layout, and fails on any offset. All 2,114
pins were on their tracks in both placements and at both stages. The check also shows where each
tile's own grid falls on the pair's tracks. The south tile, at multiples of 8.64 um, is in phase on
every layer in R0. The north tile is in phase in x on every layer and in y on M6 and M7, and 32 nm
off on M1 and M3 to M5, 86 nm on the M2 rows and 16 nm on M8 and M9. No pin or shape that the pair
reaches lies on those layers, and the chip's mesh meets the vertical M9 straps, whose x is in phase.

Strap phase
-----------

The tile's M6 straps lie at y = 2.673 um (VSS) and 3.057 um (VDD) in its own coordinates, repeating
every 5.4 um, and its M7 straps at x = 4.160 um (VSS) and 4.832 um (VDD). The first pass laid every
M6 strap of the pair at the north tile's y. The pitch of 242.816 um is 44 x 5.4 um and 5.216 um, so
beside the south tile the straps lay 184 nm below that tile's own. In R0/MX it was worse: the
mirrored tile has its VDD strap below its VSS strap, so the pair's VSS straps lay 2,178 nm and its
VDD straps 2,454 nm from the tile's.

``flow/pair/pair.tcl`` now lays M6 in two bands that meet at the middle of the channel. The band
beside the south tile takes that tile's y and, in MX, starts with VDD. The band above takes the
north tile's y. The south band ends a strap spacing short of the north band's first strap, which
leaves the closest straps at the seam 4.544 um apart in R0/R0 and 1.890 um apart in R0/MX. Both
bands belong to one grid, so the vias to M5 and to M7 (``-cut_pitch 0.078``) are made as before.

``scripts/pair_checks.py`` lists every M6 and M7 strap of the pair in ``straps.txt`` beside the run,
with its offset from the strap phase of each tile and its vias to the layers below and above. It
fails on any offset of a strap beside a tile (overlapping the tile's span across the strap), on a
strap in the channel that follows neither tile, on one outside the tiles that does not follow the
nearer tile, and on an M6 strap without a via to M5 or to M7. The tile's LEF gives only its M8 and
M9 supply pins, and M6 and M7 lie under its obstruction, so the strap positions are taken from the
tile's grid script ``flow/scripts/tile_pdn.tcl``. The LEF's M8 and M9 pins together with the
script's offsets give the tile's core corner (2.160 um in x and y), and the script's M6 and M7
straps are placed from there. These positions agree with the M6 and M7 straps in the tile's
hand-off GDS. Lines of ``straps.txt`` (R0/R0)::

    M6 VSS y 28.593 x 2.808-22.740 beside u_south: u_north +184.0 nm, u_south +0.0 nm, vias down 10 up 4
    M6 VSS y 244.593 x 2.808-372.660 in the channel: u_north +184.0 nm, u_south +0.0 nm, vias down 172 up 69
    M6 VSS y 249.809 x 2.808-372.660 in the channel: u_north +0.0 nm, u_south -184.0 nm, vias down 172 up 69
    M7 VDD x 343.952 y 230.762-266.664 beside u_north and u_south: u_north +0.0 nm, u_south +0.0 nm

.. list-table:: Straps off the strap phase of the tile beside them
   :header-rows: 1

   * - Straps
     - First pass, R0/R0
     - First pass, R0/MX
     - Second pass, R0/R0
     - Second pass, R0/MX
   * - M6 beside the north tile
     - 0 of 152
     - 0 of 152
     - 0 of 152
     - 0 of 152
   * - M6 beside the south tile
     - 152 of 152, -184 nm
     - 152 of 152, +2,178 nm (VSS) and -2,454 nm (VDD)
     - 0 of 152
     - 0 of 152
   * - M6 beside neither tile
     - 8 of 30, -184 nm
     - 8 of 30
     - 0 of 30
     - 0 of 32
   * - M7 beside each tile
     - 0 of 357
     - 0 of 357
     - 0 of 357
     - 0 of 357
   * - M7 beside neither tile
     - 0 of 25
     - 0 of 25
     - 0 of 25
     - 0 of 25
   * - M6 straps with vias to M5 and M7
     - 334 of 334
     - 334 of 334
     - 334 of 334
     - 336 of 336

The first pass's figures come from the same check run on the routed DEFs of that pass. The eight
straps beside neither tile were those below the south tile.

Results
-------

.. list-table:: Run 13, ``make pair``
   :header-rows: 1

   * - Figure
     - R0/R0
     - R0/MX
   * - Pitch, channel (um)
     - 242.816, 40.046
     - 242.802, 40.032
   * - Tile pins off their tracks
     - 0 of 2,114
     - 0 of 2,114
   * - Global-route overflow
     - 0
     - 0
   * - Global-route wire length (um)
     - 129,442
     - 141,928
   * - Detailed-route violations
     - 0 (112 at the first iteration)
     - 0 (50 at the first iteration)
   * - Open nets
     - 0 of 4,228
     - 0 of 4,228
   * - Tile pins joined by metal
     - 1,057 and 1,057
     - 1,057 and 1,057
   * - Stand-in cells on the VDD and VSS grid
     - 2,114 of 2,114
     - 2,114 of 2,114
   * - Farthest stand-in cell from its tile (um)
     - 3.510
     - 3.524
   * - M6 and M7 straps off the phase of the tile beside them
     - 0
     - 0

The channel's busiest cross-section, counted from the global route's guides:

.. list-table:: Channel tracks used at global route
   :header-rows: 1

   * - Layer
     - R0/R0
     - R0/MX
     - Tracks in the channel
   * - M2, horizontal
     - 158
     - 162
     - 1,039 (1,038)
   * - M4, horizontal
     - 187
     - 185
     - 834
   * - M6, horizontal
     - 101
     - 99
     - 625
   * - M3, M5, M7 across the middle line
     - 5, 3, 0
     - 6, 3, 0
     -

In R0/MX the south tile's south edge faces the channel, so 874 wires turn there. Over the whole
die global route used 2.87% of the resources (3.16% in R0/MX), and the router's tightest spot was
the west end of the channel at 48% of what it can fill (47% in R0/MX). The first pass had used
156, 188 and 102 tracks on M2, M4 and M6 in R0/R0, so the moved straps changed the channel's use by
two tracks at most. ``scripts/pair_checks.py`` takes the
overflow from the global route's final congestion table, the violations from the detailed route's
report, the supply from the power-grid check's list of unconnected instances, and the open nets
from its own trace of each net's wires, vias and pin shapes in the routed DEF. The power-grid check
lists the two tiles as unconnected, since their supply comes from the chip's mesh, and no other
instance. The only shapes that it finds unconnected are the tiles' own M8 and M9 pins, so every
strap of the pair reaches the grid's M7 pins.

``doc/pair_channel.png`` shows the routed channel of R0/R0 with 12 um of each tile, drawn from the
routed DEF by ``scripts/floorplan_picture.py``.

Channel width
-------------

Side runs of the same script in R0/R0 at other channel widths, at their own snapped pitches, with
the straps of the second pass:

.. list-table::
   :header-rows: 1

   * - Channel (um)
     - Global-route overflow
     - Detailed route
   * - 20.014
     - 0
     - 0 violations, no open net
   * - 12.014
     - 0
     - 0 violations, no open net
   * - 10.030
     - 733
     - not run
   * - 8.046 (the case below)
     - 4,259
     - not run

In the first pass, with every M6 strap at the north tile's y, the 10.030 and 8.046 um channels
overflowed by 644 and 4,270. So 40 um is not bound by the wires in this trial. It leaves the 20 um band of the port timing
beside each tile edge, which the stand-in cells did not need here.

Cases
-----

``make pair-cases`` routes each bad input in a folder of its own, and each must fail its check
with the line below:

.. list-table::
   :header-rows: 1

   * - Case
     - Failure line
   * - pitch 242.77 um, floorplan only
     - ``FAIL: 271 of 271 M6 pins of u_north lie off the M6 tracks, worst +18.0 nm (ch_data[0])``
   * - 8 um channel, global route only (7 s)
     - ``FAIL: global route overflow 4259``
   * - one net's wire removed after routing
     - ``FAIL: 1 open nets, such as south_rx_in_tile[0]``
   * - one driver moved into the tile's halo, off the rails
     - ``FAIL: 1 cells without VDD from the grid, such as south_drive_rx_in_0``
   * - one driver moved to the core's edge
     - ``FAIL: stand-in cell north_drive_ch_data_0 stands 23.382 um from its tile, over 20 um``
   * - M6 straps below the channel's middle and their vias moved onto the north tile's phase, as in
       the first pass
     - ``FAIL: 152 of 152 M6 straps beside u_south lie off its strap phase, worst -184.0 nm (VDD y
       228.593)``
   * - the vias between M5, M6 and M7 taken off the lowest VSS strap beside the south tile
     - ``FAIL: 2 M6 straps lack a via below or above, such as VSS y 28.593 x 353.100-372.660``
   * - a violation report with one short
     - ``FAIL: 1 detailed-route violations``

``make pair-track-case`` runs the track rule on a small committed tile of six pins and needs no
build folder: the plan gives 242.816 and 242.802 um, both snapped placements pass, and 242.77 um
fails with ``FAIL: 3 of 3 M6 pins of u_north lie off the M6 tracks, worst +18.0 nm``.

What failed on the way
----------------------

- A macro grid for the tiles, meant to keep the straps out of their halo, holds no shape of its own,
  and the grid builder stopped on it. The halo is now blocked on M5 to M7 while the grid is built
  and freed for signals after.
- The tap and end cells came after the supply nets were connected and had no supply. The
  connection now follows the taps.
- The platform's global-route settings read the flow's layer variables, which the trial does not
  set. The script sets the layers and the 25% adjustment itself.

What was not checked
--------------------

- No timing of the pair. The stand-in cells only give each port the driver and load that the
  tile's timing assumes.
- No DRC or LVS of the pair beyond the router's own check, and no GDS was merged.
- The chip's M8 and M9 mesh and its joins to the tiles and to the pair's M7 straps. The grid
  builder dropped 152 vias between M2 and M5 along the north edge of the north tile's halo, where
  no stand-in cell stands.
- The M1 and M2 rails. They follow the pair's single set of rows, which are in phase with the
  south tile's rows in R0/R0 but 86 nm off the north tile's, and 14 nm off the mirrored south
  tile's in R0/MX. They were left so, because the platform's M2 tracks repeat with the 0.27 um row
  and one set of tracks spans the die, so rows at the north tile's phase would leave the stand-in
  cells beside it off their M2 tracks. The rails meet no shape of a tile, and the strap check does
  not cover them.
- The spacing of the straps at the seam of the two M6 bands is left to the router's check, which
  found no violation.
- The pair pins' places are the trial's. A chip that brings the channel's wires in from other sides
  or across the tiles' ends has other turns.
- The MX tile's timing, supply analysis and sign-off.
