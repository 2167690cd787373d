Run 11: ECO 1, the output clipping flag
=======================================

Run 11 applied ECO 1 of release 1.1 (FLAGS bit 7, CLIPPED) to the routed tile of release 1.0, the
run 10 database, and judged the result with the sign-off command's ``frozen``, ``structure``,
``parasitics``, ``electrical``, ``slack`` and ``clocks`` checks on ``signoff/dpd_tile_eco1.toml``.
The first attempt, below, also passed ``equiv`` and ``rtl``. The whole sign-off of the ECO and the
project's own checks on it are part of run 12. The slice is not touched.

The change as synthesized
-------------------------

The patched RTL was synthesized with the release's script and settings (``make`` target
``build/eco1/synth/netlist.v``): 11,594 cells and 3,940 registers, against 11,589 and 3,935 for
1.0. The two syntheses differ far beyond the change, since the timing-driven mapping of the register
bank and the AHB side came out differently, so the edits cannot be read off a netlist difference.
``scripts/eco_cones.py`` simulates both syntheses and the routed netlist with the same 4,096 random
values at every register, macro output and port, and takes as changed every register input whose
values differ between the two syntheses:

.. list-table::
   :header-rows: 1

   * - Endpoint
     - Change
   * - ``u_summer/word_pair_clipped[0..3]``
     - new registers, one bit a chain pair, shifted with the output word
   * - ``u_control/u_registers/flags[7]``
     - new register, the flag
   * - ``u_control/u_registers/response_rdata[7]``
     - input rewired: FLAGS now reads bit 7

Each changed input's cone is copied from the ECO's synthesis down to the signals that the routed
tile already carries: a register or macro output, a port, or a routed net whose simulated values
equal the cone's (with at least 64 ones and 64 zeros, so that a rare decode is never taken for
another). That gave 19 gates. The summer's per-part saturation tests were all found in the layout,
so the clip detection is one OR4. Six gates of the old read-data logic for bit 7 drove nothing once
``response_rdata[7]`` took its new input, and were removed.

The stage
---------

``flow/scripts/eco_apply.tcl`` reads the routed tile and, with every base cell locked:

- creates the five registers as scan flops (SDFHx1) and the 19 gates, and makes the connections;
- places each new cell at the mean of its input drivers and output loads, takes the fill out and
  lets the detailed placer find free sites (7 cells went more than 12 rows, up to 22.3 um);
- clocks each new register from the leaf net of the nearest base register on the clk_dsp tree
  (``clknet_leaf_43``, ``119`` and ``120``);
- stitches the five registers into one top chain at one point, between
  ``u_passthrough/north_stage[128]`` and ``north_stage[126]``, both clk_dsp, so no lockup latch;
- repairs slew and timing with every base cell and every untouched net held;
- destroys and reroutes the touched nets, then puts the fill back.

Where the cells went
--------------------

The slices stand in one row, with 10.8 um channels between them (the channel between slices 1
and 2 spans x = 141.3 to 152.1 um, that between slices 2 and 3 x = 213.8 to 224.6 um, and the
slices end at y = 194.4 um). The stage
writes every new cell with its place to ``eco_cells.txt``:

- the flag ``flags[7]`` and 13 gates of its input and of read-data bit 7 beside the register bank,
  in the north strip and the north end of the channel between slices 1 and 2 (x = 121 to 146 um,
  y = 186 to 198 um), and one read-data gate at (216.4, 173.3) in the channel between slices 2
  and 3, where its inputs are;
- the clip test, one OR4, at (216.1, 40.0) in the same channel near the summer's saturation logic;
- the four chain-pair flops, their three inverters and the AND4 in the channel between slices 1
  and 2, x = 145 to 150 um, y = 118 to 178 um, on the way from the clip test to the register bank;
- the nine slew buffers and the hold buffer on the nets that they split, from (146.6, 23.8) in the
  south to (292.0, 123.7) in the east column.

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0 (run 10)
     - ECO 1 (run 11)
   * - cells added, removed, moved, resized
     - \-
     - 34, 6, 0, 0
   * - nets rerouted
     - \-
     - 124
   * - setup slack, SS
     - +90.1 ps
     - +80.9 ps
   * - hold slack, FF
     - +10.9 ps
     - +10.9 ps

The 34 added cells are the 24 of the change, 9 slew buffers and one hold buffer. Six of the slew
buffers stand on base nets that the new logic taps (among them ``word_valid``'s), so that the new
branch is driven apart from the base loads. The placement estimate gave the FLAGS read, ``u_control/u_registers/state[0]`` to
``response_rdata[7]`` through the new read-data cone, -19.0 ps before the repair. After routing,
the stage's final report (``eco_paths.rpt``, extracted parasitics) gives the worst paths through
new cells as ``access_write`` to ``flags[7]`` at +95.7 ps of setup at the slow corner and the chain
link from ``word_pair_clipped[2]`` to ``flags[7]`` at +25.5 ps of hold at the fast corner. The
tile's worst setup path, +80.9 ps, is a base path from ``access_address[5]`` to
``response_rdata[12]``: the new cone taps that address bit and slows the path by about 10 ps.

First attempt
-------------

The first pass of the stage failed three checks::

    fail SS: 16 of 18997 loaded nets have no or partial parasitics (unrouted or open?): clknet_leaf_120_clk_dsp, ...
    fail slew/func/SS: 7 pins over; worst eco1_g1/C2 0.4236 ns (at most 0.32), _2448_/A 0.4178 ns (at most 0.32)
    fail setup/func/SS: -0.003499 ns (at least 0), u_summer/marker_valid[28]$_DFF_P_/QN to u_converter_fifo/memory[2][17]$_DFFE_PP_/D

- The new registers had been created under their plain netlist names, while the router's database
  keeps the divider and bus brackets escaped. The DEF then named them unescaped, and the sign-off
  reader took their ``/`` for hierarchy, so every net on their pins lost its parasitics. The stage
  now escapes the names as the base does.
- The new cells were placed at the mean of every pin on their nets. One of them taps the
  ``word_valid`` net, which also enables every FIFO word, and was pulled north to the register
  bank, loading that critical net with a long branch. Cells now go to the mean of their
  input drivers and output loads, and the repair may buffer a tapped net (only new cells, never
  a base cell), which keeps the branch off the FIFO path.

Bounds
------

The change synthesizes to 5 registers and 19 gates whose 110 pins touch 65 nets; the stitch adds
the clock leaf, scan enable and chain nets, 72 nets in all. The ECO's goals allow one repair buffer
for each new cell (``cells_added`` at most 48) and twice the touched nets (``nets_rerouted`` at most
144), because each buffer splits a net and the router also takes up neighbouring wires, which here
were 39 of the 124.

Found later
-----------

Two of the repair's buffers here (``load_slew6008`` and ``hold6032``) were ``HB1xp67_ASAP7_75t_R``,
a cell that the flow bars. Run 12 found it, and the stage now applies the flow's list of barred
cells before its repair, which then took ``BUFx2_ASAP7_75t_R`` for both.

Not checked here
----------------

Bench, mutants, coverage, DRC, LVS, IR drop and power of the ECO are judged in run 12.
