..
   =============================================================================
   002_trial_placement.rst : first placements of the full netlist
   =============================================================================

Run 002: Trial Placements
=========================

The full RTL went through ORFS synthesis and the project's own floorplan,
macro, pin, power-grid, scan and placement stages (``make place``, 8 threads),
while the RTL was still being fixed. Each trial used the netlist of its time, so
cell counts move between rows. Slack is the flow's own report at the slow
corner in func mode after placement and repair, with ideal clocks, scan flops
and clock gates in, 5% derates and 30 ps setup uncertainty.

The trials are listed below.

=====  ======  ====================  =======  ===========  =============================================
Trial  Cells   Area um2 (macros in)  WNS ps   Utilization  Outcome
=====  ======  ====================  =======  ===========  =============================================
S2     61,215  18,328                stopped  54.6%        detailed placement hung on a partial blockage
S3     57,391  17,798                stopped  n/a          chains stitched before pin placement
P2     61,895  18,346                -0.03    54.6%        every floorplan check passes
P3     57,220  17,671                -58.9    54.0%        unconnected followpin stubs
P4     57,220  17,671                -78.9    53.9%        every check passes, 538 failing endpoints
=====  ======  ====================  =======  ===========  =============================================

Causes and fixes
----------------

The partial blockage was dropped (detailed placement took 3 s without it) and
the two narrow channels between the second-doubleword macros keep a soft
blockage instead. The chains are now stitched after pin placement. Rows narrower
than 6 um are cut (``cut_rows -row_min_width 6``), so the grid leaves no
followpin stub that check_power_grid reports as unconnected.

In P4 every failing endpoint is a response data flop fed from
``core_rsp_ready``. The port selected between two next states of the 142-bit
response register, so it fanned out through a buffer tree to an AO21 on every
bit::

    650.00  650.00 v input external delay
     71.58  721.58 v core_rsp_ready (in)
     39.03  760.62 v input104/Y (BUFx12f_ASAP7_75t_SL)
    125.02  971.82 v place7776/Y (BUFx16f_ASAP7_75t_SL)
     54.00 1025.82 v _81222_/Y (AO21x1_ASAP7_75t_SL)
            -78.94   slack (VIOLATED)

This is the risk that the plan names for the 650 ps budgets. Repair at
placement could not recover it, so the RTL was changed (run 003). The worst
hclk slack in P4 was +280 ps, and the scan_enable maximum-delay paths had
+99 ps.

Not checked in these trials: hold, any corner but the slow one, clock trees,
routing, and shift or capture timing.
