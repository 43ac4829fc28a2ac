..
   =============================================================================
   010_test_modes.rst : staggered-shift risks measured on run 010
   =============================================================================

Run 010: Test-Mode Analyses
===========================

The three risks of staggered shift that the specification names, answered
with figures from the final database of run 010 and its whole sign-off run,
made on the commit that adds ``runs/010_recovery_pass.rst``. Run 010 is not a
closing run (slack and clocks are open); the figures are to be measured again
on the run that closes.

Hold across group offsets and chain hops
----------------------------------------

Worst hold slack in ns from the sign-off run, against func:

=========  =========  =========  =========  ====================================
Mode       SS         TT         FF         Endpoints missing (SS / TT / FF)
=========  =========  =========  =========  ====================================
func       0.0061     0.0053     -0.0023    0 / 0 / 15
shift      0.0061     0.0001     -0.0091    0 / 0 / 79
capture    -0.0613    -0.0515    -0.0477    43 / 46 / 202
=========  =========  =========  =========  ====================================

Shift hold is met at SS and TT (run 009: 72 and 130 endpoints missing). At
FF, 79 endpoints miss by up to 9.1 ps: request port inputs, and chain hops
into synchronizer first stages and counter registers. The shift-mode stage
met these hops with 15 ps at global route; one of them, into
``u_bus_reset_to_core_sync.sync_stage_1``, read -9.5 ps already on the
detailed-routed database, before the repair stage, which times func only.
The capture misses are the held words of the bus-to-core crossings: in
capture every group clock pulses together and the core flop of a held word
is clocked up to about 60 ps after its bus flop, while in shift the two lie
in different groups 2.5 ns apart, so the shift-mode stage does not see them.
No chain leaves its group (``check-layout``), so there are no hops between
regions of different groups.

Delay cells by mode: the tree and routing stages (functional clocks) left
7,960 delay cells, the shift-mode stage added 3,207, and the repair stage,
after the shift-mode listing of ``hold_recovery.tcl``, took out 3,082 chain-hop
cells, made 3,488 smaller and added 259 for functional hold. The final
database has 8,349 delay cells, 6.38% of the cell area.

Shift IR against the functional case
------------------------------------

The workload's static drop is sign-off's figure (91.6 mW, the testbench's own
activity). The shift load comes from ``check-ir``, with the activity of the
final netlist shifting an alternating pattern through all 16 chains: 16.72
mW of cells and 3.60 mW of macro charges at SS, or 20.81 mW in the worst
quarter of the shift cycle.

=====  ==========================  ==========================  =========
Rail   Workload (sign-off)         Shift (``check-ir``)        Limit
=====  ==========================  ==========================  =========
VDD    9.11 mV, 11.39 at 1.25 x    1.55 mV, 1.93 at 1.25 x     18.9 mV
VSS    7.70 mV, 9.63 at 1.25 x     1.62 mV, 2.02 at 1.25 x     18.9 mV
=====  ==========================  ==========================  =========

The workload is the larger load on both rails; at 1.25 times it drops 1.81%
of 0.63 V on VDD, against 3%.

Group share and balance
-----------------------

From ``check-layout`` on the final database (unchanged from run 009, since
the chains are stitched at placement):

=======  ====================  ===========  ===========
Group    Chains (flops)        Spread       Share
=======  ====================  ===========  ===========
0        828, 828, 828, 829    0.12%        25.5%
1        803, 803, 803, 804    0.12%        24.8%
2        812, 812, 812, 812    0.00%        25.0%
3        800, 800, 800, 800    0.00%        24.7%
=======  ====================  ===========  ===========

Every group is within the 2% balance and under the 27% share.
