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

The run therefore signs off commit 8d37ed0 with every stage built in this
folder from the committed files.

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

Sign-off steps
--------------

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

Not run
-------

The time set aside for the run ran out before the sign-off steps ended, so
the make was stopped at 03:40, in the middle of them, by a TERM signal to
its process group, so that make could delete any target it had half
written:

* neither ``signoff run`` gave a verdict in this run, and no
  ``make release`` was run;
* the own checks, netlist simulations and views of the 1.0 side did not
  run, nor did the IR check of the 1.1 side.

The whole make, from the empty folder to the last sign-off step, therefore
has not ended yet. Its stages up to the points above are in the build
folder with their hashes, so ``make signoff`` in the same clone, brought to
the newest commit, rebuilds nothing of them that is current and starts at
the sign-off steps. From the times above and run 016's, the whole make
takes 4 hours 20 minutes to the 1.0 GDS, 70 minutes for the ECO's stages
and views beside the 1.0 sign-off, and about an hour for the 1.1 sign-off
run, whose shift-mode timing audit at SS is the longest step. That is
about 6 hours 30 minutes, and ``make release`` adds about an hour.
