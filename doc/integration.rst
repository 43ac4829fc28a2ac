..
   =============================================================================
   integration.rst : Mussel-HPT chip integration notes
   =============================================================================

============================
Mussel-HPT Integration Notes
============================

Mussel-HPT is delivered as one hard block per core, with its pins on three
edges, power from M9 bumps, and views for all modes. This document gives what
chip integration must provide and observe. Port meanings and protocols are in
the interface document, and sizes, clocks and budgets in the specification.


1 Pin Sides and Order
=====================

Pins lie on three edges, grouped by interface, on M4 on the west and east edges
and on M5 on the south edge. The pins of each west and east group are
consecutive, in the order of their names with bus bits in ascending order. The
south groups are kept to their regions and ordered by the pin placer. The
groups are placed as follows.

======  ====================  ========================================================================
Edge    Group                 Pins
======  ====================  ========================================================================
West    core request          ``core_req_data[0]`` to ``[79]``, ``core_req_ready``, ``core_req_valid``
West    core response         ``core_rsp_data[0]`` to ``[71]``, ``core_rsp_ready``, ``core_rsp_valid``
East    L2 request            ``l2_req_addr[0]`` to ``[44]``, ``l2_req_credit``, ``l2_req_id[0]`` to
                              ``[2]``, ``l2_req_valid``
East    L2 fill               ``l2_fill_beat[0]`` to ``[1]``, ``l2_fill_credit``, ``l2_fill_data[0]`` to
                              ``[255]``, ``l2_fill_id[0]`` to ``[2]``, ``l2_fill_valid``
East    invalidation          ``inv_ack``, ``inv_data[0]`` to ``[67]``, ``inv_valid``
South   core clock and reset  ``core_clk`` and ``core_rst_n``, within 4 um of the centre of the edge
South   AHB-Lite              ``hclk``, ``hresetn`` and the AHB-Lite signals, west of the centre
South   test                  ``test_clk``, ``test_mode``, ``scan_enable``, ``scan_in``, ``scan_out``,
                              east of the centre
======  ====================  ========================================================================

The position of each group along its edge and the exact pin coordinates are
those of the hand-off LEF, which is the pin order handed back. The west edge
carries 156 pins and the east edge 383, on a core about 142 um high (an
estimate until RTL freeze). The core side of the core interface and the L2 side
of the link should be placed to face these edges, because the 650 ps and 450 ps
budgets leave no room for a long route outside the block.


2 Clocks
========

The clocks that integration must supply are listed below. Duty cycle is taken
as 50%, and jitter must stay inside the setup uncertainty of each clock.

============  =========  ==========  ============  ==========================================
Clock         Frequency  Period      Setup unc.    Requirement
============  =========  ==========  ============  ==========================================
``core_clk``  1.0 GHz    1.000 ns    30 ps         the core's clock, also for the L2 link and
                                                   the invalidation sender
``hclk``      500 MHz    2.000 ns    60 ps         the fabric clock, asynchronous to
                                                   ``core_clk``
``test_clk``  400 MHz    2.500 ns    75 ps         the tester's clock, stopped low outside test
============  =========  ==========  ============  ==========================================

The L2 and invalidation interfaces are synchronous to ``core_clk`` and are
timed from the mean clock arrival at the block's port registers. Both
``core_clk`` and ``hclk`` must run during either reset, since each reset is
synchronized into the other domain.


3 Resets
========

3.1 Requirements
----------------

``core_rst_n`` and ``hresetn`` are active low and may be asserted and released
at any time relative to the clocks, because both are synchronized inside. The
rules below keep the block and its neighbours in step.

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - Rule
     - Reason
   * - ``core_rst_n`` low for at least 16 ``core_clk`` cycles, and ``hresetn``
       low for at least 8 ``hclk`` cycles, with both clocks running
     - both ends of each crossing must be cleared (specification, section
       10.3)
   * - The L2 side of the link is reset together with ``core_rst_n`` and
       clears its outstanding lines and credit counts
     - reads outstanding at the reset would otherwise return into reallocated
       probe IDs, and the credit counts would disagree
   * - The invalidation sender sends nothing while ``core_rst_n`` is low, and
       takes a core reset as the acknowledge of an outstanding broadcast
       without waiting for ``inv_ack``
     - a broadcast sent into logic in reset is lost and never acknowledged.
       The reset removes all translations, so it serves as the acknowledge
   * - The invalidation sender raises ``inv_valid`` only after the table store
       that it announces is visible to L2 reads
     - a probe sent after the broadcast must read the new entry, or the old
       one could be cached again after ``inv_ack``
   * - No credit, line or broadcast before the fourth ``core_clk`` edge after
       ``core_rst_n`` rises
     - the core domain leaves reset up to three edges after the pin rises
   * - The AHB master keeps ``htrans`` idle while ``hresetn`` is low
     - a transfer in the first two ``hclk`` cycles after ``hresetn`` rises is
       extended by wait states and completes normally, but one taken during
       the reset is not held
   * - The core discards the tags of requests outstanding at a core reset of
       the block
     - requests and responses in flight are lost at a core reset

3.2 After a Reset
-----------------

``core_req_ready`` stays low after a core reset until the block has fetched its
configuration from the ``hclk`` domain and cleared its cached groups, within
the bound given in the specification (section 10.4). The registers come up
with lookups disabled, and ``core_req_ready`` stays low while lookups are
disabled, so software must write the table base, size and ``CONTROL`` before
any request is accepted, and then the segments. Each ``CONTROL`` write also
sets ``LOCK_RETRY_LIMIT`` in bits 7:4, which should be 3 unless the system's
lock hold times call for another bound. A reset of the ``hclk`` domain
alone also disables lookups, and the block accepts nothing until ``CONTROL`` is
written again.


4 Test
======

4.1 Test-Clock Sequencing
-------------------------

The test pins are static in each mode, and the block relies on the tester to
change them only with the clocks stopped:

* ``test_mode`` and ``scan_enable`` change only while ``test_clk`` is stopped low.
  All four group clocks are then low, so no clock mux makes an edge.
* ``core_clk`` and ``hclk`` are stopped low while ``test_mode`` changes, because
  the domain clock muxes are plain muxes and would pass a runt pulse from a
  running functional clock.
* The test clock divider is held in its first state while ``test_mode`` is low,
  so the first ``test_clk`` rising edge after ``test_mode`` rises clocks group 0.

The sequence for one pattern is given below.

====  ============  =============  ===============  ====================================================
Step  ``test_clk``  ``test_mode``  ``scan_enable``  Action
====  ============  =============  ===============  ====================================================
1     stopped low   0 to 1         0                enter test with the functional clocks stopped low
2     stopped low   1              0 to 1           select shift
3     4L cycles     1              1                shift L bits into all chains, groups 0 to 3 in turn
4     stopped low   1              1 to 0           select capture
5     4 cycles      1              0                one capture edge on ``group_clk0`` for all flops
6     stopped low   1              0 to 1           select shift
7     4L cycles     1              1                shift the response out and the next pattern in
====  ============  =============  ===============  ====================================================

L is the length of the longest chain, and ``scan_in[4g+k]`` and ``scan_out[4g+k]``
are timed against ``group_clk g``. Each scan hop inverts, so a bit leaves a
chain of L flops inverted L times. A shift that ends after a whole number of
four-cycle steps leaves the divider in its first state, so the capture edge
comes on the first ``test_clk`` edge of step 5.

4.2 Memory BIST
---------------

BIST runs in functional mode at core speed. Software writes ``BIST_SEED``,
writes 1 to ``BIST_CONTROL`` and polls ``STATUS`` until bit 2 is set, and reads
the failing macro mask in ``BIST_RESULT``. Bit 1 falls 4 ``hclk`` cycles after
bit 2 rises, and a new start waits until bit 1 reads 0, since a start written
while it is 1 is ignored. The block stops accepting requests for the run,
which took 29,827 core cycles from the start write to done in the RTL
testbench, and afterwards answers segment miss until the segments are written
again.

4.3 Netlist Simulations
-----------------------

Three simulations run on the final netlist (``build/flow/6_final.v``) in
Icarus, with ASAP7 cell models generated at run time from the kit's typical
Liberty (the clock-gate latches are written by hand) and the project's macro
models. Every cell has zero delay, and flops and macros update in the
nonblocking region, so clock-tree skew cannot cause a race.

=================================  =====================================================================
Target                             Check
=================================  =====================================================================
``make check-netlist-scan``        each chain is traced from ``scan_in[c]`` to ``scan_out[c]`` through
                                   buffers and inverters, which gives its length and inversion parity
                                   and fails on a broken hop or a scan flop on no chain. With
                                   ``test_mode`` and ``scan_enable`` raised while the clocks are
                                   stopped, 2L + 8 shifts of four ``test_clk`` edges are made through
                                   all 16 chains. Each chain's input holds its bit only before its own
                                   group's edge, and every output must match the pattern after L shifts
``make check-netlist-bist``        BIST is started through the AHB-Lite registers after reset and table
                                   set-up and must report done without a failing macro within 50,000
                                   core cycles, with ``core_req_ready`` rising again afterwards
``make check-netlist-four-state``  no control output (``core_req_ready``, ``core_rsp_valid``,
                                   ``l2_req_valid``, ``l2_fill_credit``, ``inv_ack``, ``hreadyout``,
                                   ``hresp``) is unknown after each reset: power-up, core alone, bus
                                   alone and both, each at its minimum length
``make check-netlist-negative``    runs a broken scan hop, a scan enable tied low, a stuck macro bit
                                   and a reset synchronizer tied high, and passes only if every check
                                   fails
=================================  =====================================================================

The scan simulation shifts only. Capture through the group clocks is
simulated on the RTL by ``scripts/run_clock_groups.sh`` (load, capture and
unload), not on the netlist. On gates ``hresp`` is known from the fourth
``hclk`` edge of a reset, one edge later than in the RTL, so the netlist run
starts its checks when each reset is released. The cause of the extra edge
has not been traced.


5 Power
=======

The block takes VDD and VSS from bumps at a 50 um pitch per rail, landing on
its M8 and M9 mesh, and uses no other supply layer at its boundary. Its
static drop target is 3% per rail at 1.25 times its workload (specification,
section 13). That share covers the block's grid from the bumps down.
Drops in the package and in any grid above the bumps add to it and must be
budgeted by the chip. The power figures are estimates resting on typical-only
SRAM views.


6 Hand-Off Views
================

The views below are built by the Makefile from the final routed database.

================  ===========================================================================
View              Content
================  ===========================================================================
GDS               final layout, with the fakeram macros as the kit's views
LEF               abstract with pin shapes, which fixes the pin order, and obstructions
Liberty           timing models at SS, TT and FF in func mode. Paths through the macros
                  rest on typical-only views with a 10% derate, so those arcs are estimates
Netlist           final Verilog netlist after routing
SPEF              extracted parasitics of the final layout
SDC               constraints for func, bist, shift and capture, written flat from the timer
Pin order         pin, side, layer and position of every signal pin, from the abstract
================  ===========================================================================

``make views`` writes them into ``build/views/``. Each Liberty model is written
in a timer session with only its own corner loaded, from constraints without
driving cells, so the clock-to-output of one corner never leaks into another.
``make handoff`` then copies the LEF, the pin order and the SDCs into
``handoff/`` beside the hand-off notes (``handoff/README.rst``), and lists the
SHA-256 of every view in ``handoff/checksums.txt``.

The design is not signed off until one sign-off run gives SIGNOFF PASS with
the project's own checks passing, and the state of each open item is listed in
``signoff/pending``.
