Run 01: first synthesis and the choice of TAPS
==============================================

Both levels were synthesized at full size at the SS corner with the functional constraints
(``make synth-slice synth-tile``). We then synthesized the slice at each TAPS in 2 to 4 with the
same script, changing only the package default.

.. list-table:: Slice cells by TAPS
   :header-rows: 1

   * - TAPS
     - Cells
     - Registers
   * - 2
     - 27,800
     - 3,829
   * - 3
     - 28,321
     - 4,117
   * - 4
     - 32,689
     - 4,673

TAPS 2 and 3 both need three multiply-accumulate units (nine and twelve terms), so the step from
2 to 3 is only the longer delay line and its operand selection. TAPS 4 adds a fourth unit.

Placement added about 1,600 cells to the slice at TAPS 3 (29,916 placed standard cells after
global placement in run 02), and we expect the same at every TAPS. With the top at 11,589 cells
after synthesis (19,916 placed, with scan, port buffers and repair), TAPS 2 comes nearest both
targets: 27,800 against 28,000 a slice, and about 137,000 placed in all against 128,000, where
TAPS 3 gives about 139,500. We set TAPS to 2.

.. list-table:: Cells by unit at TAPS 2
   :header-rows: 1

   * - Unit
     - Cells
     - Registers
   * - corrector
     - 10,752
     - 1,076
   * - precoder
     - 3,441
     - 341
   * - beamformer
     - 3,400
     - 426
   * - coupling
     - 3,344
     - 384
   * - store (with macro wrappers)
     - 2,326
     - 842
   * - basis
     - 2,135
     - 335
   * - envelope
     - 1,387
     - 236
   * - slice total
     - 27,800
     - 3,829

.. list-table:: Cells by unit at the top
   :header-rows: 1

   * - Unit
     - Cells
     - Registers
   * - converter FIFO
     - 5,241
     - 1,772
   * - control (AHB-Lite, register bank, sequencer)
     - 2,017
     - 555
   * - summer
     - 1,437
     - 711
   * - pass-through
     - 771
     - 514
   * - transmit capture
     - 592
     - 143
   * - observation capture
     - 482
     - 128
   * - input and broadcast
     - 168
     - 108
   * - top total
     - 11,589
     - 3,935

The SLVT share was 21.8% of cells in the slice and 2.1% at the top, under the 32% limit. The top
came out well under its estimate of 16,000 cells. The floorplan sizes follow the synthesized
areas, as the specification's floorplan section says, and nothing was added to reach a size.
