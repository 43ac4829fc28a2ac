..
   =============================================================================
   013_final_eco_rounds.rst : the final ECO in two rounds
   =============================================================================

Run 013: Final ECO in Two Rounds
================================

Run 013 takes run 011's routed database (``5_route.odb``, after the flavour
pass) through the final ECO stage in two rounds, then ``make finish``, in a
copy of run 012's folder (``/var/cache/mussel_hpt/build013``, then
``build013b``, each with a checkout of its own); every stage before the
final ECO kept its content stamp and did not run. Run 012's one round had
ended at -31.1 ps of func setup at SS, where its own estimates had read
+15.3 ps: the second round repairs again on the first round's routed and
extracted database.

Changes
-------

==================================  ============================================================  ===============================
File                                Change                                                        Run 012 miss
==================================  ============================================================  ===============================
``flow/final_eco.tcl``              two rounds (``FINAL_ROUND`` 1 and 2): the first on            func setup -31.1 ps at SS (54)
                                    ``5_route.odb``, the second on the first round's routed
                                    and extracted ``5_5_final_eco.odb``, without moving
                                    clocks; each listed hold path of an end is mended on its
                                    own; the session now stops before detailed routing and
                                    writes ``<stem>_final_preroute.odb`` with the global
                                    router's guides
``flow/final_hold_list.tcl``        up to three hold paths an end (unique paths), in each         capture hold -6.9 ps at FF (6
                                    sign-off mode                                                 response registers)
``flow/final_setup.tcl``            round 2 sizes only (no buffering, no cloning, no pin          as above; the estimates
                                    swaps, no buffer removal), and mends slew by sizing the       (new nets without wire)
                                    driver, or, for a driver that is the largest of its kind,
                                    by a BUFx12f at the centre of its far loads; round 1 as in
                                    run 012 but without buffer removal
``flow/final_route.tcl``            new: detailed routing, fill and extraction of a round in      (router stop, below)
                                    sessions of their own; a DRT-1231 stop lists the pins, and
                                    the next attempt first takes out the wires of the nets
                                    around them (2 um)
``flow/backend.mk``                 ``final_eco`` runs extraction, then each round as             (stage)
                                    ``final_eco.tcl`` and up to four ``final_route.tcl``
                                    attempts, with a full route as the last resort
``flow/finish.tcl``                 reads ``5_6_final_eco.odb``                                   (input)
==================================  ============================================================  ===============================

How run 013 was made
--------------------

* Round 1 ran from make in the first folder with commit 795cfdc's scripts,
  whose round-1 function the later commits keep (they add the round-2
  paths, the routing sessions and the listing check below), from 20:55 to
  21:39 on 26 December. ``final_setup.tcl`` moved 143 port-path registers
  below 12 new clock buffers and sent ``not_found_pulse`` back (45.6 ps
  from the mean at SS); the repair sized 11 cells, swapped pins on 10 and
  inserted 8 buffers, and read +15.3 ps of setup at SS before routing.
  The four hold-listing sessions stopped at once: the clock-move step of
  ``final_setup.tcl`` had reused the variable that names the round's input
  for the pin of a clock buffer that it took out again, so the listings
  were asked for a parasitics file named after that pin. The round went
  on with the listings that run 012 had left in the folder, whose summary
  lines it checked: 470 delay cells for 483 ends (one path an end, listed
  on run 012's database), 2 without a pin that pays. The cause was found
  after run 013 (run 014's first round stopped the same way, now that a
  missing listing fails the round) and fixed in commit 88669a9;
  the second round moves no clock, so its listings were right. Routed with the
  other wires kept, no marker. After routing (the round's own report):
  setup at SS -31.8 ps (59 ends), hold at FF -0.2 ps (1), and slew 320.4
  to 321.1 ps at three far loads of the 51-load net of the response-entry
  controls (limit 320 ps). ``final_eco.tcl`` now deletes the listings of
  an earlier run before its sessions start, so that a stopped session
  fails the round (commit 88669a9, after run 013), and keeps each
  session's output.
* Round 2 ran four times in the second folder on round 1's routed and
  extracted database, each with the scripts of the commit named:

  =========  ===================================================================  =====================================
  Commit     What happened                                                        After routing (round's report)
  =========  ===================================================================  =====================================
  962839a    sizing with pin swaps, +12.4 ps on estimates; a BUFx16f to BUFx24    not routed
             swap left the far loads over the slew limit (the wire, not the
             driver, sets it); detailed routing stopped with DRT-1231 at
             ``u_core_port.response_entry[0].word[127]`` (scan input), in
             the round's session
  39f0d1b    far loads over 80% of the limit to a BUFx12f at their centre         not routed
             (25 loads); the same DRT-1231 stop; a second ``detailed_route``
             in the same session started from the first one's state and kept
             158 markers through 64 passes, and was stopped
  c2f1667    routing in ``final_route.tcl`` sessions: the first attempt           setup at SS -10.6 ps (2 ends), no
             stopped at the same pin, the second took out the wires of 192        marker
             nets within 2 um of it and routed clean
  f4aed98    no pin swaps: 44 cells resized (27 larger, 17 faster flavour),       setup at SS +6.9 ps, no marker, no
             +6.7 ps on estimates; one driver sized, one net split (30 far        slew or load miss
             loads to a BUFx12f at (41.5, 72.3) um); 53 delay cells for 59
             hold paths, 3 paths left 0.4 to 0.8 ps short of the 5 ps target
             (slack +4.2 to +4.6 ps); first routing attempt stopped at the
             same pin, the second took out the wires of 190 nets and routed
             clean
  =========  ===================================================================  =====================================

  The -10.6 ps of the third trial is the pin swap: the repair moved the
  credit path of the OA211x2 ``_73199_`` from its B to its C input, the
  kept parasitics follow the pin names, so the timer read the arc at
  64.9 ps before routing and 92.0 ps after; every other stage of the two
  worst paths read within 1.5 ps. Without swaps the estimate (+6.7 ps)
  and the routed figure (+6.9 ps) agree. Round 1 still swaps pins, since
  round 2 repairs on its routed wires.
* The content stamp of the final ECO was written with the hash of commit
  f4aed98's inputs and ``make finish`` run from the second checkout. Its
  first start took the stamp (just written) as newer than the round's
  database and began the stage's extraction; it was stopped within
  seconds, before any file was written, the database's date set after
  the stamp's, and ``make finish`` run again, which ran only the finish
  stage.
* Timing read in sessions of their own on the round's database and
  parasitics (one mode a session, as sign-off times), before the sign-off
  run: func and bist setup at SS +6.9 ps, hold +7.5 ps at SS and +3.5 ps
  at FF; shift hold +10.7 and +5.6 ps; capture hold +7.5 and +2.5 ps. The
  round's own report, timed in the session that had just routed and
  extracted, read hold at FF -3.4 ps (12 ends) and setup at FF 154.8 ps
  where these sessions read +3.5 and 141.2 ps: the figures of that
  session's fast corner are not used.

Sign-off
--------

The whole ``signoff run signoff/mussel_hpt.toml --record -j8`` on the final
database, GDS, netlist and parasitics of run 013, from the working folder
at commit f4aed98 with ``signoff/pending`` empty, ended::

    SIGNOFF PASS mussel_hpt: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

A first start of the same run with run 012's ``slack`` row still in
``signoff/pending`` reported ``slack`` 72 of 73 (the 73rd item says that
nothing fails under the pending row) and was stopped after 39 minutes; the
row was taken out and the run started again from the beginning.

Slack in ns from the run (``report.json``), worst over each mode:

=========  =========  =========  =========  =========  =========  =========
Mode       Setup SS   Setup TT   Setup FF   Hold SS    Hold TT    Hold FF
=========  =========  =========  =========  =========  =========  =========
func       0.006931   0.097621   0.140762   0.007451   0.005096   0.003451
bist       0.006931   0.097621   0.140762   0.007451   0.005096   0.003451
shift      0.919536   0.943106   0.954709   0.006475   0.005098   0.002311
capture    0.919536   0.943106   0.954709   0.007456   0.005098   0.002462
=========  =========  =========  =========  =========  =========  =========

* The worst setup path is the credit counter into a response-entry clock
  gate (``credits[2]`` to ``response_entry[2].u_entry_gate.u_icg/ENA``),
  as the round's report had it (+6.9 ps). The worst hold paths are a
  ``core_rsp_ready`` port path into ``output_side[97]`` in shift (+2.3 ps
  at FF) and a prefetch-entry read into ``hit_data[41]`` in capture
  (+2.5 ps at FF).
* ``clocks``: port-register skew 45.5 ps at SS (``output_side[96]``, 0 of
  661 port registers over 50 ps), clock-pin slew 53.0 ps at TT (limit 60).
* ``electrical`` 25 of 25; ``routing`` with no router violation; ``drc``
  with no violation beyond the 87,053 markers of the classes that stock
  blocks break; ``lvs`` traced to the cells' pins (the kit has no device
  deck); ``ir`` 1.30% on VDD (9.08 mV) and 1.10% on VSS (7.68 mV) against
  2.4%; power 91.7 mW in the workload.
* Bench, coverage (98.8% of lines, 98.4% of branches), mutants (29 of 30,
  20 of 20 in control logic), gatesim, equiv, rtl, crossings, structure,
  sdc, constrained and exceptions pass; size 57,014 cells, 71,804 placed,
  58.4% utilisation, die 37,241.6 um2 (goal passes).
* ``--record`` wrote the run's figures to ``runs/signoff.csv``.

Own checks and netlist simulations
----------------------------------

On run 013's final database and netlist (``make ... DB=... NETLIST=...``
with the absolute paths of run 013's folder):

* ``check-layout``: SLVT share 9.5% (6,824 of 71,804 cells), hold cells
  786.6 of 11,285.1 um2, 6.97% (9,316 cells; run 012: 6.93%, 9,238),
  utilisation 58.4%, 0 pins off their side, 16 chains of 800 to 829
  flops, each group within 0.12%, largest group 25.5%;
  ``check-layout-negative`` fails its spoiled copy as required.
* ``check-netlist-scan`` (12,974 flops, 13,698 bits compared, longest chain
  829), ``check-netlist-bist`` (29,792 cycles, result 000),
  ``check-netlist-four-state`` (1,643 checks) pass, and
  ``check-netlist-negative`` sees all four deliberate faults fail.
* ``check-ir`` passes: the shift load drops 1.92 mV on VDD and 2.00 mV on
  VSS at 1.25 times, under the workload's 11.35 and 9.60 mV (figures in
  ``013_test_modes.rst``).

Views
-----

``make handoff RUN=013 VIEWS_FROM=<run 013's flow folder>`` wrote the
views and copied the LEF, pin order and the four SDCs into ``handoff/``
with ``handoff/checksums.txt``. The layout picture
``runs/images/final.png`` is run 013's final database, drawn with the
command of ``make image-final``.

Weaknesses and what is open
---------------------------

* Run 013's first round used run 012's hold listings (above). The
  committed flow (commit 88669a9 and later) lists hold on the round's own
  database, so ``make final_eco`` from these files does not give run 013's
  database cell for cell. Run 014 shows what it gives: ``make finish``
  from a copy of run 013's folder without the final ECO's files, with the
  flow of commit 88669a9 (``/var/cache/mussel_hpt/build014``), ran both
  rounds and the finish stage from make alone. Round 1 listed hold on its
  own database (572 paths, 534 delay cells) and read -32.0 ps of setup at
  SS once routed; round 2 resized 53 cells and split the same slew net,
  put in 40 delay cells for 42 paths, and routed on its first attempt
  (its folder keeps one routing log a round and no list of pins without
  access; an earlier version of this record said the second attempt after
  a DRT-1231 stop, which its logs do not show). Timed in sessions of their
  own, one mode each, on its routed round-2 database: func and bist setup
  at SS +8.5 ps, hold at FF +4.4 ps (func, bist), +4.5 ps (shift) and
  +2.4 ps (capture). These sessions read shift hold 3.3 ps better than
  sign-off did on run 013. Its whole sign-off run (from the working folder,
  its build link on run 014's folder, 04:23 to 05:29) ended ``SIGNOFF PASS
  mussel_hpt: 28 passed``: setup +8.5 ps at SS, hold +2.1 ps at FF, cell
  area 11,289 um2, power 91.7 mW. Its ``--record`` figures were not kept:
  ``runs/signoff.csv`` holds run 013's, which the README's table gives.
  Run 014's views were not written.
* Margins are thin: setup +6.9 ps at SS, hold +2.3 ps at FF. The credit
  counter's launch paths are the limit: they run from x = 13 um out to an
  OA211x2 at x = 166 um and back to the response-entry clock gates at
  x = 17 to 27 um, and round 1's later clock for the credit counter costs
  them one buffer delay.
* The final ECO's first round still swaps pins and buffers on estimates;
  its misreads are repaired by the second round, not avoided.
* The in-session timing of ``final_route.tcl``'s report at FF (read right
  after extraction in the routing session) disagrees with sessions of
  their own; the stage's figures at FF are not used.
