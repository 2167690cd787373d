Run 02: slice placement
=======================

The slice (TAPS 3 netlist) was taken through floorplan, scan insertion, global and detailed
placement (``make layout-slice-timing``) in a core of 63.072 x 190.08 um, solved from the
synthesized area at 58% starting utilization (57.7% measured). Sixteen chains were stitched, of
at most 258 flops.

Worst setup slack at SS with ideal clocks, scan flops, 5% derates and 25 ps of uncertainty was
+27.0 ps with no negative endpoint, inside the goal of -44 ps. Two earlier floorplans of the same
netlist gave -1.6 ps and +18.3 ps; the difference was the spacing of the M5 straps and the halo
around the two macros, which moved the corrector's operand registers closer to their adders.

::

    u_corrector/gen_unit[0].product_ii[21]$_DFF_P_/D   821.66  794.65   27.01 (MET)
    u_basis/product_q[26]$_DFF_P_/D                     821.69  793.66   28.04 (MET)
    u_precoder/gen_chain[1].product_q[21]$_DFF_P_/D     822.50  792.33   30.17 (MET)

The worst path runs from a corrector operand register through the operand selection and a
full-adder tree of the 16x16 product. No RTL change was needed.

The static IR-drop estimate at default activity (160 mW) was 18.8 mV, 3.0% against the slice's
1% share. Tightening the M5 straps from 5.4 to 2.16 um brought it down from about 40 mV. Most of
the rest is in the M1 and M2 rails between the top's M6 feed points; this stays open.
