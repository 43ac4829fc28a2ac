..
   =============================================================================
   003_response_enable.rst : core_rsp_ready through clock gates, placed timing
   =============================================================================

Run 003: Response Register Enable and Placed Timing
===================================================

Run 002 (trial P4) missed setup by 78.9 ps on all 538 paths from
``core_rsp_ready``, which selected between two next states of every bit of the
142-bit response register. The register only has to load when the core takes
its word or when it is empty, and an empty register means an empty skid, so the
next word never needs ``core_rsp_ready``. ``rtl/core_port.v`` now loads the
register through two clock gates (one per clock group of its bits) enabled by
``core_rsp_ready | ~core_rsp_valid | reset``. The port now reaches two clock-gate
enables and about a dozen pointer and credit flops. The bench passed all 12
runs after the change.

The flow was then run again from synthesis (``make place``, 8 threads) and the
placed database checked (``make check-floorplan``, ``make
check-floorplan-negative``). The figures are compared below.

==================================  =============  =============
Figure                              002 (P4)       003
==================================  =============  =============
Cells after synthesis               57,220         56,263
Scan flops                          12,941         12,941
Core (um)                           238.5 x 149.0  238.5 x 149.0
Utilization                         53.9%          53.7%
WNS, func, slow corner (ps)         -78.9          0.0
TNS (ns)                            -17.28         0.00
Worst core_clk slack (ps)           -78.9          +16.8
Endpoints repaired at placement     538 failing    115, all met
==================================  =============  =============

The worst core_clk path now runs from ``core_rsp_ready`` into the credit
counter, which still adds the taken response in the same cycle::

    650.00  650.00 v input external delay
     10.80  660.80 v core_rsp_ready (in)
     33.92  694.72 v input104/Y (BUFx3_ASAP7_75t_SL)
     56.31  751.04 v _80367_/Y (AND2x2_ASAP7_75t_SL)
     52.25  899.57 v _80388_/Y (XNOR2x2_ASAP7_75t_R)
     30.45  930.02 v _80389_/Y (AND2x2_ASAP7_75t_R)
            946.87   data required time
             16.82   slack (MET)

The floorplan check reads::

    pass: core 238.518 x 149.040 um, aspect 1.600 (target 1.6 +- 0.01)
    pass: utilization 53.7% (target 54%, accepted 53 to 60%)
    pass: group 1 chains 803 803 803 804 balanced within 0.12% (limit 2%)
    pass: group 0 holds 25.3% of the scan flops (limit 27%)
    check_floorplan: all targets met

The margin of 16.8 ps is thin, and these figures have ideal clocks. After the
clock tree the port budgets count from the mean clock arrival at the port
registers, so this path must be read again then. Not checked in this run:
hold, the fast corner, the shift and capture modes, and routing.
