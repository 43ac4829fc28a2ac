..
   =============================================================================
   023_release_1_2.rst : run 023, release 1.2 with the kept sums
   =============================================================================

Run 023: Release 1.2 with the Kept Sums, and the Final ECO's Clock Limits
=========================================================================

Run 023 is ``make signoff`` of commit 839cc53 (the RTL of commit 16b402d,
whose next credit count, fifo count and write pointer are kept nets) on a
new machine, in a clone of the repository (``/work/run023``) with
``build/`` a link to an empty cache folder, started at 14:23 on 31
December, at the thread counts of ``flow/flow.mk`` and
``flow/backend.mk`` (8, clock trees 8, detailed routing and the ECO
rounds 15). Before the final ECO started, the clone's final-ECO and
finish scripts were replaced by those of commit 68586b7 (below), so from
the final ECO on the run is that commit's flow; the stages before it are
the same in both commits.

Beside it ran, at times: the placement of the RTL of commit 9c8d6d5
(below), ``.ci/run`` on a clean clone of commit 9c8d6d5 (33 minutes),
timing sessions on the stage databases, and a trial of the new final
ECO's first round on the detailed-route database (below), the last at
the lowest scheduling priority. The stages after placement took longer
than in run 021 on the same machine kind (the detailed route alone 96
minutes against 58, in 20 passes against 12), so at the landing below
the run had not reached the final ECO.

Stages
------

From the time stamps of the stage databases:

==========================================  ========  =======  ========
Stage                                       Ended     Minutes  Run 021
==========================================  ========  =======  ========
synthesis                                   14:26     3        3
floorplan                                   14:26     0.4      0.4
placement with scan                         14:41     15       9
clock tree                                  15:09     28       32
global route and repair                     16:10     61       54
capture- and shift-mode hold stages         17:00     50       36
detailed route                              18:36     96       58
ECO stage (extraction, listings, repair)    18:52     16       20
ECO route and flavour swaps                 running   n/a      53
==========================================  ========  =======  ========

Reports
-------

Synthesis gave 57,019 cells (``reports/synth_stat.txt``). Placement
ended at +0.54 ps setup at SS with ideal clocks, and the clock tree at
-12.2 ps setup at SS and -8.8 ps hold at FF (``reports/4_cts_slack.txt``);
its port-register pass moved 19 registers. Global routing
(``reports/5_route_slack.txt``)::

    global route, before repair
    slow  setup wns   -103.9 tns   -15502.0   hold wns    -20.1 tns      -31.8
    fast  setup wns    117.9 tns        0.0   hold wns    -32.0 tns    -1019.6
    global route, after repair
    slow  setup wns    -86.1 tns    -3847.2   hold wns     -3.4 tns       -9.3
    fast  setup wns    107.3 tns        0.0   hold wns    -27.0 tns    -1700.0

The detailed route took 20 passes to 0 markers (34537 7008 6167 1000 575
439 372 339 315 269 205 121 117 110 75 75 9 9 9 0); run 021's placement
of the RTL before the kept sums took 12. The ECO stage's report
(``reports/5_3_eco.txt``), routed and extracted, before its repair::

    slow  setup wns    -93.2 tns   -21299.5   hold wns     -6.9 tns      -14.4
    fast  setup wns    113.8 tns        0.0   hold wns    -38.6 tns    -3173.9

and after its repair, before its route (new and changed nets without
wire)::

    slow  setup wns    -38.6 tns     -295.2   hold wns      9.4 tns        0.0
    fast  setup wns    115.4 tns        0.0   hold wns      4.9 tns        0.0
    delay cells for shift and capture hold: 245 at 290 ends; 45 port ends left to the hold repair for lack of setup slack
    clock moves: 7 port registers moved, 0 left; 0 clock pins moved for slew, 4 left; 0 leaf drivers sized up, 2 split buffers

Run 019's ECO stage read -54.9 ps at the same point.

Sign-off of commit 839cc53 elsewhere
------------------------------------

A whole ``make signoff`` of commit 839cc53 from a clean checkout, run on
two other machines and not here, failed on items that
``signoff/pending`` does not list. Its failure list, as read::

    slack:setup/func/SS   -38.3 ps, core_rsp_ready to u_core_port.output_side[85]; 18 of 27,663 ends short
    slack:hold/func/SS    -16.4 ps, core_req_data[58] to u_core_port.request_data[58]; 20 ends short
    slack:hold/func/TT    -41.1 ps, core_req_valid to u_core_port.request_valid; 88 ends short
    slack                 14 more items
    clocks:port_skew/func/SS/core_clk   63.8 ps at u_core_port.output_side[93] (50 allowed); 35 of 661 over
    clocks:slew/func/TT                 112.1 ps at u_core_port.request_valid (60 allowed); 50 of 13,010 over
    clocks:port_skew/func/FF/core_clk   52.2 ps at u_core_port.request_valid; 8 of 661 over
    clocks                              5 more items
    record: excepted_endpoints 2,864 (3,357 recorded), exceptions 21 (22), hold_slack_ns -0.0608 (+0.0023)

Run 023 repeats that run's flow up to the final ECO at pinned thread
counts, and its own figures after the final ECO are those of the
changed final ECO, so the list above has not been reproduced here.

Reading of the final ECO's scripts against that list:

* ``flow/final_setup.tcl`` moved every register of a leaf net whose
  port path was short below one new BUFx4 at the registers' centre,
  and judged each move against 45 ps from the mean at SS and FF while
  the new clock net had no wire. Registers of one leaf can lie tens of
  um apart along the core pins; the routed wire then adds delay and
  slew that no later step reads. The second round did not look at the
  moved clocks again.
* The hold listings (``flow/final_hold_list.tcl``) loaded SS and FF
  only, so nothing in the flow read hold at TT, which sign-off judges.
* The request registers' port inputs are short paths (port buffer to D);
  a register clocked later than the mean loses that much hold from a
  port whose minimum input delay is 0.

Changes to the final ECO (commit 68586b7)
------------------------------------------

* The registers of a leaf that move are split into clusters of at most
  20 um (width and height of their box together), each below a buffer
  of its own, and a move is held to 40 ps from the mean at SS and FF
  (45 before).
* The second round reads the first round's routed and extracted clock
  wires: a later-clock buffer whose registers read more than 62 ps of
  clock-pin slew at SS takes the next larger buffer (BUFx6f, BUFx8,
  BUFx12f), and a register still more than 45 ps from the mean at SS or
  FF goes back to the leaf net above its buffer; a buffer left without
  registers is taken out. Its repair and hold cells follow.
* The hold listings load SS, TT and FF (``flow/liberty.tcl`` reads the
  Liberty of named corners, for them and for ``flow/finish.tcl``), and a
  shortfall at TT is mended with the delay cells' FF delays, which are
  below their TT delays.

Trial of the first round on the detailed-route database
-------------------------------------------------------

The changed first round ran on a copy of the detailed-route database
(``5_2_detail_route.odb`` as ``5_route.odb``, extracted by
``flow/final_extract.tcl``), at the lowest priority and with its four hold
listings one after another, to find faults in the new code before the
run reached it. Its figures are not the run's, since the ECO stage had
not repaired that database. ``reports/5_5_final_setup.txt`` there read::

    later clocks: 27 port-path registers moved below 10 buffers, 49 back for the skew limit, 0 kept for their launch slack

The moved registers were ``u_core_port.output_side`` bits, in clusters
that read 31.2 and 15.5 ps, 34.6 and 16.4 ps from the mean at SS and FF
before routing; 49 registers of the same leaves read 47 to 50 ps at SS
once moved and went back.

Its report before and after the hold cells (func, new and changed nets
without wire; ``reports/5_5_final_eco.txt``)::

    after final_setup.tcl, before the hold cells
    slow   setup wns     -5.2 ends short     4  hold wns     -6.9 ends short     4
    fast   setup wns    132.2 ends short     0  hold wns    -38.6 ends short   366
    after the hold cells
    slow   setup wns     -5.2 ends short     4  hold wns     14.8 ends short     0
    fast   setup wns    132.2 ends short     0  hold wns    -12.0 ends short     6
    hold cells (round 1): 1370 for 1520 paths, 3 paths without a pin that pays

The four listings named 3,450 paths at FF, 376 at TT and 90 at SS; in
func mode 67 of 874 were at TT, such as ``u_prefetch_buffer.hit_data[59]``
at -19.9 ps, which the SS and FF listings alone would have left. The
three paths left are ``u_core_port.output_data`` D pins 0.3 to 2.9 ps
short at FF. The round wrote its database before routing without a
stop. The second round's clock check was then started on that database
(no routed wire on the new clock nets, its limit lowered to 30 ps in the
trial's copy so that registers go back); its report read::

    later clocks on routed wires: 4 buffers, 0 size steps, 26 registers back for the skew limit, 1 stay, 3 buffers taken out

with each register's offsets at SS and FF (35.9 to 38.4 ps at SS for the
ones that went back), so the moves back and the removal of emptied
buffers ran without a stop. With wire on the new clock nets, as in the
run, the offsets and slews are larger; the sizing step had nothing to
do here.

Response register kept nets (commit 9c8d6d5)
--------------------------------------------

At run 023's placement (ideal clocks, placement parasitics, SS) the worst
``core_rsp_ready`` path reached ``u_core_port.output_side[120]`` through
nine cells: the port buffer, the OR3 of the load term, a BUFx3, a NAND2
with the word's skid-or-incoming select, two buffers, AO21, OA222x2 (61
ps) and an inverter, 287 ps from the port. Commit 9c8d6d5 makes the next
word and the load term without ``core_rsp_ready`` kept nets in
``rtl/core_port.v``, so that the word's own select stays out of the
bit's load select. ``make place`` on that RTL (in a clone,
``/work/rtl024``) gave 56,352 cells, and its worst ``core_rsp_ready``
path reached ``u_core_port.output_data[68]`` through seven cells (two
buffers, INV, AND2, two buffers, OA21) in 276 ps. Both placements end
with repair at 0 ps of slack (+0.4 and +0.5 ps), so the gain shows in
the structure and not yet in slack: the new path has four cells of the
regular flavour that later repair can still swap and size, where the
old one had the AO21-OA222-INV tail. The ends from ``core_rsp_ready``
read, at placement::

    end                   839cc53    9c8d6d5
    output_side, worst    +0.5 ps    +1.0 ps
    output_data, worst    +6.5 ps    +0.4 ps
    write_pointer         +4.7 ps    +20.6 ps
    read_pointer          +8.5 ps    +54.5 ps
    credits               +55.6 ps   +29.7 ps

The behaviour is unchanged: ``make bench`` passed 17 of 17 with the same
figures, and ``.ci/run`` on a clean clone of the commit with an empty
HOME passed in 33 minutes (lines 99.0%, branches 99.1%, mutants 30 of
30 and 20 of 20). That RTL has not been laid out beyond placement.

Not run
-------

At this record the run was in its ECO route (markers after each pass
so far: 36933 3179 2066 534 354 277 249 243; run 019's route took 9 passes to 0). The flavour
swaps, the final ECO of commit 68586b7, finish and GDS, the whole
``signoff run`` in every mode, the own layout checks, IR, netlist
simulations and views have not been recorded, so no sign-off item of
section "Sign-off of commit 839cc53 elsewhere" is known to be met. The
run's later stages were left running; nothing of them is in this record.
