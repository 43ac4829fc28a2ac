..
   =============================================================================
   017_clean_checkout.rst : make signoff of release 1.1 from a clean checkout
   =============================================================================

Run 017: Make Signoff of Release 1.1 from a Clean Checkout
==========================================================

Run 017 is ``make signoff`` started in a fresh clone of commit eb4c39f
(``/work/clean019``), with ``build/`` a link to an empty cache folder
(``/var/cache/mussel_hpt/build_clean019``). It started at 22:04:55 on 27
December. Two later commits were fast-forwarded into the clone while the
1.0 stages ran, before any sign-off step started:

* 17a3879 at 22:15, the new schedule of the sign-off steps (below). It
  changes only the ``signoff-1.0`` and ``signoff-1.1`` rules of the
  Makefile and ``eco/eco.mk``. The running make had read the same 1.0
  stage rules and the same ``signoff`` rule, and its sub-makes for the
  sign-off steps read the new files.
* 8d37ed0 at 00:42, the bench tests of the third mutant draw (``tb/`` and
  ``eco/bench.patch``), which no 1.0 stage reads.

The first part therefore built commit 8d37ed0's stages in this folder
from the committed files. It was stopped during the sign-off steps and
restarted at commit 28cc35d, which changes no stage (see below), and the
whole target then ended with both configurations signed off and the
release bars met on both.

Schedule of the sign-off steps
------------------------------

Commit 17a3879 runs the two sides of ``make signoff`` as follows, once the
1.0 GDS is written:

* 1.0 side, one step after the other: ``signoff run`` on 5 cores, the own
  layout, IR and netlist checks and their negative runs, and the views.
* 1.1 side, in groups whose steps run side by side: the ECO's stages with
  the synthesis of the patched RTL, then the views (four sessions at a
  time), then ``signoff run`` on 7 cores with the ECO's layout check,
  netlist simulations and shift activity, and last the IR check, which
  reads the signoff report.

On run 016's build the 1.1 views came out in 2.5 minutes instead of 11,
with all twelve committed checksums. Each step prints its start and end.

Stage times
-----------

From the time-stamped log of make (15 cores; up to 00:40 two mutant draws
and a bench task ran beside it on 3 to 6 cores):

===========================================  ========  ========  ============
Stage                                        Ended     Minutes   Run 015
===========================================  ========  ========  ============
synthesis                                    22:07     2.5       4
floorplan                                    22:08     0.4       0.5
placement with scan                          22:18     10        11
clock tree                                   22:35     18        17
global route and repair                      23:08     33        33
capture- and shift-mode hold stages          23:39     30        27
detailed route                               00:20     41        38
extraction, test-mode listings               00:24     4         4
ECO repair after routing                     01:15     52        49
flavour swaps                                01:18     3         2
final ECO (extraction, two rounds)           02:20     62        61
finish (extraction, netlist, GDS)            02:25     4         5
===========================================  ========  ========  ============

The 1.0 database was complete after 4 hours 20 minutes (run 015: 4 hours
13 minutes).

Same result as run 015
----------------------

Every stage log from floorplan to finish equals run 015's line for line,
apart from run times, memory and folder names. The final files compare
with run 015's as follows:

* ``6_final.v`` and ``6_final.def`` are the same bytes;
* ``6_final.spef`` differs only in its ``*DATE`` line;
* ``6_final.gds`` differs in its write times, and KLayout's ``LayoutDiff``
  finds the two layouts equal.

So the committed flow rebuilt release 1.0's signed-off layout a third time.

First sign-off steps
--------------------

The sign-off steps started at 02:24:39, both sides at once.

On the 1.1 side, ``eco/eco_edit.tcl`` ran from 02:24:39 to 02:25:20, the
routing of the edit ended at 02:55:49, and the repair round
(``flow/final_eco.tcl``, round 2) at 03:08:08, when its routing started.
The logs of the edit, its routing, the repair round and its four hold
listings equal run 016's line for line, apart from run times, memory and
folder names. The synthesis of the patched RTL beside it gave run 016's
netlist, apart from the source paths in its attributes, and so did the
1.0 synthesis against run 015's.

The routing of the repair round ended at 03:27:35 and the ECO's GDS at
03:31:59, 67 minutes after the edit started (run 016: about 85, beside
other jobs). The routing and finish logs equal run 016's, and the final
files compare with run 016's as follows:

* ``6_final.v`` and ``6_final.def`` are the same bytes;
* ``6_final.spef`` differs only in its ``*DATE`` line;
* ``6_final.gds`` differs in its write times, and ``LayoutDiff`` finds the
  two layouts equal.

The 1.1 views, written from 03:31:59 to 03:34:49 four sessions at a time,
match ``handoff/checksums.txt`` but for the GDS and SPEF, as the hand-off
notes expect, and the hand-off copies of the LEF, pin order and four SDCs
are the same bytes as the committed ones. At 03:34:49 the 1.1 ``signoff
run`` started beside the ECO's layout check, netlist simulations and shift
activity.

Beside the 1.1 ``signoff run``, which had passed ``lock``, ``rebuilt``
(6 of 6), ``placement``, ``size``, ``structure`` and ``grid`` by 03:37,
the ECO's own checks on the clean build gave::

    netlist four-state: PASS, 1643 checks, 7 control outputs, 4 resets
    netlist scan activity: PASS, activity of 16 alternating shifts, 16 chains, 13002 flops, 710 bits compared
    netlist BIST: PASS, 29792 cycles, result 000 (limit 50,000 cycles)
    netlist scan: PASS, 16 chains, 13002 flops, longest 839, 1686 shifts, 13990 bits compared
    pass: SLVT share 9.5% (6822 of 72100 cells without taps, fill and decap, limit 35%)
    pass: group 0 chains 828 828 830 839, spread 1.31% of the longest (limit 2%)
    check_layout: all targets met in build/eco/flow/6_final.odb

These are run 016's figures. The IR check, which reads the signoff report,
was not reached.

On the 1.0 side, ``signoff run`` on 5 cores passed every check but
``timing`` by 03:34, the last of them ``mutants`` (03:29, with the new
bench tests) and ``rtl`` (03:34). The timing audits at SS of func and bist ended at
03:04 and 03:05; those of capture and shift were still running at 03:35,
the shift audit since 03:04.
The run was therefore stopped before its verdict (see below).

The group ends of commit 17a3879 are printed in the order of the group's
steps, so the end of the patched synthesis would have been printed only
with that of the ECO's stages. Commit 35b97d0 prints each end when it
happens.

Stop and restart
----------------

The time set aside for the first part ran out before the sign-off steps
ended, so the make was stopped at 03:40 by a TERM signal to its process
group, so that make could delete any target it had half written. Neither
``signoff run`` had given a verdict, and the own checks, netlist
simulations and views of the 1.0 side and the IR check of the 1.1 side
had not run.

On 28 December the clone was brought to commit 28cc35d, and ``make
signoff`` followed by ``make release`` was started again in the same
build folder at 04:08:27. Of the two commits added, 35b97d0 changes only
how the Makefile's groups print the end of a step, and 28cc35d only
documents. Make found every stage of both databases, the patched
synthesis and the 1.1 views current by their content hashes and rebuilt
none of them. Both ``signoff run`` commands started from the beginning,
since a run empties its folder.

Sign-off steps
--------------

The steps of the second part, from the make's time-stamped log:

==============================================  ========  ========  ========
Step                                            Started   Ended     Minutes
==============================================  ========  ========  ========
1.1: stage and view hashes, hand-off copies     04:08:35  04:08:46  0.2
1.1: ``signoff run`` on 7 cores                 04:08:46  05:25:59  77
1.1: layout check and netlist simulations       04:08:46  04:13:40  5
1.1: IR check                                   05:25:59  05:31:26  5.5
1.0: ``signoff run`` on 5 cores                 04:08:35  05:48:25  100
1.0: layout and IR checks, negative runs        05:48:25  05:57:47  9
1.0: netlist scan, BIST and four-state          05:57:47  06:03:57  6
1.0: netlist negative runs                      06:03:57  06:14:36  11
1.0: views                                      06:14:36  06:20:07  5.5
==============================================  ========  ========  ========

The make ended at 06:20:07 with::

    SIGNOFF PASS mussel_hpt_eco: 31 passed; not applicable: antenna, levels, faults
    SIGNOFF PASS mussel_hpt: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    make signoff-1.1: every step passed
    make signoff-1.0: every step passed
    make signoff: every step passed

In each ``signoff run`` the timing audits at SS take most of the time,
one session for each mode. In the 1.1 run, shift at SS took 75 minutes
(04:10 to 05:25), capture 63, func and bist 48, and each TT and FF audit
5 to 11 minutes.

Sign-off's timing of both final databases, in ps, is the same as that of
runs 015 and 016:

=========  ======  ========  ========  ========  ========  ========  ========
Mode       Side    Setup SS  Setup TT  Setup FF  Hold SS   Hold TT   Hold FF
=========  ======  ========  ========  ========  ========  ========  ========
func       1.0     +8.5      +97.1     +141.7    +7.5      +5.1      +4.4
func       1.1     +11.1     +97.4     +142.3    +7.4      +5.1      +4.3
bist       1.0     +8.5      +97.1     +141.7    +7.5      +5.1      +4.4
bist       1.1     +11.1     +97.4     +142.3    +7.4      +5.1      +4.3
shift      1.0     +919.5    +943.1    +954.7    +7.5      +5.1      +2.1
shift      1.1     +919.5    +943.1    +954.7    +7.4      +5.1      +1.4
capture    1.0     +919.5    +943.1    +954.7    +7.5      +5.1      +2.4
capture    1.1     +919.5    +943.1    +954.7    +7.4      +5.1      +3.9
=========  ======  ========  ========  ========  ========  ========  ========

Every figure of both reports equals that of the ``--release`` runs of
commit a56e609 on runs 015 and 016 (``doc/release_1.1.rst``, section 7),
except two. The mutant score is 30 of 30 against 29 of 30, since a run
without ``--release`` counts the extra bench of the long count, and the
RTL simulation time differs. Against the whole runs of runs 015 and 016
the workload power (92.36 against 91.66 mW for 1.0), coverage and reset
share differ, as they did in the runs of a56e609, which read the bench
tests of commit 12317cf.

The 1.0 side's own checks and netlist simulations gave::

    pass: SLVT share 9.5% (6820 of 71855 cells without taps, fill and decap, limit 35%)
    pass: group 0 chains 828 828 828 829, spread 0.12% of the longest (limit 2%)
    check_layout: all targets met in build/flow/6_final.odb
    check_layout: 4 failures in build/layout_checks/negative/spoiled.odb
    check_ir: both rails within 3% of 0.63 V at 1.25 times the shift load
    netlist scan: PASS, 16 chains, 12974 flops, longest 829, 1666 shifts, 13698 bits compared
    netlist BIST: PASS, 29792 cycles, result 000 (limit 50,000 cycles)
    netlist four-state: PASS, 1643 checks, 7 control outputs, 4 resets
    netlist negative: PASS, 4 of 4 faults seen

and the 1.1 side's IR check::

    drop/VDD  pass  1.2969 % (at most 2.4), 9.08 mV at delaybuf_32_core_clk (103.626, 61.29)
    drop/VSS  pass  1.0976 % (at most 2.4), 7.68 mV at delaybuf_67_core_clk (103.626, 61.56)
    check_ir: both rails within 3% of 0.63 V at 1.25 times the shift load

The 1.1 side's layout check and netlist simulations gave run 016's
figures again, as in the first part.

The 1.0 views, checked against the checksums of release 1.0
(``doc/release_1.0.rst``, section 5), gave the netlist, LEF, pin order
and the three Liberty models OK. The GDS and SPEF differ in their write
times (their sources are compared above). The four SDCs differ in bytes
and equal the committed SDCs of release 1.0 (commit a80303b) as sorted
lines, since ``scripts/write_views.tcl`` now sorts the macro derate
lines, as the release 1.0 notes say.

Release run
-----------

``make release`` started at 06:20:07 and ran ``signoff run --release``
on both configurations side by side, ``-j 7`` each, on the databases of
this build. It ended at 07:35:08 (75 minutes) with::

    SIGNOFF PASS mussel_hpt_eco: 31 passed; not applicable: antenna, levels, faults
    SIGNOFF PASS mussel_hpt: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Under the release bars the main bench alone counts for mutants, so both
caught 29 of 30 (bar 26), bit 19 of the held invalidation count being the
survivor, as in the release runs of a56e609. Every other figure of both
reports equals those runs' but the RTL simulation time. The bench's reset
share differs in its text (up to 10.3% of a run, against 3.7%), since the
tests of commit 8d37ed0 add core resets.

Whole time
----------

The make ran in two parts, 5 hours 35 minutes to the stop and 2 hours 12
minutes after the restart, and its sign-off runs and the first checks of
the 1.1 side ran in both. One uninterrupted make takes the measured steps
in this order:

======================================================  ============
Path                                                    Hours
======================================================  ============
1.0 stages to the GDS                                   4:20
1.1 side: ECO stages and views                          1:10
1.1 side: ``signoff run`` and IR check                  1:23
1.0 side: ``signoff run``, own checks and views         2:12
======================================================  ============

The 1.1 side ends last, about 6 hours 53 minutes after the start, so a
clean checkout's ``make signoff`` takes close to seven hours on this
machine's 15 cores, not the "about six hours" that its plan aims at. Three
parts set the length, and none can shrink without changing a result. The
1.0 stages run at the thread counts of run 015, since routing with other
counts gives other wires and the rebuild must give run 015's bytes. The
ECO's routing runs at run 016's counts for the same reason. The SS shift
audit of the 1.1 ``signoff run`` is one session of about 75 minutes, and
it can start only once the ECO's GDS exists.

Open
----

* The whole ``make signoff`` took about 50 minutes more than the planned
  six hours (above).
* Thin hold (+1.4 ps at FF in shift on 1.1), the long count outside the
  release bars, capture simulated on the RTL only and the typical-only
  SRAM views stay as ``doc/release_1.1.rst``, section 5, lists them.
