Runs
====

One row for each run that decided something. Slack is at the SS corner with 5% derates and 25 ps
of setup uncertainty; until the clock tree is built it is measured with ideal clocks. Area is the
placed standard-cell area. Macro timing rests on typical-only views, so every slack that involves
a macro is an estimate.

.. list-table::
   :header-rows: 1

   * - Run
     - Level
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Overflow
     - DRC
     - Area (um2)
     - Record
   * - 01
     - both
     - synthesis
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - slice 3,965 (TAPS 3), 3,868 (TAPS 2); top 1,860
     - ``01_first_synthesis.rst``
   * - 02
     - dpd_slice
     - detailed placement (TAPS 3)
     - +27.0
     - 0
     - not run
     - not run
     - not run
     - 4,408
     - ``02_slice_placement.rst``
   * - 03
     - dpd_tile
     - detailed placement (TAPS 3 slice views)
     - -35.1
     - not recorded
     - not run
     - not run
     - not run
     - not recorded
     - ``03_tile_placement.rst``
   * - 04
     - dpd_tile
     - mutants (sign-off, TAPS 3)
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - ``04_mutants.rst``
   * - 05
     - dpd_slice
     - GDS, whole sign-off
     - +17.0
     - 0
     - +11.9
     - 0 (1 edge over derated capacity, free tracks)
     - 0 (router); deck clean but for stock rules
     - 4,352
     - ``05_first_signoff.rst``
   * - 05
     - dpd_tile
     - GDS, whole sign-off
     - +63.5
     - 0
     - -188.7 (shift)
     - 0 (2 edges over derated capacity, free tracks)
     - 0 (router); deck clean but for stock rules
     - 3,198
     - ``05_first_signoff.rst``
   * - 06
     - dpd_slice
     - GDS, whole sign-off: SIGNOFF PASS
     - +22.1
     - 0
     - +12.4
     - 0
     - 0 (router); deck clean but for stock rules
     - 4,396
     - ``06_signoff_pass.rst``
   * - 06
     - dpd_tile
     - GDS, whole sign-off: SIGNOFF PASS
     - +45.1
     - 0
     - +13.9
     - 0
     - 0 (router); deck clean but for stock rules
     - 3,350
     - ``06_signoff_pass.rst``
   * - 07
     - dpd_tile flat
     - routed, flat timing and clock plan
     - +13.9
     - 0
     - +4.1 (FF)
     - n/a
     - n/a
     - n/a
     - ``07_clock_plan.rst``
   * - 08
     - both
     - mutants and coverage
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - ``08_mutants.rst``
   * - 09
     - dpd_slice
     - GDS, whole sign-off: SIGNOFF PASS
     - +22.1
     - 0
     - +12.4
     - 0
     - 0 (router); deck clean but for stock rules
     - 4,396
     - ``09_top_area.rst``
   * - 09
     - dpd_tile
     - GDS, whole sign-off: FAIL (electrical, 6 pins of ``scan_mode`` over the slew limit)
     - +105.5
     - 0
     - +14.0
     - 0
     - 0 (router); deck clean but for stock rules
     - 2,713
     - ``09_top_area.rst``
   * - 10
     - dpd_slice
     - GDS, whole sign-off and release bars: SIGNOFF PASS
     - +22.1
     - 0
     - +12.4
     - 0
     - 0 (router); deck clean but for stock rules
     - 4,396
     - ``10_release.rst``
   * - 10
     - dpd_tile
     - GDS, whole sign-off and release bars: SIGNOFF PASS
     - +90.1
     - 0
     - +10.9
     - 0
     - 0 (router); deck clean but for stock rules
     - 2,691
     - ``10_release.rst``
   * - 11
     - dpd_tile, ECO 1
     - ECO stage on the routed tile of run 10, frozen, equivalence, timing checks: PASS
     - +80.9
     - 0
     - +10.9
     - 0
     - 0 (router)
     - 2,694
     - ``11_eco1.rst``
   * - 12
     - dpd_slice
     - GDS, whole sign-off and release bars: SIGNOFF PASS
     - +22.1
     - 0
     - +12.4
     - 0
     - 0 (router); deck clean but for stock rules
     - 4,396
     - ``12_release_1_1.rst``
   * - 12
     - dpd_tile 1.0
     - GDS, whole sign-off: SIGNOFF PASS
     - +90.1
     - 0
     - +10.9
     - 0
     - 0 (router); deck clean but for stock rules
     - 2,691
     - ``12_release_1_1.rst``
   * - 12
     - dpd_tile, ECO 1
     - ECO stage, whole sign-off and release bars: SIGNOFF PASS
     - +82.4
     - 0
     - +10.9
     - 0
     - 0 (router); deck clean but for stock rules
     - 2,694
     - ``12_release_1_1.rst``
   * - 13
     - dpd_slice
     - GDS, whole sign-off without ``--record`` and release bars: SIGNOFF PASS, figures equal to
       run 12
     - +22.1
     - 0
     - +12.4
     - 0
     - 0 (router); deck clean but for stock rules
     - 4,396
     - ``13_release_1_2.rst``
   * - 13
     - dpd_tile 1.0
     - GDS, whole sign-off without ``--record``: SIGNOFF PASS, figures equal to run 12
     - +90.1
     - 0
     - +10.9
     - 0
     - 0 (router); deck clean but for stock rules
     - 2,691
     - ``13_release_1_2.rst``
   * - 13
     - dpd_tile, ECO 1
     - ECO stage, whole sign-off without ``--record`` and release bars: SIGNOFF PASS, figures equal
       to run 12; hand-off views of both modes
     - +82.4
     - 0
     - +10.9
     - 0
     - 0 (router); deck clean but for stock rules
     - 2,694
     - ``13_release_1_2.rst``
   * - 13
     - two tiles
     - detailed route of the pair in R0/R0 and R0/MX, not timed
     - n/a
     - n/a
     - n/a
     - 0
     - 0 (router)
     - 2,114 stand-in cells
     - ``13_pair.rst``
   * - 14
     - dpd_slice_1g2
     - GDS, whole sign-off with ``--record`` on the grade's two levels alone: SIGNOFF PASS; the
       project's checks
     - +19.0
     - 0
     - +14.2
     - 0
     - 0 (router); deck clean but for stock rules
     - 4,515
     - ``14_grade_1g2.rst``
   * - 14
     - dpd_tile_1g2
     - GDS, whole sign-off with ``--record``: levels failed until the tile named the grade slice's
       report, then SIGNOFF PASS; the project's checks, flat +14.5 / +13.3 ps
     - +86.0
     - 0
     - +14.2
     - 0
     - 0 (router); deck clean but for stock rules
     - 2,706
     - ``14_grade_1g2.rst``
   * - 15
     - all five levels
     - release run of 1.3 at ``0e49ff8``: ``make signoff`` without ``--record`` (SIGNOFF PASS on
       the slice, the 1.0 tile, the ECO and both grade levels, record passing), hand-off of both
       grades, power, port comparison, pair, cases, pictures and release bars
     - +22.1, +90.1, +82.4; grade +19.0, +86.0
     - 0
     - +12.4, +10.9, +10.9; grade +14.2, +14.2
     - 0
     - 0 (router); deck clean but for stock rules
     - as runs 13 and 14
     - ``15_release_1_3.rst``
   * - 16
     - dpd_slice_b0
     - GDS, five spare plans, whole sign-off with ``--record``: SIGNOFF PASS; the project's checks
     - +19.1
     - 0
     - +12.7
     - 0
     - 0 (router); deck clean but for stock rules
     - 4,445
     - ``16_revision_b0.rst``
   * - 16
     - dpd_tile_b0
     - GDS, five spare plans (the first at 53.03% starting utilization), ECO 2's mapping trial on
       the placement, whole sign-off with ``--record``: SIGNOFF PASS; the project's checks, flat
       +13.7 / +13.0 ps
     - +78.8
     - 0
     - +12.4
     - 0
     - 0 (router); deck clean but for stock rules
     - 2,792
     - ``16_revision_b0.rst``
   * - 17
     - dpd_tile_b1
     - metal-only ECO 2 on B0's routed tile, nine layouts from -456.9 ps to +38.2 ps (flow report),
       whole sign-off with ``--record``: SIGNOFF PASS, no cell added, moved or resized, 266 nets
       rerouted
     - +59.3
     - 0
     - +12.2
     - 0
     - 0 (router); deck clean but for stock rules
     - 2,792
     - ``17_revision_b1.rst``
   * - 18
     - all eight levels
     - release run of 1.4 at ``0b3aa8b``: ``make signoff`` without ``--record`` (SIGNOFF PASS on
       the five released levels, B0's two levels and B1, record passing), hand-off of the release,
       the grade and B1, power, port comparison, pair, cases, pictures and release bars
     - +22.1, +90.1, +82.4; grade +19.0, +86.0; B0 +19.1, +78.8; B1 +59.3
     - 0
     - +12.4, +10.9, +10.9; grade +14.2, +14.2; B0 +12.7, +12.4; B1 +12.2
     - 0
     - 0 (router); deck clean but for stock rules
     - as runs 13, 14, 16 and 17
     - ``18_release_1_4.rst``
   * - 19
     - dpd_slice_b0, dpd_tile_b1
     - power breakdown of run 18's sign-off at TT (macro pins, cell classes, units, register groups) and
       C0's measures, no layout
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - ``19_power_breakdown.rst``
   * - 20
     - dpd_slice_c0, dpd_tile_c0
     - signed off (recorded); the tile laid out seven times for its hold buffers
     - slice +22.7, tile +108.9
     - 0
     - slice +12.9, tile +7.3
     - 0
     - 0 (router); deck clean but for stock rules
     - slice 4,253; top 2,413
     - ``20_revision_c0.rst``
   * - 21
     - all ten levels
     - release run of 1.5 at ``7bad00e``: ``make signoff`` without ``--record`` in two lanes (SIGNOFF
       PASS on all ten levels, record passing), hand-off of the release, the grade, B1 and C0,
       power, port comparison, pair, cases, pictures and release bars
     - as runs 12 to 20; C0 +22.7, +108.9
     - 0
     - as runs 12 to 20; C0 +12.9, +7.3
     - 0
     - 0 (router); deck clean but for stock rules
     - as runs 13, 14, 16, 17 and 20
     - ``21_release_1_5.rst``
   * - 22
     - both (C0, D0 trials)
     - area breakdown of C0's routed levels (run 21's build) and trial syntheses of D0's measures
       through the outline search
     - C0 slice +22.7 by unit: corrector 22.7, basis 23.7, precoder 27.7, coupling 30.2,
       beamformer 31.0
     - n/a
     - n/a
     - n/a
     - n/a
     - synthesized slice 3,642.6 (C0) to 3,504.7 (D0); outlines 10,994.0 and 61,393.5 um2
     - ``22_area_breakdown.rst``
   * - 23
     - dpd_slice_d0, dpd_tile_d0
     - routed, SIGNOFF PASS on both (recorded), project checks passing; five tile layouts, the
       last with the scaled pin maps after run 25
     - slice +18.1, tile +98.4
     - 0
     - slice +13.6, tile +2.7
     - tile 143 congested gcells at global route (fourth layout), cleared
     - 0 (router); deck clean but for stock rules
     - slice 4,074.9, top 2,391.1; dies 10,994.0 and 61,393.5 um2
     - ``23_revision_d0.rst``
   * - 24
     - dpd_slice_d0, dpd_tile_d0
     - hand-off views written and read back, port comparison (16,176 pin checks, +4.7 ps at most),
       power at SS, TT and FF, two-tile trial at 236.032 um
     - as run 23
     - n/a
     - as run 23
     - pair: 0
     - pair: 0
     - as run 23
     - ``24_d0_handoff.rst``
   * - 25
     - all twelve levels
     - ``make signoff`` from a clean checkout at ``052e402`` (1 h 56 min): SIGNOFF PASS and record
       check on every level; D0's pin order comparison failed (fixed in run 23's fifth layout)
     - as runs 12 to 24
     - 0
     - as runs 12 to 24
     - 0
     - 0 (router); deck clean but for stock rules
     - as runs 12 to 24
     - ``25_signoff_rehearsal.rst``
   * - 26
     - D0 slice and tile
     - both port faults mended; routed, signed off and recorded; hand-off, port comparison, power and
       pair on the new layouts. The first tile missed hold by 0.4 ps on a scan link at FF, cleared by a
       hold repair on the routed tile
     - +23.8 / +68.3
     - 0
     - +12.5 / +7.1
     - 0
     - 0 (router); deck clean but for stock rules
     - 4,100.6 / 2,386.6
     - ``26_d0_port_faults.rst``
   * - 27
     - releases 1.2.1 to 1.5.1, eight levels
     - both port fixes in the levels of releases 1.2 to 1.5, laid out again in their outlines and
       flows; routed, signed off and recorded. 1.4.1's first tile missed the hold-buffer target
       (10.23%), met with the slice clock pins clocked 12 ps later (9.73%)
     - slices +20.9 to +26.6; tiles +43.3 to +111.7
     - 0
     - slices +11.2 to +13.3; tiles +4.4 to +13.2
     - 0
     - 0 (router); deck clean but for stock rules
     - slices 4,247.9 to 4,481.4; tiles 2,437.7 to 2,785.7
     - ``27_port_fixes.rst``
   * - 28
     - releases 1.2.1 to 1.5.1 and D0, ten levels
     - ``make signoff`` from a clean checkout at ``a865616`` (1 h 33 min): SIGNOFF PASS and record
       check on every level, the project's checks and pin comparisons passing
     - as runs 26 and 27
     - 0
     - as runs 26 and 27
     - 0
     - 0 (router); deck clean but for stock rules
     - as runs 26 and 27
     - ``28_clean_signoff.rst``
