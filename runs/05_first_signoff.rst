Run 05: first whole sign-off at both levels
===========================================

Both levels were taken through clock tree, routing, fill and GDS (``make layout-slice-views
layout-tile-final``), with the slice's views written one corner a session, and the sign-off
command was run whole at each level (``signoff run signoff/NAME.toml -j 8``).

The first slice run stopped early in every check that reads the final netlist: the scan-enable
tree's buffers had the same names as their nets, so the netlist readers took each net for the
instance and 144 nets had no parasitics::

    ERROR rtl   yosys exited with 1: final.v:40120: ERROR: Cannot add cell `\scan_enable_chain_0'
    FAIL  parasitics  fail SS: 144 of 33700 loaded nets have no or partial parasitics

The scan stitching script now names buffers and lockup latches apart from their nets. After the
rebuild the slice passed every check but ``record``::

    PASS  slack        36 of 36 items passed
    PASS  ir           2 of 2 items passed      drop/VDD 0.206 % (at most 1)
    PASS  drc          3 of 3 items passed
    SIGNOFF FAIL dpd_slice (not signed off): 27 passed; failed: record

Its workload power at TT was 26.12 mW, which the tile's drop analysis now takes as the slice's
macro power. The placement estimate of 3% drop (run 02) was pessimistic: it fed the grid only
where the top's straps cross, at default activity.

The tile failed seven checks::

    FAIL  structure   20 latches not listed (the lockup latches); 1 unread input, ahb_htrans[0]
    FAIL  electrical  slew/func/SS: 530 pins over; worst u_summer/pair_sum[0][2][2]/SE 0.6105 ns (at most 0.32)
    FAIL  slack       hold/shift/SS: -0.18873 ns, request_wdata[19] to access_wdata[19]; 54 of 9093 endpoints
                      output_hold/shift/SS: -0.03767 ns, obs_data_reg[4] to scan_out[23]
    FAIL  crossings   12 crossings with no entry, all from a chain's last flop to scan_out;
                      write_gray's first synchronizer stage also feeds a lockup latch
    FAIL  ir          drop/VDD 2.4361 % (at most 2), drop/VSS 2.5244 %
    FAIL  levels      (the slice's report was written to another folder)
    ERROR record

Diagnosis. The lockup latches and HTRANS[0] need only their written reasons. The scan-enable tree
at the top spans the whole die with leaves of 32 enables, so its ends are slow. The top chains
end on flops of four domains while ``scan_out`` is a clk_dsp port, and the chain order put a
synchronizer's first stage ahead of a lockup latch. In shift mode every clock comes from the test
controller's one source, so the functional crossings are timed there too; the flow repairs hold
only with its functional constraints, where those crossings have no hold check, and the clk_fab
tree is 51 ps against 331 ps for clk_dsp. The top's mesh is fed at fifteen M9 pin shapes and
carries four slices of 26 mW each.

Setup was met at both levels in both modes at every corner, and flat timing across the hierarchy
(``make flat-timing``) met func setup and hold at SS, TT and FF with at least 10.2 ps of hold on
every slice-boundary path; it showed the same shift-mode hold misses as the tile's run.
