Run 04: first mutation check at the tile
========================================

``signoff run signoff/dpd_tile.toml --only lock,design,bench,mutants`` on the TAPS 3 RTL passed
the bench (ten runs) and failed the mutation bar over all modules:

::

    FAIL  mutants      1 of 2 items passed, 520 s
            fail all: 73.333 % (at least 85), 22 of 30 caught

Control logic passed (16 of 20 caught). The survivors over all modules were a clock-gate close
delay, a square-root difference bit, the observation side's reset term, a coupling saturation
constant, the first stage of the FIFO write-side reset synchronizer, the trigger toggle's edge
register, one observation data bit into the register file, and the slice's swap-pending flag
after a dropped group. Each of them is visible at the ports, so each gets a directed test; the
design is not changed for them.

After the directed tests (TAPS 2 RTL, unchanged):

.. list-table::
   :header-rows: 1

   * - Level
     - Before (all, control)
     - After (all, control)
     - Bar
   * - dpd_tile
     - 23 of 30, 16 of 20
     - 27 of 30, 16 of 20
     - 26 of 30, 14 of 20
   * - dpd_slice
     - 27 of 30, 17 of 20
     - 28 of 30, 18 of 20
     - 26 of 30, 14 of 20

The new ``extremes`` run drives coupling and basis values into saturation; ``resets`` now runs a
whole capture after ``rst_dsp_n``; ``capture`` and ``resets`` read even and odd samples of every
register file; ``symbols`` lands a swap on a group that a misplaced ``ch_sync`` drops.

Survivors left: the top step of the square root needs a beam of (-32768, -32768), which the
beamformer cannot reach; a bit of the basis product below the rounding point and an unselected
precoder column change no output; the gate counter's value after reset is not stated by the
specification, so no test can predict it; the store's load and access conditions are masked at
the ports because the top holds the bus steady for the whole access. The sign-off coverage check
gave 98.2% of lines and 98.2% of branches at the tile (bar 90%).
