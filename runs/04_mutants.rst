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
