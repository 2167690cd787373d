Run 07: clock plan as built and the worst flat paths
====================================================

We timed the routed tile with its four routed slices in place (flat timing, ``make flat-timing``)
and measured the clock plan on the same netlists and parasitics in functional mode at SS, TT and FF
(``make clock-plan``, new in this run). No layout stage was run: both read run 06's routed results.

.. list-table:: Inputs (run 06)
   :header-rows: 1

   * - File
     - sha256 (first 12)
   * - tile netlist ``6_final.v``
     - 4bc49c1e9c74
   * - tile parasitics ``6_final.spef``
     - d40dc0a5ad91
   * - slice netlist ``6_final.v``
     - 64a5e048b46c
   * - slice parasitics ``6_final.spef``
     - 526bf3a4bbae

The layout results folders were rewritten by a new layout build while this run was made. Flat timing
had read them before that, with the checksums above. The clock plan was then run on the copies of
those four files that flat timing keeps, pointed to with ``LAYOUT_SLICE_RESULTS`` and
``LAYOUT_TILE_RESULTS``.

Flat timing
-----------

Flat timing gave the same figures as in run 06, all six sessions clean::

    mode   corner    setup     hold  bnd setup  bnd hold unannot.  time s  result
    func   SS         13.9     21.6       57.3      27.7        0       6  PASS
    func   TT        173.9     18.5      312.8      18.9        0       6  PASS
    func   FF        235.1      4.1      399.7      16.0        0       5  PASS
    shift  SS       2992.9     21.6     6353.0      27.7        0       5  PASS
    shift  TT       3641.4     18.5     6470.4      18.9        0       6  PASS
    shift  FF       3998.3      4.1     6535.8      16.0        0       7  PASS

Clock plan
----------

The clock plan gives per-corner insertion at the slice pins, the slice and top registers and all 14
SRAM clock pins, and the skew and slack of eight classes of path across the slice boundary. Its
tables are in the Fennec-DPD specification (Floorplan and clock plan). Against the old plan, at SS:

.. list-table::
   :header-rows: 1

   * - Item
     - Plan
     - Built (run 06, SS)
   * - clk_dsp pin to slice pins
     - 215 ps
     - 131.0 to 138.3 ps
   * - slice registers from the tile pin
     - at most 565 ps
     - 294.9 to 317.2 ps
   * - top launch against slice capture
     - about 30 ps later
     - 13.1 to 39.7 ps earlier
   * - top capture against slice launch
     - early
     - 7.1 to 35.9 ps earlier
   * - top and slice registers together
     - at most 100 ps of skew
     - 277.4 to 317.2 ps (39.8 ps)
   * - worst boundary hold, FF
     - no hold buffers on the boundary
     - +21.9 ps (sample broadcast)

The class figures agree with flat timing's own boundary classes, for example +78.4 ps of hold top to
slice at SS and +87.9 ps slice to slice at FF. The top-to-slice classes (broadcast, configuration,
sequencer, slice reset) hold the least margin, 21.9 to 33.9 ps at FF.

The clock plan's checks were run on bad inputs (``make clock-plan-cases``), and each failed as it
must: a missing slice SPEF, a class file with one class that matches no register and one that no
path joins, and a session's results without their SRAM lines.

Worst paths
-----------

.. list-table::
   :header-rows: 1

   * - Mode, check
     - Slack (ps)
     - Start
     - End
     - Clock arrivals (ps)
     - Limit
   * - func, setup, SS
     - +13.9
     - ``u_slice_3/u_beamformer/beam[17]``
     - ``u_slice_3/u_envelope/square_q[30]``
     - 311.8 launch, 313.3 capture
     - logic depth
   * - func, hold, FF
     - +4.1
     - ``u_passthrough/south_stage[121]``
     - ``rx_out[121]``
     - 166.9 launch, 172.5 port reference
     - skew to the port's reference
   * - shift, setup, SS
     - +2992.9
     - ``rst_dsp_n``
     - ``u_converter_fifo/dac_data[172]``
     - none (5000 ps bound, latency ignored)
     - wire
   * - shift, hold, FF
     - +4.1
     - ``u_passthrough/south_stage[121]``
     - ``rx_out[121]``
     - as in func
     - as in func

Arrivals are late arrivals of the rising edge from the clk_dsp pin, as in the specification's
tables.

The functional setup path stays inside slice 3. It is the envelope's squarer, 26 cells of full
adders and majority gates after the launch flop, with 744.5 ps in cells and 3.3 ps in wire. The
clocks nearly cancel: the timer launches at 311.8 ps and captures at 264.3 ps early plus 40.0 ps of
reconvergence credit. The slice's own sign-off gave +22.1 ps at its worst, and the 8.2 ps difference
was not traced. Next we would size the squarer's chain in the slice's repair, where SLVT is at 15.1%
of the 32% limit, or let the tree builder clock the ``square_q`` registers later if their own paths
have the room.

The hold path is the second pass-through stage to its pin, two cells after the flop (26.7 ps in
cells and 4.5 ps in wire, 37.8 ps clock to output). The port's minimum delay counts from a register
at the mean arrival (``u_converter_fifo/memory[1][50]``), which the timer clocks late at 172.5 ps,
while it launches the south stage early at 145.3 ps. The two clock paths share only the root buffer,
so the early and late derates act on nearly the whole tree. At FF 20 of the 257 ``rx_out`` pins are
under 10 ps of hold slack, and no other endpoint is. Next we would repair hold at FF with a 10 ps
margin on the ``rx_out`` ports, or hang the south stage on a later branch of the tree.

In shift mode the worst setup is the ``rst_dsp_n`` pin to the read side's reset of the converter
FIFO, through the reset synchronizer's bypass. Its 45 stages are the pin's repeaters across the tile
and the reset fanout, 1979.0 ps against the 5000 ps bound. Nothing is needed. In functional mode the
same pin has +280.0 ps against its one-period bound. Shift-mode hold is the functional path, because
the ports keep their functional budgets and hold does not depend on the period. No worst path
involves a macro, so none rests on a typical-only view.

Not done
--------

* The clock plan was measured in functional mode only. Shift-mode hold comes from flat timing.
* The slice's tree takes 163.6 to 183.0 ps from its pin in place, against 189.0 to 204.8 ps
  stand-alone. The difference was not traced.
* The clock plan also ran under sta at SS (185 s against 8 s). Its clock figures agree within
  0.2 ps, but its worst setup is +18.0 ps on another path of slice 3's corrector. The 4.1 ps
  difference between the two timers was not traced.
* Figures that involve the SRAMs rest on typical-only views and are estimates.
* ``make signoff`` does not run the clock plan, and neither it nor ``make ci`` runs the clock
  plan's cases.
