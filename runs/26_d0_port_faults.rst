Run 26: two faults at the tile's ports mended in D0, laid out and signed off again
=================================================================================

Run 26 mended two faults that every revision shares and that show at the tile's ports, in D0's
patches alone, and built D0 again from its netlists to GDS. Both levels were signed off with
``--record`` on the two alone, and the project's checks, the hand-off, the port comparison, the
workload power and the two-tile trial were run on the new layouts.

Faults and mends
----------------

The first fault is in the basis unit. Its delay line and the cube register had no reset, so a
slice that was enabled, loaded and swapped in before the first sample after ``rst_dsp_n`` took that
sample's older terms from whatever the line held before the reset. With a set whose only entry is
a[1,1] = 1.0, the first word must be zero; the RTL gave a stale word on all eight chains. In D0's
form for TAPS 2 the older tap's b3 comes through the cube register, so clearing the two tap
registers alone would still leave it stale. The mend clears the line and the cube register on the
slice's registered reset (``eco/d0/rtl_slice_reset.patch``, 192 flops a slice).

The second fault is in the sequencer. A LOAD went only to the slices whose SLICE_ENABLE bit was set,
and a slice's loaded flag was cleared only by a fall of ``seq_enable`` or by a LOAD that reached it.
After a bit was cleared, a LOAD written and the bit set again, all before one boundary, the slice
skipped the load, never fell, and counted as ready with the shadow of the load that it had already
swapped in. The boundary then swapped it back to its old sets, gave the other slices the new load,
counted the swap and left LATE_SWAP at 0. The mend takes the load's targets, and the clearing of the
loaded flag, from ``enable_next``, the bit or a disable that has not yet taken effect
(``eco/d0/rtl_top.patch``). A LOAD that meets the boundary at which a disable takes effect still
skips that slice.

The specification states both outcomes (sections Corrector, Loading and Slice enable, and the
interface's row "SLICE_ENABLE write and LOAD"). The released levels keep both faults (release
notes, section Faults of releases 1.0 to 1.5, and the pending row ``released_port_faults``).

Bench
-----

The checks went into two of the twelve runs, since sign-off takes at most twelve. ``resets`` now
pulses ``rst_dsp_n`` for 40 ns while slice 0 is live, loads a set with a[1,1] alone before the next
``ch_sync``, and expects the first word to be zero with CLIPPED and CLIP_CHAIN clear and SWAP_COUNT
1. ``slice_enable`` holds one long symbol in which slice 0's bit is cleared, new sets are named for
slices 0 and 1, LOAD is written and the bit is set again 100 cycles before the boundary; the words
after the boundary must come from the new sets of both slices, with SWAP_COUNT one higher and no
LATE_SWAP. The model gained the two outcomes and six tests of them. ``make d0-fault-cases`` builds
D0's copy without the two RTL patches and requires both runs to fail on their checked words::

    fault case resets: fails on word 1669 of cycle 12127 as expected: BENCH FAIL cycle 12151: dac word 1662 (received 1631): expected 0a1f89f5ae2be1a0481f500413415904723b0df13004be24 got 00cf2900cf2900cf2900cf2900cf2900cf2900cf2900cf29
    fault case slice_enable: fails on word 2048 of cycle 12846 as expected: BENCH FAIL cycle 12872: dac word 2048 (received 2049): expected 28416b2c0db8fa9b53de0b89186e5cfe1e902a5fe7ebc1f1 got 381063217de5169b31fd5b53387dfbf9ced937506eee30e3

The failing ``slice_enable`` word is the model's word with slice 0 on its old sets and slice 1 on its
new ones, the swap that takes parts of two loads. With the mends all twelve runs pass (5.6 s), and
the other ten run folders are unchanged.

Layout
------

The mends add 13.7 um2 to the synthesized slice (3,518.4 um2, 23,917 cells), and the outline search
picks D0's outlines again (slice 59.184 x 185.76 um, tile 313.2 x 196.02 um), so the spare plans and
pin maps stand. The slice routed clean and signed off at once.

The first tile layout failed sign-off on one hold path, a scan link in the control logic at FF::

    fail hold/func/FF: -0.000421 ns (at least 0), u_control/u_config_master/rdata[11]$_DFF_P_/QN to u_control/u_sequencer/seq_load[2]$_DFF_P_/SI; 1 of 9264 endpoints miss

The link is a wire from one flop's output to the next flop's scan input, with the capture flop
clocked 26 ps after the launch flop. The flow's hold repair at global route saw it at +9.5 ps, above
its 8-ps margin, so it left it. Extracting the routed tile as sign-off does (the kit's rules and
sign-off's via resistances) gave -3.0 ps for the same link, and +3.4 ps for the next,
``south_stage[107]``, which sign-off had at +2.4 ps. A hook after detailed routing now repeats the
hold repair on that extraction with a 5-ps margin and routes only the nets that it touched
(``flow/dpd_tile_d0/route_hold.tcl``). On this tile it added two BUFx2 and resized four cells, and
the detailed router ended with no violation::

    routed hold: before repair, worst hold slack -2.98 ps
    routed hold: 2 buffers added, worst hold slack 5.48 ps, worst setup slack 45.87 ps

Rebuilt from the same inputs, the tile gives the same database at every stage (the flow's hashes).

Sign-off
--------

::

    SIGNOFF PASS dpd_slice_d0: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS dpd_tile_d0: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

Both were recorded with ``--record`` on the two levels alone. ``make d0-checks`` and ``make
d0-pin-compare`` pass on both: targets, flat timing in both modes at SS, TT and FF, scan shift, the
reset and gate checks (787 and 2,498 checks), the clock plan (19,160 clock pins in each mode), the
floorplan and spare checks, and the pin order (1,059 and 297 pins).

.. list-table:: D0 before (run 23, fifth layout) and after the mends (run 26)
   :header-rows: 1

   * - Figure
     - Slice, run 23
     - Slice, run 26
     - Tile, run 23
     - Tile, run 26
   * - Synthesized cells
     - 23,822
     - 23,917
     - 8,725
     - 8,637
   * - Die (um), area (um2)
     - 59.184 x 185.76, 10,994.0
     - unchanged
     - 313.2 x 196.02, 61,393.5
     - unchanged
   * - Starting utilization
     - 58.76%
     - 58.90%
     - 52.66%
     - 52.56%
   * - Cell area (um2), goal 4,253.0 and 2,412.7
     - 4,074.9
     - 4,100.6
     - 2,391.1
     - 2,386.6
   * - Power, TT (mW), goal 20.94 and 125.86
     - 18.64
     - 18.65
     - 100.02
     - 100.13
   * - Cell power (mW)
     - 11.88
     - 11.89
     - 9.68
     - 9.79
   * - Setup slack, SS (ps); tile flat
     - +18.1
     - +23.8
     - +98.4; +12.3
     - +68.3; +17.3
   * - Hold slack (ps); tile flat at FF
     - +13.6
     - +12.5
     - +2.7; +3.0
     - +7.1; +4.6 (shift), +5.5 (func)
   * - Hold buffers (crossing, macro, scan, remainder)
     - 1.11% (133, 313, 104, 7)
     - 0.98% (128, 222, 100, 16)
     - 2.96% (587, 159, 77, 21)
     - 3.00% (638, 104, 81, 7)
   * - Insertion delay; skew (ps)
     - 239.8; 34.3
     - 240.5; 37.7
     - 377.4; 61.3
     - 405.6; 64.1
   * - Static IR drop
     - 0.09%
     - 0.11%
     - 1.23%
     - 1.23%

The mutants check caught 26 of 30 at both levels. The survivors lie in the precoder's output pair,
the store's swap travel, the saturation constant of the beamformer and corrector, a low product bit
of the basis unit, the envelope's square-root step, an inverted gate clock, the slice's swap
pending flag and the FIFO's write valid; none lies in the mended lines.

Hand-off, power and pair
------------------------

``make d0-handoff`` wrote and read back both levels' views (PASS). ``make d0-power-corners`` gives::

    power corners: PASS: slice 17.2 / 18.6 / 22.3 mW, tile 92.7 / 100.2 / 117.6 mW at SS / TT / FF, estimates (2368 s)

Both placements of the two-tile trial pass (``make d0-pair``: R0/R0 at a pitch of 236.032 um and
R0/MX at 236.052 um, no overflow, no routing violation, every one of the 2,114 tile pins on its
track), as in run 24.

The port comparison first failed on 68 pin checks. The hold margins of run 24 fitted the old tile:
``rx_in[256]`` now has a long net (hold 12.6 ps optimistic at SS), and ``rx_in[203]``, ``rx_in[205]``
and ``rx_in[254]`` came out up to 7.6 ps pessimistic behind margins they no longer need. The margins
were set again from the table of that run (``rx_in[256]`` 9, ``rx_in[255]`` 8, ``rx_in[201]`` and
``rx_in[200]`` 3, ``rx_in[94]`` 2 and the tile's ``scan_en`` 3 ps), and ``rx_in[256]`` and
``ahb_haddr[14]`` joined the pessimistic reasons of the long input nets and the fabric's hold ends.

One cause stays. At chain 2 of every slice (tile pins ``scan_out[26]``, ``[42]``, ``[58]`` and
``[74]``) the tile's sign-off and its routed level differ by 5.3 ps of setup and 5.6 ps of hold at
SS. Sign-off times the tile with the slice's layout views, written from the router's extraction,
and the routed level with the slice's hand-off views, extracted as sign-off extracts. The layout
view's arc from ``clk`` to ``scan_out[2]`` is 5.0 ps later (349.1 against 344.2 ps at the smallest
load). The tile's views follow sign-off, so their hold arcs at these pins are 6.0 ps optimistic
against the routed level, and within 0.4 ps of sign-off's figure. We tried the cause: with the
slice's views taken from the hand-off's extraction, the tile was built and signed off again, and the
arcs agreed, but the tile's hold buffers went from 830 to 1,301 and its cell area to 2,418.6 um2,
over D0's goal of 2,412.7 um2::

    fail cell_area_um2: 2418.6 (at most 2412.7)

The slice's views went back to the router's extraction, the tile rebuilt to the same databases and
signed off again with its record check, and the miss stands in the pending list
(``d0_chain2_ports``).

Not run
-------

The release pass of release 1.6 was not run, and the ten released levels were neither rebuilt nor
signed off again here; their sources are unchanged (``make d0-released-sources``, 84 files). The
two-tile trial was routed but not timed.
