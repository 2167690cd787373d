Design review
=============

The architecture was reviewed before design work by reviewers who had only the requirements and
the plan. A second set of cases was raised later from the plan alone. Each finding below has the
failing case, its severity, the fix now in the specification, and the test or run that covers it.
Bench runs are named as ``make bench`` runs them (``tests/cases/<run>``).

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 4 36 8 32 20

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - One swap cycle changed weights, coefficients and precoder together, but a sample uses its
       weights 3 to 6 cycles after entry and its precoder about 25 cycles after, so four to five
       samples per beam mixed two sets at every boundary.
     - high
     - The swap travels down the slice pipeline with the first sample of the new symbol, and each
       stage moves shadow to active as that sample passes. ``seq_ready`` stays low until the
       precoder has taken its part.
     - bench run ``swaps``: every word equals the model with one set per sample, over several
       boundaries and back-to-back swaps.
   * - R2
     - A gated slice could not be reset, configured or loaded: the closed gate blocked the reset
       edge, an access waited forever on HREADYOUT, and a frozen ``seq_ready`` gave a stale swap.
     - high
     - The gate is open during reset, while enabled, and while an access or load is pending. A
       slice is ready only after a load that follows its last enable.
     - bench run ``slice_enable`` (configure a disabled slice, enable, load, swap); ``make
       reset-check``, the four-state reset simulation with all slices disabled and then enabled.
   * - R3
     - A disabled slice's frozen ``env_out`` and ``con_data`` added a stale coupling term to every
       peer and a fixed offset to the output.
     - high
     - Liveness travels with the samples. A slice that is not live drives ``env_out``,
       ``con_data`` and ``con_sync`` to zero, and the gate closes 48 cycles after the disable.
     - bench run ``slice_enable``: one slice disabled in mid-traffic, the other beams checked
       against the model with that beam off.
   * - R4
     - ``ch_sync`` marked every group, so nothing marked a symbol start and swaps landed at an
       unknown place in a symbol.
     - medium
     - ``ch_sync`` marks phase 0 of a symbol's first sample; the phase counter restarts on it; a
       misplaced ``ch_sync`` sets SYNC_MISPLACED and drops the interrupted group; nothing is written
       before the first ``ch_sync``.
     - bench run ``symbols``: changing symbol lengths and one misplaced ``ch_sync``.
   * - R5
     - The corrector could not finish a sample in four cycles: the coupling terms have three
       factors and the basis needs more products than the MAC slots.
     - medium
     - A basis unit and a coupling unit form those products beside the MACs; the MACs apply the
       envelopes in their last slot.
     - bench run ``workload``: samples_per_cycle is 2.0 and every word matches the model.
   * - R6
     - Any ppm offset drained or filled the eight-word FIFO, and a full FIFO tore words.
     - medium
     - clk_dac is frequency-locked to clk_dsp; the read side starts at four words; full drops one
       whole word and empty drives ``dac_valid`` low, each with a sticky flag.
     - bench runs ``dac_fast`` and ``dac_slow``: whole model words, slips flagged.
   * - R7
     - A one-cycle trigger pulse was seen by clk_obs about half the time, and with no done signal
       a re-arm could not be safe.
     - medium
     - The trigger crosses as a toggle, a done toggle returns, re-arm waits for both captures, and
       the FIFO level at the trigger is recorded.
     - bench run ``capture``: both captures, re-arm, ARM while busy, ``rst_obs_n`` mid-capture.
   * - R8
     - The strips could not carry the east-west buses (about 200 tracks against 260 ``con_*``
       wires and the control nets), and the pass-through ran on horizontal M6.
     - medium
     - The top owns M6 and M7 over the slices: pass-through on M7, east-west buses on M6 with
       repeaters in the channels.
     - tile global route and the floorplan check on layer use, in every layout run (run 10:
       routed with no router violation).
   * - R9
     - 245 ps to the slice pin left no room for late top launch registers, and boundary hold had
       about 5 ps of margin at the fast corner.
     - medium
     - 215 ps from the tile pin to each slice pin; top launch registers about 30 ps after the slice
       registers at the fast corner. As built, the tree reaches the slice pins in 151 to 164 ps at
       SS and clocks the top's registers a little before the slices' (Fennec-DPD specification,
       Floorplan and clock plan, gives the reason).
     - insertion-delay and skew script on the routed tile, and flat timing at every corner
       (run 10: boundary hold at least +10.2 ps at FF).

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 4 36 8 32 20

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - S1
     - The tile's IR-drop check gave the four slices no current: the mesh was judged with 15 mW of
       macros and the top's cells, while in use it also feeds the slices' 26 mW of macros and
       about 112,000 cells.
     - medium
     - The tile configuration gives the slice a macro power taken from the slice's own power in
       the sustained workload, macros included, applied at its supply pins.
     - tile sign-off ``ir`` check, with the slice's 26.06 mW from its own sign-off run on the
       workload (TT) given as its macro power.
   * - S2
     - A slice enabled in mid-symbol transmitted with its old configuration (or, after reset,
       with a never-loaded one) until the next swap, and its envelope entered the other beams'
       corrections.
     - high
     - A slice becomes live only with the first sample of the first swap after its enable; until
       then its outputs are zero. A disable takes effect at a symbol boundary.
     - bench run ``slice_enable``.
   * - S3
     - A disable could leave ``con_sync`` frozen high, and a summer framed by it would restart its
       word every cycle; one framed by slice 0 stops when slice 0 is disabled.
     - high
     - Words are framed by the top's own group marker delayed by the fixed latency. ``con_sync`` is
       zero when not live and only checked (CON_SYNC_MISMATCH).
     - bench run ``slice_enable``, disabling each slice in turn and in each phase.
   * - S4
     - A reload issued just before a boundary found every slice still ready in the cycles before
       ``seq_ready`` fell, so a swap could take part of one set and part of another.
     - medium
     - The sequencer counts a slice as not ready from the cycle it issues ``seq_load`` until it has
       seen ``seq_ready`` low and then high; a boundary in the issue cycle takes the swap first.
     - bench run ``swaps``, with a LOAD placed just before a boundary while a swap is wanted.

ECO 1 review
------------

The output clipping flag of release 1.1 had one review, from the requirements, the change as
planned and the released design's documents and RTL.

.. list-table::
   :header-rows: 1
   :widths: 4 36 8 32 20

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - E1
     - A thirteenth bench run for the flag would fail the bench check of the ECO's sign-off, which
       takes at most twelve runs.
     - high
     - The flag's checks go into existing runs: ``extremes`` (set and clear), ``meet`` (a clearing
       write in the cycle of an event), ``resets`` (cleared by ``rst_dsp_n`` alone) and ``swaps``
       (a clear right after a swap).
     - the ECO sign-off's ``bench``, ``coverage`` and ``mutants`` checks, on the patched bench.
   * - E2
     - The clock-tree comparison of the frozen layout lists every sink of the tree, so the new
       flag and chain-pair flops would fail it as added sinks.
     - medium
     - The five added flops are listed exactly under the ECO configuration's ``except``, as new
       sinks on existing clk_dsp leaf nets.
     - the ECO sign-off's ``frozen`` check.
   * - E3
     - Words formed up to 34 cycles after a swap's input boundary still carry the old sets. A
       flag cleared as soon as SWAP_COUNT changes can be set again by old-gain words, and the gain
       loop would lower the gain a second time.
     - medium
     - The interface notes tell firmware to clear CLIPPED only once OUT_STAMP shows the
       boundary's word, or CYCLE_COUNT is 40 past it.
     - bench run ``swaps``: a clear right after SWAP_COUNT changes is followed by the flag set
       again by old-set words.

Release 1.2 review
------------------

The hand-off views and the two-tile trial of release 1.2 had one review, from the requirements,
the release as planned and the released design's notes, constraints and view scripts.

.. list-table::
   :header-rows: 1
   :widths: 4 36 8 32 20

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - H1
     - The port comparison keeps one worst slack per port group and matches its reasons by the
       size of a difference only, so it passed the 1.1 views with reset arcs 174 ps (func) and
       1.2 ns (shift) optimistic, and a pin without an arc passes while another pin of its group is
       timed. In shift mode the slice clock gates' test enable is held at 1, where the timer gives
       the slice chains no gate latency, so their arcs can be wrong unseen.
     - high
     - The comparison works pin by pin against sign-off's report and the routed level, fails a pin
       timed on one side only, and every reason has a sign and a bound. The 1.1 reasons for the
       reset pins and the shift scan ports are withdrawn. The shift sessions hold the slice gates'
       test enable at 0, which times the chains through the gates as sign-off does.
     - ``make liberty-ports`` on the 1.2 views (run 13), and its bad inputs in ``make cases``: the
       1.1 tile views, a scan_in hold arc made 20 ps optimistic, a listed pin without arcs.
   * - H2
     - The suggested pitch of 242.77 um is 3,793.28 M6 pitches, so the north tile's M6 pins land
       18 nm off the pair's tracks, and a mirrored tile's pins land off them as well.
     - medium
     - Every tile origin lies on the track phase of every pin layer. The integration notes give
       the snapped pitch.
     - ``make pair``, which lists every tile pin's offset from its layer's tracks and fails on any;
       the unsnapped pitch is its bad input.
   * - H3
     - The channel was routed with no supply. The stand-in cells had no rails or straps, and a strap
       that does not continue the tiles' strap positions covers pin columns, so capacity and pin
       access were overstated.
     - medium
     - The trial builds rails and straps in the channel and around the pair that continue the
       tiles' strap positions, and leaves M8 and M9 to the chip.
     - ``make pair``: every stand-in cell's supply connected, no overflow, no routing violation.
   * - H4
     - The slice's Liberty views are hashed into the tile's floorplan stamp. Changing the slice's
       rst_n arc would rebuild the 1.0 tile and the ECO and move their rst_n paths by about 180 ps,
       and a release pass with ``--record`` would write the moved figures as the new record.
     - medium
     - The slice's views stay byte-identical and every new view goes into a new file. The release
       pass runs without ``--record`` and is compared with the record of run 12.
     - run 13: the record check against run 12's figures passes, and the tile's stamps are
       unchanged by the hand-off.
   * - H5
     - Both sign-off modes hold scan_en by case analysis, so no view carries its arc to the scan
       flops and the comparison sees nothing on either side.
     - medium
     - scan_en is timed in a session of its own, free at 100 MHz, and its arcs go into the shift
       views. The integration notes state its settling budget.
     - the shift views' check that every listed pin has arcs, and the bad input of ``make
       liberty-ports`` with scan_en's arcs removed.

1.2 GHz grade review
--------------------

The plan of the 1.2 GHz grade was reviewed as the architecture was. The grade's bench runs keep
their names, and their cases are in ``tests/cases/grade_1g2/<run>``.

.. list-table::
   :header-rows: 1
   :widths: 4 36 8 32 20

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - G1
     - The ``meet`` and ``swaps`` runs need clk_fab at three clk_dsp periods. The bench places an
       AHB access in an exact clk_dsp cycle by counting a clk_fab period as three, and 2,667 ps is
       3.0003 periods at 1.125 GHz but 3.2 at the grade. An access then lands a cycle early or
       late: a read at CYCLE_COUNT 44 against a window of 45 to 47, a CLIPPED clear in the wrong
       cycle, a load that displaces a swap.
     - high
     - The grade's ``meet`` and ``swaps`` runs set clk_fab to 2,500 ps, three grade periods, and
       their settings give the reason. The other ten runs keep 2,667 ps.
     - the grade's bench, all twelve runs: ``make grade-bench``, and the ``bench`` check of the
       grade tile's sign-off (run 14, 18 of 18 items). With 2,667 ps the ``meet`` run fails
       (a read at CYCLE_COUNT 47 against 48 to 50).
   * - G2
     - Useful skew breaks the top-to-slice skew limit. The tile has 79.8 ps of the 100 ps, and the
       squarer's capture registers are already clocked near the slice's latest arrival, so
       clocking them 35 to 60 ps later gives about 111 to 136 ps.
     - medium
     - Useful skew never clocks a slice capture register later than the latest slice arrival of
       release 1.2. It may clock launch registers earlier. The skew script runs at the clock-tree
       stage.
     - the insertion-delay and skew script and the clock plan on the grade's tile, at the
       clock-tree stage and routed. Run 14 applied no useful skew; the slice registers are clocked
       303.0 to 330.5 ps after the pin at SS (release 1.2: 323.9 to 340.8 ps), 69.3 ps of skew.
   * - G3
     - The release pass fails the record check. ``runs/signoff.csv`` has no rows for the grade's
       levels, and the check fails a level without rows. A pass with ``--record`` on every level
       would write the 1.2 rows anew instead of comparing them.
     - medium
     - The grade's two levels are recorded once, with ``--record`` on those two alone, and their
       rows are committed before the release pass, which runs without ``--record``.
     - the grade's rows written by run 14; the release run: the record check passes on all five
       levels.
   * - G4
     - Accesses meant for the first cycle after a reset fall inside it. The resets in the
       operation files last 40 ns, which is 45 cycles at 1.125 GHz and 48 at the grade, while the
       access that follows stays 45 cycles later. The run passes, but it no longer makes the
       required access in the first cycle after each reset ends.
     - medium
     - The grade's operation times are generated from the grade's clocks. Every reset lasts at
       least the specification's minimum length, and every access that follows one is made in
       the first cycle after the release.
     - bench runs ``resets`` and ``meet`` of the grade. Their case files (``tests/cases/grade_1g2``,
       written by ``tests/cases/generate_grade.py``) state where the generator placed each access
       that follows a reset.
   * - G5
     - The closure budget was misstated. The slice's worst path has 744.5 ps in cells and
       +22.1 ps of slack at 888.9 ps, so at 833.3 ps it is near -34 ps and its cells must come
       down to about 705 ps. The plan's "budget near 790 ps" read as already met.
     - low
     - The plan states the 705 ps figure (Fennec-DPD constraints notes, section 1.2 GHz grade).
     - the grade slice's placement and sign-off runs, each with the worst path before and after
       (run 14: -8.6 ps at placement, +19.0 ps in sign-off).

Revision B0 and ECO 2 review
----------------------------

The plan of release 1.4 (revision B0 with spare cells, and ECO 2 as the metal-only revision B1) was
reviewed as the architecture was.

.. list-table::
   :header-rows: 1
   :widths: 4 36 8 32 20

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - S1
     - ECO 2's patches leak into ECO 1, the grade and B0. ECO 1's rule applied every ``eco/*.patch``
       in name order to the one copy that ECO 1, the grade and B0 build from. A patch named before
       ECO 1's fails to apply and stops every patched level. One named after it puts CLIP_CHAIN into
       ECO 1's tile (21 new registers against its goal of 48 cells), rebuilds the grade and leaves
       B1 nothing to change.
     - high
     - ECO 2's patches, copy and make include are in ``eco/eco2/``, and its copy is ECO 1's copy
       with ECO 2's patches. ECO 1's include names its three patches.
     - CI: ``make eco2-released-sources`` compares the files that ECO 1's tile and the grade's
       levels synthesize with a committed list, and its case (ECO 2's copy in place of ECO 1's)
       fails on the four patched files. The release pass's record check on ECO 1 and the grade
       (run 18: both PASS with their recorded figures).
   * - S2
     - The top's spares break the starting-utilization check. The top stands at 52.6% against 52%
       within one point, and 2% of its cell area in spares gives about 53.2%. The outline cannot
       grow, because the B0 LEF must equal release 1.2's.
     - high
     - The top's spares take the headroom only: 34.35 um2 in 16 clusters, 52.99% at the floorplan.
       The reach that results is stated in the spare report.
     - the floorplan check with the spare plan on B0's floorplan and final database (run 16), and
       the spare report (reach 235.7 um at the top, 37.8 um in the slice).
   * - S3
     - The pool cannot carry ECO 2 where it goes. On a uniform grid only two or three clusters lie
       within 25 um of the register bank, against about 16 flops and 40 gates. Some flops near it
       are on clk_fab, and HB delay cells are barred, which leaves hold at FF to one buffer a
       cluster.
     - high
     - Clusters follow the logic, with six logic clusters beside the register bank and four at the
       summer's saturation and clipping registers. A flop's clock is part of its type. ECO 2's
       mapping was tried on B0's placement before B0 was signed off, and the plan changed there.
     - the mapping trial (run 16: 96 spares needed, the plan changed twice); ``make
       eco2-mapping-cases``; B1's flow report (run 17: +38.2 ps SS setup, +14.3 ps FF hold).
   * - S4
     - Clearing CLIP_CHAIN through bit 7 loses events. Firmware reads 0x0880 (chain 3). Before its
       clear of bit 7 crosses in, chain 5 clips and sets bit 13, and the clear wipes all nine bits.
     - high
     - Each CLIP_CHAIN bit is cleared by a write of 1 to itself. Bit 7 clears CLIPPED alone.
     - ECO 2's bench: ``meet`` (a read, a word on chain 1, then the write-back of the bits read keeps
       chain 1) and ``extremes`` (bit 7 alone, a write of 0, two bits at once).
   * - S5
     - Spare flops lose their places in the scan swap. The swap destroys every DFFHQN and recreates
       it unplaced, the stitch's rough placement scatters them, and the placer's buffer removal can
       delete spare buffers.
     - medium
     - Spares are added after the scan swap, taps and grid, as scan flops, FIXED, with gates and
       ties do-not-touch; the flops are set do-not-touch once the tree is built.
     - the floorplan check with the spare plan at the floorplan and in the final database of both
       B0 levels, and its cases (a missing cluster, a floating input).

Revision C0 review
------------------

The plan of release 1.5 (revision C0, clock gating for power) was reviewed as the architecture was,
with the power breakdown recomputed from the SRAM views.

.. list-table::
   :header-rows: 1
   :widths: 4 36 8 32 20

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - C1
     - Gated groups lose their synchronous reset. A gate whose enable is the old load condition
       never opens during a reset: FLAGS reads 0x0880 after a clip, ``rst_dsp_n`` is held for its
       minimum length with no event and no clearing write, and FLAGS still reads 0x0880 after it.
       In the four-state check the gated slice-enable bits, and so the slice clocks, stay unknown.
     - high
     - Every gate enable of a group with a synchronous reset holds the gate open while that reset
       is asserted: the slice's registered reset, or the domain's synchronized reset. Groups
       without a reset (FIFO words, shadow words) get no reset term.
     - The locked bench's ``resets`` and ``reset_random`` runs on C0 (``make c0-bench`` and
       sign-off's bench and gate-level runs, both C0 levels). The four-state gate check (``make
       reset-check-gates``): no unknown enable or gated clock of 121 gates, nor any of the 18 macro
       clock pins, after reset; its case, an enable from a flop without reset, fails.
   * - C2
     - The new gates pass no clock in shift-mode timing. The shift SDC holds the test enable at 1,
       and the sign-off timer then passes no rising edge through an ICG, so the gated groups and
       macros would go untimed in shift and a chain ending there would lose its scan_out arc.
     - medium
     - C0's shift SDCs define a clock at the output of every ``u_gate_`` gate, found by query and
       mastered by the clock at its clock pin. The clock-plan check fails on any register or macro
       clock pin without a clock in either mode.
     - C0's shift sign-off at SS, TT and FF; the clock-plan check on C0's routed tile and, in CI,
       on its synthesized netlists (19,290 pins a mode), and its case (one gate's clock left out)
       that fails on that gate's pins.
   * - C3
     - A memory gate after the tree's leaf delays the memory clock against its launching registers
       by the gate's delay, and every memory input loses that much hold slack at FF (848 inputs in
       the slices, 148 on the transmit-capture macros).
     - medium
     - The memory clock pins stay behind their gates through clock-tree synthesis, and the tree
       builder balances each gated branch against the registers; only a memory pin without a gate
       would still be taken off and hung on the register tree.
     - The slice's memory clock pins reach 214 and 216 ps at SS against 226 to 236 ps at the
       registers that launch into them (run 20); the hold-buffer report's macro class (run 20).
   * - C4
     - A mutant that forces a memory gate's enable to 1 changes only idle clock edges, so the
       locked bench cannot catch it and no test can be added.
     - medium
     - Answered in part. Sign-off's mutants check sets aside a survivor that only clocks an idle
       RAM. C0 adds two checkers with no stimulus, bound into the gated modules, which compare
       every gated edge with the accesses and loads. Sign-off's bench may not reach inside the
       design, so the checkers run in the project's bench target, not in sign-off's mutants.
     - ``make c0-bench`` in CI: twelve runs pass with both checkers; a gate enable forced to 1
       fails there. Sign-off's mutants check on both C0 levels.
   * - C5
     - The breakdown does not add up, and the tile goal is loose. Eighteen macro clock pins draw up
       to 48.4 mW, so macro power is up to 91.2 mW, and 0.8 x 157.33 mW is 125.86 mW, while a goal
       of 125.9 mW passes a tile only 19.98% lower.
     - low
     - The breakdown is measured before any change, and the tile goal is locked at 125.86 mW.
     - Run 19 (macro clock pins 5.08 mW a slice and 24.21 mW at the top, measured); C0's sign-off
       goals (run 20).

Revision D0 review
------------------

The plan of release 1.6 (revision D0, area recovery in a compact outline) was reviewed as the
architecture was, with the outline derivation's arithmetic rerun on C0's areas.

.. list-table::
   :header-rows: 1
   :widths: 4 36 8 32 20

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - D1
     - The die-area goals need a synthesis cut that the plan never sized, and layout measures cannot
       help. With C0's areas the outlines come to 11,395 and 63,872 um2 at 58% and 52% (3.0% and 2.5%
       below C0), and even at the band's top with spares 11,235 and 62,840 um2. The outline is sized
       from synthesized areas, so repair, sizing and hold buffers move no die area.
     - high
     - The goals are sized: about 3.5% of synthesized slice area with 9.936-um channels. Every
       measure is synthesized and run through the outline search before any layout, and area
       measures go only into units with setup slack, not the corrector and envelope.
     - Run 22: C0's netlists find no outline under the goals; D0's (3,504.7 um2, 3.8% below C0)
       give 10,994.0 and 61,393.5 um2. D0's sign-off goals (die_area_um2).
   * - D2
     - Shrinking the top leaves no south strip. The solver makes the slices taller as the top
       shrinks, and with a 7.5% top cut the south strip falls to 2.16 um, with no rows for the second
       pass-through stage, the clk_dsp root and the slice clock gates; a thinner north strip puts the
       last of clk_fab's 14 delay buffers, placed at fixed offsets below the pin, inside slice S1.
     - medium
     - The top region is no lever. The floorplan script holds each strip to a minimum (south
       4.32 um, north 5.94 um, from what each holds) and fails below it, and D0 places clk_fab's
       delay chain by query in one row of the north strip.
     - ``make floorplan-strip-case`` (a south minimum above the release's 4.32-um strip fails);
       D0's floorplan and spare checks; D0's tile log places the chain in the row at 191.97 um,
       inside the 5.94-um north strip.
   * - D3
     - The same rules can put the top outside 52% within one point. The slice's exact width rounds
       up a step and the 1.6:1 ratio makes the tile taller, and the solver picks the smallest miss
       among its candidates without checking the band or the goals.
     - medium
     - The script searches slice heights and widths with the tile and picks the smallest tile whose
       utilizations, spares included, lie in both bands and whose die areas meet the goals, and
       fails when none qualifies. D0's settings are options, and the released derivations stay byte
       for byte.
     - ``make floorplan-search-case`` (C0's netlists under D0's goals: no outline); CI's
       ``floorplan-released-sizes`` against a committed list; D0's floorplan check (58.8% and
       52.7%).
