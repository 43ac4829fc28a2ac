..
   =============================================================================
   024_release_1_2.rst : run 024, release 1.2 at commit 6e82754 from an empty build
   =============================================================================

Run 024: Release 1.2 from an Empty Build Folder, to its ECO Route
=================================================================

Run 024 is ``make signoff`` of commit 6e82754 (the RTL of commit
9c8d6d5 and the final ECO of commit 68586b7) in a clone of the
repository under ``/var/cache/mussel_hpt/run024``, with ``build/`` a link
to an empty cache folder, started at 21:14 on 31 December at the thread
counts of ``flow/flow.mk`` and ``flow/backend.mk`` (8, clock trees 8,
detailed routing and the ECO stages 15). The clone lies in the cache
folder beside its build, so that make can go on from its stage databases
on the same machine after the run is stopped. At 22:53, when the global route stage had ended, make
was stopped and started again on commit b015f1c (below), whose changes
touch only the routing sessions of the ECO stages; the capture-hold
session, which had just started, ran again. At this record the run was
in the route of its final ECO's first round; nothing after it was
reached.

Beside it, at a lower scheduling priority, run 023's build went on from
its ECO route with the flow of commit 6e82754 and the RTL of commit
839cc53 (its stage hashes matched, so make started at the ECO route, at
7 threads), up to the second round of its final ECO (below).

Stages
------

From the time stamps of the stage databases:

==========================================  ========  =======  ========
Stage                                       Ended     Minutes  Run 023
==========================================  ========  =======  ========
synthesis                                   21:18     4        3
floorplan                                   21:18     0.4      0.4
placement with scan                         21:28     10       15
clock tree                                  22:00     32       28
global route and repair                     22:52     52       61
capture- and shift-mode hold stages         23:48     52       50
detailed route                              00:33     45       96
ECO stage (extraction, listings, repair)    01:10     37       16
ECO route and flavour swaps                 02:05     55       n/a
final ECO, first round before its route     02:17     12       n/a
==========================================  ========  =======  ========

The ECO stage shared the machine with run 023's final ECO and with
timing sessions on the stage databases.

Reports
-------

Synthesis gave 56,352 cells. The clock tree ended at +7.8 ps setup at SS
and -23.2 ps hold at FF before the later stages' repair
(``reports/4_cts_slack.txt``; run 023: -12.2 and -8.8 ps). Global
routing (``reports/5_route_slack.txt``)::

    global route, before repair
    slow  setup wns   -115.1 tns   -19501.6   hold wns    -23.9 tns     -377.3
    fast  setup wns    143.8 tns        0.0   hold wns    -32.0 tns    -3207.8
    global route, after repair
    slow  setup wns    -63.8 tns    -3549.2   hold wns    -35.3 tns     -832.1
    fast  setup wns    143.8 tns        0.0   hold wns    -41.6 tns    -4217.8

The detailed route took 8 passes to 0 markers (32868 5894 4663 129 13 1
1 0). The ECO stage's report (``reports/5_3_eco.txt``), routed and
extracted, before its repair::

    slow  setup wns   -117.7 tns   -23279.7   hold wns     -9.4 tns      -60.1
    fast  setup wns    128.7 tns        0.0   hold wns    -27.2 tns    -2221.8

and after its repair, before its route (new and changed nets without
wire)::

    slow  setup wns    -40.9 tns     -121.4   hold wns     -5.3 tns      -31.7
    fast  setup wns    132.9 tns        0.0   hold wns    -23.1 tns    -1109.3
    delay cells on chain hops: 3566 removed, 2452 made smaller
    delay cells for shift and capture hold: 184 at 328 ends; 144 port ends left to the hold repair for lack of setup slack
    clock moves: 44 port registers moved, 26 left; 0 clock pins moved for slew, 8 left; 3 leaf drivers sized up, 3 split buffers

Run 023's ECO stage read -38.6 ps setup and +9.4 and +4.9 ps hold at the
same point, with 45 port ends left to the hold repair.

The ECO route needed 9 passes to 0 markers (35965 2943 1764 118 30 11 7
7 0) and read, routed and extracted, -73.3 ps setup and -20.3 ps hold at
SS and -28.5 ps hold at FF; the flavour swaps took setup at SS to -13.7
ps (``reports/5_4_vt_swap.txt``). The final ECO's first round
(``reports/5_5_final_setup.txt``, ``5_5_final_eco.txt``, func, new and
changed nets without wire)::

    routed, before this round of the final ECO (func)
    slow   setup wns    -13.7 ends short     7  hold wns    -20.3 ends short    19
    fast   setup wns    128.3 ends short     0  hold wns    -23.5 ends short   144
    later clocks: 38 port-path registers moved below 10 buffers, 16 back for the skew limit, 0 kept for their launch slack
    after the hold cells (func; new and changed nets without wire)
    slow   setup wns     15.1 ends short     0  hold wns     -6.1 ends short    15
    fast   setup wns    142.6 ends short     0  hold wns    -23.5 ends short   115
    hold cells (round 1): 667 for 704 paths, 168 paths without a pin that pays

So setup at SS reads +15.1 ps before the round's route, and the ends
without delay cells are port ends of ``u_core_port`` (the request data
inputs first, 37.7 ps short at FF with the listing's margin, each
needing an HB4 bounded at 90 ps at SS against about 100 ps of setup
slack). The run was stopped in that round's route.

Readings of the stage databases
-------------------------------

Timing sessions on ``5_2_detail_route.odb`` with its extracted
parasitics, one corner loaded at a time, func mode, the clock means as
``/opt/signoff/sdc.tcl`` computes them:

* The worst setup path at SS, -117.7 ps, runs from
  ``u_invalidation_unit.held_page_index[13]`` to the completion gate of
  probe slot 0 and the result words of probe slot 4; the ECO repair took
  the stage to -40.9 ps.
* The ECO stage's hold repair stopped at -23.1 ps at FF on
  ``core_req_data[65]`` to ``u_core_port.request_data[65]`` (RSZ-0064).
  The path already holds an HB4 delay cell. Its hold check sets the
  early arrival of the input delay's reference register (582.1 ps at SS,
  340.2 at FF) against the late arrival of the capture register (678.3
  and 402.5 ps): the derates of 0.95 and 1.05 in ``constraints/clocks.sdc``
  put 80 ps at SS between the two arrivals of one clock pin, and the
  capture register's clock is 15 ps after the mean. The stage listed the
  path with 101.2 ps of setup slack at SS against 160 ps for the delay
  cell it needs, so it left the end to the repair, and the repair's
  setup margin refused it too. 80 of the 144 port ends left so are
  ``u_core_port.request_data`` bits. The final ECO's hold cells are the
  next step for them; if setup does not pay, they stay short.
* Two clock pins read 305.2 and 288.6 ps of slew at SS:
  ``u_lookup_pipeline.stage5_key[32]`` and ``[63]``. Both hang on
  ``clknet_2_3_0_u_ahb_registers.u_snapshot_gate_1.clock_regs``, a
  second-level net of the tree with 15 loads over 109 by 70 um, driven
  from (177.4, 44.3) um; the clock-tree stage's database has the same
  connection, so the tree builder made it. 16 clock pins read over 60 ps
  at SS, 145 over 50. The ECO stage's clock pass sized three leaf
  drivers and gave the far registers split buffers of their own; its
  effect after routing had not been read at this record.
* Port registers lay within 34.2 ps of the mean at SS (``u_core_port.ready``)
  and 28.8 ps at FF after the detailed route; the ECO stage moved 44
  ``u_core_port.output_data`` registers, 21 to 32 ps early at SS, to leaf
  nets nearer the mean and found no leaf within reach for 26.

Run 023 continued with the present final ECO
--------------------------------------------

On run 023's build (RTL of commit 839cc53), the ECO route of the present
flow reached 0 markers at its 34th iteration; for the 12 passes before
that one M3 spacing marker between a changed scan net and a VDD via pad
at (8.1, 79.6) um stayed (36933 3179 2066 534 354 277 249 243 231 187
186 180 132 105 97 67 46 46 23 17 17, then 1 twelve times, then 0; the
same counts as run 023's first attempt at 15 threads). It read -58.9 ps setup at
SS and -4.6 ps hold at FF after routing. Timing sessions on its
``5_route.odb`` with extracted parasitics read port registers within
27.3 ps of the mean at SS, 20.4 at TT and 23.4 at FF, clock-pin slew at
most 57.2 ps at SS and 51.3 at TT, and no hold end short at SS or TT.

The final ECO's first round then moved 24 port-path registers below 6
later-clock buffers and sent 40 back for the skew limit; before its hold
cells and route it read -9.7 ps setup at SS (6 ends), and it inserted
674 delay cells for 728 hold paths (1 path without a pin that pays). Its
route needed 15 passes to 0 markers, and it read, routed and extracted
(``reports/5_5_final_eco.txt``)::

    slow   setup wns    -33.2 ends short    49  hold wns     13.0 ends short     0
    fast   setup wns    117.3 ends short     0  hold wns      5.0 ends short     0

so the first round's estimate before routing was again 23.5 ps better
than its routed result, as in run 012. Timing sessions on its
``5_5_final_eco.odb`` with its extracted parasitics, one corner loaded
at a time, func mode only (the project's own readings, not sign-off;
the test modes were not read):

=====================================  ===========  ===========  ===========  =======
Reading                                SS           TT           FF           Limit
=====================================  ===========  ===========  ===========  =======
port registers from the clock mean     36.8 ps      25.2 ps      23.3 ps      50 ps
clock-pin slew, largest                57.4 ps      51.4 ps      under 50 ps  60 (TT)
hold ends short                        0            0            0            0
setup ends short                       21, -18.7    0            0            0
=====================================  ===========  ===========  ===========  =======

All 21 setup ends are ``u_core_port.output_side`` bits from
``core_rsp_ready``, on the RTL of commit 839cc53, which has the two
extra cells on that path that commit 9c8d6d5 takes out. The items of the
failure list of commit 839cc53 that the final ECO's clock moves and
missing TT listing caused (port skew at SS and FF, clock-pin slew at TT,
hold at TT) do not show in these readings of the first round. The second round, which repairs
on those routed wires, had started at this record; nothing after it was
reached.

Changes made during the run (commit b015f1c)
--------------------------------------------

The route sessions of the ECO stage and of each final round now end
with an error when the router leaves markers in one of their first three
routes, list the markers, and make starts the session again; the next
attempt first takes out the wires of the nets that each marker names and
of every net of the cells within 2 um of it (``flow/route_access.tcl``,
``flow/backend.mk``). After three such attempts the route stands with
its markers, which its report counts and sign-off judges. Tried on run
023's report of its 30th ECO-route pass and its ECO database: the marker
was read with its net, the session stopped with the listing, the next
listing took out the wires of 263 nets, the fourth attempt let the route
stand, and a report with a marker without a box stopped the reading
with an error.

Hold cells without the margin (commit 9069ca3)
----------------------------------------------

A listed hold end for which no pin on its path pays for the cells of its
shortfall with the listing's margin now gets the cells of its shortfall
below 0 ps alone, at a pin that pays for those (``flow/final_eco.tcl``;
the log line ends with "without the listing's margin"). Tried on run
024's first-round database after ``flow/final_setup.tcl``
(``5_5_final_setup.odb``, with the round's four hold listings, the
final-setup step skipped, in a scratch folder): 28 paths got an HB3 so,
such as ``u_core_port.request_data[37]`` (35.0 ps short at FF with the
margin), and 131 paths stayed without cells: 53 ``request_data``, 46
``output_data``, 16 ``output_side`` and 16 other ``u_core_port`` bits.
For those the delay cells cost more setup at SS than the path has,
so the mend has to come from elsewhere; this is open.

Open at this record
-------------------

* Run 024 had reached the route of its final ECO's first round; its
  second round, finish, sign-off run, own checks and netlist simulations
  were not reached, so no item of the failure list of commit 839cc53 is
  known to be met or missed on this RTL.
* Hold at FF and SS on about 130 port ends of ``u_core_port`` (request
  data inputs, response data and side registers) has no delay cell that
  setup at SS pays for, and the two clock pins on a second-level tree
  net were not read after routing.
* The first round of the final ECO reads about 23 ps better before its
  route than after it.
