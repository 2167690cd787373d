Fennec-DPD specification
========================

Fennec-DPD is the beam-domain digital predistortion tile of a mmWave hybrid-beamforming radio.
It takes eight RF chains of 12-bit I/Q at 281.25 MS/s, forms four beams, corrects each beam with a
memory polynomial, precodes the corrected beams back onto the eight chains, and writes the sum of
the four contributions to the converter FIFO. The radio carries two tiles, one per polarization.

The tile ``dpd_tile`` is built in ASAP7 at 1.125 GHz (888.9 ps) and holds four identical hardened
slices ``dpd_slice``, one per beam. The top level broadcasts the chain samples, exchanges the beam
envelopes between the slices, sums the slice contributions, runs the sequencer, the AHB-Lite
control port and the two capture buffers, and carries the receive beamformer's 257-bit bus across
the tile. Ports and registers are specified in the Fennec-DPD interface document.

This document is the reference for the RTL, the bit-exact model (``model/``) and the testbench.
Where it gives a figure, the RTL, the model and the testbench follow it exactly.

Data flow
---------

Sample stream
~~~~~~~~~~~~~

A chain sample group takes four clk_dsp cycles. In group phase ``p`` (0 to 3) ``ch_data`` carries
chains ``2p`` and ``2p+1``. The stream has no gaps. ``ch_sync`` is asserted in phase 0 of the first
sample of each symbol, so it marks both the group phase and the symbol boundary.

- The input stage keeps a two-bit phase counter. ``ch_sync`` restarts it at phase 0.
- Before the first ``ch_sync`` after reset no group exists: nothing reaches the slices and nothing
  is written to the FIFO.
- A ``ch_sync`` that arrives in phase 1, 2 or 3 sets the sticky flag SYNC_MISPLACED and restarts the
  counter. The first ``ch_sync`` after reset is never misplaced. The interrupted group is dropped: it forms no sample and produces no FIFO word. The
  ``ch_sync`` still marks a symbol boundary.
- Symbols are at least 16 samples long. Symbol lengths may change from symbol to symbol.

A sample ``n`` is one complete group: eight complex chain values ``x[c]``, ``c`` = 0 to 7.

Number formats and rounding
~~~~~~~~~~~~~~~~~~~~~~~~~~~

All values are two's complement integers. Two operators are used everywhere:

- ``rnd(v, s) = floor((v + 2^(s-1)) / 2^s)`` for ``s >= 1`` (round half up, arithmetic shift).
- ``sat(v, n)`` clamps ``v`` to ``[-2^(n-1), 2^(n-1) - 1]``. ``usat(v, n)`` clamps to ``[0, 2^n - 1]``.

Complex products are ``(a.I*b.I - a.Q*b.Q, a.I*b.Q + a.Q*b.I)`` computed exactly, and a rounded
complex value applies ``rnd`` and ``sat`` to each part.

.. list-table:: Formats
   :header-rows: 1

   * - Quantity
     - Bits (each of I and Q)
     - Fraction bits
   * - Chain sample x
     - 12 signed
     - 11
   * - Weight w, precoder entry p
     - 10 signed
     - 8
   * - Beam sample y, basis values, corrected sample z
     - 16 signed
     - 11
   * - Envelope e (real)
     - 13 unsigned
     - 8
   * - Coefficient a, coupling coefficient c
     - 16 signed
     - 14
   * - Slice contribution d
     - 16 signed
     - 11
   * - Output sample (to the converter)
     - 12 signed
     - 11 (a quarter of the sum)

Beamformer
~~~~~~~~~~

Each slice ``s`` forms its beam from its active weights ``w[0..7]``::

    acc  = sum over c of x[c]*w[c]                      (exact complex sum)
    y    = (sat(rnd(acc.I, 8), 16), sat(rnd(acc.Q, 8), 16))

Envelope
~~~~~~~~

::

    e = isqrt(floor((y.I^2 + y.Q^2) / 64))

``isqrt`` is the integer square root (the largest ``r`` with ``r*r <= v``). The result is at most
5792 and always fits 13 bits, so no saturation is needed. This equals ``floor(|y| / 8)``.

Corrector
~~~~~~~~~

The corrector is a memory polynomial of odd orders 1, 3 and 5 with ``TAPS`` taps (``TAPS`` is the
package parameter, 2 as built), plus one coupling term for each of the three other beams.

Basis, once per sample::

    m2 = min(rnd(y.I^2 + y.Q^2, 11), 32767)
    m4 = min(rnd(m2*m2, 11), 32767)
    b1 = y
    b3 = (sat(rnd(y.I*m2, 11), 16), sat(rnd(y.Q*m2, 11), 16))
    b5 = (sat(rnd(y.I*m4, 11), 16), sat(rnd(y.Q*m4, 11), 16))

A delay line keeps ``b1``, ``b3`` and ``b5`` of the previous ``TAPS-1`` samples of the slice.
A reset clears the delay line, so the terms of samples before the first one after a reset are zero.

Coupling, for the other beams ``j`` in the order of ``env_in`` (``r`` = 0, 1, 2 for beams
``(s+1) mod 4``, ``(s+2) mod 4``, ``(s+3) mod 4``)::

    u[r] = (sat(rnd((c[r]*y).I, 14), 16), sat(rnd((c[r]*y).Q, 14), 16))
    t[r] = (u[r].I * e_j * 64, u[r].Q * e_j * 64)

``e_j`` is the envelope of the same sample ``n`` from beam ``j`` as received on ``env_in``. It is 0
while slice ``j`` is not live (see "Slice enable").

Sum and rounding::

    acc = sum over m = 0..TAPS-1 of  a[1,m]*b1(n-m) + a[3,m]*b3(n-m) + a[5,m]*b5(n-m)
        + t[0] + t[1] + t[2]
    z   = (sat(rnd(acc.I, 14), 16), sat(rnd(acc.Q, 14), 16))

The sum is exact. Every product in it carries 25 fraction bits, so the accumulator needs no
intermediate rounding.

TAPS was set after the first synthesis of the slice, which gave 27,800 cells at TAPS 2, 28,321 at 3
and 32,689 at 4 (run 01 in ``runs/``). The placed slice adds about 1,600 cells at every TAPS, so
TAPS 2 comes nearest both the 28,000 cells a slice and the 128,000 in all that the specification
plans. The corrector then has three multiply-accumulate units for nine terms, and throughput is
unchanged.

Coefficient order in a coefficient set: entry ``3*m + i`` holds ``a[2i+1, m]`` (``i`` = 0, 1, 2 for
orders 1, 3, 5), and entry ``3*TAPS + r`` holds ``c[r]``. A set has 16 entries, of which
``3*TAPS + 3`` are used (9 as built).

Precoder
~~~~~~~~

For each chain ``c`` the slice's contribution is::

    d[c] = (sat(rnd((z*p[c]).I, 8), 16), sat(rnd((z*p[c]).Q, 8), 16))

The slice sends ``d`` two chains a cycle on ``con_data`` in the same phase order as the input.

Summer and output
~~~~~~~~~~~~~~~~~

For each chain the top adds the four slices' contributions and rounds::

    out[c] = (sat(rnd(sum over slices of d[c].I, 2), 12), sat(rnd(sum of d[c].Q, 2), 12))

One 192-bit word of the eight output chains is written to the converter FIFO for every sample.

Output clipping flag (ECO 1, release 1.1)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Release 1.1 adds the sticky flag CLIPPED (FLAGS bit 7), so that firmware can see when the output
clips while it adapts the precoder gain. A word clips when ``sat`` to 12 bits changed the I or the
Q part of any of its eight chains, that is, when the rounded sum lies outside -2048 to 2047.

- The summer forms one word for every complete sample, in the cycle ``W`` in which the word is
  presented to the FIFO (T+34 in the section "Latency"). The flag is set by every clipped word,
  whether or not the FIFO takes it, and reads as 1 from cycle W+1.
- A write of 1 to bit 7 clears it, except in the cycle of an event, when it stays set, as for the
  other flags. A reset of the clk_dsp domain clears it. No other reset changes it.
- A group that a misplaced ``ch_sync`` interrupts is dropped and forms no word, so its chain pairs
  never set CLIPPED, however large they are. The next complete group forms its word from its own
  four chain pairs only.
- Words formed up to 34 cycles after a swap's input boundary still carry the old sets. Firmware
  that judges a new gain clears CLIPPED only once OUT_STAMP shows the boundary's word, or once
  CYCLE_COUNT is 40 past the boundary, because a clear made as soon as SWAP_COUNT changes can be
  followed by the flag set again by words formed with the old sets.

Per-chain clipping flags (ECO 2, revision B1)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Revision B1 adds CLIP_CHAIN, FLAGS bits 15:8, so that the firmware's gain loop can see which chains
clipped. Bit 8+c belongs to chain c (0 to 7).

- A word sets bit 8+c when ``sat`` to 12 bits changed the I part, the Q part or both of chain c.
  The timing is that of CLIPPED: the word formed in cycle ``W`` sets its bits from cycle W+1,
  whether or not the FIFO takes it. A word that clips sets CLIPPED and its chains' bits together.
- Each bit is cleared by a write of 1 to itself and by nothing else but ``rst_dsp_n``. A write of 1
  to bit 7 clears CLIPPED alone, and a write of 0 to any bit leaves it as it is. A write may clear
  any set of bits at once.
- An event on chain c in the cycle in which a write clears bit 8+c keeps the bit set. An event on
  another chain in that cycle sets its own bit as usual.
- A group dropped by a misplaced ``ch_sync`` forms no word and sets no bit.
- ``rst_dsp_n`` clears all eight bits. No other reset changes them.

Per-bit clearing is needed because words go on clipping between the firmware's read of FLAGS and
its clear, which takes about 20 clk_dsp cycles to cross from clk_fab. A clear of all nine bits
through bit 7 would lose a chain that clipped in that time. The firmware therefore writes back
exactly the bits that it read as 1.

Configuration and coefficient sets
----------------------------------

Each slice holds two macros behind wrappers:

- A 256x64 configuration memory with 48 beam configurations. Configuration ``g`` occupies words
  ``5g`` to ``5g+4`` (words 240 to 255 are free). Its 16 entries of 20 bits (I in bits 9:0, Q in
  bits 19:10) are packed densely: entry ``i`` is bits ``20i+19 .. 20i`` of the 320-bit value
  ``{word 5g+4, ..., word 5g}``. Entries 0 to 7 are the weights ``w[0..7]``, entries 8 to 15 the
  precoder column ``p[0..7]``.
- A 256x128 coefficient memory with 64 coefficient sets. Set ``k`` occupies words ``4k`` to
  ``4k+3``. Entry ``j`` is in word ``4k + j/4``, bits ``32(j mod 4)+31 .. 32(j mod 4)``, with I in the
  lower 16 bits and Q in the upper 16 bits.

The slice holds an active and a shadow copy of its configuration and coefficient set in registers.
The datapath reads only the active copy. The active copies reset to zero, so a slice that has never
swapped computes ``y = 0``. The shadow is loaded from the macros by ``seq_load`` and moved to the
active copy by ``seq_swap``.

Sequencer
---------

Loading
~~~~~~~

The COMMAND register's LOAD bit asks for a set change. The sequencer then sends ``seq_load`` with
the slice's NEXT_SET indices to every slice whose bit is set or whose disable has not yet taken
effect at a boundary, and remembers that a swap is wanted.

- A slice lowers ``seq_ready`` no later than two cycles after ``seq_load`` and raises it when both
  sets are in its shadow. A load completes within 24 clk_dsp cycles, unless a swap is still
  travelling down the slice's pipeline, in which case the load starts after it.
- The sequencer counts a loaded slice as not ready from the cycle in which it issues ``seq_load``
  until it has seen ``seq_ready`` low and then high again. A slice is ready for a swap only after a
  load that follows its last enable.
- If a symbol boundary falls in the cycle in which a load would be issued, the swap (if due) goes
  first and the load is issued in the next cycle.
- A new LOAD while a swap is still wanted replaces the wanted sets: the swap then waits for the new
  load, so a swap never takes part of one load and part of another. A LOAD that reaches a slice
  while its previous load runs restarts the load with the new indices.
- A LOAD with no slice enabled still makes a swap wanted, so the next boundary swaps and
  SWAP_COUNT counts it.
- When ``seq_enable`` falls, a waiting or running load of that slice is dropped, and the sequencer
  stops waiting for it.

Swapping
~~~~~~~~

At each symbol boundary, if a swap is wanted and every enabled slice is ready, one registered
``seq_swap`` reaches all four slices in the same cycle, together with phase 0 of the first sample of
the new symbol. If a swap is wanted but some enabled slice is not ready, the sequencer sets the
sticky flag LATE_SWAP and tries again at the next boundary. A slice whose SLICE_ENABLE bit is clear
is not counted, even when its disable takes effect at this boundary.

A slice whose ``seq_enable`` is low ignores ``seq_swap``, because its shadow has been forgotten;
its active copies stay as they were. If the group that carries the swap is dropped by a misplaced
``ch_sync``, the swap goes with the next complete sample.

The swap travels down each slice's pipeline with that sample. The beamformer weights, the
coefficient set and the precoder column each change from shadow to active when that sample reaches
their stage, so every sample is processed with exactly one configuration and one coefficient set.
The delay line keeps the basis values of the older samples as they were computed. The shadow stays
unchanged and ``seq_ready`` stays low until the precoder has taken its part.

Slice enable
~~~~~~~~~~~~

A slice is live for a sample when it contributes to the output with it. Liveness travels with the
samples down the pipeline:

- After reset every slice is disabled and not live.
- Setting a slice's bit in SLICE_ENABLE opens its clock gate and raises ``seq_enable``. The slice
  becomes live with the first sample of the first swap after the enable (which needs a load after
  the enable).
- Clearing the bit takes effect at the next symbol boundary: ``seq_enable`` falls beside phase 0 of
  that boundary's sample, and the slice is not live from that sample on. The slice also forgets its
  shadow, so a later enable needs a new load. A bit set again before that boundary cancels the
  disable: ``seq_enable`` does not fall and the shadow is kept.
- The beamformer, the envelope and the delay line keep running on every sample while the gate is
  open, live or not, so a slice that becomes live has a current delay line. While the gate is
  closed the slice's pipeline holds still.
- A slice that is not live drives ``env_out``, ``con_data`` and ``con_sync`` to zero for that sample,
  so its peers see a zero envelope and the summer adds zero.
- The top closes the gate 48 cycles after ``seq_enable`` falls, once the last live sample has left
  the slice. The gate is also open while the slice's reset is asserted and while a configuration
  access or a load for it is pending, so a disabled slice can be reset, configured and loaded. The
  gate opens two cycles before the access reaches the slice. A disabled slice's gate closes again
  as soon as that access or load is done, without the 48-cycle wait.
- Reset leaves each gate's close counter at 48, the value that a fall of ``seq_enable`` loads, and
  the counter steps down with CYCLE_COUNT from its first cycle after the release. The gates of
  disabled slices therefore read open in STATUS up to CYCLE_COUNT 47 and closed from 48 on. A reset
  thus ends as a disable of every slice does, and the slices' own registered reset is released
  while their clocks still run.

The output words are framed by the top's own group marker, delayed by the fixed pipeline latency.
``con_sync`` is used only as a check: a ``con_sync`` in a cycle that is not phase 0 of the top's
marker sets the sticky flag CON_SYNC_MISMATCH.

Configuration accesses
~~~~~~~~~~~~~~~~~~~~~~

AHB writes and reads of a slice's macros reach the slice as one cycle pulses on the ``cfg_*`` bus.
The slice combines 32-bit writes into macro words: a write to a lower lane of a word is held in the
slice's lane buffer for that macro, and the write to the highest lane (lane 1 of a configuration
word, lane 3 of a coefficient word) writes the whole word to the macro, taking the lower lanes from
the buffer. The buffer is not tied to an address and has no reset, so firmware writes the lanes of
one word in ascending order. A read returns the addressed lane from the macro, not from the buffer.

A configuration access and a shadow load that meet on one macro are served in a fixed order: an
access that reaches the slice before ``seq_load`` is made first; otherwise the load's reads go
first and the access is made after the load's last read. A load therefore sees the word as it was
before any write that did not reach the slice ahead of it. The slice answers every access with
one ``cfg_done`` pulse: two cycles after ``cfg_valid`` for a lower-lane write, three for a
highest-lane write and four for a read, plus the time of a load that goes first.

Latency
-------

Latency is counted from the port cycle ``T`` in which ``ch_data`` carries chains 0 and 1 of a sample
to the cycle in which the sample's word is written to the converter FIFO. It is exactly 34 clk_dsp
cycles, against the specification's limit of 40.

.. list-table:: Latency
   :header-rows: 1

   * - Stage
     - Cycles
     - Port cycle of chains 0/1 after it
   * - Input register and broadcast register (top)
     - 2
     - ``smp_data`` at the slice in T+2
   * - Slice, from ``smp_data`` to ``con_data``
     - 25
     - ``con_data`` in T+27, chains 6/7 in T+30
   * - Top input register, adder, rounding, word assembly, FIFO write
     - 4 after chains 6/7
     - FIFO write in T+34

Inside the slice the split is: input register, beamformer products and accumulation with rounding
(``y`` complete), envelope (square, add, square root, ``env_out`` register, 1 cycle to the peers),
coupling products and corrector accumulation, precoder and ``con_data`` register. All slices have
the same schedule, so the envelope exchange is exactly one cycle, ``env_out`` register to the
peers' ``env_in`` registers through the top with buffers only.

Converter FIFO
--------------

The FIFO crosses from clk_dsp to clk_dac with eight words of 192 bits and Gray-coded pointers.
clk_dac must be frequency-locked to clk_dsp (one word every 3555.6 ps on both sides); its phase is
free.

- The read side starts when it sees four words in the FIFO. It then reads one word per clk_dac
  cycle and drives it on ``dac_data`` with ``dac_valid`` high.
- If the FIFO is empty when a word is due, ``dac_valid`` is low and ``dac_data`` is zero for that
  cycle, the sticky flag FIFO_UNDERFLOW is set, and the read side waits until it sees four words
  again.
- If the FIFO is full when a word is to be written, the word is dropped whole and FIFO_OVERFLOW is
  set.

An offset between the clocks therefore gives whole-word slips, never torn words. While the write
side is held in reset, underflow is not flagged. Words written in the few cycles between the
release of the write side and of the read side are kept.

Captures
--------

Both captures start from one trigger. ARM (COMMAND bit 1) asks for a trigger; the sequencer issues
it at the next symbol boundary, and records the FIFO level (0 to 8 words, as seen by the write side)
in STATUS.

- Transmit capture. The observed chain (CAPTURE_CONTROL) is recorded at the FIFO write point: 1,024
  samples, starting with the word of the boundary sample, one sample per word, in the two 256x64
  macros. Sample ``k`` is in macro ``k/512``, word ``(k mod 512)/2``, bits 23:0 for even ``k`` and
  55:32 for odd ``k``. Words are recorded whether or not the FIFO drops them.
- Observation capture. The trigger crosses to clk_obs as a toggle through a synchronizer. After the
  programmed delay of ``D`` clk_obs cycles, the next 1,024 samples with ``obs_valid`` high are
  written into the four 128x64 two-clock macros: sample ``k`` is in macro ``k/256``, word
  ``(k mod 256)/2``, bits 23:0 for even ``k`` and 55:32 for odd ``k``. A done toggle returns to
  clk_dsp.
- Each capture reports done in STATUS. A new ARM is accepted only when both are done (or none was
  ever armed); otherwise it is ignored and ARM_WHILE_BUSY is set. An accepted ARM clears both done
  bits, and capture busy stands for armed or either capture running.
- If a misplaced ``ch_sync`` drops the boundary sample, the transmit capture starts with the next
  word written.
- The trigger toggles at the clk_dsp edge that ends port cycle T+2 of the boundary's ``ch_sync``
  and passes three clk_obs flops. The first sample written is the first with ``obs_valid`` high
  that is sampled at or after the (D+5)th rising clk_obs edge after that toggle (the (D+6)th when
  the toggle meets the synchronizer's setup window). A trigger that arrives while the observation
  side is in reset reports done and OBS_ABORTED at once.
- After an aborted or abandoned capture, the samples of its window are undefined until the next
  capture completes.
- The observation start is aligned to the trigger to within one clk_obs cycle. Firmware refines the
  alignment by correlation.

Clocks
------

.. list-table:: Clocks
   :header-rows: 1

   * - Clock
     - Source
     - Period
     - Domain
   * - clk_dsp
     - tile pin (chip PLL)
     - 888.9 ps
     - top datapath, register bank, pass-through, transmit capture, capture read ports, FIFO write
   * - clk_sl0 .. clk_sl3
     - one ICG each at the top, master clk_dsp
     - 888.9 ps
     - slice N, timed both ways to clk_dsp and to each other
   * - clk_dac
     - tile pin, asynchronous
     - 3555.6 ps
     - FIFO read, ``dac_*``
   * - clk_obs
     - tile pin, asynchronous
     - 1777.8 ps
     - observation capture write, ``obs_*``
   * - clk_fab
     - tile pin, asynchronous
     - 2666.7 ps
     - AHB-Lite slave

Every crossing uses a synchronizer wrapper: Gray pointers in the FIFO, a four-phase request and
acknowledge handshake with held address and data on the AHB path, toggles for the capture trigger
and done, the FIFO underflow event and the reset indications.

Modes are ``func`` and ``shift``. In ``shift`` the test controller drives every clock pin at
100 MHz, ``scan_en`` and ``scan_mode`` are 1, every clock gate is forced on through its test enable
(``scan_mode``), and the reset synchronizers pass their pins straight through. The top's chains
cross domains through lockup latches. Capture is not a mode of this block.

1.2 GHz grade
-------------

A second speed grade serves radios that run 300 MS/s a chain. It is the tile of release 1.2, the
RTL of release 1.0 with the CLIPPED flag of ECO 1, closed with clk_dsp and the slice clocks at
1.2 GHz (833.3 ps). The grade is cycle-exact with release 1.2: the latency is 34 cycles, two chain
samples are taken a cycle and TAPS is 2. Its outline, pins and ports are those of release 1.2.
The rest of this document holds for the grade, with the figures of this section in place of the
1.125 GHz ones. The measured figures in section Floorplan and clock plan are those of the
1.125 GHz layout.

The grade's levels are ``dpd_slice_1g2`` and ``dpd_tile_1g2``. These names are used for the
sign-off configurations, the design files, the build folders and the views. Modules, clocks, modes
and ports keep their release 1.2 names. The grade's tile is built with the grade's slice views.

.. list-table:: Clocks of the 1.2 GHz grade
   :header-rows: 1

   * - Clock
     - Period (ps)
     - Setup uncertainty (ps)
     - Relation to clk_dsp
   * - clk_dsp, clk_sl0 .. clk_sl3
     - 833.3
     - 25
     - chip PLL, slice clocks gated from it
   * - clk_dac
     - 3333.3
     - 100
     - four clk_dsp periods, frequency-locked, phase free
   * - clk_obs
     - 1666.7
     - 50
     - asynchronous
   * - clk_fab
     - 2666.7
     - 80
     - asynchronous, period unchanged

The hold uncertainty stays 10 ps on every clock. Shift mode is unchanged, with every clock pin at
100 MHz and 300 ps of setup uncertainty. The FIFO moves one word every 3333.3 ps on both sides.
Note that clk_fab is 3.2 grade periods, so its edges move by a fifth of a clk_dsp period from one
clk_fab cycle to the next. At 1.125 GHz it is 3.0003 periods, and the phase holds for a few hundred
cycles.

Each neighbour of the tile keeps the share of its clock's period that it has at 1.125 GHz. The
budgets on clk_dsp, clk_dac and clk_obs are therefore the 1.125 GHz budgets times 0.9375, rounded
up to the ps. The AHB budgets stay as they are, because clk_fab keeps its period. The minimum delays are unchanged, so every
input is held 30 ps past the edge and every output 30 ps at the neighbour. The derivation is in
the Fennec-DPD constraints notes, section 1.2 GHz grade.

.. list-table:: Port budgets of the 1.2 GHz grade, functional mode
   :header-rows: 1

   * - Ports
     - Clock
     - Input max / min (ps)
     - Output max / min (ps)
   * - ``ch_data``, ``ch_sync``
     - clk_dsp
     - 333 / 30
     -
   * - ``rx_in`` / ``rx_out``
     - clk_dsp
     - 418 / 30
     - 418 / -30
   * - ``dac_data``, ``dac_valid``
     - clk_dac
     -
     - 1500 / -30
   * - ``obs_data``, ``obs_valid``
     - clk_obs
     - 750 / 30
     -
   * - ``ahb_*``
     - clk_fab
     - 1450 / 30
     - 1450 / -30

The functional ports keep these budgets in shift mode, and the scan ports keep those of release
1.2. The slice's port budgets are derived again for 833.3 ps in the same section of the
constraints notes.

The static IR-drop analysis takes 4.3 mW for a 256x128 macro and 2.7 mW for every other macro,
the 1.125 GHz figures scaled with the access rate. As at 1.125 GHz, the tile's analysis gives
each slice its own workload power at its supply pins, and for the grade that figure is taken from
the grade's routed slice.

.. list-table:: Targets of the 1.2 GHz grade, unchanged from 1.125 GHz
   :header-rows: 1

   * - Target
     - Limit
   * - Setup slack
     - at least 0 at SS with OCV, with the uncertainties above
   * - Latency to the converter FIFO
     - exactly 34 cycles, at most 40
   * - Throughput
     - 2 chain samples a cycle
   * - Hold slack
     - at least 0 at SS, TT and FF, with 10 ps of hold uncertainty and 30 ps of port hold
   * - Skew
     - 80 ps in a slice, 100 ps top to slice
   * - Insertion delay
     - 350 ps from a slice pin, 595 ps from the tile pin
   * - Hold buffers, share of cell area
     - under 8% in a slice, under 10% at the top
   * - SLVT share of cells
     - at most 32%
   * - Routing layers
     - M1 to M5 in a slice, M1 to M7 at the top, M8 and M9 for power
   * - Static IR drop
     - 1% in a slice, 2% at the top
   * - Scan chains
     - 16 a slice and 24 at the top, at most 400 flops a chain
   * - Die area
     - 11,743 um2 a slice and 65,523 um2 the tile, the 1.125 GHz outlines of 61.776 x 190.08 um
       and 323.136 x 202.77 um

Each reset pin must still be held low for at least 40 ns (section Resets). At the grade that
covers 48 clk_dsp, 24 clk_obs, 15 clk_fab and 12 clk_dac cycles, which is still enough for every
far side to see the reset through its synchronizer (three cycles of its own clock) and for its own
release (two cycles).

Revision B0: spare cells
------------------------

Revision B0 is an all-layer base with the function of release 1.2 (the RTL of release 1.0 with
ECO 1, TAPS 2, latency 34) and spare cells at both levels, so that a fix found later can be made
in the metal layers alone. Its levels are ``dpd_slice_b0`` and ``dpd_tile_b0``, at 1.125 GHz with
the constraints, floorplans, outlines and pins of release 1.2. The B0 tile is built with the B0
slice's views. The 1.2 GHz grade holds no spares.

Spares are a layout item. A flow stage adds them after the scan swap, the taps and the grid, and
places them FIXED before global placement. A cluster holds:

.. list-table:: Spare clusters
   :header-rows: 1

   * - Kind
     - Cells
     - Area (um2)
   * - standard
     - two SDFHx1 on the cluster's clock, two INVx1, NAND2x1, NOR2x1, AOI21x1, OAI21x1,
       AOI22x1, XOR2x1, BUFx2, BUFx4, TIEHIx1, TIELOx1
     - 1.808
   * - logic
     - as standard, with four INVx1, three NAND2x1, three NOR2x1, four AOI21x1 and two OAI21x1
     - 2.712

All cells are RVT, the flavor of the netlist's flops and most of its gates. The gates are the
commonest small functions of the top's netlist (inverters, AND-OR forms) and those that ECO 1's
change used, in the drives that repair can size around; BUFx2 and BUFx4 serve as repeaters and
hold delay, since the flow bars the HB delay cells. The logic kind serves the register bank, where
a change to a register's decode, flags and read data needs many small gates, as the mapping trial
of ECO 2 showed.

- A spare flop is a scan flop on the clock of its region (clk_dsp in most of the top, clk_fab
  beside the AHB slave, clk_obs beside the observation capture, the slice clock in the slice), so
  the clock tree is built and balanced with it and the stitch puts it into a chain. A change that
  takes it keeps it testable.
- Gate inputs are tied (AND forms high, OR forms and single inputs low), outputs stay open, and
  nothing reads a spare but the next flop of its chain.
- Gates and ties are do-not-touch from their insertion, and flops from the end of the clock tree,
  so that the placer's buffer removal and every repair keep them.
- The clusters follow the logic. A plan for each level comes from the global placement of B0's
  own netlist without spares: clusters are spread in proportion to the standard-cell area of
  40 um regions (24 um in the slice), and the top has extra clusters beside the register bank,
  the summer's saturation and clipping registers, the AHB slave and the observation capture.
- The area comes from the starting-utilization headroom. The top holds 16 clusters, 34.35 um2,
  and stands at 52.99% at the floorplan against the specification's 52% within one point. The
  slice holds 23 standard clusters, 41.58 um2, at 58.31%.

The floorplan check holds each spare to its plan at the floorplan and in the final database:
present, tied, unread, placed FIXED within 12 um of its cluster's point, and clocked from its
plan's clock. The spare report (Fennec-DPD spare cells) gives the count by type and clock, the area
and the reach.

Revision B1: ECO 2 as a metal-only change
-----------------------------------------

Revision B1 is ECO 2 (section Per-chain clipping flags) on the routed B0 tile. Every cell of B0
stays in its place, fill included. No cell is added, removed, moved or resized; only wires and vias
change. The B0 slice is kept.

The change is derived from the synthesis of ECO 2's RTL against B0's routed netlist. Registers
keep their names, and nets that the layout already has are found by random simulation and, for
wide decodes that random values never make true, by a second set of directed patterns. No base
gate is removed: each changed read-data input is joined to its old net by one new term. The new
logic is mapped onto the spare types alone, and each new cell takes an unused spare of its type
(a flop of its own clock) within 120 um of its best place, the box of median points of its pins.
The spares are chosen by least wire, where a net whose driver has little setup slack weighs more,
and a net whose new loads stand over 40 um from its driver, or a base net that would take more
than three new loads, gets a spare buffer as repeater. A new register whose input misses hold at
the fast corner takes spare buffers ahead of it. A change that the spares cannot carry fails with
the missing type or the distance.

Revision C0: clock gating for power
-----------------------------------

Revision C0 is the all-layer revision after B1. It has B1's function (ECO 1 and ECO 2, TAPS 2,
latency 34), the 1.125 GHz clocks, B0's outlines, pins and spare plan, and draws less power,
because the memories' clock pins and the registers that load rarely are clocked through gates.
Its levels are ``dpd_slice_c0`` and ``dpd_tile_c0``. No cycle count and no port behaviour
changes: the twelve bench runs give the same outputs on the same cycles as on B1.

Every gate is an instance of the clock-gate wrapper (an ICG cell), named with the prefix
``u_gate_``. A gate passes the edge that ends a cycle when its enable is high during that cycle.
Three rules hold for every gate:

- It is open in every cycle that accesses its memory or loads its register group.
- It is open while its group's synchronous reset is asserted (the slice's registered reset, or the
  domain's synchronized reset), so that the reset acts on a clock edge as before. A group with no
  reset gets no reset term, so that a FIFO word never loads during a reset.
- It is open through its test enable in shift mode: ``scan_en`` inside the slice, which has no
  ``scan_mode`` port, and ``scan_mode`` at the top, as for the slice clock gates.

.. list-table:: Memory clock gates
   :header-rows: 1

   * - Gate
     - Clock
     - Enable, from registers only
   * - ``u_store.u_gate_config_ram`` (each slice)
     - slice clock
     - a shadow load pending, or a held configuration access
   * - ``u_store.u_gate_coef_ram`` (each slice)
     - slice clock
     - a shadow load pending, or a held coefficient access
   * - ``u_tx_capture.u_gate_ram_0``, ``_1``
     - clk_dsp
     - a pending AHB read or a pending capture write of that macro
   * - ``u_obs_capture.u_gate_ram_write_0`` to ``_3``
     - clk_obs
     - the macro's write enable (capturing, a valid sample, its quarter of the capture)
   * - ``u_obs_capture.u_gate_ram_read_0`` to ``_3``
     - clk_dsp
     - the macro's read enable (a pending AHB read of that macro)

A memory's enable comes from the registered request, which is set at least one cycle before the
access, so no access moves. The gate may stay open while a request waits (a load held by a swap
on its way), never less than the accesses: in the workload the configuration memory of a slice
passes 11 edges for 10 accesses.

.. list-table:: Register-group gates
   :header-rows: 1

   * - Level
     - Groups (flops)
     - Enable
   * - slice
     - shadow configuration words (5 x 64) and coefficient words (4 x 128)
     - the word's return from the memories, outside a swap on its way
   * - slice
     - active copies of the beamformer (160), coupling unit (96), corrector (192) and precoder (160)
     - that stage's swap, or reset
   * - slice
     - configuration lane (32), coefficient lanes (3 x 32), held access (44), load request (14)
     - the lane write, the access arrival, ``seq_load``
   * - top
     - converter FIFO storage words (8 x 192)
     - the write of that word
   * - top
     - register bank: held AHB access (47), response data (32), capture control (19), next set
       indices (4 x 12), swap count (16), input and output stamps (2 x 32)
     - that register's load condition, or reset where it has one
   * - top
     - transmit capture sample, index and write pair (24, 11, 58); observation capture delay (16)
       and state (28)
     - that group's load condition, or reset where it has one

A gate replaces the group's enable multiplexer, so the registers behind it load on every edge that
passes. A group of fewer than about eight flops stays ungated, because its gate would cost more than
it saves. In all there are 21 gates in each slice, 1,626 flops and two memories behind them, and 33
at the top, 1,899 flops and ten memory clock pins.

The gates are placed by the clock tree with their groups, and the tree is balanced through them to
the slice and top skew targets. A memory gate is a branch point of the tree, balanced against the
registers that launch into its memory, so the memory's input hold at the fast corner loses nothing,
and its delay stays inside the insertion budgets. In shift mode each new gate is timed with a clock
defined at its output, since a gate whose test enable is held at 1 passes no edge in the timer.

The saving on the memories rests on their typical-only views, whose clock pin draws the same energy
(1.345 pJ an edge) whether or not the memory is enabled. A compiled SRAM that gates its own clock
internally would save less, so every SRAM power figure of C0 is an estimate.

Revision D0: area recovery
--------------------------

Revision D0 is the all-layer revision after C0. It has C0's function and gates (TAPS 2, latency
34, 2.000 samples a cycle) with two corrections, the 1.125 GHz clocks and constraints, and outlines
derived again from its own netlists, at least 5% smaller than C0's at both levels. Its levels are
``dpd_slice_d0`` and ``dpd_tile_d0``. Every port, register and cycle count is as in C0.

The two corrections, which releases 1.2.1 to 1.5.1 carry as well (section Releases 1.2.1 to
1.5.1), change what the ports show in two cases:

- A reset clears the basis delay line and the cube register (192 flops a slice), so the first
  sample after a reset has no terms of samples from before it (section Corrector).
- A LOAD also reaches a slice whose disable still waits for a boundary, and setting the bit again
  before that boundary keeps the slice live with the new load (sections Loading and Slice enable).

The twelve bench runs give C0's outputs on the same cycles, apart from these two cases, which the
runs ``resets`` and ``slice_enable`` check. Both runs fail on D0's RTL without the corrections
(``make d0-fault-cases``).

Three changes inside the slice make its synthesized area smaller. Each gives the same bits at the
unit's outputs on the same cycles.

- The coupling unit forms each part of c[r]·y as one product tree with the rounding half added in,
  and holds only the bits above the rounding point (19 bits a part, in place of four 32-bit
  products). The sum is exact in 33 bits, so rounding and saturation give the same term. The
  corrector takes the terms in the cycle after the second is held, while the sum register still
  holds the third, so the third term has no result register. The unit reads y from the delay
  line's first tap, which holds it through all three terms.
- The beamformer forms both chains of a pair in one product tree for each part, with a 24-bit
  product register. A pair's sum is at most 2^22 in magnitude, so the accumulator sees the same
  totals.
- With TAPS 2, the newest tap's b3 is the cube register itself, which holds it until after the
  corrector's read. The older tap copies it when the cube register next loads. TAPS 3 and 4 keep
  the shifting delay line.

The slice has 3,599 flops (3,829 in C0). Synthesis spends more effort and aims at area on both
levels.

Outline
~~~~~~~

The floorplan script searches slice heights (2.16-um steps) and widths (0.432-um steps) together
with the tile's strips and east column. It picks the smallest tile whose slice and top utilizations,
spares included, both lie within one point of 58% and 52% at 1.6:1 (within 0.4%), whose strips hold
what they carry, and whose die areas meet D0's goals. It fails when no outline qualifies.
Utilization is counted as at RTL freeze: synthesized cells, scan twins, taps and end caps, spares and
macros, over the core less keep-outs and, at the top, less the slices and channels. The south strip
must be at least 4.32 um (the second pass-through stage, the clk_dsp root and trunk and the four
slice clock gates), and the north strip at least 5.94 um (ten rows for the control logic and the
first pass-through stage, about 420 um2 of cells at 52%).

The channels are 9.936 um (23 steps of 0.432 um), which leaves 5.6 um of rows between the macro
halos of the slices. The M6 bus repeaters take 30 to 50 um2 in each of C0's channels, about 0.5 um of
row width at 52%. The rest of what C0 placed in its channels is summer and pass-through logic that
the placer drew there, and which has room in the strips and columns.

.. list-table:: D0's sizes
   :header-rows: 1

   * - Level
     - Die (um)
     - Core (um)
     - Die area (um2)
     - Starting utilization
   * - ``dpd_slice_d0``
     - 59.184 x 185.76
     - 57.024 x 183.6
     - 10,994.0 (C0: 11,742.4)
     - 58.8%, spares included
   * - ``dpd_tile_d0``
     - 313.2 x 196.02
     - 308.88 x 191.70
     - 61,393.5 (C0: 65,522.3)
     - 52.6% outside the slices and channels, spares included

The tile has a west column of 6.912 um, an east column of 39.744 um, a north strip of 5.94 um and a
south strip of 4.32 um. The slices stand at x = 6.912, 76.032, 145.152 and 214.272 um, y = 4.32 um.
The search counts the capture column's keep-out as the floorplan builds it, with a halo between
stacked macros and the register files of a pair 0.1 um apart (775.1 um2, against 698.6 um2 for the
plain stack that the released derivation counts). The column stands where the released tile's
does against the top's 2.16-um M5 supply straps (0.54 um on that pitch, x = 283.5 um), since 1.5 um
nearer a strap the register files' west pins could not be routed clean.

Every pin keeps its side, its layer and its order along that side, against release 1.2's tile and
release 1.0's slice, so the pin map changes only by position. Each signal pin stands at its
reference position along its side scaled by the ratio of the edge lengths (0.9692 along the tile's
north and south edges and 0.9667 along its east and west edges; 0.9580 and 0.9773 in the slice),
on the nearest free track of its layer. Spreading each bus over its own span, as the released
levels do, would interleave the pass-through bus, the scan ports and the slices' chain ports in
another order on the south edge, and ``con_data`` and the scan ports on the slice's.

At the top, hold is repaired once more after detailed routing, on the routed tile extracted as
sign-off extracts it, with a 5-ps margin, and only the nets that the repair touches are routed
again. The repair before routing times estimated wires, and on scan links between clock leaves it
was up to 10 ps more optimistic than sign-off.

What stays as in C0: the function apart from the two corrections above, the ports and their
budgets, the constraints of both modes, the clock gates and the clock tree's structure and limits, the spare plan's types, clocks and counts
(clusters placed again from D0's own placement), the power grid's rules and the SRAM models. Every
SRAM timing and power figure of D0 is an estimate, as in C0.

Releases 1.2.1 to 1.5.1
-----------------------

Releases 1.2.1, 1.3.1, 1.4.1 and 1.5.1 replace the levels that releases 1.2 to 1.5 handed over. Each
has the function of the levels it replaces with D0's two corrections (section Revision D0: area
recovery), and nothing else of the function changes. Release 1.2.1 has release 1.2's function (the
RTL of 1.0 with ECO 1) at 1.125 GHz, 1.3.1 is its 1.2 GHz grade, 1.4.1 has B1's function and 1.5.1
has C0's. Their slices keep the shifting delay line with TAPS 2, so the reset clears 224 flops in
each slice (192 of the delay line and 32 of the cube register). Each is synthesized and laid out
anew by the flow settings, outlines, pins, spare plans and constraints of the levels it replaces,
and is held to their targets. CLIPPED in 1.2.1 and CLIP_CHAIN in 1.4.1 are synthesized with the
rest of the tile, not added on the routed tile. The tile of 1.4.1 clocks its slice clock pins
12 ps late, as C0's does (Fennec-DPD release notes, section Releases 1.2.1 to 1.5.1). The levels
are ``dpd_slice_R`` and ``dpd_tile_R``, with R one of 121, 131, 141 and 151.

Resets
------

Every functional register has a synchronous reset or none. Only the reset synchronizers (asynchronous
assertion, two-stage synchronous release) reset asynchronously. The slices get a registered
synchronous reset from the top.

Each reset pin must be held low for at least 40 ns. That covers 45 clk_dsp, 22 clk_obs, 15 clk_fab
and 11 clk_dac cycles, which is enough for every far side to see the reset through its
synchronizer (three cycles of its own clock) and for its own release (two cycles).

.. list-table:: Effect of one reset alone
   :header-rows: 1

   * - Reset
     - Effect
   * - ``rst_dsp_n``
     - Resets the clk_dsp domain, the slices, the register bank (all registers to their reset
       values, every slice disabled) and the sequencer. The FIFO is flushed on both sides and
       ``dac_valid`` stays low until the read side sees four words again. A capture in progress is
       abandoned on both sides. AHB accesses get ERROR while the domain is in reset. The pass-through
       registers have no reset and keep passing data.
   * - ``rst_dac_n``
     - Resets the FIFO read side and, through a synchronizer, holds the FIFO write side in reset:
       words are discarded without a flag while either side is in reset. Nothing else changes.
   * - ``rst_obs_n``
     - Resets the observation capture's write side. A capture in progress is abandoned: it reports
       done and sets OBS_ABORTED. Nothing else changes.
   * - ``rst_fab_n``
     - Resets the AHB-Lite slave. The handshake returns to idle on both sides. An access whose
       request had not reached clk_dsp is dropped; one that had is completed there, and its response
       is lost. Nothing else changes.

No port accepts a transfer while the logic behind it is in reset: ``ch_*`` and ``obs_*`` are
ignored, AHB-Lite transfers during ``rst_fab_n`` are ignored with HREADYOUT high, and transfers
while clk_dsp is in reset get ERROR. Inputs are accepted from the first cycle after the reset's
release has reached the logic behind the port. That is at most four rising edges of the port's
clock after the pin rises. A transfer before it is ignored: ``ch_sync`` and ``obs_valid`` have no
effect, and an AHB-Lite transfer gets OKAY with no wait state and no effect.

Floorplan and clock plan
------------------------

The tile is 1.6:1, wider than tall, with the four slices in one row (S0 west to S3 east), all in the
same orientation, and channels of at most 12 um between them. The west column holds the ``ch_*``
pins and the input and broadcast registers. The north strip holds the ``rx_in`` pins, the first
pass-through stage, the AHB pins and the control logic. The south strip holds the second
pass-through stage, the ``rx_out`` pins, the clk_dsp pin and trunk, and the slice clock gates. The
east column holds the summer, the FIFO, the ``dac_*`` and ``obs_*`` pins and the six capture macros.
Over the slices the top owns M6 and M7. Inside a slice the two macros stand on its west edge.

.. image:: dpd_slice.png

Routed slice of run 10 (``make picture``): cells by unit, clock tree in black, pins by side.

Clock tree
~~~~~~~~~~

The clk_dsp pin and the root buffer of its tree stand in the south strip. The four slice clock gates
(ICGx1) hang on the first level of the tree, two buffers from the tile pin, at the slices' south
clock pins, and each gate drives its slice pin through one buffer. The remaining branches form the
top's register tree, about eight buffers deep over the top's logic. The top's six SRAM clock pins
(the transmit capture macros and the read clocks of the observation macros) hang on that register
tree like any register leaf, each through a buffer of its own. The observation macros' write clocks
are on the clk_obs tree. Inside a slice, the slice's own tree carries its registers and its two
macros alike.

The tree builder took each slice clock pin as a sink carrying the clock latency of the slice's
timing view and balanced it against the top's registers. The slice pins were therefore left early,
151.2 to 162.4 ps after the tile pin at SS instead of the planned 215 ps, and in place the slice
registers are clocked a little after the top's (means of 332.5 and 312.4 ps). We added no delay to
reach the old budget. The budget was a planning figure for a top tree across the whole die, not a
limit, and delay at the slice pins moves every slice register later against every top register. At
SS a delay of 52.6 ps (215 less 162.4) would take the configuration read-back, slice to top, from
+231.6 ps of setup slack to about +179 ps, which it can spare. The same buffers give about 29 ps at
FF, which would take the sequencer, top to slice, from +29.2 ps of hold slack to about 0 ps. They
would also spread the top and slice registers over 299.3 to 393.4 ps at SS, 94.1 ps against the
100 ps limit.

The old plan clocked the top's launch registers about 30 ps after the slice registers, to keep hold
buffers off the boundary. As built, the top launches from 24.8 ps before to 2.3 ps after the slice
captures at FF, and the route covers that with no hold buffer on a path from a top register into a
slice. The worst hold slack across the boundary is +29.2 ps at FF (sequencer, top to slice), after
10 ps of hold uncertainty. In the other direction the top captures from 22.7 ps before to 6.1 ps
after the slice launches. Mostly that adds to hold (+53.9 ps and more at FF) and costs setup, most
on the configuration read-back (+231.6 ps at SS). The envelope exchange runs between four slice
trees of equal build, with -10.9 to +4.9 ps of skew at FF. The slice's port budgets in the
Fennec-DPD constraints notes (Slice budgets) still assume the planned late launch and early
capture. Both assumptions are pessimistic for setup at the slice, and flat timing checks hold
across the boundary with the built arrivals.

The specification's limits are unchanged: insertion at most 350 ps from a slice pin and 595 ps from
the tile pin, and skew at most 80 ps inside a slice and 100 ps between top and slice registers. In
place at SS, the slice tree takes 163.3 to 187.4 ps from its pin, with 14.4 ps of spread inside each
slice, the latest slice register is clocked 340.8 ps after the tile pin, and the top and slice
registers together span 299.3 to 340.8 ps (41.5 ps). The targets script reports 368.4 ps and 79.8
ps, because it adds the slice's stand-alone tree (189.0 to 204.8 ps) to the pin arrivals.

The figures below are from the routed databases of run 10, the release run of commit ``15f968c``,
in functional mode, with 5% derates on cells and nets and 10% on the macros. Each arrival is the
late arrival of the rising edge less that of the tile pin (clk_dsp, or clk_obs for the observation
write clocks). A slice clock pin is read at the output of the buffer that drives it, and the top
registers are the flops on clk_dsp. A class's skew is the capture register's arrival less the launch
register's, over the worst setup and hold path to each endpoint of the class, and its slacks are the
timer's, with uncertainty and reconvergence pessimism. ``make clock-plan`` prints these tables.

.. list-table:: Clock insertion from the clk_dsp pin (ps)
   :header-rows: 1

   * - Point
     - SS
     - TT
     - FF
   * - slice clock pin, S0
     - 151.2
     - 105.8
     - 80.8
   * - slice clock pin, S1
     - 162.4
     - 116.0
     - 90.8
   * - slice clock pin, S2
     - 160.6
     - 116.2
     - 91.9
   * - slice clock pin, S3
     - 152.9
     - 109.2
     - 85.1
   * - slice registers, min / mean / max
     - 323.9 / 332.5 / 340.8
     - 234.6 / 244.4 / 252.5
     - 184.9 / 195.8 / 204.5
   * - top registers on clk_dsp, min / mean / max
     - 299.3 / 312.4 / 333.9
     - 219.2 / 230.5 / 245.5
     - 173.3 / 184.7 / 196.2
   * - SRAM ``rclk`` in ``u_obs_capture`` (u_ram_0, u_ram_1, u_ram_2, u_ram_3)
     - 328.1 / 331.4 / 313.3 / 315.6
     - 238.0 / 241.4 / 233.6 / 235.0
     - 187.1 / 190.6 / 189.0 / 189.7
   * - SRAM ``wclk`` in ``u_obs_capture`` (u_ram_0, u_ram_1, u_ram_2, u_ram_3), from the clk_obs pin
     - 220.2 / 220.6 / 217.2 / 216.4
     - 167.8 / 168.3 / 164.6 / 164.1
     - 138.3 / 138.8 / 135.2 / 134.8
   * - SRAM ``clk`` in ``u_slice_0`` (u_coef_ram, u_config_ram)
     - 336.2 / 340.0
     - 246.2 / 249.9
     - 196.4 / 200.3
   * - SRAM ``clk`` in ``u_slice_1`` (u_coef_ram, u_config_ram)
     - 338.4 / 342.2
     - 249.4 / 253.1
     - 200.4 / 204.2
   * - SRAM ``clk`` in ``u_slice_2`` (u_coef_ram, u_config_ram)
     - 336.0 / 339.7
     - 249.1 / 252.8
     - 201.0 / 204.9
   * - SRAM ``clk`` in ``u_slice_3`` (u_coef_ram, u_config_ram)
     - 337.8 / 341.6
     - 249.5 / 253.2
     - 200.6 / 204.4
   * - SRAM ``clk`` in ``u_tx_capture`` (u_ram_0, u_ram_1)
     - 317.4 / 330.0
     - 232.2 / 235.9
     - 184.8 / 183.2

.. list-table:: Skew across the slice boundary, SS
   :header-rows: 1

   * - Path class
     - Registers (launch / capture)
     - Launch arrival (ps)
     - Capture arrival (ps)
     - Skew (ps)
     - Setup slack (ps)
     - Hold slack (ps)
   * - envelope exchange, slice to slice
     - 52 / 156
     - 331.2 to 339.1
     - 327.1 to 336.3
     - -7.9 to 3.7
     - +214.7
     - +130.1
   * - sample broadcast, top to slice
     - 49 / 196
     - 307.0 to 332.3
     - 336.1 to 340.8
     - 3.9 to 33.0
     - +209.6
     - +117.0
   * - contributions, slice to top
     - 260 / 260
     - 326.7 to 334.4
     - 300.4 to 318.5
     - -29.9 to -10.1
     - +482.5
     - +125.7
   * - configuration, top to slice
     - 48 / 180
     - 302.8 to 332.3
     - 332.0 to 340.5
     - 0.2 to 37.1
     - +236.2
     - +126.5
   * - configuration read-back, slice to top
     - 132 / 36
     - 327.0 to 340.3
     - 302.3 to 330.3
     - -32.2 to -7.6
     - +231.6
     - +126.7
   * - sequencer, top to slice
     - 57 / 60
     - 301.1 to 332.2
     - 332.0 to 339.4
     - -0.0 to 37.5
     - +408.0
     - +95.4
   * - sequencer ready, slice to top
     - 4 / 4
     - 336.7 to 339.1
     - 305.3 to 330.7
     - -33.2 to -6.3
     - +469.5
     - +117.0
   * - slice reset, top to slice
     - 4 / 4
     - 304.7 to 331.2
     - 332.7 to 335.1
     - 2.5 to 28.0
     - +510.4
     - +90.7

.. list-table:: Skew across the slice boundary, TT
   :header-rows: 1

   * - Path class
     - Registers (launch / capture)
     - Launch arrival (ps)
     - Capture arrival (ps)
     - Skew (ps)
     - Setup slack (ps)
     - Hold slack (ps)
   * - envelope exchange, slice to slice
     - 52 / 156
     - 242.3 to 250.8
     - 238.0 to 247.8
     - -8.6 to 4.1
     - +425.2
     - +90.5
   * - sample broadcast, top to slice
     - 49 / 196
     - 224.4 to 244.7
     - 246.9 to 252.5
     - 2.2 to 27.2
     - +426.1
     - +71.9
   * - contributions, slice to top
     - 260 / 260
     - 238.4 to 247.2
     - 223.3 to 233.4
     - -22.9 to -6.8
     - +613.3
     - +81.6
   * - configuration, top to slice
     - 48 / 180
     - 226.0 to 244.1
     - 242.9 to 252.1
     - -0.5 to 25.2
     - +444.9
     - +75.3
   * - configuration read-back, slice to top
     - 132 / 36
     - 237.0 to 251.9
     - 229.1 to 243.1
     - -20.9 to -2.8
     - +426.8
     - +83.6
   * - sequencer, top to slice
     - 57 / 60
     - 228.8 to 244.6
     - 242.9 to 251.1
     - -1.6 to 22.2
     - +556.4
     - +54.5
   * - sequencer ready, slice to top
     - 4 / 4
     - 247.5 to 250.8
     - 226.5 to 242.6
     - -23.9 to -4.9
     - +600.7
     - +77.1
   * - slice reset, top to slice
     - 4 / 4
     - 231.3 to 243.9
     - 243.5 to 246.7
     - 1.1 to 15.1
     - +629.4
     - +56.6

.. list-table:: Skew across the slice boundary, FF
   :header-rows: 1

   * - Path class
     - Registers (launch / capture)
     - Launch arrival (ps)
     - Capture arrival (ps)
     - Skew (ps)
     - Setup slack (ps)
     - Hold slack (ps)
   * - envelope exchange, slice to slice
     - 52 / 156
     - 192.9 to 202.8
     - 188.0 to 199.7
     - -10.9 to 4.9
     - +539.8
     - +66.5
   * - sample broadcast, top to slice
     - 49 / 196
     - 178.6 to 196.1
     - 197.6 to 204.5
     - 1.5 to 24.8
     - +542.6
     - +45.1
   * - contributions, slice to top
     - 260 / 260
     - 189.3 to 199.9
     - 179.8 to 189.9
     - -19.6 to -5.4
     - +682.3
     - +56.9
   * - configuration, top to slice
     - 48 / 180
     - 180.0 to 195.3
     - 193.5 to 204.0
     - -0.5 to 23.0
     - +554.6
     - +46.2
   * - configuration read-back, slice to top
     - 132 / 36
     - 186.9 to 203.8
     - 184.0 to 194.7
     - -19.1 to 6.1
     - +529.9
     - +59.1
   * - sequencer, top to slice
     - 57 / 60
     - 183.3 to 195.9
     - 193.5 to 203.0
     - -2.3 to 17.9
     - +632.3
     - +29.2
   * - sequencer ready, slice to top
     - 4 / 4
     - 198.2 to 202.8
     - 180.0 to 193.3
     - -22.7 to -4.8
     - +672.8
     - +53.9
   * - slice reset, top to slice
     - 4 / 4
     - 188.8 to 195.5
     - 194.0 to 198.6
     - 0.9 to 9.3
     - +695.6
     - +35.2

Power grid and IR drop
~~~~~~~~~~~~~~~~~~~~~~

Slices route signals on M1 to M5 and take their supply from the top's M6 straps. The top routes
signals on M1 to M7 and keeps M8 and M9 for its power mesh. The specification's static IR-drop
limit of 3% a rail is shared between the levels, because their drops add: 1% inside a slice and
2% at the top. Macro power is 4 mW for a 256x128 macro and 2.5 mW for every other macro.

The top's drop analysis must carry the slices' current, or it judges the mesh with a fraction of
its load. The tile's sign-off configuration therefore gives ``dpd_slice`` a macro power equal to
the slice's own power in the sustained workload, its 6.5 mW of macros included, applied at the
slice's supply pins. That figure is taken from the routed slice.

The derived sizes, the port drivers and loads, and the slice's port budgets are in the Fennec-DPD
constraints notes.

RTL freeze
----------

The RTL is frozen from run 05 in ``runs/`` on: the whole sign-off of both levels called for no
RTL change, the bench passes all its runs, coverage is 98% of lines and branches, and both levels
clear the mutation bars. From here an RTL change needs a reason from a report, a review or a
failing test. The sizes that the starting utilizations give are:

.. list-table::
   :header-rows: 1

   * - Level
     - Die (um)
     - Core (um)
     - Starting utilization
   * - ``dpd_slice``
     - 61.776 x 190.08
     - 59.616 x 187.92
     - 57.9%
   * - ``dpd_tile``
     - 323.136 x 202.77
     - 318.816 x 198.45
     - 52.6% outside the slices and channels

Cell counts as built
~~~~~~~~~~~~~~~~~~~~

The plan estimated 28,000 placed cells a slice and 16,000 at the top, about 128,000 in all. The
routed layouts of run 10 hold 30,256 cells a slice and 17,534 at the top, 138,558 in all, with
taps and end caps not counted (1,853 a slice and 8,557 at the top). ``make cell-sources`` gives
the breakdown:

.. list-table::
   :header-rows: 1

   * - Source
     - ``dpd_slice``
     - ``dpd_tile`` top
   * - synthesized logic (after scan swap and sizing)
     - 27,375
     - 11,684
   * - clock tree
     - 110
     - 245
   * - scan-enable and scan-mode trees, lockup latches
     - 320
     - 369
   * - port buffers
     - 293
     - 1,048
   * - design and timing repair
     - 1,353
     - 1,628
   * - hold buffers
     - 805
     - 2,560
   * - placed cells
     - 30,256
     - 17,534

TAPS is already at the smallest value that the specification accepts, and no function can be cut,
so the estimate is corrected instead: about 30,300 cells a slice and 17,500 at the top, 139,000 in
all. The top's excess over 16,000 is its hold buffers and port buffers. Most of them serve the
specification's 30 ps port holds on the 257-bit pass-through bus and the contributions from the
slices into the summer. Run 09 in ``runs/`` traces the repeaters that the layout settings had
added before, which brought the top from 25,241 cells down to this count.

ECO 1 of release 1.1 adds 34 cells at the top and removes 6 (run 12): the five flops and nineteen
gates of the clipping flag, nine slew buffers (six of them on base nets that the new logic taps)
and one hold buffer. The
tile of release 1.1 holds 17,562 placed cells at the top, 138,586 in all.
