..
   =============================================================================
   release_1.2.rst : release notes of Mussel-HPT 1.2
   =============================================================================

============================
Mussel-HPT 1.2 Release Notes
============================

Release 1.2 mends three faults of the RTL of release 1.1 and is implemented
anew from its RTL by the whole flow. A completion no longer enters the
response buffer ahead of hits that are still in the pipeline after a
response stall, a completion can no longer be starved by a core that
drops ``core_rsp_ready`` now and then, and every demand miss launches its
next two pages, also inside a range that a live stream once launched. The RTL of release 1.1, which was added to
release 1.0's layout as a functional ECO, is merged into ``rtl/``, so the
``LOCK_RETRY_LIMIT`` field is part of the RTL that the flow reads.
Release 1.2 is not signed off: its layout (runs 019, 021, 023 and 024) has
not been finished and signed off here, and a whole ``make signoff`` of
commit 839cc53 run elsewhere failed on setup, hold, port-register skew
and clock slew (section 3). The last finished and signed-off
layout is release 1.1's, of commit e0a2fee (run 016), whose views are
the ones in ``handoff/``, so the delivered block still has the three
faults.


1 Changes
=========

The RTL changes are listed below with the tests that fail on the RTL of
release 1.1 (commit 51d51ee, the merged RTL before the changes) and pass on
release 1.2. Each test is part of the main bench.

=============================  ============================================  ==========================================
Change                         Rule (specification)                          Test
=============================  ============================================  ==========================================
Completion entry               A completion enters only while the skid       ``+test=latency``, response stall: every
(``lookup_pipeline.v``,        entries of the response buffer are empty,     hit accepted 9 or more cycles after the
``core_port.v``)               or in its own bubble's place (section 2.6)    last cycle with ``core_rsp_ready`` low is
                                                                             answered within 9 cycles
Completion bubble place        A completion bubble waits with                ``+test=latency``, short stalls: with
(``lookup_pipeline.v``,        ``core_req_ready`` low until a response       ``core_rsp_ready`` low for one cycle every
``core_port.v``)               place is free and takes it when it issues     16 to 32 cycles under a hit in every
                               (sections 2.6 and 2.7)                        cycle, every demand miss is answered
                                                                             within 64 cycles of its fill
Demand-miss launches           Every demand miss launches both               ``+test=model``, second walks: a walk over
(``stream_predictor.v``)       candidates, also inside a stream's range,     4 KB pages P + 1 to P + 19 after one over
                               and every stream whose range holds one of     P to P + 39, and a 16 MB segment walked
                               them ends. Only a stream whose last page is   again, miss on their first page only;
                               P covers a demand miss (section 6.2)          covered second walks: a 4 KB walk from
                                                                             P + 18 after a stream reached P + 21 and
                                                                             a 64 KB walk from 0xFE8 after a stream
                                                                             reached 0xFE9 miss on their first page
                                                                             only
=============================  ============================================  ==========================================

On the RTL of release 1.1 the stall test answered the hit accepted in
cycle 118 of its first round 10 cycles after its handshake, the walk test
found no launch after the first miss of either second walk (18 of 18 and
13 of 14 pages missed), and under a drop of ``core_rsp_ready`` every 17
cycles one demand miss was not answered in 1,000 cycles of hits. The last
fault was found while the first was mended: the completion bubble took no
place, so in its stage-7 cycle the completion still needed a spare place,
which a request in every cycle seldom leaves. The pipeline model
(``protocol/lookup_pipeline.m``) already gave the completion bubble a
place, as the specification did.

The covered second walks fail on the RTL of commit 6c393b8 as well, which
mended the second walks only for demand misses that no stream covers: the
demand miss on P + 18 launched neither P + 19 nor P + 20 (3 of 11 later
pages missed), and the one on 0xFE8 did not launch 0xFE9 (1 of 23 later
pages missed). A demand miss now launches both pages wherever they lie, at
the cost of a second read when a page it launches is still held or in
flight (section 6.2).

The interface, integration and hand-off notes also state four behaviours
of the block as the RTL has them and settle twelve open points (``STATUS``
bits at the end of a BIST run and after a dropped start, when
``COUNT_ACCEPTED`` and ``COUNT_SEGMENT_MISS`` count, the launches waiting
in the predictor, the first match with one group cached, reserved and
narrow register writes, byte lanes, the time to ``STATUS`` bit 0 and to
``core_req_ready`` after lookups are enabled, stream use, a BIST run at an
``hresetn`` and exact wait states). No RTL changed for them.


2 Implementation
================

Run 023 (``runs/023_release_1_2.rst``) is ``make signoff`` of commit
839cc53, the RTL with the kept sums, from an empty build folder, with the
final ECO of commit 68586b7 (below). At placement it read +0.54 ps setup
at SS with ideal clocks, after global routing and repair -86.1 ps, and
its detailed route took 20 passes to 0 markers (12 in run 019).
Its ECO stage read -38.6 ps setup at SS before its route (-54.9 ps in
run 019). The run's ECO route, final ECO, finish and sign-off are not
recorded; its record gives the state it had reached.

A whole ``make signoff`` of commit 839cc53 from a clean checkout, run on
two other machines and not here, failed on the items of section 3. The
final ECO's scripts show why the clock items and the hold at TT failed:
its first round moved every short port-path capture register of a leaf
net below one new buffer, judged each move against the port-register
skew limit before the new clock net had wire, and nothing read the
moved clocks again once routed; and no session of the flow loaded the
typical corner, at which sign-off also judges hold. Commit 68586b7
splits the moves into clusters of at most 20 um, each below a buffer of
its own, holds them to 40 ps from the mean at SS and FF, and has the
second round read the first round's routed clock wires: a buffer whose
registers read more than 62 ps of clock-pin slew at SS is made larger,
and a register still over 45 ps from the mean goes back to its leaf net.
The hold listings load SS, TT and FF. Commit 9c8d6d5 keeps the response
register's next word and its load term without ``core_rsp_ready`` as
nets of their own, so that ``core_rsp_ready`` reaches a response bit
through seven cells at placement, where it reached it through nine (the
word's skid-or-incoming select had been merged into each bit's load
select); the setup miss of section 3 is on those paths. Both have been
run only as far as run 023's record says.

Run 021 (``runs/021_release_1_2.rst``) is run 019's flow on the same RTL
(commit bdea281) from an empty build folder on a new machine. Every
stage up to the flavour swaps after the ECO route gave run 019's
figures. The first round of the final ECO then read -53.5 ps setup at SS
with the hard regions held and -50.5 ps without the hold, before its
route. The worst end, ``u_core_port.credits[2]``, is reached from
``core_rsp_ready`` through ten cells of the credit adder: the RTL selects
between two sums with the port input, but synthesis folded the select
into the adder. Both configurations were stopped. Commit 16b402d keeps
the next credit count, fifo count and write pointer of each
``core_rsp_ready`` value as nets of their own (``(* keep *)`` in
``rtl/core_port.v``), with the behaviour and the bench's figures
unchanged; at placement the credit ends went from +1 to +56 ps. That RTL
has been placed only.

Run 019 is ``make`` of every stage on the RTL with
the last predictor change (commit 2b37516) and the flow that run 018 below
brought to its present form. Its incremental global route after setup
repair ended with overflow, which the full global route after hold repair
clears, so that step now allows it (commit cad51e3); the full route then
left no overflow. The repair after global routing ended at -94.5 ps setup
at SS, against -41.5 ps in run 018, on paths into the response entries
through a delay cell of the hold repair. The detailed route ended with 0
markers after 12 passes (29 in run 018), and the ECO stage's repair read
-54.9 ps setup at SS before its route (-34.0 ps in run 018). The ECO route
ended with 0 markers after 9 passes, and after the flavour swaps the
design reads -56.1 ps setup at SS (tns -3,264 ps) and -16.7 ps hold at FF,
for the final ECO to repair. The run record gives its stages and state.

Run 018 is ``make`` of every stage from synthesis to the GDS on the
merged RTL, with the flow of release 1.0 (run 015) and one change to the
clock-tree stage. On this placement the tree builder put eight buffers
and loads up to 1.5 um below the die's south edge, and its own repair of
the clock nets then asked for a negative location (RSZ-0086). The tree is
now legalized right after it is built, and its nets are repaired by
``repair_clock_nets`` after that (``flow/cts.tcl``). The outline, the
floorplan, the macro places and the power grid are those of release 1.0,
and the pins are placed by the same scripts.

Run 018 built the stages up to the detailed route (0 markers). Global
routing left no overflow, and the repair after it ended at -41.5 ps setup
at SS on the ``core_rsp_ready`` capture registers, which the final ECO
clocks later, as in run 015. The ECO stage after routing took three
changes to get through:

* Routing every net again from the guides did not converge (1,157
  markers after 9 passes, where the detailed-route stage had 152), so the
  stage routes only the nets of new and resized cells
  (``flow/eco_route.tcl``, a stage of its own, ``eco_route``).
* That route stopped with DRT-1231 at pins of unchanged flops. The
  router writes a wire that crosses a worker's edge as two segments that
  end there without extension; read back, such an end on a pin makes a
  worker that holds the end but none of the pin's access points stop.
  ``flow/split_wires.tcl`` takes out those nets' wires first (7,698 nets
  in run 018), and the final ECO does so after a first stop.
* The markers then stayed in four 10 um squares beside the core request
  ports, where the detailed-route stage had been slow too and the repair
  had resized 103 cells. The repair now holds the cells of such squares
  as they are (``flow/hard_regions.tcl``), and its setup repair runs
  without buffer removal, gate cloning and pin swaps, which stop on held
  cells. The route then converged in 17 passes with 0 markers.

Routed and after the threshold-flavour swaps the design read -23.5 ps
setup at SS (tns -851 ps) and -19.0 ps hold at FF (tns -425 ps), for the
final ECO to repair. Its first round read +4.0 ps setup at SS before
routing, and its route then kept 719 markers after five passes, all in
the same four squares. The final ECO now holds the hard regions as the
ECO stage does; on run 018's routed design its first round then read
-13.9 ps setup at SS before routing, since every short path ran through
held cells. Run 018 was stopped there. Its record gives the attempts and
stage times.

The ECO stages of release 1.1 (``eco/``, with its configuration
``eco/mussel_hpt_eco.toml``) are kept in the tree but are no longer part of
the build or CI. They run at commit e0a2fee.


3 Sign-Off Result
=================

Release 1.2 has not been signed off. No final database, ``signoff run``
in any mode, own layout check, netlist simulation or view of release 1.2
has been made here. A whole ``make signoff`` of commit 839cc53 from a
clean checkout, run on two other machines and not here, failed on items
that ``signoff/pending`` does not list; as read from its failure list:

=====================================  ==============================================  ==========
Item                                   Figure                                          Limit
=====================================  ==============================================  ==========
slack: setup, func, SS                 -38.3 ps, ``core_rsp_ready`` to                 0
                                       ``u_core_port.output_side[85]``; 18 of 27,663
                                       ends, -172.6 ps in all
slack: hold, func, SS                  -16.4 ps, ``core_req_data[58]`` to              0
                                       ``u_core_port.request_data[58]``; 20 ends
slack: hold, func, TT                  -41.1 ps, ``core_req_valid`` to                 0
                                       ``u_core_port.request_valid``; 88 ends,
                                       -1,417 ps in all
slack                                  14 more items, not named in the list            n/a
clocks: port skew, func, SS            63.8 ps at ``u_core_port.output_side[93]``;     50 ps
                                       35 of 661 port registers over
clocks: port skew, func, FF            52.2 ps at ``u_core_port.request_valid``;       50 ps
                                       8 of 661 over
clocks: clock-pin slew, func, TT       112.1 ps at ``u_core_port.request_valid``;      60 ps
                                       50 of 13,010 pins over
clocks                                 5 more items, not named in the list             n/a
record                                 excepted endpoints 2,864 (3,357 recorded),      2%
                                       exceptions 21 (22), hold slack -60.8 ps
                                       (+2.3 ps)
=====================================  ==============================================  ==========

Run 024 (``runs/024_release_1_2.rst``), ``make signoff`` of commit
6e82754 from an empty build folder, had reached the route of its final
ECO's first round at its record. That round read +15.1 ps setup at SS
before its route and left about 130 port ends of ``u_core_port`` short
of hold at FF (the core request data inputs by 23.5 ps) with no delay
cell that setup at SS pays for, also without the listing's margin
(commit 9069ca3, tried on that round's database); two clock pins that
the tree builder hung on a second-level tree net read 305.2 and 288.6 ps
of slew at SS after the detailed route. Run 023's build
(the RTL of commit 839cc53) went on with the present final ECO through
its first round; the project's own timing sessions on that routed
database, one corner at a time and in func mode only, read port
registers within 36.8 ps of the mean (SS), clock-pin slew at most 51.4
ps at TT, no hold end short at SS, TT or FF, and setup -18.7 ps at SS on
21 ``core_rsp_ready`` ends. These readings are not sign-off.

The record rows of ``runs/signoff.csv`` for this configuration are run
013's; they are to be written from release 1.2's first whole sign-off
run. The changes of commits 68586b7 and 9c8d6d5 (section 2) address the
slack and clock items; none of the items is met until a run of the
present flow and RTL passes sign-off. The delivered views are release
1.1's (run 016, commit e0a2fee), which carry the three faults of section
1.


4 Own Checks and Netlist Simulations
====================================

On the RTL with the demand-miss rule, ``make ci`` on a clean clone of
commit 7274eaa with an empty HOME passed in 30 minutes: the bench,
coverage (lines 99.0%, branches 99.1%) and mutants (30 of 30, 29 by the
main bench, 20 of 20 in control logic), the group-clock and four-state
simulations and the flow through placement with its checks, with the figures unchanged (1,000 accepted and
compared per 1,000 cycles, hit latency 8, BIST 29,827 cycles). The review
draws catch 28 of 30 (``--seed 2``, the lost resets of ``stage3_valid``
and ``trigger_valid_q`` survive, as on release 1.1) and 27 of 30
(``--seed 3``, at commit f19ab81, mutants 11, 26 and 28 of release 1.1's
table survive). The first ``--seed 2`` draw on the new predictor also left a mutant that
drops stream 7 from the covering-stream check of P + 1; the bench case
``stream_segment_end`` (``+test=model``) catches it now. The pipeline
model passes at 2 and 1 response places with the mended completion rule.
``.ci/run`` on a clean clone of commit 9c8d6d5 (the response register
kept nets) with an empty HOME passed in 33 minutes with the same figures
(lines 99.0%, branches 99.1%, mutants 30 of 30 and 96.7% by the main
bench, 20 of 20 in control logic). Nothing has been run on a release 1.2
netlist.


5 Open Items and Known Limits
=============================

``signoff/pending`` is empty. The limits and weaknesses that stay, each
with its reason:

* **Layout and sign-off.** Release 1.2's final ECO, finish, the whole
  ``signoff`` run in every mode, the own layout checks, IR, netlist
  simulations and views are open here, and the misses of section 3 stand
  until a run of the present flow and RTL passes. The response register
  kept nets (commit 9c8d6d5) have been placed only. A whole ``make
  signoff`` from an empty build folder took about 7.5 hours in run 021
  and longer in run 023 (section 2), more than a session can land in.
* **Later clocks against the port-register skew.** The final ECO's later
  clocks can give a port path at most 40 ps (45 once routed) before the
  skew limit binds, and in run 023's trial on its detailed-route database
  49 registers of the response register's leaves went back for that
  limit. A port path that needs more has to come from the logic.
* **Hard regions against setup.** Where the detailed route was slow to
  converge, the ECO stage and the final ECO hold the cells as they are,
  and their setup repair then runs without load splits, buffer removal,
  gate cloning and pin swaps. In run 018 that cost 11 ps before the ECO
  route and 18 ps before the final ECO's route. Run 019's detailed route
  left two such squares over the response register block (44 of its 48
  markers after pass 5), and its ECO stage held their 675 cells. On run
  021's routed design the final ECO's first round read -53.5 ps with them
  held and -50.5 ps without, before routing.
* **Second reads.** A demand miss launches its next two pages even when
  they are held or in flight, so a core that runs ahead of its
  prefetches reads pages twice (section 6.2).
* **Start-up clear twice.** The first configuration capture after a reset
  raises ``config_changed`` in the cycle of ``clear_start``, so a second
  64-cycle clear follows every reset, where section 10.4 describes one.
  ``core_req_ready`` still rises within the reset bound (simulated, not
  changed).
* **Model coverage of the skid rule.** With its two tags the pipeline
  model never holds a completion behind full skid entries. A run with
  three tags and three places did not finish in 300 s, so it is
  undecided. The model's completion wait bound is reset when the bubble
  is taken, not when the completion enters.
* **Stream ranges undecided.** ``make proof`` checks with SymbiYosys that
  the launched ranges of the live streams of one VSID and page size are
  disjoint, from reset under any inputs, with ``STREAMS`` = 4 on a copy of
  ``stream_predictor.v`` in which the gated stream and queue registers
  take their gate enables as register enables, under one clock with
  ``test_enable`` low. On the predictor before the demand-miss rule it
  proved this in 257 s (k-induction, ``smtbmc`` with z3, depth 2). On the
  present predictor the base case passes, but the induction step did not
  end within 1,200 s at depth 2 or 2,400 s at depths 3 and 5, and ``abc
  pdr`` did not end within 3,600 s, so the target fails and the property
  is undecided. The earlier assertion that a fresh demand miss ends at
  most one stream failed its induction step and was taken out: a demand
  miss can end a stream that ends at P + 1 and one that starts at P + 2.
  No test has one demand miss end two streams. The copy with
  ``~duplicate_2`` taken out of ``launch_2`` still fails the disjoint
  ranges 6 cycles after reset. At the block's 8 streams the proof was
  undecided before too.
* **Mutant survivors.** The survivors of the review draws are argued in
  ``doc/release_1.1.rst``, section 5, and not proved.
* **Capture on the netlist** is simulated on the RTL only, the **long
  count** runs as an extra bench outside the release bars, the **SRAM
  macros** have typical views only, and **LVS** is traced to the cells'
  pins, as in release 1.1.


6 View Checksums
================

No views of release 1.2 have been written. ``handoff/`` holds release
1.1's (run 016), whose checksums ``doc/release_1.1.rst`` lists.
