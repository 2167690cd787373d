Run 24: hand-off views, port comparison, power and two-tile trial of D0
=======================================================================

Run 24 wrote D0's hand-off views from the signed-off layouts of run 23 and checked them as C0's
were in run 21: ``make d0-handoff``, ``d0-liberty-ports``, ``d0-power-corners`` and ``d0-pair``,
each alone, beside other work. It ran first on the fourth layout and again on the fifth, and the
figures are those of the fifth.

Views
-----

The views are written by C0's hand-off rules from an extraction with sign-off's rules and via
resistances, and each hand-off SDC takes the clock arrivals of D0's own sign-off runs. The read-back
passes on the slice and the tile (5 min 53 s). The tile's LEF is 313.2 x 196.02 um, and every pin
keeps its side, layer and order against release 1.2's tile (``make d0-pin-compare``).

Port comparison
---------------

The first comparison, with C0's hold margins, failed on 54 pin checks: the hold arcs of tile inputs
with long nets from the pin to their first cell, which the views carry as pin capacitance, came out
optimistic, by up to 13.6 ps, and some inputs by 4 to 6 ps because the views are timed with no
driver on the clock pins (a trial session with the driver taken off moved those slacks by 3.4 ps).
The slice's ``scan_en`` arc was 9.2 ps optimistic at SS. Margins set pin by pin then passed it.

After run 25 the pins were placed again (run 23, fifth layout), and the views were written again.
With the old margins the comparison failed on 27 pin checks: ``rx_in[255]`` now has a long net (hold
9.5 ps optimistic at SS), three margined pins came out pessimistic by up to 7.1 ps, and the reset
arcs of ``rst_obs_n`` in shift mode were 31.7 ps pessimistic. D0's margins
(``D0_HANDOFF_TILE_HOLD_MARGINS``) are now 8 ps on ``rx_in[255]`` and ``rx_in[254]``, 6 ps on
``rx_in[201]``, ``rx_in[203]``, ``rx_in[11]`` and ``obs_valid``, 5 ps on ``rx_in[205]``, 3 ps on
sixteen more ``rx_in`` pins and on ``scan_en``, and 7 ps on the slice's ``scan_en``. The pessimistic
differences have D0's own reasons in ``scripts/release_reasons_d0.toml``. The comparison passes::

    liberty ports: PASS: 16176 pin checks, largest optimistic +4.7 ps (dpd_tile func TT rx_in[151] hold against the sign-off report, within the limit), largest pessimistic -31.7 ps (dpd_tile shift SS rst_obs_n setup against the routed level, reset margin) (36 sessions, 237 s)

Power
-----

::

    power corners: PASS: slice 17.3 / 18.6 / 22.2 mW, tile 92.8 / 99.9 / 117.2 mW at SS / TT / FF, estimates (1723 s)

The TT figures are within 0.3% of sign-off's (18.64 and 100.02 mW). The memories draw 42.8 mW of the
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
