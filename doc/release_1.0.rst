..
   =============================================================================
   release_1.0.rst : release notes of Mussel-HPT 1.0
   =============================================================================

============================
Mussel-HPT 1.0 Release Notes
============================

Release 1.0 is commit 935104f of this repository, and the release run is
run 015: ``make signoff`` started from a clean clone of that commit, with
``build/`` a link to an empty cache folder, on 27 December 2026. Every stage from
synthesis to the GDS was rebuilt from the committed files, then the whole
``signoff run``, the project's own checks, the netlist simulations and
``make views`` ran on its final database and netlist. The record of the run
is ``runs/015_release_run.rst``. The commits after 935104f add only the
run's record, these notes, the README's figures and the hand-off files that
``make handoff`` wrote from run 015's views; no RTL, constraint, flow or
script changed.


1 Contents
==========

=============================  ==================================================================
Part                           Contents
=============================  ==================================================================
RTL                            ``rtl/``, frozen; the registered ``hrdata`` of run 009 is the one
                               change after the freeze
Verification                   ``tb/`` (self-checking bench and reference model), ``tests/`` (own
                               simulations of the group clocks, the four-state reset, scan shift
                               and BIST on netlists, with their deliberate faults in
                               ``tests/cases/``), ``protocol/`` (Murphi models)
Constraints                    ``constraints/``, SDC for func, bist, shift and capture
Flow                           ``flow/``: synthesis settings, floorplan, power grid, scan,
                               placement, clock tree, routing, the test-mode and final ECO stages,
                               finish; every stage is redone when its inputs' content changes
Own checks                     ``scripts/``: layout, IR of the shift load, netlist simulations,
                               views, layout pictures
Sign-off configuration         ``signoff/mussel_hpt.toml`` with the locked limits, and an empty
                               ``signoff/pending``
Hand-off                       ``handoff/``: hand-off notes, LEF, pin order, SDC per mode and the
                               checksums of every view of run 015
Documents                      ``doc/``: specification, interface, integration notes, design
                               review table, these notes
Run records                    ``runs/``: the run table, one record for each run, the layout
                               pictures and ``runs/signoff.csv``
=============================  ==================================================================

The large views are not committed: ``make views`` rebuilds the GDS, the final
netlist, the SPEF and the Liberty models at SS, TT and FF into
``build/views/``, and section 5 gives their checksums from run 015.


2 Sign-Off Result
=================

The whole ``signoff run signoff/mussel_hpt.toml`` of run 015 ended::

    SIGNOFF PASS mussel_hpt: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The checks that do not apply say why: the configuration freezes nothing
(``frozen``), the kit has no antenna rules (``antenna``), no rebuilt view is
listed (``rebuilt``), no macro is a hardened block (``levels``), and no
deliberate fault is listed for sign-off's own run (``faults``; the
project's deliberate faults run in its own checks, section 3).

Slack in ps, worst over each mode, with the extracted parasitics of the
final layout:

=========  ========  ========  ========  ========  ========  ========
Mode       Setup SS  Setup TT  Setup FF  Hold SS   Hold TT   Hold FF
=========  ========  ========  ========  ========  ========  ========
func       +8.5      +97.1     +141.7    +7.5      +5.1      +4.4
bist       +8.5      +97.1     +141.7    +7.5      +5.1      +4.4
shift      +919.5    +943.1    +954.7    +7.5      +5.1      +2.1
capture    +919.5    +943.1    +954.7    +7.5      +5.1      +2.4
=========  ========  ========  ========  ========  ========  ========

==============================  ===================  ==========================================
Target                          Limit                Run 015
==============================  ===================  ==========================================
Port-register skew              50 ps                45.2 ps at SS (``core_clk``)
Clock-pin slew                  60 ps at TT          53.0 ps
Data-pin slew and load          Liberty limits       25 of 25 items met; worst slew 297.4 ps
                                                     at SS against 320
Static IR drop, workload        2.4% per rail        1.30% VDD (9.08 mV), 1.10% VSS (7.68 mV)
Power, workload at TT           (reported)           91.7 mW, 69.9 mW of it in the macros
Routing, DRC, LVS               clean                0 opens, shorts and router violations; no
                                                     DRC marker beyond the classes that stock
                                                     blocks break; LVS traced to the cells'
                                                     pins (the kit has no device deck)
Bench                           workload goals       1000 requests and 1000 groups per 1000
                                                     cycles, hit latency 8 cycles, BIST 29,827
                                                     cycles
Coverage                        90%                  98.8% of lines, 98.4% of branches
Mutants                         85% and 70%          29 of 30, 20 of 20 in control logic
Size and outline                near 50,000 cells    57,014 cells synthesized, 71,855 placed;
                                                     die 242.838 x 153.360 um, 58.4% utilised
==============================  ===================  ==========================================

``record`` compared every main figure with ``runs/signoff.csv`` (run 013's
figures) and found all 21 within 2%.


3 Own Checks and Netlist Simulations
====================================

Run by ``make signoff`` on the final database and netlist of run 015:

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


4 Open Items and Known Limits
=============================

``signoff/pending`` is empty: no sign-off item is open. The limits and
weaknesses that stay, each with its reason:

* **Thin timing margins.** Setup is +8.5 ps at SS and hold +2.1 ps at FF.
  The credit counter's launch paths bind setup: they run from the west
  edge out to an OA211x2 near the middle of the block and back to the
  response-entry clock gates. A chip that delivers inputs later or clocks
  with more skew than the port budgets assume has no slack to take from
  the block.
* **Capture on the netlist.** Capture through the group clocks is
  simulated on the RTL only; the netlist simulations cover shift through
  all 16 chains, BIST of all 12 macros and the four-state reset.
* **Macro views.** The SRAM macros have typical views only, which serve
  every corner; the macro arcs of the Liberty models and the macros' share
  of power are estimates on them.
* **LVS.** The kit has no device-level deck, so LVS is traced to the
  cells' pins, not to devices.
* **One surviving mutant.** Sign-off's mutant run catches 29 of 30 (two
  more proved equivalent, one set aside by sign-off). The survivor holds
  bit 19 of the held copy of event counter 6 at 0
  (``rtl/ahb_registers.v``, line 767): the counter reaches that bit only
  after 2^19 events, which no bench run produces. No test for it has been
  written yet; it stays a known gap of the bench, as in run 009's record.
  Commit 8ee4309 adds that count as an extra bench, which catches it.
* **The final ECO's first round** repairs on estimates that read new nets
  without wire and swaps pins on a routed design; its misreads (-32.0 ps
  of setup once routed in run 015) are repaired by the second round, not
  avoided (``runs/013_final_eco_rounds.rst``).
* **Release bars not applied.** ``signoff run --release`` (an open item
  fails it; deliberate faults marked for release run) was started on run
  015's database beside the release run, with ``-j 4`` and an output folder
  of its own. It had passed 22 checks and not finished when these notes
  were written, so its result is not part of release 1.0. The configuration
  lists no deliberate fault for sign-off and ``signoff/pending`` is empty.
  A later ``--release`` run on run 015's database, with the 1.0
  configuration and bench of commit a56e609, passed (``SIGNOFF PASS
  mussel_hpt: 29 passed``; ``doc/release_1.1.rst``, section 7).


5 View Checksums
================

SHA-256 of every view that ``make views`` wrote in run 015, as in
``handoff/checksums.txt``:

::

    cf40f54c9cdab83c34720f660543f28deb999466d2dc93a6b4c1b7b2790414ee  mussel_hpt.gds
    6b2b2a057f72f04158afedbcd8b5f24916f30cea778a57fbb0975cb4fd018eb2  mussel_hpt.v
    aaa85de992fe7d814c18373506ad98ae2b03fe16641d246422d1c70a24dfe909  mussel_hpt.spef
    156d7ad1bca934c475cf80e31266216e8a1359d4683b002034c52ff896d726ef  mussel_hpt.lef
    67eab6b779e8c7d61ff6655e91dc030da67611c4c98cd36aeff3a49392c0483e  mussel_hpt_pins.txt
    d81361911406f5e0658ecafa4d424b6ec0ec593cd6fe999f3b65f83f69d83fab  mussel_hpt_slow.lib
    683ffc4840fc82f921f0cb4feb903763b17b9ca5ce2e2267fef61aa34651d831  mussel_hpt_typical.lib
    fe764e4f98a6ed313f36fc9a0bc409123dfeb794809108a1f7521e2985e9dc76  mussel_hpt_fast.lib
    f925cf6d298e1c5d1897ad1f2d9b70f72e085ed81817c2bc785aa89f16c77adf  mussel_hpt_func.sdc
    f925cf6d298e1c5d1897ad1f2d9b70f72e085ed81817c2bc785aa89f16c77adf  mussel_hpt_bist.sdc
    dd8cabdbf7d0355ad74cb7750453681ba4567b15165bc58dc9d2638123568cc3  mussel_hpt_shift.sdc
    07b7bb94068d024ac182dea0e9974c89262f8203500fdba6d2d366b7f25b1787  mussel_hpt_capture.sdc

A rebuild from this commit is compared with::

    make views
    cd build/views && grep -v '^#' ../../handoff/checksums.txt | sha256sum -c

The GDS and the SPEF carry the time they were written, so a rebuild of the
stages gives them other checksums with the same content: compare the SPEF
without its ``*DATE`` line and the GDS with KLayout's ``strmcmp -s``. The
netlist, LEF, pin order and Liberty models compare by checksum. The SDCs do
not: ``write_sdc`` puts the timing derates of the fakeram library cells in an
order that changes from session to session, and a rebuild of this commit on
another machine of the same kind gave all four SDCs with those lines in
another order and every sorted line equal. Compare a 1.0 rebuild's SDCs as
sorted lines (``diff <(sort a) <(sort b)``). From release 1.1 on,
``scripts/write_views.tcl`` sorts the derate lines, so the SDCs it writes
are the same bytes on every rebuild. Run
015's netlist and DEF are byte for byte those of run 014, made earlier from
the same flow, and its GDS equals run 014's by ``strmcmp``.
