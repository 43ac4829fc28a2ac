..
   =============================================================================
   release_1.1.rst : release notes of Mussel-HPT 1.1
   =============================================================================

============================
Mussel-HPT 1.1 Release Notes
============================

Release 1.1 makes the bound on lock re-reads a register field,
``LOCK_RETRY_LIMIT`` in ``CONTROL`` bits 7:4, reset value 3 (specification,
section 5). It is a functional ECO on the final routed database of release
1.0, made as ``doc/eco_retry_limit.rst`` plans it: 28 scan flops and 193
patch cells are added to the 1.0 layout, every 1.0 cell keeps its place,
and the pins, their order and the outline are unchanged. These notes
describe commit a56e609, whose sources, bench and sign-off configurations
the release runs of section 7 read. The commits after it add documents,
make's schedule of the sign-off steps and bench tests for a third mutant
draw (commit 8d37ed0), which change no layout. Run 017 signed off commit
28cc35d from a clean checkout with the same results. The ECO's run is run
016 (``runs/016_eco_retry_limit.rst``).


1 Contents
==========

Release 1.1 adds the parts below to those of release 1.0
(``doc/release_1.0.rst``), which stay as they are.

=============================  ==================================================================
Part                           Contents
=============================  ==================================================================
RTL change                     ``eco/rtl.patch``, applied by make to a copy of ``rtl/`` in
                               ``build/eco/src``
Bench change                   ``eco/bench.patch`` (model and bench of 1.1), applied to a copy
                               of ``tb/``
Netlist patch                  ``eco/patch_logic.v``, derived by hand from the RTL change and
                               mapped to kit cells by ``eco/patch_synth.tcl``
ECO scripts                    ``eco/eco_edit.tcl`` (edit and placement on the 1.0 database),
                               ``eco/eco.mk`` (stages, sign-off and own checks of the ECO),
                               ``eco/eco_cells.tcl`` (list of added cells); the routing and
                               repair rounds are the 1.0 final ECO's scripts in ``flow/``
Sign-off configuration         ``signoff/mussel_hpt_eco.toml``, with the same locked limits, a
                               ``[frozen]`` table that starts from the 1.0 database, the ECO's
                               own targets and the committed views under ``[[rebuilt]]``
Hand-off                       ``handoff/``: LEF, pin order, SDC per mode and the checksums of
                               every view, from run 016
Documents                      ``doc/eco_retry_limit.rst`` (the ECO's plan), the updated
                               specification and interface, design review rows ER-1 to ER-9,
                               these notes
=============================  ==================================================================


2 Rebuilding
============

``make signoff`` rebuilds release 1.0 from its synthesis to its GDS with the
1.0 files, then signs off 1.0 and builds and signs off the ECO side by
side. The ECO's stages read the final 1.0 database as their start, so a
clean checkout rebuilds both releases. Release 1.0 alone is rebuilt and
signed off with ``make signoff-1.0``, or from commit 935104f as in its
release notes. ``make release`` applies the release bars to both
configurations.

Run 017 (``runs/017_clean_checkout.rst``) ran ``make signoff`` and
``make release`` from a clean checkout, stopped once during the sign-off
steps and restarted at commit 28cc35d in the same build folder. The 1.0
database came out with run 015's netlist and DEF bytes, the ECO's with run
016's, and the 1.1 views with the committed checksums but for the GDS and
SPEF. Both configurations ended ``SIGNOFF PASS``, every own check and
netlist simulation passed on both final netlists, and both passed the
release bars.


3 Sign-Off Result
=================

The whole ``signoff run signoff/mussel_hpt_eco.toml --record`` of run 016
ended::

    SIGNOFF PASS mussel_hpt_eco: 30 passed; not applicable: antenna, levels, faults, record

The kit has no antenna rules, no macro is a hardened block, no deliberate
fault is listed for sign-off's own run, and ``record`` wrote the
configuration's first figures into ``runs/signoff.csv`` in that run. Its
bench was that of commit 8ee4309; the release runs of section 7 read the
bench of commit 12317cf, which adds tests for a second mutant draw. Slack
in ps, worst over each mode, with the extracted parasitics of the final
layout (release 1.0's in brackets):

=========  ================  ================  ================  ==============  ==============  ==============
Mode       Setup SS          Setup TT          Setup FF          Hold SS         Hold TT         Hold FF
=========  ================  ================  ================  ==============  ==============  ==============
func       +11.1 (+8.5)      +97.4 (+97.1)     +142.3 (+141.7)   +7.4 (+7.5)     +5.1 (+5.1)     +4.3 (+4.4)
bist       +11.1 (+8.5)      +97.4 (+97.1)     +142.3 (+141.7)   +7.4 (+7.5)     +5.1 (+5.1)     +4.3 (+4.4)
shift      +919.5 (+919.5)   +943.1 (+943.1)   +954.7 (+954.7)   +7.4 (+7.5)     +5.1 (+5.1)     +1.4 (+2.1)
capture    +919.5 (+919.5)   +943.1 (+943.1)   +954.7 (+954.7)   +7.4 (+7.5)     +5.1 (+5.1)     +3.9 (+2.4)
=========  ================  ================  ================  ==============  ==============  ==============

The ECO's own targets, from ``[frozen]`` against release 1.0's final
database, are met:

=================  =======  =======
Figure             Bound    Run 016
=================  =======  =======
``cells_added``    600      245
``cells_removed``  0        0
``cells_moved``    0        0
``nets_rerouted``  1,500    643
=================  =======  =======

Pins, pin order, outline and the placement of every 1.0 cell are unchanged,
and five cells were resized in place. ``equiv`` proved all 13,004
registers' next states against the synthesis of the patched RTL. The
bench figures, power (91.7 mW at TT), IR drop (1.30% and 1.10%), DRC,
LVS and routing results equal release 1.0's within the last digit; the
record of the run (``runs/016_eco_retry_limit.rst``) gives them.


4 Own Checks and Netlist Simulations
====================================

Run with the commands of ``eco/eco.mk`` on the ECO's final database and
netlist:

* ``eco-check-layout``: SLVT share 9.5% (6,822 of 72,100 cells), hold
  cells 6.99% of cell area (9,390), utilisation 58.5%, every port on its
  side, 13,002 scan flops on 16 chains of 800 to 839, spreads of 1.31%,
  1.11%, 0.49% and 0.25%, largest group 25.6%.
* ``eco-check-netlist-scan`` (13,990 bits), ``eco-check-netlist-bist``
  (29,792 cycles) and ``eco-check-netlist-four-state`` (1,643 checks)
  pass.
* ``eco-check-ir``: the shift load drops 1.92 mV on VDD and 2.00 mV on VSS
  at 1.25 times, under the workload's 11.35 and 9.60 mV (limit 18.9 mV),
  as in release 1.0.
* A second build of the ECO's stages by ``make eco-flow`` in a fresh clone
  of commit 6b22cee, started from the same 1.0 database, gave a final
  netlist and DEF of the same bytes as run 016's, a SPEF that differs only
  in its ``*DATE`` line and a GDS that KLayout's ``strmcmp -s`` finds equal
  (80 minutes beside other jobs).

The ECO's own checks do not include the negative runs of
``check-layout-negative`` and ``check-netlist-negative``, which write into
the 1.0 folders; they ran on release 1.0 and check the same scripts.


5 Open Items and Known Limits
=============================

``signoff/pending`` is empty. The limits and weaknesses that stay, each
with its reason:

* **Thin hold margin.** Hold is +1.4 ps at FF in shift, on the
  ``core_rsp_ready`` port path into ``u_core_port.output_side[97]`` (2.1 ps
  in 1.0). No pin on that path has the setup slack to pay for a delay cell,
  so the repair round left it. Setup is +11.1 ps at SS.
* **Long count outside the release bars.** The 2^19 invalidation broadcasts
  that bit 19 of the held invalidation count needs take 74 to 84 s on the
  RTL and 35 minutes on the final netlist, more than every main bench run
  may take together (40 s). The count therefore runs as an extra bench
  (``+test=table +invalidation_stretch``) in both configurations, which
  counts for mutants and coverage but not at a release. Sign-off does not
  run it on the netlists; it passed once by hand on release 1.0's final
  netlist (35 minutes). With it the default draw catches 30 of 30 mutants; by the
  main bench alone, which binds at a release, 29 of 30.
* **Other mutant draws.** The bars bind the default draw. Two review
  draws find fewer, on both releases alike. ``--seed 2`` catches 28 of 30
  (22 and 23 before commit 12317cf). Its two survivors are lost resets of
  ``stage3_valid`` and ``trigger_valid_q``, which are loaded from reset
  registers in every cycle, so they are 0 from the second reset cycle on
  and no reset within the specified minimum length shows them.
  ``--seed 3`` catches 27 of 30 (22 before commit 8d37ed0, whose tests
  check replacement order in all 64 sets, VSIDs that differ only in
  masked hash bits, a line held in the second line buffer and freed by a
  broadcast, a hit in capture mode and ``BIST_CONTROL`` during a run). For
  the three survivors the table argues from the specification that they
  change no output for any legal input. The argument was not proved
  formally, and each survivor stays listed here.

  The three survivors of ``--seed 3`` are described in this table:

  ====  ============================================  ==================================================
  No.   Mutant                                        Reason no legal test sees it
  ====  ============================================  ==================================================
  11    ``u_tag_1`` enabled throughout BIST           Whatever the extra enables write is overwritten
                                                      by the tag pass's first write of every word, or
                                                      by the clear after every run (specification,
                                                      sections 8.1 and 8.4). No compare or read uses
                                                      those cycles.
  26    line buffer 1 completes without checking      A buffer leaves the receive state only at its
        its receive state                             own fourth beat, and beats of one line come in
                                                      order and never interleave with another line
                                                      (interface, section 5.3).
  28    reset value of ``u_memory_bist.element`` 4    The BIST clears the field before the first
                                                      operation of every run, and an aborted run
                                                      leaves it at 4 as well (specification, 8.4).
  ====  ============================================  ==================================================
* **Limit in force while a new value crosses.** The bench accepts either
  value for line ends between a write's data phase and the next rise of
  ``STATUS`` bit 0 (interface, section 3), and it cannot see the
  handshake's phases, so a design that applies a value a few cycles early
  or late within that window passes.
* **Capture on the netlist.** Capture through the group clocks is
  simulated on the RTL only. A core reset in capture mode is part of the
  bench since commit 12317cf and so runs in sign-off's netlist simulations
  too.
* **Macro views.** The SRAM macros have typical views only, which serve
  every corner; the macro arcs and the macros' share of power are
  estimates on them.
* **LVS** is traced to the cells' pins; the kit has no device-level deck.
* **Length of a clean make signoff.** Run 017 ran ``make signoff`` from
  a clean checkout in two parts. From its step times, one uninterrupted
  run takes about 6 hours 53 minutes on 15 cores, against the six hours
  that the plan aims at. The 1.0 stages take 4 hours 20 minutes at the
  thread counts that give run 015's bytes, the ECO's stages and views 70
  minutes at run 016's counts, and the 1.1 ``signoff run`` 77 minutes,
  75 of them in one timing audit (shift at SS). None of the three can be
  shortened without changing a result.



6 View Checksums
================

``make eco-handoff`` wrote the small views into ``handoff/`` and the SHA-256
of every view of run 016 into ``handoff/checksums.txt``:

.. code-block:: text

    40da9ba0dc5cdd6712ac1ff713f01ac0bcb31632ba68c126993188abe111e6df  mussel_hpt.gds
    0a3a348560c28528e4cc74fe30c56053ed7143f3dd2c779f1e60b233cc97e0e5  mussel_hpt.v
    1144591b73356247e94b914f07cb4e9c3e16c8164185078fa60a52d28e80dc21  mussel_hpt.spef
    156d7ad1bca934c475cf80e31266216e8a1359d4683b002034c52ff896d726ef  mussel_hpt.lef
    67eab6b779e8c7d61ff6655e91dc030da67611c4c98cd36aeff3a49392c0483e  mussel_hpt_pins.txt
    d547363db5ff2a4c8b8d1d46861b38b5dc82ab23ac8203f7b6229d8914dc6aa3  mussel_hpt_slow.lib
    19e6d6cd8d1be088bb0ce223d7c503375e7e6814f3dbd3c1ec1c80c909f1712d  mussel_hpt_typical.lib
    b0ac805e07eb1556be3d3575d7be764096fcb227e82e0d351045cfc5102da857  mussel_hpt_fast.lib
    850e46daa742c9615269ec5328331d7e7eac3dd311942f4ad328a3ffb43c1ad5  mussel_hpt_func.sdc
    850e46daa742c9615269ec5328331d7e7eac3dd311942f4ad328a3ffb43c1ad5  mussel_hpt_bist.sdc
    430dbc907c4be5ab2d9be94a1f288d8f2cbc9380c211de266ef595f43064bad7  mussel_hpt_shift.sdc
    fe0a24a6bd823a15087a76de3d9e55a309ab5bce4e866614b250b8967a5693d2  mussel_hpt_capture.sdc

A rebuild is compared with::

    make eco-views
    cd build/eco/views && grep -v '^#' ../../../handoff/checksums.txt | sha256sum -c

The GDS and the SPEF carry the time they were written: compare the SPEF
without its ``*DATE`` line and the GDS with ``strmcmp -s``. The netlist,
LEF, pin order, Liberty models and SDCs compare by checksum, and sign-off's
``rebuilt`` check compares the committed LEF, pin order and SDCs with the
ones that make writes. The views that ``make eco-views`` wrote from the
second build of section 4, each in a session of its own, gave ``OK`` for
all of them, the four SDCs included; only the GDS and the SPEF differed.


7 Release Bars
==============

``signoff run --release`` ran on both configurations at commit a56e609,
side by side with ``-j 6`` each, on run 015's database for 1.0 and run 016's
for 1.1, with the bench of commit 12317cf. Both ended with a pass under the
release bars::

    SIGNOFF PASS mussel_hpt: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS mussel_hpt_eco: 31 passed; not applicable: antenna, levels, faults

At a release only the main bench counts for mutants, so the held
invalidation count's bit 19 survives there again: 29 of 30 on both (bar 26),
20 of 20 in control logic. Coverage under that bench is 98.9% of lines and
98.5% of branches on 1.0, 99.0% and 99.1% on 1.1. Every netlist simulation
of sign-off passed on both releases' synthesized and final netlists, the
core reset in capture mode included. ``record`` compared 21 of 21 figures
of each configuration within 2%, ``rebuilt`` found the committed LEF, pin
order and SDCs equal to the ones just built, and the slack equals run
016's. The two runs took 93 and 97 minutes.

``make release`` on the clean build of run 017, at commit 28cc35d with the
bench of commit 8d37ed0, gave the same two lines in 75 minutes (``-j 7``
each), with every figure equal to those runs' but the RTL simulation
time.
