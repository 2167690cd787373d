Run 23: revision D0, area recovery in a compact outline
=======================================================

Run 23 built revision D0, ``dpd_slice_d0`` and ``dpd_tile_d0``: C0's function and gates in outlines
derived from D0's own netlists (Fennec-DPD specification, section Revision D0: area recovery). The
RTL is C0's copy with the patch of ``eco/d0/`` (``make d0-source``), synthesized with more effort
and an area goal, and sized by the floorplan script's outline search with 9.936-um channels and
B0's spare areas. The measures and their trial syntheses are in run 22. The slice was signed off
as first laid out and the tile on its fourth layout; both were recorded with ``--record`` on the two
levels alone. Run 25 then found D0's pin order broken, and both levels were laid out a last time
with the reference pin maps scaled to D0's edges, signed off again and recorded again. The figures
below are those of that last layout.

Bench, equivalence and checks on the RTL
----------------------------------------

C0's bench with its two gate checkers bound in passes all twelve runs on D0's RTL (``make
d0-bench``, 3.7 s of runs), with latency 34 and 2.000 samples a cycle in ``workload``, and lint is
clean. Sign-off's equivalence, mutants and coverage checks pass on both levels, and the four-state
reset and gate checks find no unknown control output, gate enable or gated clock after reset (21
gates in the slice, 121 in the tile, 18 memory clock pins).

Sign-off's mutants check passes on both levels: 26 of 30 caught in the slice's configuration (18 of
20 control) and 26 of 30 in the tile's (19 of 20 control). None of the survivors lies in logic that
D0 changed: in the slice, the precoder's output select stuck at 1, ``swap_travel`` stuck at 0 in
shadow word 3's enable (C0's known survivor), bit 6 of the basis unit's ``product_i`` inverted (below
its rounding point), a saturation constant in the package, the precoder's ``contribution_sync``
reset value and ``framed`` stuck at 1; in the tile, an envelope step's difference bit, the same
saturation constant, a clock-gate input inverted, ``swap_pending`` stuck at 0 and the FIFO's
``write_valid`` stuck at 1. The bench is locked, so they stand as listed here.

Layouts of the tile
-------------------

.. list-table::
   :header-rows: 1

   * - Layout
     - Outline (um)
     - Result
     - Cause and fix
   * - 1
     - 312.768 x 196.02
     - routed clean, but 53.15% at the top in the targets script (limit 52% +-1)
     - The search counted the capture column's keep-out as a plain stack (698.6 um2), while the
       floorplan places a halo between stacked macros and the register files of a pair apart
       (774.6 um2 measured). The search now counts the column as built (775.1 um2).
   * - 2
     - 313.2 x 196.02
     - 122 routing violations, all at the west register files' pins (x 284.98 to 285.11 um)
     - The column moved 0.054 um, to x = 285.012 um, 1.5 um nearer an M5 supply strap than in
       the released tile (x = 296.46 um, 0.54 um on the 2.16-um strap pitch), and the pins' wires
       were hemmed in.
   * - 3
     - 313.2 x 196.02
     - 636 violations
     - A trial that moved the column onto an M5 track in the pins' west half (x = 285.12 um) made
       it worse and was taken back.
   * - 4
     - 313.2 x 196.02
     - routed with no violation, signed off
     - The search places the column at 0.54 um on the strap pitch, as in the released tile
       (x = 283.5 um). The spare plan was placed again for the moved column.
   * - 5
     - 313.2 x 196.02
     - routed with no violation, signed off
     - The pin order comparison, first run in run 25, failed on 160 tile pins and 2 slice pins:
       spread over spans of their own, the buses of the south edges interleaved in another order.
       Each signal pin now stands at its reference position scaled by the edge ratio (release
       1.2's tile, release 1.0's slice), and both comparisons pass (1,059 and 297 pins).

The slice (59.184 x 185.76 um) routed clean on its first layout and again with the scaled pins. Global route of the final tile
ended with 143 congested gcells (M4 72, M6 31, M2 25, M7 15), all cleared by the detailed router.

Sign-off
--------

Both levels give SIGNOFF PASS, recorded in ``runs/signoff.csv``::

    SIGNOFF PASS dpd_slice_d0: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS dpd_tile_d0: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

The sign-offs took 9 min (slice) and 13 to 16 min (tile) at ``-j 8``. The project's checks (``make
d0-checks``) pass on both levels: targets, flat timing in both modes at SS, TT and FF, scan shift
through every chain, the four-state reset and gate checks, the clock plan, and the floorplan and
spare checks. On the last layout D0's pins keep their sides, order and layers against release 1.2's
tile and release 1.0's slice (``make d0-pin-compare``: ``pin order: PASS, 1059 pins`` and ``297
pins``).

.. list-table:: C0 (run 21) against D0 (run 23, last layout)
   :header-rows: 1

   * - Figure
     - C0 slice
     - D0 slice
     - C0 tile
     - D0 tile
   * - Die (um)
     - 61.776 x 190.08
     - 59.184 x 185.76
     - 323.136 x 202.77
     - 313.2 x 196.02
   * - Core (um)
     - 59.616 x 187.92
     - 57.024 x 183.6
     - 318.816 x 198.45
     - 308.88 x 191.70
   * - Die area (um2), goal
     - 11,742.4
     - 10,994.0 (-6.4%), at most 11,155
     - 65,522.3
     - 61,393.5 (-6.3%), at most 62,246
   * - Starting utilization (targets)
     - 56.24% (open)
     - 58.76%
     - 50.25% (open)
     - 52.66%
   * - Synthesized cells (um2)
     - 3,642.6
     - 3,504.7
     - 1,604.6
     - 1,604.6
   * - Scan twins
     - +279.1
     - +262.4
     - +288.0
     - +288.0
   * - Sizing, repair, port buffers
     - +133.0
     - +118.5
     - +203.8
     - +205.2
   * - Hold buffers
     - +47.2
     - +45.4
     - +96.0
     - +70.7
   * - Clock tree, lockup latches, scan trees
     - +109.5
     - +102.3
     - +185.9
     - +188.3
   * - Spares
     - +41.6
     - +41.6
     - +34.4
     - +34.4
   * - Cell area (sign-off), goal
     - 4,253.0
     - 4,074.9, at most 4,253.0
     - 2,412.7
     - 2,391.1, at most 2,412.7
   * - Workload power at TT (mW), goal
     - 19.15
     - 18.64, at most 20.94
     - 102.46
     - 100.02, at most 125.86
   * - Cell power (mW)
     - 12.39
     - 11.88
     - 10.08
     - 9.68
   * - Hold buffers: crossing, macro, scan, remainder
     - 185, 269, 114, 10
     - 133, 313, 104, 7
     - 919, 115, 83, 21
     - 587, 159, 77, 21
   * - Hold-buffer share (limit)
     - 1.11% (under 8%)
     - 1.11%
     - 3.98% (7.0%)
     - 2.96%
   * - Setup slack at SS (sign-off)
     - +22.7 ps
     - +18.1 ps
     - +108.9 ps
     - +98.4 ps
   * - Hold slack (sign-off, worst corner)
     - +12.9 ps
     - +13.6 ps
     - +7.3 ps
     - +2.7 ps (FF)
   * - Flat hold at FF, func / shift
     -
     -
     - +4.0 / +8.5 ps
     - +3.0 / +3.1 ps
   * - Skew (limit)
     - 26.6 ps (80)
     - 34.3 ps
     - 55.7 ps top to slices (100)
     - 61.3 ps
   * - Insertion delay (limit)
     - 240.5 ps (350)
     - 239.8 ps
     - 393.3 ps (595)
     - 377.4 ps
   * - Static IR drop (limit)
     - 0.10% (1%)
     - 0.09%
     - 0.94% (2%)
     - 1.23%
   * - SLVT share (limit 32%)
     - 19.3%
     - 26.9%
     - 3.7%
     - 4.8%

The flow's additions are read by ``make area-breakdown AREA_REVISION=d0`` as in run 22 (sizing,
repair and port buffers with rebuilt logic and split ties). The slice's SLVT share rose from 19.3%
to 26.9% of its cells under the area goal, within the specification's 32%. Power figures rest on
the typical-only SRAM views and are estimates; macro power is 6.76 mW a slice, as in C0. The
tile's macro figure holds its six macros and the four slices at the slice's sign-off power. The
slice's workload power fell by 0.51 mW, all of it in cells (154 fewer flops in the coupling unit, 44
in the beamformer and 32 in the basis unit). The tile's IR drop rose
with the smaller mesh over the same load and stays within the top's 2% share.

Slack by unit
~~~~~~~~~~~~~

With sign-off's extraction at SS, the slice's worst paths through each unit are: corrector 18.1 ps,
envelope 21.9, coupling 23.4, precoder 25.9, basis 27.6, beamformer 30.5 and store 85.4 ps. The
corrector, which D0 did not change, lost 4.6 ps against C0 to the placement of the denser outline.

Hold buffers
~~~~~~~~~~~~

* **Crossing** (587 at the top, 133 in the slice): clk_fab and clk_dsp in shift mode, where one test
  clock drives both trees, and the port registers against the budgets' mean arrival, as in C0.
* **Macro** (313 in the slice, 159 at the top): the memories' 50-ps input hold in their views plus
  10 ps of uncertainty, on the paths from the registers that launch into each gated memory.
* **Scan**: the chains' SI pins between neighbouring flops on different branches.
* **Remainder** (7 in the slice, 21 at the top): short paths inside one domain between branches
  behind different gates, as in C0.

Thinnest hold
~~~~~~~~~~~~~

C0's tile reached +4.0 ps of flat hold at FF in func mode on ``u_summer/word[157]`` to
``scan_out[9]``: the last flop of top chain 9 drives the port through one output buffer (69 ps of
path), and the port's 30-ps hold budget counts from the mean clk_dsp arrival (211.9 ps), 29 ps
after the flop's own clock (182.8 ps). D0 is thinner. Its flat hold at FF is +3.0 ps in func mode
on ``u_passthrough/south_stage[45]`` to ``rx_out[45]``, of the same cause: the south pass-through
flop is clocked 20.1 ps before the mean (179.4 against 199.5 ps). In shift mode it is +3.1 ps, on
``u_control/u_registers/capture_delay[14]`` to ``u_obs_capture/delay[14]``: the capture flop,
behind ``u_obs_capture/u_gate_delay``, is clocked 29.7 ps after the launch flop behind
``u_gate_capture_control`` (201.6 against 171.8 ps), and the path is a flop and an inverter (49 ps).
Sign-off's own worst hold on the tile is that path at +2.7 ps, in both modes at FF. No hold target is missed, and no buffer was added by hand.

Not run here: the hand-off views, the port comparison, workload power at SS and FF and the two-tile
trial of D0 (run 24), and the release pass of all twelve levels.
