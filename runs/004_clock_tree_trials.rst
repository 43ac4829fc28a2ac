..
   =============================================================================
   004_clock_tree_trials.rst : first clock-tree runs on the placed database
   =============================================================================

Run 004: Clock-Tree Trials
==========================

Six clock-tree runs (``flow/cts.tcl``, 6 to 8 threads) started from the placed
database of run 003. Each built the trees of ``core_clk`` and ``hclk`` through
the group clock muxes at the slow and fast corners with M5 clock-wire RC, read
the SDC again with ``::clock_tree_built`` set, and repaired setup and hold. None
converged, and no ``4_cts.odb`` was saved. Routing and the final stage
(``flow/route.tcl``, ``flow/finish.tcl``) have not been run.

The runs are listed below, with ``core_clk`` latency at the slow corner and
slack in ps after repair.

====  =====================================  ==========  =====================  ==========================================
Run   Tree and SRAM clock pins               Latency ps  Setup ps               Hold
====  =====================================  ==========  =====================  ==========================================
A     BUFx16f root, SRAMs on the gate tree   326 to 733  not reached            not reached, 407 ps skew
B     BUFx4/8/12, SRAMs on a register leaf   386 to 608  -210, 4,720 endpoints  13,523 endpoints at 20 ps margin
C     as B, scan_enable setup relaxed        386 to 608  -79.4, 6 endpoints     6,951 endpoints, stalled at 11,400 buffers
D, E  SRAMs one level up, or on gate leaves  up to 795   not reached            not reached
F     SRAMs left to the tree builder         370 to 619  -186.0, 8 endpoints    7,223 endpoints, -40.7 ns at 9,100 buffers
====  =====================================  ==========  =====================  ==========================================

Causes
------

The response register's clock gate (run 003) fails once the tree exists. Its
clock pin is reached about 136 ps before its flops, its enable has a setup of
95 ps and the OR of the enable adds more, all inside the 650 ps input budget
of ``core_rsp_ready``::

    Iter | ... |    WNS   |   StTNS    | ... | Worst
       0 | ... | -328.051 |   -25979.5 | ... | u_core_port.u_output_data_gate.u_icg/ENA
      30 | ... | -185.949 |   -24666.4 | ... | u_core_port.u_output_data_gate.u_icg/ENA

Repair cannot close this, so the response register needs another structure:
a data-side load enable driven from flops placed against the pin, or the
clock gate moved into the same leaf as its flops. This is the next RTL change.

``scan_enable`` carries a 500 ps input delay in the flow's SDC. Once the tree
exists it counts from a register about 487 ps into the tree, and every hclk
scan flop missed by up to 424 ps. Run C relaxed this in the flow scripts as a
stopgap. It belongs in ``constraints/flow.sdc`` with its reason, because the
sign-off modes hold ``scan_enable`` by case analysis.

Hold repair stalls at 9,000 to 11,000 buffers. The gated branches differ from
the free flops by 150 to 250 ps (the slow-corner setup skew reads 351 ps), and
each scan hop from QN to SI has almost no delay. Hanging the SRAMs on register
leaves clocked them up to 70 ps after their flops, which met their 50 ps input
hold even worse (-112 ps on ``u_second_0`` ``wd_in``).

The fast RVT SIMPLE library of the platform is a newer release whose XOR, XNOR
and half-adder arcs do not match the slow view (STA-1111), so fast-corner hold
on those cells may be off.

Not run: routing, the final stage, every sign-off check on a routed database.
