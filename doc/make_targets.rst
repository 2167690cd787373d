Make targets
============

Every handed-over level of Fennec-DPD, those of releases 1.2.1 to 1.5.1 and of revision D0, is
built, signed off and handed off by make from the top folder, with its databases in ``build/``. A
level is built from its sources to GDS by the target that signs it off, so a clean checkout needs
no step of its own before ``make signoff``.

The targets of the levels of releases 1.0 to 1.5 (those of ECO 1, ECO 2, the grade, B0, B1 and C0)
stay in the tree. ``make signoff`` and the steps after it no longer run them, and their layouts and
sign-off are run at commit ``c0b1682``. CI still runs the lint, model tests and benches of their
sources (section Test command).

Building and signing off
------------------------

A release is built in one pass from a clean checkout with an empty build folder, in this order:

- ``make signoff`` builds every handed-over level, runs the sign-off command on each, the
  project's own checks on each release and its pin comparisons. The levels run in two lanes side
  by side (``SIGNOFF_LANES``, 2 by default): releases 1.2.1 and 1.3.1 and D0 in one, releases 1.4.1
  and 1.5.1 in the other. Without ``--record`` it compares each level with its recorded figures in
  ``runs/signoff.csv``, and ``make signoff SIGNOFF_ARGS=--record`` writes them.
- ``make handoff`` writes and reads back the hand-off views.
- ``make power-corners`` gives the workload power at SS, TT and FF, and beside it
  ``make liberty-ports`` compares every hand-off pin with sign-off.
- ``make pair``, ``make cases`` and ``make picture`` lay out each release's two tiles, show the
  layout checks failing on their bad inputs and draw the floorplans.
- ``make release`` runs the sign-off command's release bars (table below).

``make release-pass`` runs these eight steps in one call, side by side where their inputs allow
(section Release pass). Only SIGNOFF PASS from the sign-off command counts as signed off.

Targets
-------

R stands for a release of the handed-over set: 121, 131, 141 or 151. A target named for all four
runs every release even when an earlier one fails, and fails at its end if any did.

============================  ===================================================================
Target                        What it does
============================  ===================================================================
``make ci``                   the test command, which CI runs (below)
``make signoff``              every handed-over level from its sources to GDS, the sign-off
                              command on each, the project's checks and the pin comparisons:
                              ``fix-R-signoff`` for the four releases and ``d0-signoff``, in two
                              lanes (``SIGNOFF_ARGS=--record`` writes ``runs/signoff.csv``)
``make handoff``              the hand-off views of the four releases (``fix-R-handoff``) and of
                              D0, each read back
``make power-corners``        workload power at SS, TT and FF on the routed databases, releases
                              1.2.1 and 1.3.1 side by side, then 1.4.1 and 1.5.1, then D0
``make liberty-ports``        every pin of each hand-off Liberty of the four releases and D0 timed
                              against sign-off's report and the routed level, in both modes and
                              with ``scan_en`` free
``make pair``                 the two tiles of each release laid out and routed as the radio
                              places them, from the release's hand-off views, in R0/R0 and with
                              the south tile MX, then D0's; the channel is drawn from release
                              1.2.1's pair
``make cases``                the bad inputs of the checks that read routed layouts and hand-off
                              views
``make release``              the sign-off command's release bars on the eight levels of the four
                              releases (``fix-R-release``) and on D0's two, in the same two lanes
                              as ``make signoff``
``make picture``              the pictures in ``doc/`` of the four releases' tiles and release
                              1.2.1's slice (``fix-pictures``), then D0's tile
``make release-pass``         the eight steps above in one call, with a log of each in
                              ``build/release_pass/``
``make fix-sources``          the copies of ECO 1's, ECO 2's and C0's sources with the two RTL
                              corrections and their bench and model patches, in
                              ``build/fix/eco1/src``, ``build/fix/eco2/src`` and
                              ``build/fix/c0/src``
``make fix-R-layout``         release R's slice and tile from their sources to GDS, by the rules of
                              the levels that the release replaces
``make fix-R-TARGET``         any target of those rules on release R's files and build folders,
                              for example ``make fix-151-layout-tile-final``
``make fix-R-signoff``        ``fix-R-layout``, the sign-off command on the slice and then on the
                              tile, ``fix-R-checks`` and ``fix-R-pin-compare``
                              (``FIX_SIGNOFF_ARGS=--record`` writes the figures)
``make fix-R-checks``         the project's checks of the replaced levels on release R's levels,
                              into ``build/fix/R/`` (``make fix-checks`` runs all four)
``make fix-R-pin-compare``    release R's tile LEF against release 1.2's pin table and its slice
                              LEF against release 1.0's
``make fix-R-release``        the sign-off command's release bars on release R's two levels
``make fix-R-handoff``        release R's views into ``build/handoff_R/``, read back, by C0's
                              rules with the constraints and reset margins of the replaced levels
``make fix-R-liberty-ports``  the port comparison of release R's views, into
                              ``build/fix/R/release/``
``make fix-R-power-corners``  release R's workload power at SS, TT and FF, into
                              ``build/fix/R/release/``
``make fix-R-pair``           the two-tile trial of release R, into ``build/fix/R/pair/``
``make fix-handoff``          ``fix-R-handoff``, ``fix-R-liberty-ports``, ``fix-R-power-corners``
                              and ``fix-R-pair`` for all four releases
``make fix-pictures``         the four releases' tile pictures and release 1.2.1's slice picture
                              (``fix-R-picture`` for one tile)
``make fix-cases``            the bad inputs of the 1.125 GHz checks on release 1.2.1's levels and
                              of C0's checks on release 1.5.1's (``make cases`` runs it)
``make fix-handoff-cases``    the bad inputs of the read-back, the views and the port comparison
                              on release 1.2.1's views, and the two-tile trial's cases at its
                              pitch (``make cases`` runs it)
``make fix-eco1-bench``       the 12 runs on the fixed copy of ECO 1 (releases 1.2.1 and 1.3.1),
                              ``fix-eco2-bench`` on that of ECO 2 (1.4.1), ``fix-c0-bench`` on
                              that of C0 (1.5.1) with C0's gate checkers bound in
``make fix-grade-bench``      the 12 runs of ``tests/cases/grade_131`` at 833.3 ps on the fixed
                              copy of ECO 1
``make fix-eco1-model-test``  the model's tests on the fixed copy of ECO 1, ``fix-eco2-model-test``
                              on that of ECO 2, after checking that C0's copy has the same model
                              and generator
``make fix-X-vectors-check``  each fixed copy's run folders (X is ``eco1``, ``eco2``, ``c0`` or
                              ``grade``) against those that its generator writes
``make fix-fault-cases``      the runs ``resets`` and ``slice_enable`` on each fixed copy and the
                              grade without the two RTL corrections, each of which must fail on
                              its checked word (``fix-fault-eco1``, ``-eco2``, ``-c0``,
                              ``-grade``)
``make fix-lint``             lint of the fixed tiles with their slices
``make signoff-fix-R-front``  the sign-off command's lock, design and bench checks of release R's
                              two configurations, and ``fix-R-signoff-early`` its early checks
                              of their synthesized netlists
``make d0-bench``             the 12 runs on D0's copy with C0's gate checkers bound in
``make d0-model-test``        the model's tests on D0's copy
``make d0-vectors-check``     D0's run folders against those that D0's model writes
``make d0-fault-cases``       the runs ``resets`` and ``slice_enable`` on D0's copy without its two
                              RTL corrections, each of which must fail on its checked word
``make d0-sizes``             D0's floorplan sizes by the outline search on D0's netlists
``make d0-spare-plans``       D0's spare plans from global placements of D0's netlists without
                              spares (the slice's first, then the tile's on D0's slice views)
``make d0-layout``            both D0 levels from their sources to GDS
``make d0-signoff``           D0 to GDS, the sign-off command on both levels, the project's
                              checks (``d0-checks``) and the pin order comparison (``make signoff``
                              runs it)
``make d0-handoff``           the hand-off views of D0's tile and slice (``make handoff`` runs it)
``make d0-liberty-ports``     the port comparison on D0's views (``make liberty-ports`` runs it)
``make d0-power-corners``     D0's workload power at SS, TT and FF (``make power-corners`` runs it)
``make d0-pair``              the two-tile trial on D0's tiles at their own pitch (``make pair`` runs
                              it)
``make cell-sources``         each level's cells and area by the step that made them
                              (``fix-R-checks`` runs it on releases 1.2.1 to 1.4.1)
``make area-breakdown``       area by unit and cell class, what the flow adds and slack by unit,
                              of C0 (``AREA_REVISION=d0`` for D0)
============================  ===================================================================

The targets of the released levels follow. They build from the released sources, which the fixed
copies are made from.

============================  ===================================================================
Target                        What it does
============================  ===================================================================
``make bench``                the testbench's 12 runs on the RTL of 1.0
``make eco-bench``            the same on the copy that ECO 1's patches are applied to
``make layout-eco``           ECO 1 alone, on the routed tile of 1.0
``make handoff-cases``        the read-back of release 1.2's views failing on its bad inputs
``make grade-bench``          the 1.2 GHz grade's 12 runs on the patched copy at 833.3 ps
``make grade-layout``         both grade levels from their sources to GDS (``grade-signoff`` adds
                              the grade's sign-off and checks)
``make grade-TARGET``         any target of the 1.125 GHz rules on the grade's files and build
                              folders
``make pin-compare``          the grade's and B1's tile LEFs against release 1.2's, pin by pin
``make b0-layout``            both B0 levels, with spare cells, from their sources to GDS
``make eco2-layout``          ECO 2 on B0's routed tile as a metal-only stage (revision B1)
``make revision-signoff``     B0 and B1 to GDS, the sign-off command on all three and the
                              project's checks on them
``make eco2-bench``           the 12 runs on ECO 2's copy
``make spare-report``         the spare report from B0's and B1's layouts
``make power-counts``         the load-rate counters of run 19 bound into ECO 2's bench, the
                              workload's counts in ``build/power_counts/counts.txt``
``make b1-handoff``           the hand-off views of B1's tile and B0's slice
``make b1-liberty-ports``     the same port comparison on B1's tile and B0's slice
``make c0-bench``             the 12 runs on C0's copy with the gate checkers bound in
``make c0-layout``            both C0 levels from their sources to GDS
``make c0-signoff``           C0 to GDS, the sign-off command on both levels, the project's
                              checks (``c0-checks``) and the pin compare
``make c0-handoff``           the hand-off views of C0's tile and slice
``make c0-liberty-ports``     the port comparison on C0's views
``make c0-power-corners``     C0's workload power at SS, TT and FF
``make reset-check-gates``    the four-state check of every clock gate and memory clock in C0
============================  ===================================================================

Release pass
------------

``make release-pass`` runs each step as a make call of its own. A step starts once every step
that it reads has ended, whatever their result, so every step runs, and the target fails at its
end if any step failed. The steps run in this order:

.. code-block:: text

   signoff --+-- power-corners ------------------------------------------+-- release
             |                                                           |
             +-- handoff --+-- liberty-ports --+-- cases -- picture -----+
                           |                   |
                           +-- pair -----------+

The order follows what each step reads and writes:

- Every step after ``signoff`` reads the sign-off runs in ``build/signoff``. ``release`` runs
  sign-off again into the same folders, and each run empties its folder first, so the release
  bars come last although they read only what ``signoff`` built.
- ``power-corners`` reads the routed levels and the sign-off runs, not the views, so it starts
  beside ``handoff``.
- ``liberty-ports`` and ``pair`` read the hand-off views. ``cases`` writes the slice's hand-off
  folder again (its hand-off case), which the port comparison reads, and routes the pair's bad
  inputs in ``build/pair``, so it waits for both.
- ``handoff``, ``cases`` and ``picture`` each write the slice's views again, so no two of them
  overlap.

``build/release_pass/steps.txt`` holds a start and an end line for each step, in UTC, the end
line with the step's exit status (``=== cases end 2026-12-26 16:41:20 rc=0``). The output of
each step goes to ``build/release_pass/STEP.log``.

``signoff`` and ``release`` each run two lanes of 8 threads and run alone. ``power-corners``
spends most of its time in workload simulations of one thread each, two releases side by side,
with power sessions of 4 threads at the ends. Beside it run the hand-off, whose view sessions take
4 threads in the four releases and 8 in D0, then the port comparison (two sessions of 2 threads),
the pair (4 threads), the cases and the pictures.

From run 21's step times (sign-off 1 h 42 min, hand-off 17 min, power 59 min, port comparison 14
min, cases 16 min, release 1 h 08 min), the pass of release 1.5's ten levels takes about 3 h 50
min, against 4 h 06 min in run 21. The power step then sets the release's start, 59 minutes after
sign-off. The pass has not been timed on the handed-over levels.

``RELEASE_PASS_COMMAND_STEP`` replaces a step's command, and ``RELEASE_PASS_MAKE`` the make call
of every other step, for a trial of the order, logs and verdict without a build::

    make release-pass RELEASE_PASS_MAKE=false RELEASE_PASS_COMMAND_signoff='sleep 1' ...

The steps call make by name, not through ``$(MAKE)``, so that ``make -n release-pass`` runs
none of them.

Test command
------------

``make ci`` is the command that CI runs. It runs lint, the model tests, a check that the committed
vectors equal the model's, the bench and its self-test, the reset check, the front-end sign-off
with mutants at both levels, the slice flow through global placement with its own checks, the
equivalence proof of that netlist, the scan check and the early sign-off checks, with the bad
inputs of each.

- For releases 1.2.1 to 1.5.1 it runs the lint of the fixed tiles, and the model tests, vector
  checks and benches of the fixed copies of ECO 1, ECO 2 and C0 (C0's with its gate checkers
  bound in). It checks release 1.3.1's committed runs against their generator and runs them at
  833.3 ps. In the fault cases each copy and the grade, without the two RTL corrections, must fail
  the runs ``resets`` and ``slice_enable`` on their checked words. It runs the sign-off command's
  lock, design and bench checks and its early checks on the eight configurations.
- For ECO 1 it runs the same lint, model test, vector check and bench on the patched copy.
- For the 1.2 GHz grade it runs the lint of the patched copy, a check that the grade's committed
  runs equal their generator's, the grade's twelve bench runs at 833.3 ps and the bench's
  self-test on them, and the tile pin comparison on the committed pins of release 1.2 with a moved
  pin as its bad input.
- The port comparison's rules run on a small committed table and the two-tile trial's track rule
  on a small committed tile, each with its bad inputs.
- For revisions B0 and B1 it runs ECO 2's lint, model test, vector check and bench on ECO 2's copy.
  It checks that no ECO 2 file reaches the sources of ECO 1 and the grade (with ECO 2's copy as
  its bad input), and runs the spare check on B0's slice floorplan with a missing cluster and a
  floating input.
- For revision C0 it checks that no C0 file reaches the released sources (with C0's copy as its
  bad input), and runs the bench on C0's copy with the gate checkers bound in, the clock pin rule
  on C0's synthesized netlists with one gate's clock left out as its bad input, and the
  four-state reset check of every clock gate with a gate held open as its bad input.
- For revision D0 it runs lint, the model test, the vector check and the bench on D0's copy with
  C0's gate checkers bound in, and the two runs that check D0's corrections on D0's copy without
  them, each of which must fail on its checked word. It runs the sign-off command's lock, design
  and bench checks and its early checks on both configurations, and checks that no D0 file
  reaches the sources of the released levels, C0 included (with D0's copy as its bad input). It
  holds the released levels' floorplan sizes to their committed hashes, and runs the outline
  search's two bad inputs: C0's netlists under D0's goals, which give no outline, and a south
  strip below its minimum.

The sign-off command's front checks of release 1.0's, the four releases' and D0's configurations,
and its early checks of the four releases' and D0's synthesized netlists, run last, four at a
time (``CI_SIGNOFF_JOBS``), once the patched copies and netlists have been built one after
another. Each writes a folder of its own. Release 1.0's early checks share their folders with its
front checks and run before them, in order.

CI routes no tile. Release 1.0's tile stops at global placement, and the only routed level is
release 1.0's slice, whose views the tile's floorplan reads. CI leaves the rest to ``make
signoff`` and the steps after it:

- the layouts of the four releases and of D0, with D0's spare plans
- the whole sign-off of every handed-over level, with its record check
- the project's checks on the routed levels (targets, flat timing, clock plan, scan and reset
  checks of the routed netlists, spares, pin comparisons) and their bad inputs (``make cases``)
- the hand-off views, their read-back and the port comparison, and the two-tile trial
- the workload power at three corners
- the release bars

In a fresh clone with an empty home folder, ``make ci`` took 14 min 32 s at ``f408a7c``, with D0's
checks and before those of releases 1.2.1 to 1.5.1 were added. Before the sign-off checks ran side
by side it took 22 min 57 s at ``98af2d9`` without D0, of which the sign-off command's front
checks took 6 min 35 s (4 min 52 s for the front-end sign-off with mutants at both levels) and its
early checks of eight netlists 5 min 41 s.

Tools
-----

The project needs the machine's ``signoff`` command, which is its sign-off. It also needs
Verilator, OpenROAD-flow-scripts with the ASAP7 platform, OpenROAD, KLayout's Python module for the
pictures and the GDS read-back, and Python 3 with pytest. The synthesis, layout, simulation and
equivalence tools and how they are called are described in ``tools/``.

Folders
-------

.. list-table::
   :header-rows: 1

   * - Folder
     - Contents
   * - ``doc/``
     - specification, interface, constraints notes, integration notes, design review, releases,
       spare report, these notes
   * - ``rtl/``
     - SystemVerilog, one module per file
   * - ``model/``
     - bit-exact reference model and its tests
   * - ``tb/``, ``tests/cases/``
     - testbench, macro models for the project's own runs, generated vectors and bad inputs
   * - ``constraints/``
     - one SDC per level and mode
   * - ``flow/``, ``scripts/``
     - floorplan generator, layout settings and hooks, own checks
   * - ``signoff/``, ``designs/``
     - sign-off configurations, locked limits, design files, open items
   * - ``eco/``
     - ECO 1 of release 1.1: its patches of the RTL, the model and the testbench, its design file
       and make include, ECO 2's in ``eco/eco2/``, the patches of C0 and D0 in ``eco/c0/`` and
       ``eco/d0/``, and the fix patches and make includes of releases 1.2.1 to 1.5.1 in
       ``eco/fix/``
   * - ``tools/``
     - everything that names the synthesis, layout, simulation and equivalence tools
   * - ``runs/``
     - run table and records
