..
   =============================================================================
   012_final_eco.rst : the final ECO on the routed design, in all four modes
   =============================================================================

Run 012: Final ECO on the Routed Design
=======================================

Run 012 takes run 011's routed database (``5_route.odb``, after the flavour
pass) through a new scripted stage, ``make final_eco``, and ``make finish``
in ``build/flow``, a copy of run 011's folder; every earlier stage kept its
content stamp and did not run. The stage fixes the last violations of run
011's sign-off at their causes on the routed design: the port paths of
``core_rsp_ready`` by later clocks at their capture registers, the hold
ends of all four modes by delay cells where setup pays, and the data-pin
slew by a repair without cloning.

Changes
-------

==================================  ============================================================  ===============================
File                                Change                                                        Run 011 miss
==================================  ============================================================  ===============================
``flow/final_extract.tcl``          parasitics of ``5_route.odb`` in a session of their own       (input of the stage)
``flow/final_setup.tcl``            registers at the end of a port path short of 20 ps of         func setup -17.0 ps at SS (51)
                                    setup at SS, whose own outputs have 15 ps, move below a
                                    new BUFx4 on their leaf net (one buffer delay later); a
                                    register that sign-off's port-register skew (50 ps) would
                                    catch at SS or FF goes back; then setup repair without
                                    cloning (15 ps guard over all violators, sizes, pin swaps,
                                    buffers), slew and load repair
``flow/final_hold_list.tcl``        one session for each sign-off mode (func, bist, shift,        hold -6.8 ps at FF (func, bist,
                                    capture) lists every hold end within 5 ps at SS or FF,        shift), capture -5.8 / -11.4
                                    with the input pins of its worst path                         ps at SS / FF (45)
``flow/final_eco.tcl``              one session with incremental global routing open: runs        as above; data-pin slew
                                    ``final_setup.tcl`` and the four listings, inserts each       361.7 ps at SS (10 pins)
                                    end's delay cells at the path pin nearest the end whose
                                    setup slack at SS pays for them (a cell's bound grows with
                                    the pin's slew; no macro pin), legalises new and resized
                                    cells, routes the changed nets, fills
``flow/final_report.tcl``           the slack lines of those sessions, from the paths that the    (report)
                                    timer finds
``flow/finish.tcl``                 reads ``5_5_final_eco.odb``                                   (input)
==================================  ============================================================  ===============================

Trials on run 011's routed database
-----------------------------------

Each session was first run on run 011's routed database in a folder of its
own (``/var/cache/mussel_hpt/probe012``, not kept):

* ``final_setup.tcl``: 141 registers (``output_side``, ``output_data``,
  ``write_pointer``, ``fifo_count``) moved below 12 buffers, 20 to 38 ps
  from the mean at SS and 13 to 20 ps at FF; ``not_found_pulse`` went back
  (45.6 ps); the credit counter stayed while it needed 70 ps of launch
  slack. Setup at SS from -15.1 to -5.0 ps on estimates, the credit counter
  the worst. With 15 ps of launch slack asked instead, the credit counter
  moved too (25.0 ps from the mean at SS), the repair that follows worked
  on its own paths into the response-entry clock gates, and setup at SS
  read +15.3 ps. The first version read the slack of the register outputs
  inside the loop over the found paths and stopped with signal 11 (a slack
  query frees the path ends of the search before it); the ends are now read
  first.
* The hold listings on that database: 166 ends within 5 ps in func, 166 in
  bist, 118 in shift, 501 in capture (452 ends in all). The ends that the
  later clocks made short are the response registers' D pins (up to 23.3 ps
  short at FF).
* ``final_eco.tcl``, first with ``final_setup.tcl`` in a session of its own:
  445 cells at 452 ends. The timer's running worst slack read -1,368.5 ps of
  setup at SS after the insertions, where ``report_checks`` found -6.2 ps
  (as the dropped flavour-swap session of run 011 read -1,404 ps), so the
  stage's slack lines now come from the paths that the timer finds
  (``final_report.tcl``). Routed with the other wires kept (18 minutes, no
  marker), 9 nets that the separate session had made (5 clock nets of the
  new buffers, 4 nets of its slew buffers) had no wire: the global router
  of the second session did not route them. The stage now runs
  ``final_setup.tcl`` and the listings from inside ``final_eco.tcl``, with
  incremental global routing open before the first change. The fallback
  (every wire out, the whole design routed again) ran and was stopped.
* A fresh session on the database before detailed routing, with the routed
  parasitics, read setup at SS -37.3 ps and -20.3 ps on paths into SRAM
  data pins, where an HB1xp67 at the pin (5 fF of pin, 65 to 190 ps of
  input slew) took 90 to 112 ps at SS against the 40 ps allowed. Delay
  cells now go only before standard-cell inputs. A hard slew limit of 60
  ps, then 100 ps, left 60 and then 19 response-register ends without a
  place (their held-word mux inputs have 80 to 120 ps of slew behind flop
  outputs and 700 ps of setup slack), so the bound of each cell now grows
  with the pin's slew, 1 + (slew - 40) / 60 times.

The stage
---------

The committed stage (commit d9a2f17) ran from ``make finish``: extraction,
then ``final_eco.tcl`` (with ``final_setup.tcl`` and the four listings
inside it), 15 threads for routing and 4 for each listing. From its log::

    later clocks: 143 port-path registers moved below 12 buffers, 1 back for
    the skew limit, 0 kept for their launch slack
    after final_setup.tcl, before the hold cells (func; new and changed nets
    without wire)
    slow   setup wns     15.3 ends short     0  hold wns      6.8 ends short     0
    fast   setup wns    145.3 ends short     0  hold wns     -8.4 ends short    36
    after the hold cells (func; new and changed nets without wire)
    slow   setup wns     15.3 ends short     0  hold wns      7.4 ends short     0
    fast   setup wns    145.3 ends short     0  hold wns      3.0 ends short     0
    after routing (func, extracted)
    slow   setup wns    -31.1 ends short    54  hold wns      7.4 ends short     0
    fast   setup wns    142.4 ends short     0  hold wns     -0.2 ends short     1
    detailed route: 0 markers
    hold cells: 445 at 452 ends, 1 ends without a pin that pays
    routing: changed nets only, wires of 0 nets taken out (953 nets of
    changed instances)

The listings gave 166 ends in func, 166 in bist, 118 in shift and 501 in
capture. The only end left (``output_data[68]``, 0.5 ps short of the 5 ps
target at FF) kept 4.5 ps of hold. Detailed routing of the changed nets
took 22 minutes (ten iterations, 1,983 markers after the first, none at
the end).
Every net that the global router routed again had already lost its wires,
so the stage took none out itself.

Once routed and extracted, setup at SS fell from +15.3 to -31.1 ps. The
worst paths start at the credit counter, whose clock the stage had taken
25 ps later (its own paths then had 21 and 25 ps), and run through
``wire24549``, a BUFx16f that the stage's slew repair put on a 51-load net
of the response-entry controls: timed without wire when it was chosen, it
drives 61 fF with 96 ps of wire to its far load (291 ps of slew there).
The first round's estimates cannot see the wires of the nets that it makes;
a second round on its routed database can (run 013).

Three of the stage's reports (``5_5_final_setup.txt``, ``5_5_final_hold.txt``,
``5_5_final_eco.txt``) were overwritten at 21:00 by a ``make`` of the own
checks in the working folder, which, with the two-round rules of commit
795cfdc, began the final ECO again in run 012's folder; it was stopped in
its first round, before it wrote any database. The figures above are from
the stage's log (``build/flow/logs/final_eco.log``), which was not touched,
and the final database, GDS and netlist were not touched either. The own
checks then ran with ``DB`` and ``NETLIST`` naming run 012's files.

Sign-off
--------

One whole run on the final database (``signoff run signoff/mussel_hpt.toml
--out build/signoff/mussel_hpt --record -j 8``, 62 minutes, with the
second-round trial below running beside it), with ``signoff/pending``
holding the slack row only::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  placement    4 of 4 items passed, 61 s
    PASS  size         2 of 2 items passed, 67 s
    PASS  structure    7 of 7 items passed, 72 s
    PASS  grid         7 of 7 items passed, 97 s
    PASS  design       14 of 14 items passed, 112 s
    PASS  crossings    10 of 10 items passed, 220 s
    PASS  coverage     3 of 3 items passed, 233 s
    PASS  bench        17 of 17 items passed, 280 s
    PASS  lvs          7 of 7 items passed, 400 s
    PASS  equiv        6 of 6 items passed, 554 s
    PASS  parasitics   3 of 3 items passed, 665 s
    PASS  electrical   25 of 25 items passed, 666 s
    OPEN  slack        66 of 72 items passed, 676 s
    PASS  corners      17 of 17 items passed, 676 s
    PASS  macros       19 of 19 items passed, 1107 s
    PASS  power        5 of 5 items passed, 1198 s
    PASS  ir           2 of 2 items passed, 1463 s
    PASS  routing      6 of 6 items passed, 1472 s
    PASS  gatesim      24 of 24 items passed, 1581 s
    PASS  drc          3 of 3 items passed, 1908 s
    PASS  mutants      2 of 2 items passed, 2028 s
    PASS  rtl          6 of 6 items passed, 2393 s
    PASS  clocks       35 of 35 items passed, 3692 s
    PASS  exceptions   3 of 3 items passed, 3692 s
    PASS  constrained  33 of 33 items passed, 3692 s
    PASS  sdc          40 of 40 items passed, 3693 s
    PASS  goals        6 of 6 items passed, 0 s
    SIGNOFF OPEN mussel_hpt (not signed off): 27 passed; open: slack; not
    applicable: frozen, antenna, rebuilt, levels, faults, record

The slack row was written from the flow's final database timed in each
mode with that mode's constraints before the run (a prediction, not a
check); sign-off found the same figures. ``electrical`` passes again.
``clocks``: port-register skew 45.6 ps at SS at ``output_side[96]``, one of
the registers that the stage moved (limit 50; the stage's own guard is 45
ps), clock-pin slew 53.0 ps at TT. IR 1.30% on VDD, 1.10% on VSS.

============  ==========  ==========  ==========  ==========  ==========  ==========
Mode          Setup SS    Setup TT    Setup FF    Hold SS     Hold TT     Hold FF
============  ==========  ==========  ==========  ==========  ==========  ==========
func, bist    -0.0311     0.0967      0.1413      0.0074      0.0051      -0.0002
shift         0.9195      0.9431      0.9547      0.0074      0.0051      -0.0001
capture       0.9195      0.9431      0.9547      0.0074      0.0051      -0.0069
============  ==========  ==========  ==========  ==========  ==========  ==========

==============================  ======================  ======================  ==========================================
Class                           Run 011                 Run 012                 Now
==============================  ======================  ======================  ==========================================
func setup, SS                  -17.0 ps (51)           -31.1 ps (54)           credit counter (clocked later by the
                                                                                stage) through the stage's slew buffer on
                                                                                a 51-load net; ``core_rsp_ready`` paths met
func hold, FF                   -6.8 ps (4)             -0.2 ps (1)             one chain hop into a line-buffer register
shift hold, SS / FF             +7.1 / -6.8 ps (2)      +7.4 / -0.1 ps (1)      the same hop
capture hold, SS / FF           -5.8 / -11.4 ps         +7.4 / -6.9 ps (6)      response registers, held-word branches
                                (5 / 45)                                        other than the one mended
data-pin slew, SS               361.7 ps (10 pins)      met                     no cloning; slew repair on the routed
                                                                                parasitics
port-register skew, SS          38.0 ps (met)           45.6 ps (met)           the later response registers
clock-pin slew, TT              53.2 ps (met)           53.0 ps (met)           met
hold-buffer share               6.63% as counted then   6.93%                   met (the count now includes the flow's
                                                                                own HB cells after routing)
==============================  ======================  ======================  ==========================================

Own checks and netlist simulations
----------------------------------

All ran on the final database and netlist of run 012 (``make`` with ``DB``
and ``NETLIST`` naming them) and all pass:

* ``check-layout``: hold buffers 782.0 of 11,279.1 um2, 6.93% (9,238 delay
  cells) against under 8%. Up to this run the check counted only the
  instances named ``hold<N>`` of the resizer and missed the HB cells that
  the flow inserts by name after routing (166 ``eco_hold`` cells of the
  repair stage since run 011, 445 ``final_hold`` cells of this stage); it
  now counts every HB cell too (the figure the old rule gave on this
  database was 6.61%, 8,627 cells). SLVT 9.5% (6,815 of 71,725 cells);
  utilization 58.4%; 664 ports on their edges; 16 chains of 800 to 829
  flops, every group within 2% and at most 25.5% of the scan flops. Its
  spoiled copy fails four targets, and a VCD with no toggles fails
  ``check_ir``.
* Netlist scan shift: 16 chains, 12,974 flops, 13,698 bits compared, no
  error. BIST: 29,792 cycles, result 000. Four-state reset: 1,643 checks,
  7 control outputs, 4 resets. All four deliberate faults fail as required.
* ``check-ir``: the shift load drops 1.92 mV on VDD and 2.00 mV on VSS at
  1.25 times; the workload, from sign-off, 11.35 and 9.60 mV at 1.25 times
  (9.08 and 7.68 mV), against 18.9 mV.
* ``make handoff RUN=012 VIEWS_FROM=/var/cache/mussel_hpt/build012/flow``
  wrote the views and ``handoff/checksums.txt``.

The layout picture ``runs/images/final.png`` is of this run's final
database (the command of ``make image-final`` with ``IMAGE_DB`` naming it).

Second round (run 013, no sign-off yet)
----------------------------------------

Commit 795cfdc (branch ``final-eco-two-rounds``) runs the stage twice: the
second round repeats the repair and the four hold listings on the first
round's routed and extracted database, without moving clocks, and writes
``5_6_final_eco.odb``; the listings give up to three paths an end, and the
repair keeps every buffer (it could take out delay cells). It started as run
013 from a separate checkout (``/var/cache/mussel_hpt/wt013``, folder
``build013``, 7 routing threads beside the sign-off run), and its first round
read -31.8 ps of setup at SS once routed, as run 012's did (470 delay cells
for 483 listed paths, two left; hold at FF -0.2 ps in func). Its second round
stopped in the slew and load repair, before any hold cell or routing:
``[ERROR RSZ-0074] Failed to build tree from global routes for pin
'place5834/Y' and net 'net5833' ... found route to 1 pins``; with the global
router's incremental mode open on a routed database, the repair takes its
wire estimates from global routes, and that net's route reached one pin. The
fallback with every wire out stopped at the same place. So main keeps the
one-round stage (commit 18e1b53 reverts the two-round commit on main) and
make on main rebuilds run 012. The second round needs its repairs before
the global router's incremental mode opens, or with the routed parasitics
alone.

Folder state
------------

Two ``make`` calls in the working folder disturbed run 012's folder after
its sign-off run had read it. The first (own checks, with the two-round
rules then on main) began the final ECO again and was stopped in its first
round, having overwritten the stage's three reports; the second (a content
stamp brought up to date, whose order-only prerequisite began the stage
once more) was stopped after 30 minutes; it overwrote the stage's log
``final_eco.log``, and make deleted ``5_5_final_eco.odb`` as it stopped.
That database was copied back from ``6_final.odb``, which ``finish.tcl``
writes from it after ``global_connect`` only (the two had the same size).
The final database, GDS, netlist and SPEF that sign-off, the own checks and
the views read were not touched (their dates were). The stage's figures in
this record are those its log printed before it was overwritten. make's
stamps in ``build012`` are not consistent with each other any more: make on
main would run the final ECO again there.

Open items and next steps
-------------------------

* Func setup -31.1 ps: a second round of the stage on its own routed
  database (run 013, above), so that the repair sees the wires of the nets
  that the first round made; or leave the credit counter's clock where it
  was (its own paths had 21 and 25 ps), since the later clock cost those
  paths 25 ps.
* Capture hold -6.9 ps at six response registers: the listings name one
  path an end, and the other held-word branches stay short (two-round
  version: three paths an end).
* The timer's running worst slack reads wrong after cells are inserted in a
  session (-1,368.5 ps, where the paths read -6.2 ps); the final stage's
  lines come from found paths, and ``eco.tcl``, ``vt_swap.tcl`` and
  ``finish.tcl`` still use the running figure.
* ``flow/final_eco.tcl`` repeats the delay-cell table and choice of
  ``flow/hold_additions.tcl`` and the fill list of ``flow/eco.tcl``; a
  shared file serves once the repair stage runs again.
* ``flow/vt_swap.tcl`` states in a comment that the resizer's move took out
  the wires; the final ECO confirms that the global router's incremental
  mode takes out the wires of every net that it routes again (it took out
  all 953 before the stage reached them), which is the same mechanism.
* ``finish.tcl``'s report files do hold their figures (run 011's record
  said they were empty; they are not, in run 011's folder or this one).
