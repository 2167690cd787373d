Run 03: tile placement
======================

The tile was floorplanned at 327.024 x 203.58 um (1.606:1) with the four slices in one row,
channels of 10.8 um, a west column of 6.912 um, an east column of 35.424 um holding the six
capture macros, a north strip of 9.18 um and a south strip of 4.32 um, at 52.1% starting
utilization outside the slices. The slices were placed as blocks from their placement-stage
views (slow corner, ideal clock), so the figures are estimates.

Worst setup slack was -35.1 ps, on the second pass-through stage to ``rx_out[30]``
(445 ps output budget). The south strip is only 4.32 um high, so the second-stage registers sit
up to a slice height away from some of the ``rx_out`` pins. This is within the -44 ps goal for
this stage; the strip height is to be revisited when the tree and routing come in.
