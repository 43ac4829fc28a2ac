..
   =============================================================================
   021_release_1_2.rst : run 021, implementation of release 1.2 from a clean clone
   =============================================================================

Run 021: Implementation of Release 1.2 from a Clean Clone
=========================================================

Run 021 is the whole flow of release 1.2 on a new machine, whose cache
held none of run 019's stage databases. It ran in a clone of the
repository at commit bdea281 (``/work/run021``) with ``build/`` a link to
an empty cache folder, on 30 December, at the thread counts of
``flow/flow.mk`` and ``flow/backend.mk`` (8, clock trees 8, detailed
routing and the ECO rounds 15): ``make detail_route``, then ``make
eco_route``, then ``make finish`` in two configurations side by side
(below). Nothing else ran on the machine up to the ECO route.

Stages
------

From the time stamps of the stage databases and logs:

==========================================  ========  =======  ========
Stage                                       Ended     Minutes  Run 019
==========================================  ========  =======  ========
synthesis                                   14:23     3        3
floorplan                                   14:24     0.4      0.4
placement with scan                         14:33     9        15
clock tree                                  15:05     32       36
global route and repair                     15:59     54       60
capture- and shift-mode hold stages         16:34     36       36
detailed route                              17:32     58       55
ECO stage (extraction, listings, repair)    17:52     20       17
ECO route and flavour swaps                 18:45     53       47
final ECO, first round to its route         19:05     20       n/a
==========================================  ========  =======  ========

Same result as run 019
----------------------

Every slack report that run 019's record quotes came out the same here:
the global route before and after repair (``reports/5_route_slack.txt``:
-106.1 and -94.5 ps setup at SS, -23.5 ps hold at FF after repair), the
detailed route's marker counts after each pass (34284 6777 4913 323 75
48 35 35 3 ...), and the ECO stage's report (``reports/5_3_eco.txt``:
-138.7 ps before repair), the ECO route's marker counts (37401 2996 1630
137 52 31 1 1 0) and the flavour swaps (``reports/5_4_vt_swap.txt``:
-56.1 ps setup at SS, tns -3,263.7 ps, -16.7 ps hold at FF). The flow
therefore repeats from committed files on a new machine at pinned
thread counts.

Final ECO in two configurations
-------------------------------

The first round of the final ECO was started twice from the same
``5_route.odb``: as committed, holding the cells of the hard regions
(``/work/run021``), and in a second clone with a copy of the build folder
whose ``flow/final_eco.tcl`` asked for 100 markers a square, so that no
square is held (``/work/run021b``, uncommitted). From
``reports/5_5_final_setup.txt`` and ``reports/5_5_final_eco.txt`` (func,
new and changed nets without wire)::

    both, routed, before the round
    slow   setup wns    -56.1 ends short   150  hold wns    -17.7 ends short     1
    fast   setup wns    106.7 ends short     0  hold wns    -16.7 ends short    31
    held (672 cells in 2 squares), after later clocks, sizing and slew repair
    slow   setup wns    -53.5 ends short    54  hold wns    -17.7 ends short     1
    not held, after later clocks, sizing and slew repair
    slow   setup wns    -50.5 ends short     7  hold wns    -18.4 ends short     1
    held, after the hold cells (968 for 1,014 paths, 85 without a pin that pays)
    slow   setup wns    -53.5 ends short    54  hold wns      3.7 ends short     0
    fast   setup wns    108.5 ends short     0  hold wns     -2.5 ends short     3
    not held, after the hold cells (967 for 1,013 paths, 97 without a pin)
    slow   setup wns    -50.5 ends short     7  hold wns      2.2 ends short     0
    fast   setup wns    110.6 ends short     0  hold wns     -4.0 ends short     3

Both rounds moved 146 port-path capture registers below 12 later clock
buffers (3 back for the skew limit) and kept one:
``u_core_port.credits[2]``, -56.1 ps short, whose own launch paths had
13.6 ps of slack, under the 15 ps that a move needs.

A timing session on the unheld round's ``5_5_final_setup.odb`` (run
021b, func, SS, the routed parasitics of ``5_route.spef`` for unchanged
nets) read the ends short of setup as::

    u_core_port.credits[2]       -64.7 ps
    u_core_port.credits[3]       -17.6 ps (moved to a later clock)
    u_core_port.credits[1]        -8.5 ps (moved to a later clock)
    u_core_port.output_data[*]    -5.4 to -1.7 ps (5 ends)
    u_core_port.output_side[*]    -1.1 to 0.0 ps (3 ends)

The worst path is ``core_rsp_ready`` through two BUFx12f, then ten cells
of the credit adder (NAND2, AO21, AO32, AO221, BUFx6f, AND3, AO21,
XNOR2, AND2), all of the super-low flavour, 278 ps from the port to the
D pin, against 297.5 ps that the 650 ps input delay, the 30 ps setup
uncertainty and the setup time leave with equal clock arrivals; the
register's clock arrives 70 ps before the latency that the input delay
is referred to. In the RTL (``rtl/core_port.v``) ``core_rsp_ready`` only
selects between ``credits_base + output_valid`` and ``credits_base``,
but synthesis folded the select into the adder, so the port input runs
through the whole sum. Neither sizing nor the later clock can take 50 ps
out of that path, with or without the hold, so neither configuration of
the final ECO can end with setup met, and both were stopped: the held
one in its first route's track assignment, the unheld one after that
route's first pass (1,576 markers; run 019's ECO route had 37,401 at
the same point).

At placement (``3_place.odb``, ideal clocks, placement parasitics) the
same path already read +0.8 ps at ``credits[3]`` and +1.1 ps at
``credits[2]``, the least slack of any ``core_rsp_ready`` end, through
11 cells; ``fifo_count`` read +3.6 ps and ``write_pointer`` +15.2 ps.

Kept sums in the RTL, at placement
----------------------------------

Commit 16b402d makes the two next
credit counts, the two next fifo counts and the two next write pointers
of ``rtl/core_port.v`` kept nets (``(* keep *)``), which synthesis's
mapper takes as cut points, so that ``core_rsp_ready`` only selects
between them; the behaviour is unchanged and the bench passes with the
same figures (``make bench``: 17 of 17, 1,000 accepted and compared per
1,000 cycles, hit latency 8, BIST 29,827 cycles; ``.ci/run`` on a clean
clone of that commit with an empty HOME passed in 33 minutes, with
lines 99.0%, branches 99.1% and mutants 30 of 30 and 20 of 20). ``make place`` on that
RTL (in a clone, ``/work/run022``) read, at placement as above::

    end                   run 021 (bdea281)   with kept sums
    credits[2]            +1.1 ps             +55.6 ps
    credits[3]            +0.8 ps             +57.4 ps
    fifo_count[0]         +3.6 ps             +56.1 ps
    write_pointer[2]      +15.2 ps            +4.7 ps
    output_valid          +67.0 ps            +54.9 ps
    output_data, worst    +12.6 ps            +6.5 ps
    output_side, worst    +19.4 ps            +0.5 ps

The credit path now runs through three buffers, a NAND2, an XNOR2 and a
NOR2 (233 ps from the port at placement, against 295 ps). The response
register ends (``output_data``, ``output_side``) and the write pointer
read less slack than in run 021's placement, by the placer's and
buffering's different choices; they are the ends that the final ECO's
later clocks serve, and they were within 6 ps after its repair above.
How the new RTL fares after the clock tree, routing and the ECO stages
has not been run.

Not run
-------

Run 021 stops after the first round of its final ECO, before that
round's route. Finish and GDS, the whole ``signoff run`` in every mode,
the own layout checks, IR, the netlist simulations and the views of
release 1.2 have not been run. The flow from a clean build folder takes
about 4 hours 25 minutes to the ECO route, and the final ECO (two
rounds), finish and ``make signoff``'s groups took about 3 hours more in
release 1.1's runs, so the whole ``make signoff`` of release 1.2 takes
about 7 hours and 30 minutes on this machine. The next run is to be
``make signoff`` on the RTL with the kept sums.
