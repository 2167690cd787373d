Run 13: release 1.2
===================

Run 13 is the release run of release 1.2, in a clean checkout with an empty build folder, in one
pass at commit ``acca0d3``. Every step ran at that commit, in this order:

.. list-table::
   :header-rows: 1

   * - Step
     - Start and end (UTC)
     - Result
   * - ``make signoff`` (without ``--record``)
     - 15:01 to 15:57
     - SIGNOFF PASS on the slice, the tile of 1.0 and the ECO; the project's checks pass
   * - ``make handoff``
     - 15:57 to 16:01
     - both levels read back, 12 new Liberty views
   * - ``make power-corners``
     - 16:01 to 16:30
     - PASS, the figures of run 12
   * - ``make liberty-ports``
     - 16:01 to 16:05
     - PASS, 16,176 pin checks
   * - ``make pair``
     - 16:05 to 16:06
     - both placements PASS
   * - ``make cases``
     - 16:30 to 16:39
     - every check failed on its bad inputs
   * - ``make picture``
     - 16:39 to 16:40
     - both pictures redrawn, equal to the committed ones
   * - ``make release``
     - 16:39 to 17:03
     - SIGNOFF PASS under the release bars on the slice and the ECO

``make power-corners`` ran beside ``make liberty-ports`` and ``make pair``, since all three only
read the build. ``make signoff`` ran without ``--record``, so sign-off compared each level's figures
with ``runs/signoff.csv`` as run 12 wrote it, and an unintended rebuild would have failed its
``record`` check rather than rewritten the record.

Verdicts
--------

``make signoff``::

    SIGNOFF PASS dpd_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS dpd_tile: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    SIGNOFF PASS dpd_tile_eco1: 31 passed; not applicable: antenna, rebuilt, faults

Each line has one check more than run 12's ``make signoff``, the ``record`` check, which passed
with 17, 18 and 18 items. All 47 figures of ``runs/signoff.csv`` equal those of run 12, 38 of them exactly and nine
within the file's rounding (areas, power and wire length), so the flow rebuilt all three levels as
they were signed off. The project's own checks::

    targets dpd_slice: PASS, 0 failing, stage 6_final
    targets dpd_tile: PASS, 0 failing, stage 6_final              (1.0, then the ECO)
    flat timing: PASS (6 of 6 sessions clean)                     (1.0, then the ECO)
    scan shift PASS                                               (1.0, then the ECO)
    reset dpd_slice: PASS, 787 checks
    reset dpd_tile: PASS, 2498 checks                             (1.0 RTL, then the ECO's)
    clock plan: done (3 corners)                                  (1.0, then the ECO)

``make release``, last, after ``make handoff``, ``make cases`` and ``make picture``::

    SIGNOFF PASS dpd_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS dpd_tile_eco1: 31 passed; not applicable: antenna, rebuilt, faults

The ECO's ``levels`` check passed: the slice GDS inside the ECO's tile is still the one that the
slice's own run judged. In run 12 the hand-off, cases and picture targets had merged the GDS again
through the stock flow's merge target, which depends on a target that is always out of date, and
that check failed until a second pass. The layout include now passes ``-o check-klayout`` to the
flow, so a merged GDS stays until its real inputs change. We hashed both levels' GDS, the ECO's
GDS, the slice's views and every layout stamp of both levels (21 files) after ``make signoff``,
after ``make handoff`` and after ``make picture``, and the three lists are equal. The views and
pictures were made from the GDS that sign-off judged, and the tile's stamps did not move. A trial
pass on a checkout of ``fb63aca`` with the later scripts pulled in gave the same result before this
run.

The figures of the layouts are those of run 12: setup +22.1, +90.1 and +82.4 ps at SS, hold +12.4,
+10.9 and +10.9 ps, static IR drop 0.20% and 1.28%, workload power 26.05, 156.41 and 156.43 mW at
TT for the slice, the tile of 1.0 and the ECO.

Hand-off views
--------------

``make handoff`` wrote and read back the views of both levels (``handoff dpd_slice read-back:
PASS``, ``handoff dpd_tile read-back: PASS``). The new views are the tile's functional Liberty with
its own reset arcs, and the shift views of both levels with the ``scan_en`` arcs. Every listed pin
has its arcs in every shift view: 181 at the tile (88 ``scan_in``, 88 ``scan_out``, four resets
and ``scan_en``) and 34 at the slice. The slice's functional views and LEF are byte for byte those
that the tile was built with, and the tile's LEF is that of release 1.1. The read-back's record of
this run gave the tile's supply shapes twice (VDD 36 on M8 and 58 on M9), because the two modes'
sessions both read the LEF. Commit ``1bdd87c`` takes the LEF from one session, and the read-back of
this run's views with it gives 18 and 29, as in run 12.

.. list-table:: Reset arcs of the tile at 0 ps input transition, rise (ps)
   :header-rows: 1

   * - Pin, related clock
     - D + 5, func SS / TT / FF
     - D + 5, shift SS / TT / FF
     - Sign-off's D, func SS (shift SS), with its driver
   * - ``rst_dsp_n``, ``clk_dsp``
     - 302.8 / 215.6 / 172.2
     - 1342.2 / 937.4 / 713.1
     - 331.1 (1344.9)
   * - ``rst_dac_n``, ``clk_dac``
     - 66.6 / 49.5 / 40.2
     - 1120.9 / 782.8 / 596.5
     - no path reported
   * - ``rst_obs_n``, ``clk_obs``
     - 159.0 / 122.0 / 99.1
     - 832.1 / 564.6 / 418.6
     - no path reported
   * - ``rst_fab_n``, ``clk_fab``
     - 46.9 / 32.9 / 25.5
     - 556.6 / 371.2 / 272.1
     - 49.7 (547.9)

Each arc adds the related clock's period less the SDC's bound (integration notes, section Reset pin
timing). Sign-off's delay includes the ``BUFx4_ASAP7_75t_R`` that drives the pin in its SDC, which
the arcs leave to the chip. Sign-off's extraction gave at most 3.4 ps more than the routed session
on the paths that its report starts at a reset pin, inside the views' 5 ps margin.

.. list-table:: ``scan_en`` arcs, worst over each table (ps)
   :header-rows: 1

   * - Level, clock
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

The tile takes well under 1 ns of the 5 ns that the settling budget gives it (integration notes,
section Scan enable).

Port comparison
---------------

``make liberty-ports`` (221 s)::

    liberty ports: PASS: 16176 pin checks, largest optimistic +17.3 ps (dpd_tile shift SS ch_data[8]
    setup against the sign-off report, latency and extraction), largest pessimistic -35.1 ps
    (dpd_tile shift SS rst_obs_n setup against the routed level, reset margin)

Every reset pin of the tile is pessimistic, by 4.8 to 35.1 ps against the routed level. The largest
differences outside the reset pins are +17.3 ps (``ch_data[8]`` setup at SS against sign-off) and
-25.6 ps (``ahb_hrdata[25]`` setup at SS against sign-off), both of sign-off's own extraction and
the wrapper's clock latency. The slice's ``rst_n``, a synchronous input with a port budget, is
optimistic by up to 8.3 ps against the routed slice and 9.2 ps against sign-off, as every slice
input is, and stays within the clock-latency reasons. A first version of the comparison held the
slice's ``rst_n`` to the reset rule and failed it there. The rule now holds the tile's asynchronous
reset pins alone, whose arcs are the views' own, while the slice's views must stay byte-identical
as inputs of the tile's build.

``make cases`` saw the comparison fail on the tile's views as the hand-off writes them before the
reset correction (release 1.1's), on a slice shift view with ``scan_in[0]``'s hold arc 20 ps
optimistic, and on a tile shift view without the ``scan_en`` arcs::

    liberty ports: FAIL: missing input dpd_tile SS shift Liberty: build/release/cases/views/views_11/dpd_tile/dpd_tile_shift_slow.lib
    liberty ports: FAIL: dpd_tile func SS rst_dsp_n setup: optimistic reset difference +294.2 ps against the routed level
    liberty ports: FAIL: dpd_slice shift SS scan_in[0] hold: optimistic difference +28.1 ps of the Liberty against the routed level, no reason covers it
    liberty ports: FAIL: dpd_tile shift SS scan_en setup: no timing arc in the shift view

The release 1.1 views fail twice, once for the missing shift views and once, timed in functional
mode alone, at the functional reset arc, which the comparison reads against the pin's own clock
period (it read +174.4 ps against the SDC bound in run 12). The hand-off's own cases failed a shift view without
the arcs of ``scan_out[3]`` and a sign-off report whose reset delay exceeds the routed session's by
19.5 ps, over the views' 5 ps margin, and the two-tile trial's cases failed on the unsnapped pitch,
an 8 um channel (overflow 4,259), an open net, a stand-in cell off the rails, one 23.4 um from its
tile, the M6 straps beside the south tile on the north tile's phase (184 nm off), a strap without
vias and a reported short. The earlier cases of the layout checks, the read-back and the power and
port scripts failed as in run 12.

Power
-----

``make power-corners`` (1,715 s, most of it the gate-level workload run)::

    power corners: PASS: slice 23.7 / 26.0 / 30.3 mW, tile 144.9 / 156.3 / 177.1 mW at SS / TT / FF, estimates

These are the figures of run 12. SRAM power, 87.4 mW of the tile at every corner, rests on
typical-only views.

ECO flat hold
-------------

The flat hold of the ECO is +7.3 ps, on ``rx_out[109]`` at FF in both modes, against +10.2 ps in
1.0, where the worst was ``scan_in[77]`` into slice 3. We timed the port's hold path in the flat
session of each database (func, FF, the tile with its four routed slices, as ``make flat-timing``
does) and compared the two reports:

.. list-table:: ``rx_out[109]`` hold at FF, flat (ps)
   :header-rows: 1

   * - Item
     - 1.0
     - ECO 1
   * - Launch clock at ``u_passthrough/south_stage[109]``
     - 156.33
     - 156.36
   * - Data arrival at the port
     - 228.86
     - 228.88
   * - Reference register of the clk_dsp budgets
     - ``u_summer/word[181]``
     - ``u_summer/con_reg[1][51]``
   * - Its late clock arrival
     - 184.78
     - 184.45
   * - Common clock path credit
     - 17.96 (shared to ``clkbuf_5_4__f_clk_dsp``)
     - 2.84 (shared to ``clkbuf_0_clk_dsp``)
   * - Required time
     - 206.83
     - 221.61
   * - Slack
     - +22.0
     - +7.3

The path moved by 0.02 ps, so the rerouting of neighbouring wires does not account for the change.
The cause is the reference register. The port budgets count from the register whose clock arrival
lies nearest the clock's mean arrival, and the ECO's five new sinks moved clk_dsp's mean at FF from
173.022 to 173.043 ps, so another register became the nearest. The new reference hangs from another
branch of the tree, and the path lost 15.1 ps of common-path credit while the reference's own
arrival changed by 0.3 ps. The same port read +22.0 ps in 1.0, where it was not the worst.

Two tiles
---------

``make pair`` laid out the two tiles from the tile's hand-off LEF in 36 s, both placements clean:
every tile pin on its layer's tracks, every stand-in cell on the supply grid, no global-route
overflow, no detailed-route violation and no open net. Its figures, the snapped pitches and the
channel's used tracks are in ``13_pair.rst``, whose figures this run reproduced.

Not run
-------

Port timing with the chip's clock tree, dynamic IR drop and electromigration were not analysed, and
the pair was not timed or run through DRC or LVS.
