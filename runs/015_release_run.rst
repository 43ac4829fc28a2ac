..
   =============================================================================
   015_release_run.rst : make signoff from a clean checkout, the release run
   =============================================================================

Run 015: Release Run from a Clean Checkout
==========================================

Run 015 is ``make signoff`` started in a fresh clone of commit 935104f
(``/work/rel1``), with ``build/`` a link to an empty cache folder
(``/var/cache/mussel_hpt/build_rel1``). Nothing was copied into the folder:
every stage from synthesis to the GDS ran from the committed files, then
every step of ``make signoff`` ran on the final database and netlist. It
started at 05:56 on 27 December and ended at 11:40::

    make signoff: every step passed

Stage times
-----------

From the logs' dates in ``build/flow/logs`` (15 cores, nothing else running
beside it, thread counts as committed):

===========================================  ========  ========
Stage                                        Ended     Minutes
===========================================  ========  ========
synthesis                                    06:01     4
floorplan                                    06:01     0.5
placement with scan                          06:12     11
clock tree                                   06:29     17
global route and repair                      07:02     33
capture- and shift-mode hold stages          07:30     27
detailed route                               08:08     38
extraction, test-mode listings, recovery     08:12     4
ECO repair after routing                     09:01     49
flavour swaps                                09:03     2
final ECO (extraction, two rounds)           10:04     61
finish (extraction, netlist, GDS)            10:09     5
``signoff run``                              11:05     56
own checks, netlist simulations, views       11:40     35
===========================================  ========  ========

The whole ``make signoff`` took 5 hours 43 minutes from a clean checkout.

Same result as run 014
----------------------

Every stage log up to the final ECO equals run 013's folder line for line,
apart from run times, and the final files equal run 014's (made from make on
run 013's earlier stages with the same committed flow):

* ``6_final.v`` and ``6_final.def`` are the same bytes as run 014's;
* ``6_final.spef`` differs from run 014's only in its ``*DATE`` line;
* ``6_final.gds`` differs in the write times of its records, and KLayout's
  ``strmcmp -s`` finds no difference in its content (it does find one
  against run 013's GDS, as it should).

So the flow rebuilds the signed-off layout exactly from the committed files,
and runs 014 and 015 are one layout. Run 013's layout differs from it in the
first round's hold cells (``013_final_eco_rounds.rst``).

Final ECO
---------

From the stage's reports (``build/flow/reports/5_5_final_eco.txt`` and
``5_6_final_eco.txt``), func mode:

* Round 1: 143 port-path registers moved below 12 later clock buffers (one
  sent back for the skew limit); the repair resized 11 cells, swapped pins
  on 10 and inserted 8 buffers, reading +15.3 ps of setup at SS before
  routing; 534 delay cells for 572 listed hold paths (4 paths without a pin
  that pays). Routed on the first attempt, no marker. After routing:
  setup at SS -32.0 ps (61 ends), and nine far loads of the
  response-entry control net 0.8 to 3.4 ps over the 320 ps slew limit.
* Round 2: 53 cells resized (36 larger, 17 faster flavour); the slew net
  mended by one driver sized and one net split; setup at SS +8.5 ps on
  estimates; 40 delay cells for 42 hold paths (1 without a pin that pays).
  Routed on the first attempt, no marker. After routing: setup at SS
  +8.5 ps.
* Finish stage report: setup +8.5 ps at SS, hold +4.4 ps at FF in func.

Sign-off
--------

``make signoff``'s ``signoff run signoff/mussel_hpt.toml --out
build/signoff/mussel_hpt`` on the final database, GDS, netlist and
parasitics, with ``signoff/pending`` empty, ended::

    SIGNOFF PASS mussel_hpt: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Slack in ns from the run (``report.json``), worst over each mode:

=========  =========  =========  =========  =========  =========  =========
Mode       Setup SS   Setup TT   Setup FF   Hold SS    Hold TT    Hold FF
=========  =========  =========  =========  =========  =========  =========
func       0.008483   0.097103   0.141748   0.007470   0.005110   0.004441
bist       0.008483   0.097103   0.141748   0.007470   0.005110   0.004441
shift      0.919536   0.943106   0.954709   0.007475   0.005112   0.002112
capture    0.919536   0.943106   0.954709   0.007475   0.005112   0.002354
=========  =========  =========  =========  =========  =========  =========

* Every figure of ``report.json`` equals run 014's but the bench's
  simulation time. The worst setup path is the credit counter into a
  response-entry clock gate (``credits[2]`` to
  ``response_entry[2].u_entry_gate.u_icg/ENA``, +8.5 ps at SS). The worst
  hold paths at FF are a ``core_rsp_ready`` port path into
  ``output_side[97]`` in shift (+2.1 ps), a prefetch-entry read into
  ``hit_data[49]`` in capture (+2.4 ps) and a chain hop into
  ``prefetch_entry[9].data[36]/SI`` in func and bist (+4.4 ps).
* ``clocks`` 35 of 35: port-register skew 45.2 ps at SS (``output_side[96]``,
  0 of 661 port registers over 50 ps), clock-pin slew 53.0 ps at TT (limit
  60, 0 of 12,976 pins over).
* ``electrical`` 25 of 25 (worst data-pin slew 297.4 ps at SS against 320);
  ``routing`` 0 opens, shorts and router violations; ``drc`` no violation
  beyond the 87,150 markers of the classes that stock blocks break; ``lvs``
  traced to the cells' pins (the kit has no device deck); ``ir`` 1.30% on
  VDD (9.08 mV) and 1.10% on VSS (7.68 mV) against 2.4%; power 91.7 mW in
  the workload at TT.
* Bench, coverage (98.8% of lines, 98.4% of branches), mutants (29 of 30,
  20 of 20 in control logic), gatesim, equiv, rtl, crossings, structure,
  sdc, constrained, exceptions and goals pass; 57,014 cells in sign-off's
  count of the synthesized netlist, 71,855 placed, cell area 11,288.5 um2,
  58.4% utilisation, die 37,241.6 um2.
* ``record`` 21 of 21: every main figure lies within 2% of
  ``runs/signoff.csv`` (run 013's figures; a slack within 2% of the
  period). The file was not rewritten, so it still holds run 013's.
* The run took 56 minutes (10:09 to 11:05), most of it the shift-mode
  timing audit at SS.

Own checks and netlist simulations
----------------------------------

* ``check-layout``: SLVT share 9.5% (6,820 of 71,855 cells), hold cells
  789.5 of 11,288.5 um2, 6.99% (9,367 cells; run 013: 6.97%, 9,316),
  utilisation 58.4%, 0 pins off their side, 16 chains of 800 to 829
  flops, each group within 0.12%, largest group 25.5%;
  ``check-layout-negative`` fails its spoiled copy on the SLVT share, the
  pin side, the group spread and the chained flops, and ``check_ir`` fails
  the still shift activity, as required.
* ``check-ir`` passes: the shift load drops 1.92 mV on VDD and 2.00 mV on
  VSS at 1.25 times, under the workload's 11.35 and 9.60 mV (limit
  18.9 mV).
* ``check-netlist-scan`` (12,974 flops, 13,698 bits compared, longest chain
  829), ``check-netlist-bist`` (29,792 cycles, result 000, limit 50,000)
  and ``check-netlist-four-state`` (1,643 checks, 7 control outputs, 4
  resets) pass on the final netlist, and ``check-netlist-negative`` sees
  every deliberate fault fail.

Test-mode analyses
------------------

The three risks of staggered shift that the specification names, with run
015's figures (run 013's are in ``013_test_modes.rst``).

Hold across group offsets and chain hops (worst hold slack in ns from the
sign-off run, against func):

=========  =========  =========  =========  ====================================
Mode       SS         TT         FF         Endpoints missing (SS / TT / FF)
=========  =========  =========  =========  ====================================
func       0.007470   0.005110   0.004441   0 / 0 / 0
bist       0.007470   0.005110   0.004441   0 / 0 / 0
shift      0.007475   0.005112   0.002112   0 / 0 / 0
capture    0.007475   0.005112   0.002354   0 / 0 / 0
=========  =========  =========  =========  ====================================

Hold is met in every mode at every corner. At FF the worst func and bist
path is a chain hop between prefetch-entry data registers
(``prefetch_entry[1].data[19]`` to ``prefetch_entry[9].data[36]/SI``),
the worst shift path a ``core_rsp_ready`` port path into
``output_side[97]`` and the worst capture path a prefetch-entry read into
``hit_data[49]``. Shift and capture are 2.3 and 2.1 ps worse than func at
FF. No chain leaves its group (``check-layout``: 0 flops outside their
group on every chain), so there are no hops between regions of different
groups. The final database has 9,367 delay cells (6.99% of the cell area).
The final ECO's listings gave 202 paths within 5 ps in func and in bist,
121 in shift and 627 in capture in its first round (534 delay cells for
572 paths, most paths in more than one mode), and 9, 9, 10 and 44 in its
second (40 delay cells for 42 paths).

Shift IR against the functional case (``check-ir``, the activity of the
final netlist shifting an alternating pattern through all 16 chains: 16.83
mW of cells and 3.60 mW of macro charges at SS, 20.93 mW in the worst
quarter of the shift cycle):

=====  ==========================  ==========================  =========
Rail   Workload (sign-off)         Shift (``check-ir``)        Limit
=====  ==========================  ==========================  =========
VDD    9.08 mV, 11.35 at 1.25 x    1.54 mV, 1.92 at 1.25 x     18.9 mV
VSS    7.68 mV, 9.60 at 1.25 x     1.60 mV, 2.00 at 1.25 x     18.9 mV
=====  ==========================  ==========================  =========

The workload is the larger load on both rails; at 1.25 times it drops 1.80%
of 0.63 V on VDD, against 3%.

Group share and balance (``check-layout``):

=======  ====================  ===========  ===========
Group    Chains (flops)        Spread       Share
=======  ====================  ===========  ===========
0        828, 828, 828, 829    0.12%        25.5%
1        803, 803, 803, 804    0.12%        24.8%
2        812, 812, 812, 812    0.00%        25.0%
3        800, 800, 800, 800    0.00%        24.7%
=======  ====================  ===========  ===========

The largest group holds 25.5% of the scan flops, against 27%, and every
group's chains lie within 0.12% of each other, against 2%.

Views
-----

``make signoff``'s ``views`` step wrote every view into ``build/views`` of
the clone (11:31 to 11:40; each Liberty model and each SDC in a session of
its own). ``make handoff RUN=015 VIEWS_DIR=<the clone's build/views>
VIEWS_FROM=<the clone's build/flow>``, run afterwards in the working copy,
copied the LEF, pin order and the four SDCs into ``handoff/`` and wrote
``handoff/checksums.txt``; the LEF and the pin order are the same bytes as
run 013's. The layout picture ``runs/images/final.png`` is run 015's final
database, drawn by ``scripts/layout_image.tcl`` with the settings of
``make image-final``.
