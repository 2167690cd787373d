Run 24: hand-off views, port comparison, power and two-tile trial of D0
=======================================================================

Run 24 wrote D0's hand-off views from the signed-off layouts of run 23 and checked them as C0's
were in run 21: ``make d0-handoff``, ``d0-liberty-ports``, ``d0-power-corners`` and ``d0-pair``,
each alone, with at most 4 threads beside other work.

Views
-----

The views are written by C0's hand-off rules from an extraction with sign-off's rules and via
resistances, and each hand-off SDC takes the clock arrivals of D0's own sign-off runs. The read-back
passes on the slice and the tile (5 min 53 s). The tile's LEF is 313.2 x 196.02 um, and every pin
keeps its side, layer and order against release 1.2's tile (``make d0-pin-compare``).

Port comparison
---------------

The first comparison, with C0's hold margins, failed on 54 pin checks. With the margins taken off,
the hold arcs of 23 tile inputs and of the slice's ``scan_en`` were more than 4 ps optimistic:

- Six tile inputs have long nets from the pin to their first cell (21.8 to 31.5 fF in the views,
  about 9 fF at the other ``rx_in`` pins). Their hold arcs were up to 13.6 ps optimistic
  (``rx_in[201]`` at SS) and their setup arcs up to 17.1 ps pessimistic.
- Sixteen more ``rx_in`` pins were 4.1 to 5.8 ps optimistic and the tile's ``scan_en`` 4.9 ps,
  because the views are timed with no driver on the clock pins. A trial session with the driver
  taken off moved these slacks by 3.4 ps.
- The slice's ``scan_en`` arc was 9.2 ps optimistic at SS.

D0's margins are set pin by pin (``D0_HANDOFF_TILE_HOLD_MARGINS``): 11 ps on ``rx_in[201]`` and
``rx_in[203]``, 9 on ``rx_in[11]``, 8 on ``rx_in[254]``, 6 on ``obs_valid``, 5 on ``rx_in[205]``,
3 on the sixteen other pins and on ``scan_en``, and 7 ps on the slice's ``scan_en``. C0's margins on
``ch_*`` and ``scan_in*`` are not needed. The pessimistic differences have D0's own reasons in
``scripts/release_reasons_d0.toml``. The comparison then passes::

    liberty ports: PASS: 16176 pin checks, largest optimistic +4.6 ps (dpd_tile shift SS scan_out[42] hold against the routed level, within the limit), largest pessimistic -17.1 ps (dpd_tile shift SS rx_in[201] setup against the routed level, long input net) (36 sessions, 189 s)

.. list-table:: Largest optimistic difference (ps) by level, mode and corner
   :header-rows: 1

   * - Level, mode
     - SS
     - TT
     - FF
   * - slice func
     - +0.3
     - +0.1
     - +0.1
   * - slice shift
     - +0.2
     - +0.1
     - +0.1
   * - slice, ``scan_en`` free
     - +2.2
     - +0.6
     - none
   * - tile func
     - +4.6
     - +3.6
     - +3.3
   * - tile shift
     - +4.6
     - +3.5
     - +3.3
   * - tile, ``scan_en`` free
     - +1.9
     - +1.8
     - +1.6

Power
-----

::

    power corners: PASS: slice 17.4 / 18.7 / 22.3 mW, tile 93.4 / 100.4 / 117.7 mW at SS / TT / FF, estimates (1513 s)

The TT figures are within 0.3% of sign-off's (18.75 and 100.45 mW). The memories draw 42.8 mW of the
tile at TT, so every figure is an estimate. C0's were 17.3 / 19.0 / 22.8 and 93.4 / 102.1 /
120.1 mW (run 21).

Two tiles
---------

Both placements of the trial pass with no overflow, no routing violation, no open net, and all
2,114 tile pins on their tracks::

    pair R0/R0: PASS
    pair R0/MX: PASS

The pitch that D0's footprint gives is 236.032 um in R0/R0 (channel 40.012 um) and 236.052 um with
the south tile in MX (channel 40.032 um). The pair was not timed, nor run through DRC or LVS.

Not run here: the aggregate targets ``make handoff``, ``make liberty-ports``, ``make power-corners``
and ``make pair`` as a whole, which the release pass runs.
