Timing constraints
==================

The tile and the slice each have one SDC per mode in ``constraints/``: ``func`` for operation and ``shift`` for
scan shift. The files are in ps and fF, the units of the ASAP7 libraries, while the sign-off configurations and
the limits keep ns. Each file is arranged by clock and interface, and every exception has its reason written
above it. Port budgets are given with the sign-off helper ``at_mean_arrival``, so they count from the mean clock
arrival at the registers once the tree is built.

The same files serve synthesis, the layout flow and sign-off. The slice is a hardened block at the tile, so the
tile's SDC never names a pin inside it.

Clocks
------

==========================  ===================================  ===========  ===============  ==============
Clock                       Source                               Period (ps)  Setup unc. (ps)  Hold unc. (ps)
==========================  ===================================  ===========  ===============  ==============
``clk_dsp``                 tile pin                             888.9        25               10
``clk_sl0`` .. ``clk_sl3``  ``u_slice_clock_gate_N/u_icg/GCLK``  888.9        25               10
``clk_dac``                 tile pin                             3555.6       106.7            10
``clk_obs``                 tile pin                             1777.8       53.4             10
``clk_fab``                 tile pin                             2666.7       80               10
``clk`` (slice)             slice pin                            888.9        25               10
==========================  ===================================  ===========  ===============  ==============

The setup uncertainty is 25 ps on ``clk_dsp`` and the slice clocks and 3% of the period elsewhere. In shift mode every clock runs at 10 ns with 300 ps of setup and 10 ps of hold uncertainty.

The slice clocks are generated clocks of ``clk_dsp`` with ``-divide_by 1 -combinational`` on the clock gate
outputs. With ``-combinational`` the timer traces their latency through the gate's clock arc only, never through
its enable latch. They are timed against ``clk_dsp`` and against each other, because the envelope exchange, the
broadcast and the configuration bus all cross between them.

Every level derates cells and nets by 5% early and late. The memory macros have only a typical view, so their
cell delays get 10% instead (``set_timing_derate -cell_delay`` on ``*/fakeram_256x64``, ``*/fakeram_256x128``
and ``*/fakeregfile_128x64``). Figures that rest on these macros are estimates.

Test controls
-------------

=============  ====  =====  ===========================================================================
Port           func  shift  Effect
=============  ====  =====  ===========================================================================
``scan_en``    0     1      scan multiplexers on the data or the scan input
``scan_mode``  0     1      clock gates forced open through SE, reset synchronizers bypassed to their pins
=============  ====  =====  ===========================================================================

Both are held by case analysis, so each mode sees one value. The resets are never held. For the
hand-off views ``scan_en`` is also timed free in shift mode, with the level's ``scan_en`` constraints
read after the shift constraints (``dpd_tile.scan_en.sdc``, ``dpd_slice.scan_en.sdc``). Sign-off
does not read them. The budget is in the integration notes, section Scan enable.

Tile ports
----------

The functional budgets are the specification's. The scan budgets are ours: in shift mode the test controller's
pads and wiring take 3 ns each way of the 10 ns cycle, and in functional mode the scan ports get a small share
of the cycle, like the other ports on the south edge.

==============================  =========  ==============  ===============  ===================
Ports                           Clock      Input max/min   Output max/min   Edge
==============================  =========  ==============  ===============  ===================
``ch_data``, ``ch_sync``        clk_dsp    355 / 30        ..               west
``rx_in`` / ``rx_out``          clk_dsp    445 / 30        445 / -30        north / south
``dac_data``, ``dac_valid``     clk_dac    ..              1600 / -30       east
``obs_data``, ``obs_valid``     clk_obs    800 / 30        ..               east
``ahb_*``                       clk_fab    1450 / 30       1450 / -30       north
``scan_in`` / ``scan_out``      clk_dsp    300 / 30        300 / -30        south (func)
``scan_in`` / ``scan_out``      clk_dsp    3000 / 30       3000 / -30       south (shift)
==============================  =========  ==============  ===============  ===================

The minimum delays hold every input 30 ps past the edge and every output 30 ps at the neighbour. In shift mode
the functional ports keep their functional budgets, since the wires are the same.

Every input, clocks included, is driven by a ``BUFx4_ASAP7_75t_R``, which stands for a neighbour's output buffer
of moderate strength (drive 4, within the limit of 8). Every output drives 4 fF. We take the neighbour's
receiving buffer to stand within 20 um of the tile edge: a BUFx4 input is 0.51 fF at SS, and 20 um of M5 at
0.172 fF/um adds 3.4 fF, so 3.9 fF, which we round to 4 fF.

Resets and clock-domain crossings
---------------------------------

Clock groups and full false paths would remove every bound, so neither is used. Each asynchronous crossing gets a
``set_max_delay -ignore_clock_latency`` and a ``set_false_path -hold`` between the two clocks. The bound is one
``clk_dsp`` period, the shortest period on either side of every crossing.

====================  ====================  ===========  ===============================================
From                  To                    Bound (ps)   What crosses
====================  ====================  ===========  ===============================================
clk_dsp               clk_dac               888.9        Gray write pointer, then the FIFO words it qualifies
clk_dac               clk_dsp               888.9        Gray read pointer, underflow toggle
clk_dsp               clk_obs               888.9        capture trigger toggle, held capture delay
clk_obs               clk_dsp               888.9        capture done toggle, observation reset seen
clk_fab               clk_dsp               888.9        AHB request, held address and write data
clk_dsp               clk_fab               888.9        acknowledge, held response
``rst_*_n`` pins      reset synchronizers   888.9        asynchronous assertion, synchronized release
====================  ====================  ===========  ===============================================

A reset pin also reaches the synchronizers of the domains that it resets with it (the FIFO and the observation
capture take two pins each), so all four are bounded by one ``clk_dsp`` period. Removal is not timed.

In shift mode the four clocks come from one tester clock, and the chains cross domains through lockup latches.
The crossings are then timed as ordinary paths at 10 ns, and only the reset pins, which reach every register of
their domain through the bypass, are bounded at half the shift period (5000 ps).

The sign-off crossing check lists each synchronizer, reset and qualified word under ``[[crossing]]`` in
``signoff/dpd_tile.toml``.

Slice budgets
-------------

The slice's budgets follow from the tile floorplan and the clock plan, and are held by its own sign-off
configuration. We use these facts:

* The planned clock reached each slice pin 215 ps after the tile pin and each slice register at most 350 ps
  after that. Top registers that launch into a slice were to be clocked about 30 ps after the slice registers,
  and top registers that capture from a slice about 30 ps before them. The tree as built (Fennec-DPD
  specification, Floorplan and clock plan) clocks both kinds of top register a little before the slice
  registers. The budgets below keep the planned 30 ps, which is margin for setup at the slice, and flat timing
  shows hold across the boundary with the built arrivals.
* Every slice output comes from a register and every input goes into one. The envelope exchange is one cycle,
  slice register to slice register, with buffers only in the top.
* The first synthesis gives a slice of 62.2 x 190.1 um and a tile of 323.6 x 202.2 um, with 10.8 um channels.
  The top's east-west buses run on M6 over the slices with a repeater in each channel, so one span is about
  73 um.

One span is a BUFx4 driving 73 um of M6 (11.86 ohm/um, 0.176 fF/um) and the next BUFx4: 55 ps in the cell at SS
and 6 ps in the wire, about 61 ps. The longest top route, from the west column to S3 or from S0 to the east
column, is four spans, 244 ps, and we budget 300 ps for it with the climbs to M6. A top register takes 90 ps from
clock to output and 20 ps of setup at SS. With T = 888.9 ps and 25 ps of uncertainty:

==========================================  =========  =========================================  ========  ================
Slice ports                                 Direction  External part (ps)                         Max (ps)  Slice keeps (ps)
==========================================  =========  =========================================  ========  ================
``smp_*``                                   in         30 late launch + 90 clock to output + 300  420       443.9
``rst_n``, ``cfg_*``, ``seq_*``             in         30 + 90 + 300                              420       443.9
``cfg_done``, ``cfg_rdata``, ``seq_ready``  out        30 early capture + 300 + 20 setup          350       513.9
``con_*``                                   out        30 + 300 + 20                              350       513.9
``env_in``                                  in         281.9 in the sending slice + 300           582       281.9
``env_out``                                 out        300 + 281.9 in the receiving slice         582       281.9
``scan_in``, ``scan_out`` (func)            both       300 at the tile + 200 in the south strip   500       363.9
``scan_in``, ``scan_out`` (shift)           both       3000 at the tile + 200                     3200      6500
==========================================  =========  =========================================  ========  ================

The envelope exchange splits 888.9 - 25 - 300 = 563.9 ps evenly between the two slices, so each keeps 281.9 ps
for its clock to output or its setup. All minimum delays are 30 ps on inputs and -30 ps on outputs, the same port
hold as at the tile. The late launch and early capture add about 30 ps to these at the fast corner, which is the
margin that keeps hold buffers off the boundary.

Each slice input is driven by a ``BUFx4_ASAP7_75t_R``, the top's repeater. Each output drives 12 fF: at most one
slice width of M6 to the repeater in the channel (62.2 um at 0.176 fF/um, 10.9 fF) and the repeater's 0.51 fF
input, 11.5 fF, rounded up. The
slice clock is driven by the ``ICGx1_ASAP7_75t_R`` that gates it at the top. Views of the slice for the tile
must be written from an SDC without the ``set_driving_cell`` lines, since the timing model would otherwise count
the driver into every arc.

Hold buffers
------------

The repair names each buffer that it inserts for hold ``hold*``, and the targets script trusts these names only
while their count equals the count in the flow's logs. Every such buffer is classed by the hold paths through it
in both modes, ``func`` and ``shift``, each timed with the mode's own SDC above at the fast corner on the routed
database, in one timer session for each mode. A path through the buffer is

* crossing, if its launch and capture clocks belong to different domains, or if it starts or ends at a port or,
  at the tile, at a pin of a slice (this takes in the paths between ``clk_dsp`` and the slice clocks);
* macro, if it starts or ends at an SRAM macro pin;
* scan, if it ends at a scan input (``SI``) or starts or ends at a lockup latch.

A clock generated at a clock gate's output belongs to the domain of the clock at the gate's input. Revision C0's
shift SDCs define such a clock at every ``u_gate_*`` gate, so a path from a ``clk_dsp`` register into a gated
memory or register group in shift mode is a macro or internal path, as in functional mode, and not a crossing.

A buffer belongs to the first of these classes, in the order crossing, macro, scan, that any of its paths meets
in either mode. A buffer that neither mode times lies on a crossing that the sign-off SDCs release from hold and
the flow's own SDC keeps (the reset synchronizers' inputs into ``clk_dsp``), and it is a crossing if the registers
at the ends of its fan-in and fan-out have different clocks. The buffers left over form the remainder, which is
reported with its paths.

Both modes are needed because one repair pads both. Shift mode times the crossings into ``clk_dsp`` as ordinary
paths, so the flow's SDC keeps the hold check on them where the functional SDC releases it, and it leaves
``scan_en`` free. A buffer on such a crossing has no path in functional mode, or only one within ``clk_dsp``, and
would be taken for an internal one.

The worst path to an endpoint shows only one of its startpoints, so the class is never read from the worst path
alone. Each startpoint in the buffer's fan-in is timed on its own through the buffer to the endpoints of its
fan-out, with one path for each endpoint and room for every endpoint of the design. This gives every pair of
startpoint and endpoint that has a timed hold path through the buffer, and the class depends only on the two ends
and their clocks. A startpoint with two clocks would still hide one of them, so the script stops with an error on
one.

Hold-buffer report
------------------

We classed the hold buffers on the routed databases of run 10, the release run of commit ``15f968c``, with
``make targets-slice`` and ``make targets-tile``, which read the layout results and start no layout stage. The
share is of the standard-cell area without fillers, taps and decaps. The last column counts the buffers that only
a shift-mode path put in their class.

.. list-table:: dpd_slice, run 10
   :header-rows: 1

   * - Class
     - Buffers
     - Area (um2)
     - Share of cell area
     - By shift mode alone
   * - crossing
     - 220
     - 17.2
     - 0.39%
     - 0
   * - macro
     - 394
     - 36.6
     - 0.83%
     - 0
   * - scan
     - 191
     - 13.9
     - 0.32%
     - 0
   * - remainder
     - 0
     - 0.0
     - 0.00%
     - -
   * - total
     - 805
     - 67.7
     - 1.54%
     - 0

.. list-table:: dpd_tile, run 10
   :header-rows: 1

   * - Class
     - Buffers
     - Area (um2)
     - Share of cell area
     - By shift mode alone
   * - crossing
     - 1933
     - 169.1
     - 6.29%
     - 651
   * - macro
     - 277
     - 22.4
     - 0.83%
     - 0
   * - scan
     - 299
     - 23.9
     - 0.89%
     - 0
   * - remainder
     - 51
     - 4.2
     - 0.16%
     - -
   * - total
     - 2560
     - 219.6
     - 8.16%
     - 651

Every slice buffer has a path at a port, at a macro or into a scan input, and shift mode adds nothing there. At
the tile, shift mode makes crossings of 651 buffers, all on paths into ``clk_dsp`` from ``clk_fab`` (500),
``clk_dac`` (112) and ``clk_obs`` (39). Of these, 93 lie on the paths out of the lockup latches where a chain
changes domain. Four buffers that neither mode times are crossings by the rule above. They stand on the
inputs of two synchronizers into ``clk_dsp``, from the ``clk_fab`` reset synchronizer (3) and the ``clk_obs``
one (1).

The tile's remainder is 51 buffers on register-to-register paths within one clock: 37 in ``clk_dsp``, 8 in
``clk_fab`` (the AHB slave behind its reset synchronizer) and 6 in ``clk_obs``. Every one has a timed path. A
buffer can stand in more than one row of this table.

.. list-table:: Remainder of dpd_tile by start and end, run 10
   :header-rows: 1

   * - Start
     - End
     - Clocks
     - Paths
     - Buffers
   * - u_summer
     - u_summer
     - clk_dsp
     - 195 func and 195 shift
     - 23
   * - u_fab_reset_sync
     - u_control
     - clk_fab
     - 672 func
     - 8
   * - u_control
     - u_control
     - clk_dsp
     - 76 func and 76 shift
     - 6
   * - u_obs_capture
     - u_obs_capture
     - clk_obs
     - 186 func
     - 6
   * - u_passthrough
     - u_passthrough
     - clk_dsp
     - 4 func and 4 shift
     - 4
   * - u_dsp_reset_sync
     - u_control
     - clk_dsp
     - 3 func
     - 3
   * - u_dsp_reset_sync
     - u_summer
     - clk_dsp
     - 3 func
     - 3
   * - u_converter_fifo
     - u_converter_fifo
     - clk_dsp
     - 11 func and 10 shift
     - 2
   * - u_input
     - u_control
     - clk_dsp
     - 2 func and 2 shift
     - 2
   * - u_input
     - u_input
     - clk_dsp
     - 9 func and 9 shift
     - 2
   * - u_summer
     - u_converter_fifo
     - clk_dsp
     - 2 func and 2 shift
     - 1

The slice's figures equal those of run 06. At the tile, run 06 had 1,963 hold buffers, 5.00% of 3,349.6 um2 of
cells, and run 10 has 597 more on 20% less area. Buffers with a path out of a slice went from 326 to 674, most of
them into the summer, and those on the paths to ``rx_out`` from 117 to 243. There the repeaters that the layout
settings no longer make (run 09 in ``runs/``) had given the delay before. The share stays under the
specification's 10%.

The tile of release 1.1, with ECO 1 applied (run 12), holds 2,561 hold buffers, 8.15% of 2,694.4 um2
of cells: crossing 1,933 (6.28%), macro 277 (0.83%), scan 300 (0.89%) and remainder 51 (0.16%). The
one buffer that the ECO added stands on the scan path between two of its new flops, and the others
are those of release 1.0.

Revision C0's tile holds 1,138 hold buffers, 3.98% of 2,412.7 um2 of cells (run 20): crossing 919
(3.25%), macro 115 (0.38%), scan 83 (0.28%) and remainder 21 (0.07%), against B0's 9.88%. Three
changes of its layout settings cut them at their causes:

- Hold repair pads only the ends that miss the margin (8 ps). The layout tool otherwise keeps slack
  in hand at ends that already meet it, and the ports' and slices' paths kept 40 to 70 ps of hold
  slack at FF behind their buffers.
- A chain of 14 buffers at the root of clk_fab's tree clocks its registers about as late as
  clk_dsp's. In shift mode both come from the tester clock, and the sign-off timer checks a scan
  flop's data pin for hold there too (its hold check carries no condition), so every bit of the
  AHB request needed delay for clk_fab's 290 ps shorter tree (clk_fab to clk_dsp: 578 buffers in
  B0, 240 in C0). The AHB budgets count from clk_fab's mean, which moves with it.
- The tree is asked to clock ``rx_out``'s launch flops 22 ps and the slice clock pins 12 ps late,
  and the configuration read-back's capture flops 15 ps early, within sign-off's 44 ps allowed to a
  port register (C0's port skew: 27.5 ps). ``rx_out``'s launch flops had sat 11.2 ps before the mean in B0 (573 to
  231 buffers).

The flow's SDC for C0's tile also pads the scan inputs 20 ps beyond the functional hold budget,
since in shift mode the gated registers run on the gates' own clocks and clk_dsp's mean, from which
the scan inputs are timed, is then taken over the ungated registers alone.

Revision D0 has C0's gates and takes C0's constraints and flow settings unchanged. Its tile holds
844 hold buffers, 2.96% of 2,391.1 um2 of cells (run 23): crossing 587, macro 159, scan 77 and
remainder 21. The slice holds 557, 1.11% of its cells.

Checks
------

``signoff run signoff/NAME.toml --early build/NAME/synth/netlist.v`` holds each SDC to the limits on the
synthesized netlist: no query that matches nothing, a reason on every exception, the derates, uncertainties,
budgets, drivers and loads. On the first synthesis both levels passed in both modes (lock, sdc, constrained and
exceptions, with the slice a black box at the tile). Slack is judged only on the placed and routed design.

Clock gates of revision C0
--------------------------

Revision C0 gates the clocks of its macros and of its wider register groups. Every such gate is an instance
whose name begins with ``u_gate_`` and holds one ICG named ``u_icg``. Its test enable is ``scan_en`` in the
slice and ``scan_mode`` at the top, so shift mode holds it at 1.

With the test enable held at 1, OpenSTA keeps only the cell's conditional arcs whose condition is then true, and
the one left from CLK to GCLK passes the falling edge alone. The registers and macros behind the gate would go
untimed in shift mode. The C0 shift SDCs (``dpd_slice_c0.shift.sdc`` and ``dpd_tile_c0.shift.sdc``) therefore
define a generated clock with ``-divide_by 1 -combinational`` on the output of every gate that a query finds,
named after the gate's path (``u_store/u_gate_config_ram``, for example). Its master is the clock that reaches
the gate's clock pin: ``clk`` in the slice, and ``clk_dsp``, ``clk_obs`` or a slice clock at the tile. The gate
clocks take the shift uncertainties of every other clock. The SDC stops with an error if the query finds no gate,
or a gate whose clock pin sees other than one clock.

The query names leaf cells only, so it works on the flat layout netlist and on a hierarchical one alike. At the
tile it also finds the slices' gates when their netlists are read with the tile, as in flat timing, and only the
top's gates when the slice is a timing model.

Functional mode needs nothing for the gates, because the test enable is 0 and the enable is logic there. No arc
is disabled, and the gate passes both edges of its master. C0 keeps the functional SDCs of the 1.125 GHz tile
and slice. On B0's tile, with one slice clock taken out of the functional SDC, every register of that slice was
still clocked by ``clk_dsp`` through its gate.

The router's timer keeps the gate's rising arc when the test enable is held, so its sessions do not show a
missing gate clock. The clock plan check therefore lists every register and macro clock pin of the flat tile in
OpenSTA, in both modes at the slow corner, and fails on any pin that lacks a clock on an edge its arcs start
from. A clock at the pin alone is not enough, since the falling edge still arrives behind a held gate. B0 has
19,529 such pins in each mode (19,511 register and 18 macro), all clocked. With slice 0's clock taken out of
the shift SDC, the check fails on 3,877 pins, all behind ``u_slice_clock_gate_0``.

The port comparison of C0's hand-off views times the routed levels in OpenSTA with the gates' test
enables held at 0 instead (``dpd_slice_c0.shift_gates.sdc`` and ``dpd_tile_c0.shift_gates.sdc``),
and takes the gate clocks that sign-off defined. Held at 1, each gate clock would start at the gate
without the tree ahead of it, some 150 ps early at SS, because the kit's library gives the gate's
falling arc a condition that the held enable makes false. The slice's ``scan_en`` sessions leave
the slice's file out, since ``scan_en`` is free there and its checks at the gates count.

1.2 GHz grade
-------------

The 1.2 GHz grade (Fennec-DPD specification, section 1.2 GHz grade) has its own SDCs:
``dpd_slice_1g2.func.sdc``, ``dpd_slice_1g2.shift.sdc``, ``dpd_tile_1g2.func.sdc`` and
``dpd_tile_1g2.shift.sdc``. They differ from the 1.125 GHz files only in the periods, the
uncertainties, the port budgets and the bounds given below, and the grade's sign-off configurations
hold the same figures. ``dpd_slice.scan_en.sdc``, ``dpd_tile.scan_en.sdc`` and
``dpd_tile.shift_gates.sdc`` serve both grades, because shift mode is the same in both.

==========================  ===========  ===============  ==============
Clock                       Period (ps)  Setup unc. (ps)  Hold unc. (ps)
==========================  ===========  ===============  ==============
``clk_dsp``                 833.3        25               10
``clk_sl0`` .. ``clk_sl3``  833.3        25               10
``clk_dac``                 3333.2       100              10
``clk_obs``                 1666.6       50               10
``clk_fab``                 2666.7       80               10
``clk`` (slice)             833.3        25               10
==========================  ===========  ===============  ==============

The setup uncertainty is 3% of the period on every clock. On ``clk_dsp`` and the slice clocks
that is 25.0 ps, the figure that they already have at 1.125 GHz. ``clk_fab`` keeps its period and
its 80 ps.

The specification's rounded periods of ``clk_dac`` and ``clk_obs`` (3,333.3 and 1,666.7 ps) are
not whole multiples of 833.3 ps, so the timer finds no common period with ``clk_dsp`` and aligns
their edges arbitrarily. With 3,333.3 and 1,666.7 ps, sign-off timed the shift chain's lockup
latch from ``clk_dac`` into an ``clk_obs`` scan flop as a zero-cycle path in functional mode and
failed it by 101 ps at SS. The SDC therefore gives ``clk_dac`` exactly four ``clk_dsp`` periods,
3,333.2 ps, which it is in the chip, and ``clk_obs`` two, 1,666.6 ps. Both are 0.1 ps faster than
the specification's figures, which sign-off accepts as no easier. The flow's own SDC of the tile
also releases setup between ``clk_dac``, ``clk_obs`` and ``clk_fab``, which share no functional
path, so that its repair spends nothing on such alignments.

Tile budgets at 1.2 GHz
~~~~~~~~~~~~~~~~~~~~~~~

The chip's neighbours keep the share of their clock's period that they have at 1.125 GHz, so each
budget on a clock whose period shrinks is multiplied by 0.9375 (1.125 / 1.2). The result is rounded
up to the ps, which gives the fraction to the neighbour and never to the tile.

============================  =======  ==================  ========  ==============
Ports                         Clock    1.125 GHz max (ps)  x 0.9375  Grade max (ps)
============================  =======  ==================  ========  ==============
``ch_data``, ``ch_sync``      clk_dsp  355                 332.8     333
``rx_in`` / ``rx_out``        clk_dsp  445                 417.2     418
``dac_data``, ``dac_valid``   clk_dac  1600                1500.0    1500
``obs_data``, ``obs_valid``   clk_obs  800                 750.0     750
``ahb_*``                     clk_fab  1450                ..        1450
============================  =======  ==================  ========  ==============

The minimum delays, the drivers and the loads are those of section Tile ports. The scan ports keep
their 300 ps in functional mode and 3000 ps in shift mode, which are ours and not a neighbour's
share. Shift mode keeps the functional budgets on the functional ports, as at 1.125 GHz, so the
grade's shift SDCs carry the grade's budgets and both modes agree with the grade's sign-off
configuration.

Resets and crossings
~~~~~~~~~~~~~~~~~~~~

In functional mode every reset pin and every clock-domain crossing of section Resets and
clock-domain crossings is bounded by one grade ``clk_dsp`` period, 833.3 ps, which is still the
shortest period on either side of each crossing. ``clk_fab`` is now 3.2 ``clk_dsp`` periods and
no longer a whole multiple of it. The bounds do not depend on that, because each is a
``set_max_delay -ignore_clock_latency`` with the hold check released, so the phase between the two
clocks does not enter it. Shift mode is unchanged: every clock at 10 ns with 300 ps of setup uncertainty,
the crossings timed as ordinary paths and the reset pins bounded at 5000 ps.

Slice budgets at 833.3 ps
~~~~~~~~~~~~~~~~~~~~~~~~~

We derive the slice budgets again as in section Slice budgets, from the same floorplan and clock
plan: 300 ps for the longest top route, 90 ps from clock to output and 20 ps of setup in a top
register, the planned 30 ps of late launch and early capture, and 25 ps of setup uncertainty. The
external part of each port is wire and cells, which do not scale with the clock. The inputs
therefore stay at 420 ps and the outputs at 350 ps, and the slice's own share loses the whole
55.6 ps. With T = 833.3 ps:

==========================================  =========  =========================================  ========  ================
Slice ports                                 Direction  External part (ps)                         Max (ps)  Slice keeps (ps)
==========================================  =========  =========================================  ========  ================
``smp_*``                                   in         30 late launch + 90 clock to output + 300  420       388.3
``rst_n``, ``cfg_*``, ``seq_*``             in         30 + 90 + 300                              420       388.3
``cfg_done``, ``cfg_rdata``, ``seq_ready``  out        30 early capture + 300 + 20 setup          350       458.3
``con_*``                                   out        30 + 300 + 20                              350       458.3
``env_in``                                  in         254.2 in the sending slice + 300           555       253.3
``env_out``                                 out        300 + 254.2 in the receiving slice         555       253.3
``scan_in``, ``scan_out`` (func)            both       300 at the tile + 200 in the south strip   500       308.3
``scan_in``, ``scan_out`` (shift)           both       3000 at the tile + 200                     3200      6500
==========================================  =========  =========================================  ========  ================

The envelope exchange splits 833.3 - 25 - 300 = 508.3 ps evenly, 254.2 ps for each slice. The
budget of 300 + 254.2 = 554.2 ps is rounded up to 555 ps, so each slice keeps 253.3 ps for its
clock to output or its setup, 28.6 ps less than at 1.125 GHz. The minimum delays, the drivers and
the loads are those of section Slice budgets.

The slice's worst path has 744.5 ps in cells and +22.1 ps of slack at 888.9 ps. At 833.3 ps the
same path would be near -34 ps, and to close with some margin its cells must come down to about
705 ps.
