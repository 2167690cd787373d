Make targets
============

Every level of Fennec-DPD is built, signed off and handed off by make from the top folder, with its
databases in ``build/``. A level is built from its sources to GDS by the target that signs it off,
so a clean checkout needs no step of its own before ``make signoff``.

Building and signing off
------------------------

A release is built in one pass from a clean checkout with an empty build folder, in this order:

- ``make signoff`` builds every level, runs the sign-off command on each and the project's own
  checks on the tiles. The levels run in two lanes side by side (``SIGNOFF_LANES``, 2 by
  default): release 1.0, ECO 1, the grade and D0 in one, B0, B1 and C0 in the other. Without
  ``--record`` it compares each level with its recorded figures in ``runs/signoff.csv``, and
  ``make signoff SIGNOFF_ARGS=--record`` writes them.
- ``make handoff`` writes and reads back the hand-off views.
- ``make power-corners`` gives the workload power at SS, TT and FF, and beside it
  ``make liberty-ports`` compares every hand-off pin with sign-off.
- ``make pair``, ``make cases`` and ``make picture`` lay out the two tiles, show the layout checks
  failing on their bad inputs and draw the floorplans.
- ``make release`` runs the sign-off command's release bars (table below).

``make release-pass`` runs these eight steps in one call, side by side where their inputs allow
(section Release pass). Only SIGNOFF PASS from the sign-off command counts as signed off.

Targets
-------

============================  ===================================================================
Target                        What it does
============================  ===================================================================
``make ci``                   the test command, which CI runs (below)
``make bench``                the testbench's 12 runs on the RTL of 1.0
``make eco-bench``            the same on the copy that the ECO's patches are applied to
``make signoff``              both levels from their sources to GDS, ECO 1 on the routed tile,
                              the sign-off command on the slice, the 1.0 tile and the ECO, and
                              the project's own checks on both tiles, with the same on the
                              grade's two levels beside B0, B1 and C0 (``SIGNOFF_ARGS=--record``
                              writes ``runs/signoff.csv``)
``make layout-eco``           ECO 1 alone, on the routed tile of 1.0
``make handoff``              the hand-off views of the slice and of the ECO's tile in both modes,
                              read back, then those of the grade and of B1 with B0's slice, and
                              their pin comparisons
``make handoff-cases``        the read-back failing on its bad inputs
``make power-corners``        workload power at SS, TT and FF on the routed databases, both grades
                              and B1 with B0's slice
``make liberty-ports``        every pin of each hand-off Liberty timed against sign-off's report
                              and the routed level, in both modes and with ``scan_en`` free
``make pair``                 the two tiles laid out and routed as the radio places them, from the
                              tile's hand-off views, in R0/R0 and with the south tile MX
``make cases``                the bad inputs of the checks that read routed layouts
``make release``              the sign-off command's release bars on the slice, the ECO, the
                              grade's two levels, B0's two levels, B1 and C0's two levels, in
                              the same two lanes as ``make signoff``
``make picture``              the floorplan pictures in ``doc/``
``make release-pass``         the eight steps above in one call, with a log of each in
                              ``build/release_pass/``
``make power-counts``         the load-rate counters of run 19 bound into ECO 2's bench, the
                              workload's counts in ``build/power_counts/counts.txt``
``make cell-sources``         each level's cells and area by the step that made them
``make grade-bench``          the 1.2 GHz grade's 12 runs on the patched copy at 833.3 ps
``make grade-layout``         both grade levels from their sources to GDS (``make signoff`` runs
                              it, then the grade's sign-off and checks, ``grade-signoff``)
``make grade-TARGET``         any target above on the grade's files and build folders
``make pin-compare``          the grade's tile LEF against release 1.2's, pin by pin
``make b0-layout``            both B0 levels, with spare cells, from their sources to GDS
``make eco2-layout``          ECO 2 on B0's routed tile as a metal-only stage (revision B1)
``make revision-signoff``     B0 and B1 to GDS, the sign-off command on all three and the
                              project's checks on them (``make signoff`` runs it)
``make eco2-bench``           the 12 runs on ECO 2's copy
``make spare-report``         the spare report from B0's and B1's layouts
``make b1-handoff``           the hand-off views of B1's tile and B0's slice
``make b1-liberty-ports``     the same port comparison on B1's tile and B0's slice
                              (``make liberty-ports`` runs it)
``make c0-bench``             the 12 runs on C0's copy with the gate checkers bound in
``make c0-layout``            both C0 levels from their sources to GDS
``make c0-signoff``           C0 to GDS, the sign-off command on both levels, the project's
                              checks (``c0-checks``) and the pin compare (``make signoff`` runs it)
``make c0-handoff``           the hand-off views of C0's tile and slice (``make handoff`` runs it)
``make c0-liberty-ports``     the port comparison on C0's views (``make liberty-ports`` runs it)
``make c0-power-corners``     C0's workload power at SS, TT and FF (``make power-corners`` runs it)
``make reset-check-gates``    the four-state check of every clock gate and memory clock in C0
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
``make area-breakdown``       area by unit and cell class, what the flow adds and slack by unit,
                              of C0 (``AREA_REVISION=d0`` for D0)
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
spends most of its time in workload simulations of one thread each, three side by side, with
power sessions of 4 threads at the ends. Beside it run the hand-off, whose view sessions take 8
threads, then the port comparison (two sessions of 2 threads), the pair (4 threads), the cases
and the pictures.

From run 21's step times (sign-off 1 h 42 min, hand-off 17 min, power 59 min, port comparison 14
min, cases 16 min, release 1 h 08 min), the pass takes about 3 h 50 min, against 4 h 06 min in
run 21. The power step then sets the release's start, 59 minutes after sign-off.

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

- For ECO 1 it runs the same lint, model test, vector check and bench on the patched copy, and the
  sign-off command's lock, design and bench checks on the ECO's configuration.
- For the 1.2 GHz grade it runs the lint of the patched copy, a check that the grade's committed
  runs equal their generator's, the grade's twelve bench runs at 833.3 ps and the bench's
  self-test on them. It runs the sign-off command's lock, design and bench checks and its early
  checks on both grade configurations, and the tile pin comparison on the committed pins of
  release 1.2 with a moved pin as its bad input.
- The port comparison's rules run on a small committed table and the two-tile trial's track rule
  on a small committed tile, each with its bad inputs.
- For revisions B0 and B1 it runs ECO 2's lint, model test, vector check and bench on ECO 2's copy,
  the sign-off command's lock, design and bench checks on the three new configurations and its
  early checks on B0's synthesized netlists. It checks that no ECO 2 file reaches the sources of
  ECO 1 and the grade (with ECO 2's copy as its bad input), runs the spare check on B0's slice
  floorplan with a missing cluster and a floating input, and runs ECO 2's mapping trial on B0's
  placed tile with its two bad inputs (no NOR2 spares, and no logic clusters at the register
  bank's east end).
- For revision C0 it runs the sign-off command's lock, design and bench checks and its early
  checks on both configurations, checks that no C0 file reaches the released sources (with C0's
  copy as its bad input), runs the bench on C0's copy with the gate checkers bound in, the clock
  pin rule on C0's synthesized netlists with one gate's clock left out as its bad input, and the
  four-state reset check of every clock gate with a gate held open as its bad input.
- For revision D0 it runs lint, the model test, the vector check and the bench on D0's copy with
  C0's gate checkers bound in, and the two runs that check D0's corrections on D0's copy without
  them, each of which must fail on its checked word. It runs the sign-off command's lock, design
  and bench checks and its early checks on both configurations,
  and checks that no D0 file reaches the sources of the released levels, C0 included (with D0's
  copy as its bad input). It holds the released levels' floorplan sizes to their committed hashes,
  and runs the outline search's two bad inputs: C0's netlists under D0's goals, which give no
  outline, and a south strip below its minimum.

The sign-off command's front checks of every configuration and its early checks of every
revision's synthesized netlists run last, four at a time (``CI_SIGNOFF_JOBS``), once the patched
copies and netlists have been built one after another. Each writes a folder of its own. The
release's early checks share their folders with its front checks and run before them, in order.

CI routes no tile. The tiles stop at global placement, and the only routed levels are the slices
of release 1.0 and B0, whose views the tiles' floorplans read. CI leaves the rest to ``make
signoff`` and the steps after it:

- the tiles' layout past global placement, ECO 1 and B1 on the routed tiles, and the layouts of
  C0 and D0, with D0's spare plans
- the whole sign-off of every level, with its record check
- the project's checks on the routed levels (targets, flat timing, clock plan, scan and reset
  checks of the routed netlists, spares, pin comparisons) and their bad inputs (``make cases``)
- the hand-off views, their read-back and the port comparison, and the two-tile trial
- the workload power at three corners
- the release bars

In a fresh clone with an empty home folder, ``make ci`` took 14 min 32 s at ``f408a7c``, D0's checks
included. Before the sign-off checks ran side by side it took 22 min 57 s at ``98af2d9`` without
D0, of which the sign-off command's front checks took 6 min 35 s (4 min 52 s for the front-end
sign-off with mutants at both levels) and its early checks of eight netlists 5 min 41 s. ECO 2's
mapping trial, with B0's slice routed for the tile's floorplan, takes about 2 min.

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
       and make include, and ECO 2's in ``eco/eco2/``
   * - ``tools/``
     - everything that names the synthesis, layout, simulation and equivalence tools
   * - ``runs/``
     - run table and records
