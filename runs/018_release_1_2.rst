..
   =============================================================================
   018_release_1_2.rst : run 018, implementation of release 1.2
   =============================================================================

Run 018: Implementation of Release 1.2
======================================

Run 018 is ``make build/flow/6_final.gds`` on the merged RTL of release 1.2
(``doc/release_1.2.rst``), in a clone of the repository (``/work/run018``)
with ``build/`` a link to an empty cache folder, on 28 December. Its flow is
release 1.0's with the clock-tree change below, at the thread counts of
``flow/flow.mk`` and ``flow/backend.mk`` (8, clock trees 8, detailed
routing and the ECO rounds 15). The last start, at commit 982556a, began
at 21:07 and built every stage from synthesis.

Earlier starts
--------------

Four earlier starts were stopped:

* At commit 597c753 the clock-tree stage stopped at 20:20 with
  ``[ERROR RSZ-0086] metersToDbu(-6.542499983481776e-07) cannot convert
  negative distances`` inside ``clock_tree_synthesis -repair_clock_nets``.
  With the repair as a command of its own (commit 7426c14) the stage
  stopped with the same figure in the split of wide clock nets. A session
  on the built tree listed eight buffers and loads of the tree placed up
  to 1.5 um below the die's south edge, for example::

      OUT clkbuf_3_0_0_u_ahb_registers.u_bist_acknowledge_sync.clock_regs BUFx12_ASAP7_75t_L 155273 -1436 PLACED

  The split buffer at the mean of such loads got the negative location.
  ``flow/cts.tcl`` now legalizes the tree right after it is built and
  repairs its nets after that (commit 8079de4); a trial session on the
  same placement left no cell outside the die and repaired the nets.
* The starts at commits 8079de4 and 32863ef were stopped in their
  clock-tree stage because the completion rule of the RTL changed again
  (``doc/release_1.2.rst``, section 1).

Placed picture
--------------

``runs/images/place.png`` is run 018's placed database
(``build/flow/3_place.odb``), drawn by ``scripts/layout_image.tcl`` with
the command of ``make image``. The macros keep release 1.0's places, and
the standard cells fill the west band, the south band and the east band as
in run 015.

Stages
------

From the time stamps of the stage databases and logs:

==========================================  ========  =======  ========
Stage                                       Ended     Minutes  Run 015
==========================================  ========  =======  ========
synthesis                                   21:10     3        4
floorplan                                   21:10     0.4      0.5
placement with scan                         21:21     11       11
clock tree                                  21:52     31       17
global route and repair                     22:40     48       33
capture- and shift-mode hold stages         23:29     49       27
detailed route                              01:13     104      38
==========================================  ========  =======  ========

Two mutant draws (``--seed 2`` and ``--seed 3``, 4 cores) and a bench run
beside the stages from 22:31 to about 23:20, and the clean-clone CI check
from 21:40 to 22:08, shared the 15 cores with them; the detailed route ran
on 15 threads. The ECO stage after routing started at 01:13.

Results so far
--------------

Global routing left no overflow (``Total ... 0 / 0 / 0``, 860,048 um of
wire). The repair after it, from ``reports/5_route_slack.txt``::

    global route, before repair
    slow  setup wns    -73.1 tns   -14011.4   hold wns    -33.1 tns     -129.6
    fast  setup wns    117.7 tns        0.0   hold wns    -28.9 tns     -421.9
    global route, after repair
    slow  setup wns    -41.5 tns    -2591.6   hold wns    -23.5 tns      -23.5
    fast  setup wns    113.8 tns        0.0   hold wns    -18.9 tns    -1117.7

The worst setup ends were the ``core_rsp_ready`` capture registers
(``u_core_port.output_side``), which the final ECO clocks later as in run
015. The detailed route ended with 0 markers (``Number of violations =
0``).

ECO stage, first attempt
------------------------

The ECO stage resumed at 03:27 on 29 December from the routed database, at
commit 7ceedde. Its repair ran as in run 015: 3,469 chain-hop delay cells
removed and 2,720 made smaller, 236 delay cells for shift and capture hold
at 301 ends, 62 port registers moved to later clock leaves, 18 slew
buffers, 925 cells resized and 10 hold buffers. The routed and extracted
design read before the repair::

    routed, extracted, before repair
    slow  setup wns   -134.2 tns   -31588.9   hold wns    -20.5 tns      -31.9
    fast  setup wns    103.6 tns        0.0   hold wns    -36.7 tns    -2593.6

and the setup repair ended at -22.7 ps on ``u_core_port.output_side[100]``,
a ``core_rsp_ready`` capture register that the final ECO clocks later.

The stage then took out the wires of all 60,448 nets and routed the
design again from its guides. The router did not converge. Its marker
counts after each pass, against those of the detailed-route stage on the
same placement:

=====  ==========  ===========
Pass   ECO stage   Detailed
                   route
=====  ==========  ===========
0      36,811      35,149
3      1,669       664
5      1,249       366
7      1,174       297
8      1,157       152
=====  ==========  ===========

Each pass took 6 to 9 minutes, at a load average of 1 to 2 on 15 threads,
so a few hard regions set the pace. The stage was stopped at 05:29 in the
tenth pass (844 markers at 90%). After pass 7, 352 of the 1,174 markers
were shorts and 528 end-of-line keep-outs, most on M2 to M4. Their places
were not written, since the stage reports markers only at its end.

The ECO stage now keeps the clean wires (commit cff0342). ``eco.tcl``
takes out only the wires of the nets of new and resized cells, as the
final ECO does, and writes ``5_3_eco_preroute.odb``. ``eco_route.tcl``
routes, fills and extracts it in sessions of their own, with the final
ECO's retries when the router finds a pin without an access point.

ECO stage, second start
-----------------------

The stage was started again at 05:31 (commit cff0342). The repair gave
the same cells as before and read, with the new and changed nets still
without wires::

    after repair, before routing (new and changed nets without wire)
    slow  setup wns    -22.7 tns     -325.9   hold wns     -8.4 tns      -15.4
    fast  setup wns    124.4 tns        0.0   hold wns    -28.2 tns     -133.0

The global router had already taken out the wires of the 8,685 nets of
new and resized cells. Each routing attempt then stopped with DRT-1231 at
a pin of an unchanged flop next to changed cells::

    [ERROR DRT-1231] Pin u_probe_engine.probe_slot\[5\].vsid\[12\]$_DFF_P_/SE does not have access point

Attempts 1 and 2 stopped in the first pass, attempts 3 and 4 after two
passes (23,498 and 3,081 markers, then 24,081 and 3,214), each at one or
two new pins (SE, D and SI pins), although the wires around the pins of
the earlier attempts had been taken out. A session on
``5_3_eco_preroute.odb`` found a stored access point on each of the five
pins, computed before their neighbours
changed, and 1,855 of the 246,379 signal pins of the standard cells
without one. After ``pin_access`` no signal pin was without an access
point. The retries were stopped in attempt 5 at 07:03, and
``route_access.tcl`` now runs ``pin_access`` for every cell ahead of
``detailed_route`` (commit 0af94aa). The stage was started again at 07:07.

ECO stage, third start
----------------------

The third start (commit 0af94aa) wrote ``5_3_eco_preroute.odb`` at
07:25 with the same repair. ``pin_access`` ran ahead of each routing
attempt, but the router stopped with DRT-1231 at the same pins in the same
order as in the second start: attempt 1 at 07:39 on the SE pin of
``u_probe_engine.probe_slot[5].vsid[12]``, attempt 2 at 07:57 on the SE
pin of ``u_core_port.response_entry[2].word[23]``, attempt 3 at 08:23
after two passes (23,498 and 3,081 markers) on two more. So recomputing
the access points does not cure these stops, and the cause is not found.
A comparison of ``5_2_detail_route.odb`` with ``5_3_eco_preroute.odb``
within 1 um of each of the five pins found, beside every one of them,
chain-hop delay cells that the ECO made smaller in place (HB4xp67 to
HB1xp67 at the same origin) or removed, for example beside
``u_lookup_pipeline.stage2_index[3]``::

    changed hold17022 HB1xp67_ASAP7_75t_R 25704 47250 was HB4xp67_ASAP7_75t_R 25704 47250
    removed hold17175 HB4xp67_ASAP7_75t_R 23490 45630

Whether the in-place swaps cause the stops has not been tested.
Attempt 4 was running when the session's time ran out, and the run was
stopped there. The next step is to read the pins' access points and the
changed cells beside them in a session on the preroute database, before
any further attempt; taking ``pin_access`` out again is to be weighed
then, since it did not help.

ECO stage, fourth start
-----------------------

On 29 December, from 15:15, the run went on in ``/work/main`` with
``build/`` linked to the same cache folder, on the third start's
``5_3_eco_preroute.odb``.

A session on that database read, for each of the five pins, the pin's
shapes, its preferred access point and the wires of its net (written out
as DEF). Each net reached its pin with an M2 segment that ends on the pin
without extension, at a point that is not the access point, for example
at the D pin of ``u_lookup_pipeline.stage6_primary_group[9]`` (pin from
x = 160.718 to 160.870 um, access point at 160.749)::

    NEW M2 ( 160407 28737 ) ( 160740 * 0 )
    NEW M2 ( 160740 28737 ) ( 160749 * 0 )

The router writes a wire that crosses a worker's edge as two segments that
end there without extension. Read back for an ECO route, a worker finds a
pin through such an end and then takes only the pin's access points inside
its own box; where there are none, it stops with DRT-1231
(``initNet_term_helper`` in the router's ``FlexDR_init.cpp``). So the stops
do not come from the in-place swaps of delay cells. ``flow/split_wires.tcl``
now takes out, before the ECO route, the wires of every net with a segment
end without extension on one of its pins away from the pin's preferred
access point: 7,704 nets, at 10,380 pins, on this database (commit
3268d3b). The ECO route is now a stage of its own, ``eco_route``, after
``eco``, whose hash was written again for its shorter input list (the
inputs that made the preroute database were unchanged), so the stage
started from the kept database at 15:29.

The route has not stopped with DRT-1231 since. Its marker counts at the
end of each pass (``Number of violations``):

=====  =======  ==========  ==============
Pass   Markers  Full route  Detailed route
                (start 1)   stage
=====  =======  ==========  ==============
0      41,684   36,811      35,149
1      4,920    7,744       7,312
2      3,198    6,803       5,663
3      1,558    1,669       664
5      1,216    1,249       366
8      1,156    1,157       152
11     904                  92
16     394                  6
=====  =======  ==========  ==============

After pass 5 every one of the 1,216 markers lay in four 10 um squares at
the west edge (x 4 to 16 um, y 75 to 86 um), beside the core request
ports. The detailed-route stage had 358 of its 366 markers after pass 5 in
the same squares and cleared them only in pass 29. There the ECO repair
resized 103 cells (for example 11 buffers to BUFx12f, 17 AO21x1 to
AO21x2, 15 OR3x1 to OR3x2), which moved in legalisation, so the region
holds new and larger cells among kept wires. Passes there took 7 to over
30 minutes, since the few workers of the region run one after another.
This start was stopped at 19:21 in pass 17, after the fifth start below
had passed its marker count.

ECO stage, fifth start
----------------------

From 17:18 a second clone (``/work/run018b``, its ``build/`` a copy of the
cache folder up to ``5_2_detail_route.odb``) ran ``make eco_route`` with
``flow/hard_regions.tcl`` (commit f2317aa). The 10 um squares that hold
20 or more of the detailed-route stage's markers after its pass 5 (four:
x 0 to 20 um, y 70 to 90 um) keep their cells in the repairs (1,984 cells
held as dont_touch), and a placement blockage keeps new and resized cells
out of them in legalisation. The spare delay cells, the test-mode hold
delay cells and the clock moves are still made there. Two tries stopped
in ``eco.tcl``: the downsizing of spare delay cells (ODB-0368, a master
change of a dont_touch cell, so the cells are now held after it) and the
setup repair (ODB-0370, the resizer disconnecting a pin of a dont_touch
cell), which now runs without buffer removal, gate cloning and pin swaps.
The third try wrote ``5_3_eco_preroute.odb`` and read::

    after repair, before routing (new and changed nets without wire)
    slow  setup wns    -34.0 tns    -2025.4   hold wns     -6.0 tns      -11.0
    fast  setup wns    117.6 tns        0.0   hold wns    -27.3 tns     -126.1

against -22.7 ps and -325.9 ps of setup at SS in the fourth start, so
the held region and the narrower setup repair cost 11 ps of worst slack.
The route (split wires: 7,698 nets) then converged much faster:

=====  ==========  ===========
Pass   Fifth       Fourth
       start       start
=====  ==========  ===========
0      39,128      41,684
1      3,296       4,920
3      336         1,558
5      218         1,216
7      204         1,187
=====  ==========  ===========

The markers stayed in the same four squares (218 after pass 5), and each
pass took about 2.5 minutes. Passes 8 to 16 read 89, 88, 34, 11, 7, 7, 1,
1 and 0 markers: the route ended with 0 markers at 19:35, 57 minutes after
it started, and wrote ``5_3_eco.odb``. Its report
(``reports/5_3_eco.txt``) and that of the threshold-flavour swaps
(``reports/5_4_vt_swap.txt``, 370 swaps kept), which wrote
``5_route.odb`` at 19:40::

    after repair and routing                        (5_3_eco.txt)
    slow  setup wns    -50.7 tns    -1674.8   hold wns      0.2 tns        0.0
    fast  setup wns    123.1 tns        0.0   hold wns    -20.2 tns     -433.8
    after the flavour swaps                         (5_4_vt_swap.txt)
    slow  setup wns    -23.5 tns     -851.1   hold wns      1.6 tns        0.0
    fast  setup wns    121.6 tns        0.0   hold wns    -19.0 tns     -425.2

``runs/images/route.png`` is this ``5_route.odb``, drawn by
``scripts/layout_image.tcl`` with the commands of ``make image-route``,
run by hand beside the running ``make signoff``. Wires are drawn by layer;
the west band beside the core request ports is where the four squares
lie.

The final ECO repairs these: its first round clocks the capture
registers of short port paths later and repairs setup, and both rounds
insert delay cells for hold in each sign-off mode. ``make signoff``
started it at 19:42.

Final ECO, first round
----------------------

The first round moved 113 port-path capture registers below 11 later
clock buffers (7 back for the skew limit), resized 41 cells and put 573
delay cells on 637 hold paths (62 paths without a pin where setup pays).
Its report (``reports/5_5_final_eco.txt``), func mode, with the new and
changed nets (1,252) still without wires::

    after the hold cells (func; new and changed nets without wire)
    slow   setup wns      4.0 ends short     0  hold wns    -19.8 ends short     2
    fast   setup wns    140.2 ends short     0  hold wns    -25.6 ends short    10

Its first routing attempt, from 19:49, stopped at 20:02 with DRT-1231 on
the SE pin of ``u_probe_engine.line_buffer[1].beat_store[1].data[36]``, an
unchanged flop. As ``flow/final_route.tcl`` provides, the second attempt
took out the wires of 11,411 nets that end on a pin away from its access
point (14,150 pins), and of 202 nets around the named pin, and routed
again from 20:02.

That route read 30,624, 3,280, 2,446, 1,094, 800 and 719 markers after
passes 0 to 5, and all 719 after pass 5 lay in the same four squares
beside the core request ports (399 in x 0 to 10 um, y 80 to 90 um).
The final ECO does not hold those squares, and its second attempt took
out the wires of the split nets there too; how many of its changed cells
lie there was not counted. The final ECO is to get the ECO stage's
treatment of the hard regions before it is started again.

Not run
-------

The first round's second routing attempt was running when the session's
time for landing ran out, and the run ends with the session. The rest of
the final ECO (this route and the second round), finish and GDS, and
every sign-off step (``signoff run``, own layout checks, IR, netlist
simulations, views and hand-off) have not been run on release 1.2. The
stage databases up to ``5_route.odb`` are kept in the run's build folder
(``/var/cache/mussel_hpt/build_run018b``), and ``make signoff`` there
starts again with the final ECO.
