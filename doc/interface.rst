Fennec-DPD interface
====================

This document gives what is seen at the ports of ``dpd_tile`` and ``dpd_slice`` and in the
register map, fully enough to verify from. The behaviour behind it is in the Fennec-DPD
specification.

Revision C0 (``dpd_tile_c0``, ``dpd_slice_c0``) gates the clocks of its memories and of the
registers that load rarely (Fennec-DPD specification, section Revision C0: clock gating for
power). Nothing in this document changes with it: the ports, their timing, the register map, the
cycle of every access and every response, and the order of requests that meet are those of
revision B1.

Revision D0 (``dpd_tile_d0``, ``dpd_slice_d0``) has C0's function in smaller outlines, with two
corrections (Fennec-DPD specification, section Revision D0: area recovery). Only the pins'
positions along each edge move with the new edge lengths; every pin keeps its side, layer and
order, and the integration notes give the new positions.

Releases 1.2.1 to 1.5.1 have the ports, pins and register map of the levels that they replace,
with D0's two corrections (Fennec-DPD specification, section Releases 1.2.1 to 1.5.1). This
document states the behaviour of these releases and of D0, in which a reset clears each slice's
delay line (Fennec-DPD specification, section Corrector) and a LOAD reaches a slice whose disable
waits for a boundary (row "SLICE_ENABLE write and LOAD").

Tile ports
----------

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Clock
     - Edge
     - Meaning
   * - ``clk_dsp``
     - in
     - 1
     -
     - south
     - 1.125 GHz datapath clock
   * - ``clk_dac``, ``clk_obs``, ``clk_fab``
     - in
     - 1 each
     -
     - east, east, north
     - converter, observation and fabric clocks
   * - ``rst_dsp_n``, ``rst_dac_n``, ``rst_obs_n``, ``rst_fab_n``
     - in
     - 1 each
     - asynchronous
     - by domain
     - active-low resets, at least 40 ns long
   * - ``ch_data``
     - in
     - 48
     - clk_dsp
     - west
     - two chain samples: bits 11:0 I and 23:12 Q of chain 2p, 35:24 I and 47:36 Q of chain 2p+1
   * - ``ch_sync``
     - in
     - 1
     - clk_dsp
     - west
     - phase 0 of the first sample of a symbol
   * - ``rx_in``
     - in
     - 257
     - clk_dsp
     - north
     - receive beamformer bus
   * - ``rx_out``
     - out
     - 257
     - clk_dsp
     - south
     - ``rx_in`` delayed by exactly two clk_dsp cycles
   * - ``dac_data``
     - out
     - 192
     - clk_dac
     - east
     - output word: chain c at bits 24c+11..24c (I) and 24c+23..24c+12 (Q); zero when not valid
   * - ``dac_valid``
     - out
     - 1
     - clk_dac
     - east
     - ``dac_data`` holds a word
   * - ``obs_data``
     - in
     - 24
     - clk_obs
     - east
     - observation sample: bits 11:0 I, 23:12 Q
   * - ``obs_valid``
     - in
     - 1
     - clk_obs
     - east
     - ``obs_data`` holds a sample
   * - ``ahb_hsel``, ``ahb_haddr[15:0]``, ``ahb_htrans[1:0]``, ``ahb_hwrite``, ``ahb_hsize[2:0]``,
       ``ahb_hwdata[31:0]``, ``ahb_hready``
     - in
     - 56
     - clk_fab
     - north
     - AHB-Lite slave inputs
   * - ``ahb_hreadyout``, ``ahb_hresp``, ``ahb_hrdata[31:0]``
     - out
     - 34
     - clk_fab
     - north
     - AHB-Lite slave outputs
   * - ``scan_en``, ``scan_mode``
     - in
     - 1 each
     - shift
     - south
     - scan shift enable and test mode (0 in functional use)
   * - ``scan_in``, ``scan_out``
     - in, out
     - 88 each
     - shift
     - south
     - chains 0 to 23 are the top's, chains 24+16s to 39+16s are slice s's

AHB-Lite slave
--------------

The slave supports 32-bit single accesses. Every access to a mapped address crosses to clk_dsp
and inserts wait states until it is done there. HBURST and HPROT are not used, and bursts are
served as a sequence of single accesses.

.. list-table:: Responses
   :header-rows: 1

   * - Access
     - Response
   * - IDLE or BUSY transfer, or HSEL low
     - OKAY with no wait state
   * - HSIZE other than word, or HADDR[1:0] not zero
     - ERROR, nothing changes
   * - unmapped address, write to a read-only location, NEXT_SET write with a configuration index
       above 47
     - ERROR after the crossing, nothing changes
   * - any access while the clk_dsp domain is in reset, or its reset has not yet been seen released
     - ERROR, nothing changes
   * - any other access
     - OKAY after the wait states

ERROR is the usual two-cycle response (HREADYOUT low then high, HRESP high in both). HRDATA is zero
except in the last cycle of an OKAY read.

Register map
------------

Offsets are byte addresses on ``ahb_haddr``. Fields not listed read as zero and ignore writes.

.. list-table::
   :header-rows: 1

   * - Offset
     - Name
     - Access
     - Reset
     - Fields
   * - 0x0000
     - ID
     - RO
     - 0x46445044
     - identification
   * - 0x0004
     - PARAMS
     - RO
     - 0x00000042
     - 3:0 TAPS, 7:4 number of slices
   * - 0x0008
     - SLICE_ENABLE
     - RW
     - 0
     - 3:0 one bit a slice
   * - 0x000C
     - COMMAND
     - WO, reads 0
     - 0
     - 0 LOAD, 1 ARM (each acts when written as 1)
   * - 0x0010 + 4s
     - NEXT_SET_s
     - RW
     - 0
     - 5:0 configuration index (0 to 47), 13:8 coefficient set index (0 to 63)
   * - 0x0020
     - STATUS
     - RO
     - 0
     - 3:0 slice counted ready for a swap (a load since its last enable has completed and its
       ``seq_ready`` is high), 4 swap wanted, 8 capture busy, 9 transmit capture done,
       10 observation capture done, 11 first ``ch_sync`` seen, 19:16 FIFO level at the last
       trigger, 27:24 slice clock gate open
   * - 0x0024
     - FLAGS
     - RW1C
     - 0
     - 0 SYNC_MISPLACED, 1 LATE_SWAP, 2 FIFO_OVERFLOW, 3 FIFO_UNDERFLOW, 4 CON_SYNC_MISMATCH,
       5 ARM_WHILE_BUSY, 6 OBS_ABORTED, 7 CLIPPED (release 1.1, ECO 1), 15:8 CLIP_CHAIN with
       bit 8+c for chain c (revision B1, ECO 2)
   * - 0x0028
     - CAPTURE_CONTROL
     - RW
     - 0
     - 2:0 observed chain, 31:16 observation delay D in clk_obs cycles
   * - 0x002C
     - SWAP_COUNT
     - RO
     - 0
     - 15:0 swaps made since reset
   * - 0x0030
     - IN_STAMP
     - RO
     - 0
     - CYCLE_COUNT in the port cycle of the last ``ch_sync``
   * - 0x0034
     - OUT_STAMP
     - RO
     - 0
     - CYCLE_COUNT in the cycle in which the word of that ``ch_sync``'s sample was presented to
       the FIFO (T+34), whether or not the FIFO takes it
   * - 0x0038
     - CYCLE_COUNT
     - RO
     - 0
     - free-running clk_dsp cycle counter, 32 bits
   * - 0x2000 + 0x800s + 8w + 4l
     - CONFIG_s
     - RW
     - undefined at power-up, kept across every reset
     - lane l (0, 1) of word w (0 to 255) of slice s's configuration memory
   * - 0x4000 + 0x1000s + 16w + 4l
     - COEF_s
     - RW
     - undefined at power-up, kept across every reset
     - lane l (0 to 3) of word w of slice s's coefficient memory
   * - 0x8000 + 4k
     - TX_CAPTURE
     - RO
     - undefined
     - 23:0 transmit capture sample k (0 to 1023): 11:0 I, 23:12 Q
   * - 0x9000 + 4k
     - OBS_CAPTURE
     - RO
     - undefined
     - 23:0 observation capture sample k (0 to 1023): 11:0 I, 23:12 Q

Latency measurement: OUT_STAMP minus IN_STAMP is the latency of the specification's section
"Latency" (34). Both are updated for each symbol, so firmware reads them when the current symbol
has run for more than 40 cycles.

Output clipping (ECO 1 of release 1.1): FLAGS bit 7, CLIPPED, is set by every output word in which
the saturation to 12 bits changed the I or Q part of any chain. A word formed in cycle ``W`` (the
cycle in which it is presented to the FIFO, T+34 for the sample whose chains 0/1 were at the port
in T) sets the flag from cycle W+1, whether or not the FIFO takes the word. A group dropped by a
misplaced ``ch_sync`` forms no word and never sets the flag. Only ``rst_dsp_n`` clears it besides a
write of 1. Before judging a new gain, firmware clears CLIPPED only once OUT_STAMP shows the word of
the swap's boundary, or CYCLE_COUNT is 40 past IN_STAMP of that boundary: words formed up to 34
cycles after the boundary still carry the old sets, so a clear made as soon as SWAP_COUNT changes
can be followed by the flag set again by old-gain words.

Per-chain clipping (ECO 2 of revision B1): FLAGS bit 8+c, CLIP_CHAIN[c], is set by every output word
in which the saturation to 12 bits changed the I or Q part of chain c, with the timing of CLIPPED (from
cycle W+1, whether or not the FIFO takes the word). A dropped group sets no bit, and only ``rst_dsp_n``
clears them besides a write of 1. Each bit is cleared by a write of 1 to itself alone: bit 7 clears
CLIPPED and no CLIP_CHAIN bit, and a write of 0 leaves a bit as it is. Firmware writes back exactly the
bits that it read as 1, so that a chain that clips between the read and the clear stays flagged.
Levels without ECO 2 (releases 1.2.1 and 1.3.1, as releases 1.1 to 1.3 and revision B0 before them)
read bits 15:8 as 0 and ignore writes to them.

Requests that meet
------------------

.. list-table::
   :header-rows: 1

   * - Requests
     - Outcome
   * - FLAGS write of 1 and the flag's event in the same cycle
     - the flag stays set
   * - FLAGS write of 1 to bit 8+c and a clipped word on another chain d in the same cycle
     - bit 8+c is cleared and bit 8+d is set
   * - FLAGS write of 1 to bit 7 while CLIP_CHAIN bits are set
     - CLIPPED is cleared, every CLIP_CHAIN bit stays as it was
   * - FLAGS read, a clipped word on chain c, then a write of the bits that the read returned
     - CLIP_CHAIN[c] stays set if the read returned it as 0
   * - LOAD and ARM in one COMMAND write
     - both act: the swap and the trigger fall on the same boundary if the slices are ready
   * - LOAD while a swap is wanted
     - the new sets replace the old ones; the swap waits for the new load
   * - LOAD and a symbol boundary in the same cycle
     - a swap that was due goes first; the load is issued one cycle later
   * - SLICE_ENABLE write and LOAD
     - the load goes to every slice whose bit is set, or whose disable has not yet taken effect at a
       boundary, when the COMMAND write takes effect
   * - access to a slice macro (a read or a highest-lane write) and a shadow load of that slice
     - An access whose transfer has completed before the COMMAND write with LOAD starts comes
       first. One whose transfer starts after that COMMAND write has completed reaches the slice
       after ``seq_load``, so the load's reads go first and the access is made after the last of
       them. A write then leaves the load, and the swap that takes it, with the old word, and the
       next load takes the new one. The access's response waits for the rest of the load,
       including a swap that the load waits behind.
   * - writes to the lanes of one macro word
     - the lane buffer is shared by all words of a macro: lanes are written in ascending order, and
       the highest lane writes the word
   * - read of a capture window while that capture is running
     - returns the old or the new sample (the order is free); an observation sample read while
       it is being written is undefined
   * - ARM while a capture is not done
     - ignored, ARM_WHILE_BUSY set
   * - CAPTURE_CONTROL write while a capture runs
     - takes effect at the next trigger

Slice ports
-----------

All slice outputs come from registers, and every input except ``clk`` goes straight into a
register.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Edge
     - Meaning
   * - ``clk``
     - in
     - 1
     - south
     - slice clock (clk_slN)
   * - ``rst_n``
     - in
     - 1
     - north
     - synchronous reset, active low
   * - ``smp_data``, ``smp_sync``
     - in
     - 48, 1
     - north
     - broadcast chain samples in the ``ch_data`` format; ``smp_sync`` in phase 0 of every group
   * - ``env_out``
     - out
     - 13
     - north
     - this beam's envelope, held for the four cycles of a sample; zero when not live
   * - ``env_in``
     - in
     - 39
     - north
     - the other beams' envelopes: bits 12:0 beam s+1, 25:13 beam s+2, 38:26 beam s+3 (mod 4)
   * - ``con_data``, ``con_sync``
     - out
     - 64, 1
     - south
     - contributions of chains 2p and 2p+1: bits 15:0 I and 31:16 Q of chain 2p, 47:32 I and 63:48
       Q of chain 2p+1; ``con_sync`` in phase 0; all zero when not live
   * - ``cfg_valid``, ``cfg_write``, ``cfg_space``, ``cfg_addr[9:0]``, ``cfg_wdata[31:0]``
     - in
     - 45
     - north
     - one-cycle access: space 0 configuration memory (address {word, lane}, 9 bits), space 1
       coefficient memory (address {word, lane[1:0]}, 10 bits)
   * - ``cfg_done``, ``cfg_rdata[31:0]``
     - out
     - 33
     - north
     - one-cycle completion of the access, with the read lane
   * - ``seq_load``, ``seq_cfg_index[5:0]``, ``seq_coef_index[5:0]``
     - in
     - 13
     - north
     - load the shadow from these sets
   * - ``seq_ready``
     - out
     - 1
     - north
     - shadow loaded and no swap travelling
   * - ``seq_swap``
     - in
     - 1
     - north
     - swap beside phase 0 of the first sample of a symbol
   * - ``seq_enable``
     - in
     - 1
     - north
     - slice enable; falls only beside phase 0 of a symbol's first sample
   * - ``scan_en``, ``scan_in[15:0]``, ``scan_out[15:0]``
     - in, in, out
     - 1, 16, 16
     - south
     - scan shift; chains are stitched in the layout
