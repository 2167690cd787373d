Run 08: mutants after the meet run
==================================

Run 06 left three reachable survivors at the tile: the store's wait for a running load
(``~load_pending`` in ``config_access``), the reset value of the slice gate counter, and the
observation read enable. The first needs a macro write that reaches a slice while its load is
still running, which no bench run did. The ahb run's write followed its LOAD on the bus but reached
the slice after the load had ended. A load takes about seven cycles, or until the swap ahead of it
has left the slice, while a write behind a LOAD needs well over 20 cycles to cross the bus. The
second needs a STATUS read within 48 cycles of a reset.

We added the ``meet`` bench run and four bench operations. MEET checks in STATUS that a swap is due
at the next ``ch_sync``, times the register path with IN_STAMP and a CYCLE_COUNT read, and makes the
COMMAND write with LOAD in that boundary's cycle or up to two cycles after it, so the load waits
behind the travelling swap. The write of the highest lane of a macro word follows at once, its
address phase in the LOAD's data phase. A PAIR without a load times the same two writes beforehand,
and the MEET write must wait longer, which shows that it met the load. The run does this once on each macro of each slice. RT and RC read STATUS at
CYCLE_COUNT 45 and 48 after ``rst_dsp_n``, and the run drives a ``ch_sync`` in the cycle after the
reset's release, which must be ignored. The capture run reads each observation macro right after
another macro at another word (RD) and checks the difference of the two counter samples. The
interface document's row for an access that meets a load now states the order in bus transfers,
and the specification (Slice enable) gives the gate counter's value after reset.

We ran the front end of the sign-off at both levels on commit 277fa8d, with four threads each and
each in its own output folder::

    signoff run signoff/dpd_slice.toml --only lock,design,bench,mutants,coverage -j 4
    signoff run signoff/dpd_tile.toml --only lock,design,bench,mutants,coverage -j 4

Both ended in SIGNOFF PARTIAL with all five groups passed.

::

    PASS  bench        18 of 18 items passed, 41 s
    PASS  mutants      2 of 2 items passed, 429 s
    all 93.333 % (at least 85), 28 of 30 caught (0 others proved equivalent)
    control 95 % (at least 70), 19 of 20 caught (4 others proved equivalent)

    BENCH cycle 6809: LOAD made 0 cycles after the ch_sync of cycle 6764, write 20dc waited 10 clk_fab cycles, 8 without a load
    BENCH cycle 14136: 0020 read at CYCLE_COUNT 45 gives 0f000000
    BENCH cycle 14334: 0020 read at CYCLE_COUNT 50 gives 00000000

.. list-table::
   :header-rows: 1

   * - Level
     - Run 06 (all, control)
     - Run 08 (all, control)
     - Bar
   * - dpd_slice
     - 28 of 30, 18 of 20
     - 28 of 30, 18 of 20
     - 26 of 30, 14 of 20
   * - dpd_tile
     - 27 of 30, 16 of 20
     - 28 of 30, 19 of 20
     - 26 of 30, 14 of 20

The meet run caught the gate counter (mutant 1), the input stage's ``sync_reg`` without its reset
(93) and the store's load-pending term (110). The capture run caught the read enable (92).
Coverage stayed at 100% of lines and branches at the slice and 98.2% of both at the tile (bar 90%).
All twelve bench runs take 2.4 s together.

Survivors
---------

All survivors of this run are out of reach of legal inputs.

.. list-table::
   :header-rows: 1

   * - Level, mutant
     - Change
     - Why no legal input shows it
   * - tile, 2
     - first square-root step of slice 3, ``difference[0]`` stuck at 0
     - The step decides only when y.I² + y.Q² reaches 2^31, that is y = (-32768, -32768). Both
       parts of the beamformer sum must then be at most -8,388,481. A chain adds at most 2,097,152
       to the two parts together, so each of the eight chains would have to come within 254 of
       that. A search over all weights and the samples near full scale finds that such chains
       bring both parts together to -4,163,600 at best.
   * - tile, 27
     - ``swap_pending`` stuck at 0 in slice 0's weight swap
     - A swap always reaches the slice beside phase 0 of the group that carries it, so the weights
       change at that group's start from the arriving swap alone. The pending flag only repeats
       the swap at the next group when the first is dropped, and the shadow is the same then.
   * - tile, 106
     - ``access_arrive`` inverted as the enable of ``access_lane`` in slice 1
     - The lane is then taken a cycle later from the same value, because the top holds
       ``cfg_addr`` until the next access starts, and that happens only after ``cfg_done``.
   * - slice, 0
     - precoder output select stuck at 1
     - A sample that is not live selects no precoder column, so the products behind the output
       register are zero whenever the output select is.
   * - slice, 3
     - bit 6 of the basis product inverted
     - Rounding adds 1024 and keeps bits 31:11. Inverting bit 6 keeps the product in its own
       128-aligned block, and the rounding steps lie on multiples of 1024, so the result is the
       same. The prover did not finish this one in its time.
   * - slice, 107
     - ``seq_load`` stuck at 1 as the enable of ``coef_set``
     - The top changes a slice's ``seq_coef_index`` without ``seq_load`` only when that slice is
       not a target of the load. A slice that is not loading never uses ``coef_set`` before its
       next ``seq_load``. A running load meets a new index only when a LOAD comes while the
       slice's disable waits for its boundary, and the slice drops that load at the boundary.
   * - slice, 109
     - ``con_sync`` reset term stuck at 0, so ``con_sync`` never rises
     - The top reads ``con_sync`` only to flag one outside phase 0 of its own marker. The slice is
       reached only through the tile, where a missing ``con_sync`` changes no output.

Not run
-------

Only the five front-end groups ran. Gate-level simulation of the new run, the rest of the sign-off
and the layout stages were not run. The MEET and RC placement rests on the register path timing
that the run measures, which a netlist keeps in cycles, but no netlist has run it yet. The mutants
were drawn with the default seed. After the run, commit c703e59 changed only the ahb run's notes
and one bench message, and ``make bench``, ``make bench-self-test`` and ``make vectors-check``
passed on it.
