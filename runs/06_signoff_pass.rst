Run 06: sign-off of both levels
===============================

Run 05's tile misses were fixed in the layout flow, with no RTL or sign-off constraint change, and
both levels were rebuilt from their sources (``make layout-slice-views layout-tile-final``) and
signed off with ``--record`` (``runs/signoff.csv``).

.. list-table::
   :header-rows: 1

   * - Item (tile)
     - Cause
     - Fix
     - Before
     - After
   * - scan-enable slew, SS
     - leaves of 32 enables in chain order spread along whole columns
     - leaves of at most 16 enables clustered by location under a fanout-4 trunk
     - 530 pins over 0.32 ns, worst 0.61 ns
     - none over, worst 0.117 ns
   * - crossings to ``scan_out``, synchronizer first stage
     - chains ended on flops of four domains; a first stage led into a lockup latch
     - top chains start and end on clk_dsp flops; each first stage is followed by its own
       second stage
     - 12 unlisted crossings, 1 synchronizer fault
     - 12 of 12 items pass
   * - hold in shift mode, SS
     - shift mode times the crossings into clk_dsp, the flow repaired hold with the functional
       constraints only, and the clk_fab tree is 280 ps shorter than clk_dsp's
     - the flow's own constraints keep the hold check on those crossings, so one repair covers
       both modes (the sign-off constraints are unchanged)
     - -188.7 ps, 54 endpoints
     - +20.9 ps
   * - static IR drop
     - each slice's 26 mW fed through 15 M9 pin shapes
     - M7, M8 and M9 strap pitches halved, 30 supply pins
     - 2.44% VDD, 2.52% VSS
     - 1.28% VDD, 1.18% VSS

::

    SIGNOFF PASS dpd_slice: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record
    SIGNOFF PASS dpd_tile: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

The project's own checks on the same results all passed: the targets script at both levels,
flat timing in both modes at SS, TT and FF (worst func setup +13.9 ps at SS, worst hold +4.1 ps at
FF, boundary hold at least 16.0 ps), the scan shift through all 16 slice and 24 top chains, and
the four-state reset check.

.. list-table:: Own targets on the routed layouts
   :header-rows: 1

   * - Target
     - dpd_slice
     - dpd_tile
   * - insertion delay (limit 350 and 595 ps)
     - 204.8 ps
     - 343.9 ps (slice pins 132 to 139 ps, plus the slice tree)
   * - skew (limit 80 and 100 ps)
     - 15.8 ps
     - 71.2 ps top to slice registers
   * - hold-buffer area (limit 8% and 10%)
     - 1.54%: crossing 0.39, macro 0.83, scan 0.32
     - 5.00%: crossing 2.14, macro 0.55, scan 0.83, other 1.48
   * - SLVT share (limit 32%)
     - 15.1%
     - 8.4%

The tile pin reaches the slice pins in 132 to 139 ps, well under the plan's 215 ps budget: the
tree builder balanced the top registers against the slice views' own latency, and we added no
delay only to reach the budget. Figures that involve the SRAMs rest on typical-only views and are
estimates. The placed cell counts (30,256 a slice and 25,241 at the top, with taps and hold
buffers) are above the specification's estimates of 28,000 and 16,000; the top's excess is
mostly the repeaters that the router's repair puts on the long buses into and over the slices.
