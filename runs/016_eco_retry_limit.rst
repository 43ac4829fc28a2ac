..
   =============================================================================
   016_eco_retry_limit.rst : run 016, the lock-retry limit ECO (release 1.1)
   =============================================================================

Run 016: Lock-Retry Limit ECO
=============================

Run 016 is the functional ECO of release 1.1 (``doc/eco_retry_limit.rst``)
on the final database of run 015, ``build/flow/6_final.odb``, which the
committed flow rebuilds. Its stages ran one by one, with the commands and
thread counts that ``eco/eco.mk`` gives, into ``build/eco/``, on 27
December, beside other jobs on the 15 cores. A second build of the same
stages by ``make eco-flow`` in a fresh clone (section 6) checks that make
gives the same layout.

The picture below is the ECO's final database (run 016,
``build/eco/flow/6_final.odb``, ``make eco-image``), drawn without wires,
with the 245 cells that ``eco/eco_cells.tcl`` lists as added to run 015's
database highlighted in green. The new registers and patch cells sit near
the south edge beside the AHB registers and probe slots that they extend
(x 143 to 185 um, y 9 to 37 um); the repair round's delay cells are spread
over the ends that it mended.

.. image:: images/eco.png

Stages
------

From the logs in ``build/eco/flow/logs``:

=====================================================  ======  =======  =======
Stage                                                  Start   Minutes  Threads
=====================================================  ======  =======  =======
synthesis of the patched RTL (ORFS script of 1.0)      16:28   3        8
patch cells (``eco/patch_synth.tcl``)                  16:33   0.1      1
edit and placement (``eco/eco_edit.tcl``)              16:37   1        8
routing of the changed nets, fill, extraction          16:39   35       8
repair round (``flow/final_eco.tcl``, round 2)         17:15   13       12
routing of the repair round, fill, extraction          17:28   30       12
finish (``flow/finish.tcl``) and GDS                   17:59   6        8
=====================================================  ======  =======  =======

Edit
----

``eco_edit.tcl`` printed::

    netlist: 28 scan flops, 193 patch cells, 221 new nets, 49 loads of the old count outputs moved
    changed nets: wires of 0 nets taken out (311 nets of new cells)

The 49 moved loads are the 1.0 logic loads of the 16 count outputs, which
now read the substitute nets of the patch (eight tie cells for bit 0, the
re-read test for bit 1). Legalization placed all 221 new cells with every
1.0 cell locked::

    Total cells:                     221
    Diamond Move Success:            221 (100.00%)
    max displacement            4.1 u
    delta HPWL                    0 %

The incremental global router took out the wires of the 311 nets that it
routed again, so the edit's own wire removal found none left. Before any
routing, ``signoff run --only equiv`` on the edited database proved all
13,004 registers' next states, every output and every macro input equal to
the synthesis of the patched RTL.

Routing and repair
------------------

The routing of the edit took five passes (1,670 violations after the first,
0 after the fifth) and left 0 markers. Its report, in func mode with the
extracted parasitics::

    after routing (func, extracted)
    slow   setup wns      6.3 ends short     0  hold wns      1.0 ends short     0
    fast   setup wns    155.9 ends short     0  hold wns     -9.6 ends short    11

The short hold ends at FF were the D inputs of the new ``retry_limit`` and
``config_retry_limit`` registers, whose patch logic sits next to the
register outputs that feed it. The repair round, the second round of the
1.0 final ECO unchanged, moved no clock, sized for setup, and listed every
end within 5 ps in each mode::

    hold list (func): 11 paths within 5.0 ps at FF or SS
    hold list (bist): 11 paths within 5.0 ps at FF or SS
    hold list (shift): 9 paths within 5.0 ps at FF or SS
    hold list (capture): 32 paths within 5.0 ps at FF or SS
    hold cells (round 2): 24 for 32 paths, 1 paths without a pin that pays

Seven of the 24 delay cells went on the new registers' D inputs (10.8 ps
short at FF on ``retry_limit[0]``, 18.1 ps on ``config_retry_limit[3]``),
the rest on 1.0 ends within 5 ps. The one path left is
``u_core_port.output_side[97]``, 1.1 ps short of the 5 ps target at FF,
with no pin whose setup slack pays for a cell; it is not short of zero.
After its routing (0 markers) and at finish::

    slow    setup wns     12.2 tns        0.0   hold wns      7.4 tns        0.0
    fast    setup wns    142.3 tns        0.0   hold wns      4.3 tns        0.0

Sign-off
--------

The whole ``signoff run signoff/mussel_hpt_eco.toml --record`` on the
final database ended::

    SIGNOFF PASS mussel_hpt_eco: 30 passed; not applicable: antenna, levels, faults, record

``record`` wrote the configuration's first figures into
``runs/signoff.csv``, so it compared nothing in this run. ``frozen``
compared the final database with the start, run 015's
``build/flow/6_final.odb``: pins, pin order, outline and the placement of
every start cell unchanged, and::

    cells_added=245 cells_removed=0 cells_resized=5 cells_moved=0 nets_rerouted=643

The goals that ``doc/eco_retry_limit.rst`` derives all hold:

=================  =======  =====
Figure             Bound    Run
=================  =======  =====
``cells_added``    600      245
``cells_removed``  0        0
``cells_moved``    0        0
``nets_rerouted``  1,500    643
=================  =======  =====

The 245 added cells are the edit's 221 and the repair round's 24 delay
cells. The five resized cells are the repair round's, each in its place.
``equiv`` proved 13,004 of 13,004 registers' next states against the
synthesis of the patched RTL, and ``rtl`` the final netlist against the
patched RTL. The bench of that run was the one of commit 8ee4309; the bench
tests added after it (commit 12317cf) ran in the release runs of section 7.

Slack in ps, worst over each mode, before (run 015) and after the ECO:

=========  ======  ========  ========  ========  ========  ========  ========
Mode       Run     Setup SS  Setup TT  Setup FF  Hold SS   Hold TT   Hold FF
=========  ======  ========  ========  ========  ========  ========  ========
func       015     +8.5      +97.1     +141.7    +7.5      +5.1      +4.4
func       016     +11.1     +97.4     +142.3    +7.4      +5.1      +4.3
bist       015     +8.5      +97.1     +141.7    +7.5      +5.1      +4.4
bist       016     +11.1     +97.4     +142.3    +7.4      +5.1      +4.3
shift      015     +919.5    +943.1    +954.7    +7.5      +5.1      +2.1
shift      016     +919.5    +943.1    +954.7    +7.4      +5.1      +1.4
capture    015     +919.5    +943.1    +954.7    +7.5      +5.1      +2.4
capture    016     +919.5    +943.1    +954.7    +7.4      +5.1      +3.9
=========  ======  ========  ========  ========  ========  ========  ========

Setup gained 2.6 ps at SS. The repair round's setup repair reported 7
resizings (4 up, 3 in threshold flavour; ``frozen`` counts 5 cells with
another master), which took the credit-counter path of run 015 (+8.5 ps)
off the top, so the worst setup path is now the ``core_rsp_ready`` port
path into ``u_core_port.output_side[137]`` (+11.1 ps). The worst shift hold path is still the ``core_rsp_ready`` port path
into ``u_core_port.output_side[97]``; it lost 0.7 ps, and the repair round
left it because no pin on it has the setup slack to pay for a delay cell
(it was 1.1 ps short of the round's 5 ps target, not of zero).

Layout and test figures before and after, from ``check-layout`` and the
sign-off run:

==========================  ==============================  ==============================
Figure                      Run 015                         Run 016
==========================  ==============================  ==============================
Cells (no taps, fill)       71,855                          72,100
SLVT share                  9.5% (6,820)                    9.5% (6,822)
Hold cells                  6.99% of area (9,367 cells)     6.99% of area (9,390 cells)
Scan flops                  12,974                          13,002
Group 0 chains              828 828 828 829, 0.12%          828 828 830 839, 1.31%
Group 1 chains              803 803 803 804, 0.12%          803 803 803 812, 1.11%
Group 2 chains              812 812 812 812, 0.00%          812 812 812 816, 0.49%
Group 3 chains              800 800 800 800, 0.00%          800 800 802 802, 0.25%
Largest group share         25.5% (group 0)                 25.6% (group 0)
Utilisation                 58.4%                           58.5%
Wire length                 722,012 um                      724,122 um
Power, workload at TT       91.66 mW                        91.71 mW
Static IR, workload         1.30%                           1.30%
==========================  ==============================  ==============================

Group 0's longest chain took the ten new registers of the bus and core
configuration and the probe-slot counts of slot 4, whose neighbours share a
chain; every spread stays under 2%, as the plan's worst cases said.

Own checks and netlist simulations
----------------------------------

On the ECO's final database and netlist, with the commands of
``eco/eco.mk``:

* ``eco-check-layout``: all targets met (figures above).
* ``eco-check-netlist-scan``: 16 chains, 13,002 flops, longest 839,
  13,990 bits compared, pass.
* ``eco-check-netlist-bist``: 29,792 cycles, result 000, pass.
* ``eco-check-netlist-four-state``: 1,643 checks, 7 control outputs, 4
  resets, pass.
* ``eco-check-ir``: shift load 1.92 mV on VDD and 2.00 mV on VSS at 1.25
  times, under the workload's 11.35 and 9.60 mV (limit 18.9 mV), as in
  run 015.

The negative runs of the own checks were not repeated on the ECO's
database; they ran on run 015's, with the same scripts.

Second build by make
--------------------

``make -o build/flow/6_final.odb -o build/flow/6_final.gds eco-flow`` (the
1.1 side of ``make signoff``) ran in a fresh clone of commit 6b22cee with
run 015's flow folder linked in and no ECO folder, from 18:41 to 20:01
beside the sign-off run. Against run 016:

* ``5_5_final_preroute.odb`` and ``patch.json`` are the same bytes;
* ``6_final.v`` and ``6_final.def`` are the same bytes;
* ``6_final.spef`` differs only in its ``*DATE`` line;
* ``6_final.gds`` differs in its write times, and ``strmcmp -s`` finds no
  difference in its content.

So make rebuilds run 016's layout exactly from the committed files and the
1.0 database.

``make eco-views`` on the second build's database then wrote views whose
checksums equal ``handoff/checksums.txt`` for the netlist, LEF, pin order,
the three Liberty models and all four SDCs; the GDS and the SPEF differ in
their write times only. The SDCs, whose macro derates
``scripts/write_views.tcl`` now sorts, are the same bytes from sessions of
their own in two builds.

Release bars
------------

``signoff run --release`` on both configurations at commit a56e609 (with
the bench of commit 12317cf), side by side with ``-j 6`` each, ended::

    SIGNOFF PASS mussel_hpt: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS mussel_hpt_eco: 31 passed; not applicable: antenna, levels, faults

The ECO configuration's ``record`` compared 21 of 21 figures with the rows
that this run wrote, and its slack and ``frozen`` figures equal the ones
above. At a release the extra bench does not count, so the held
invalidation count's bit 19 survives there: 29 of 30 mutants on both.

Not run
-------

No clean-checkout ``make signoff`` of this commit has been made: it would
rebuild 1.0 first (5 hours 43 minutes in run 015) and then the ECO. The
ECO's stages were run on run 015's database here and by make in a fresh
clone, with the same result.
