..
   =============================================================================
   010_recovery_pass.rst : spare chain-hop delay cells and clock moves after routing
   =============================================================================

Run 010: Delay-Cell Recovery and Clock Moves After Routing
==========================================================

Run 010 reruns the flow from the clock-tree stage of run 009 with the
shift-mode stage of commits 65263e2 and 4d4d4ec, and a repair stage after
routing that takes out the delay cells that shift mode can spare, moves port
registers and high-slew clock pins, and buffers long two-pin nets. The
stages ran in ``build/flow`` (a copy of run 009's folder) with ``make
finish``; the repair stage ran by hand with the committed ``flow/eco.tcl``
after its first attempt stopped in the router (see below), and its stage
stamp was then brought up to date by make's own hash rule.

Changes
-------

==============================  =============================================================  ============================
File                            Change                                                         Run 009 miss
==============================  =============================================================  ============================
``flow/scan_hold.tcl``          hold cut to gate enables, macro inputs and outputs; the D      func setup -43.5 ps; shift and
                                pins whose worst shift hold path crosses domains repaired      capture hold -54.2, -64.4 ps
``flow/hold_recovery.tcl``      new session after extraction: in shift mode, the delay cells   hold-buffer share 9.72%
                                of each Q-to-SI hop that its hold slack at FF and SS can
                                spare with 8 ps left, and those that can be made smaller
``flow/eco.tcl``                takes the listed cells out or makes them smaller; holds        hold-buffer share 9.72%
                                ``scan_enable`` at 0 as sign-off's func mode does
``flow/eco_clock.tcl``          port registers over 25 ps from their clock's mean to a leaf    port skew 79.5 ps; clock-pin
                                net near the mean; clock pins over 62 ps at SS to a nearer     slew 73.0 ps at 7 pins
                                leaf net, a larger leaf driver or a buffer of their own
``flow/eco.tcl``                a buffer halfway along each net still over the slew limit      data-pin slew at 6 pins
                                after ``repair_design``
``flow/eco.tcl``                hold repair with a 15 ps setup guard (was 40)                  func hold -7.8 ps at FF
``flow/eco.tcl``                every wire taken out before detailed routing                   (first attempt stopped,
                                                                                               DRT-1231)
==============================  =============================================================  ============================

The clock-tree stage gave a database identical to run 009's (the same
4_cts.odb content, so global routing was not rerun): the port-register
pass's changed choice of leaf net moved the same registers.

Shift-mode stage
----------------

The stage found 3,278 hold endpoints in shift mode (3,003 in run 009) and
inserted 3,207 delay cells; 275 of them are crossing ends, the D pins whose
worst shift hold path comes from the other domain.

Delay cells on the chain hops
-----------------------------

On run 009's final database the 10,989 delay cells split by what they feed:
6,891 a scan flop's SI pin, 3,492 combinational logic, 418 a D pin, 191 a
macro input. In func mode (``flow.sdc``, ``scan_enable`` free) most of them
had 30 to 60 ps of hold slack at FF, more than their own delay (median 38
ps): the tree and routing stages repair the Q-to-SI hops on the functional
clocks with a 10 ps margin from placement and global-route parasitics,
while sign-off times a hop only in shift, where the launch and capture
clocks, uncertainty and derates differ. On run 009's routed database the
hops in shift had a median hold slack of 53 ps at FF and 123 ps at SS, with
about one HB4 (45 ps at FF, 76 ps at SS) on each.

``hold_recovery.tcl`` lists, hop by hop, the cells whose delay at both
corners the hop's shift slack can spare with 8 ps left, and then the rest
that can be made smaller (HB1, HB2 or HB3 in place of HB4, counted with
delays a little under the kit's tables: 0.40, 0.57 and 0.76 of HB4's). The
cells of one hop form a chain whose last cell drives only the SI pin, so
every path through them ends there and the slack falls by the delay taken
out. On run 010's routed database::

    hold recovery: 6677 chain hops timed, 0 without a path; of their delay cells
    3082 to remove, 3488 to make smaller, 216 kept

``remove_buffers`` stopped with GRT-0703 under incremental global routing,
so the repair stage takes each cell out itself: it destroys the wires of
its two nets and moves its loads to its input net.

Repair after routing
--------------------

The stage's own figures, in func mode with ``scan_enable`` at 0
(``5_3_eco.txt``)::

    routed, extracted, before repair
    slow  setup wns   -130.6 tns   -20944.2   hold wns     -5.0 tns       -9.3
    fast  setup wns    121.7 tns        0.0   hold wns    -32.5 tns     -354.3
    after repair and routing
    slow  setup wns    -38.9 tns    -1249.4   hold wns      6.1 tns        0.0
    fast  setup wns    121.6 tns        0.0   hold wns     -1.9 tns      -10.6
    detailed route: 0 markers
    delay cells on chain hops: 3082 removed, 3488 made smaller
    clock moves: 39 port registers moved, 3 left; 2 clock pins moved for slew,
    30 left; 1 leaf drivers sized up, 5 split buffers
    slew buffers on long two-pin nets: 3

Repair: slew (15 buffers, 4 cells resized, then 3 buffers on long two-pin
nets), setup by sizing over a fifth of the failing endpoints (486 cells
resized, 374 of them to a faster threshold flavour), hold with the 15 ps
setup guard (259 delay cells; ``request_data[70]`` stays 2.5 ps short).
After routing no data pin is over the slew limit.

The first attempt kept the wires of unchanged nets, as run 009's stage did.
Its router stopped in the first iteration with DRT-1231 (no access point on
the SE pin of ``u_prefetch_buffer.prefetch_entry[12].data[1]``, an
unchanged flop beside removed and smaller delay cells), after 20 minutes.
The stage now takes every wire out and routes the design again on the
global routes (60,532 nets; 50 minutes, 5 iterations, no violation left).

Three L2 fill-slot port registers (``l2_fill_slot_q[1]``, ``[2]``, ``[5]``),
62 ps after the mean, found no leaf net with room within 30 um: the 36
registers moved before them had taken the near ones (see the end of the
sign-off section for the change since).

Sign-off
--------

One whole run on the final database (``signoff run signoff/mussel_hpt.toml
--out build/signoff/mussel_hpt --record -j 8``, 53 minutes)::

    PASS  lock         2 of 2 items passed, 0 s
    N/A   rebuilt      no [[rebuilt]] view is listed
    N/A   frozen       the configuration freezes nothing
    N/A   antenna      the kit has no antenna rules
    PASS  placement    4 of 4 items passed, 63 s
    PASS  size         2 of 2 items passed, 68 s
    PASS  structure    7 of 7 items passed, 83 s
    PASS  grid         7 of 7 items passed, 96 s
    PASS  design       14 of 14 items passed, 120 s
    PASS  equiv        6 of 6 items passed, 156 s
    PASS  coverage     3 of 3 items passed, 282 s
    PASS  crossings    10 of 10 items passed, 393 s
    PASS  lvs          7 of 7 items passed, 464 s
    PASS  parasitics   3 of 3 items passed, 562 s
    FAIL  electrical   25 of 26 items passed, 564 s
    OPEN  slack        64 of 72 items passed, 571 s
    PASS  corners      17 of 17 items passed, 571 s
    PASS  bench        17 of 17 items passed, 656 s
    PASS  power        5 of 5 items passed, 900 s
    PASS  macros       19 of 19 items passed, 1246 s
    PASS  ir           2 of 2 items passed, 1281 s
    PASS  routing      6 of 6 items passed, 1535 s
    PASS  gatesim      24 of 24 items passed, 1622 s
    PASS  drc          3 of 3 items passed, 1966 s
    PASS  mutants      2 of 2 items passed, 2035 s
    PASS  rtl          6 of 6 items passed, 2368 s
    PASS  exceptions   3 of 3 items passed, 3188 s
    OPEN  clocks       25 of 35 items passed, 3188 s
    PASS  constrained  33 of 33 items passed, 3188 s
    PASS  sdc          40 of 40 items passed, 3190 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        6 of 6 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       19 figures were written to runs/signoff.csv, not compared
    SIGNOFF FAIL mussel_hpt (not signed off): 25 passed; failed: electrical; open: slack, clocks; not ap

The ``electrical`` check passes every item (no data pin over 0.32 ns at any
corner) and failed only on the pending row of run 009, which is removed.
Routing passes with no pending row. The figures by mode and corner, in ns:

============  ==========  ==========  ==========  ==========  ==========  ==========
Mode          Setup SS    Setup TT    Setup FF    Hold SS     Hold TT     Hold FF
============  ==========  ==========  ==========  ==========  ==========  ==========
func, bist    -0.0389     0.0775      0.1218      0.0061      0.0053      -0.0023
shift         0.9193      0.9429      0.9546      0.0061      0.0001      -0.0091
capture       0.9193      0.9429      0.9546      -0.0613     -0.0515     -0.0477
============  ==========  ==========  ==========  ==========  ==========  ==========

The classes, in run 009 and run 010:

==============================  ======================  ======================  ==========================================
Class                           Run 009                 Run 010                 Now
==============================  ======================  ======================  ==========================================
func setup, SS                  -43.5 ps (127)          -38.9 ps (165)          clock-gate enables of probe slots and
                                                                                prefetch entries from held invalidation
                                                                                words; sizing only after routing
func hold, FF                   -7.8 ps (50)            -2.3 ps (15)            core request port registers, 2.5 ps
                                                                                short under the 15 ps setup guard
shift hold, SS / FF             -54.2 / -40.9 ps        +6.1 / -9.1 ps (79)     met at SS; at FF request port inputs,
                                                                                counter-copy and synchronizer hops that
                                                                                lost up to 24 ps from global to detailed
                                                                                routing, with no shift repair after it
capture hold, SS / FF           -64.4 / -50.0 ps        -61.3 / -47.7 ps        held words of the bus-to-core crossings
                                                        (43 / 202)              (``config_table_size`` and others)
data-pin slew, SS               6 pins, 0.351 ns        met                     closed by the buffers on long nets
port-register skew, SS          79.5 ps (10 of 661)     62.8 ps (6 of 661)      three fill-slot registers found no leaf
                                                                                net within reach
clock-pin slew, TT              73.0 ps (7 pins)        74.5 ps (24 pins)       the split buffers were not inserted
                                                                                (pin names escaped twice; fixed since)
hold-buffer share               9.72%                   6.38%                   met
==============================  ======================  ======================  ==========================================

Capture hold is not repaired by any stage. The shift-mode stage selects the
crossing ends by their worst shift hold path, and in shift the bus and core
flops of a held word sit in different groups, whose clocks pulse 2.5 ns
apart, so those paths have ample hold in shift and were not selected; in
capture every group clock pulses together, and the core flop is clocked up
to about 60 ps after the bus flop. The repair needs a capture-mode session
(``capture.sdc``) for the crossing ends.

The clock-pin slew grew from 7 to 24 pins. ``eco_clock.tcl`` reported five
split buffers (``split ... far registers to eco_clock_split_N``), but the
final netlist has none and the registers are still on their old leaf nets,
30 to 62 um from the driver. The cause, found after the run: the pass built
a Tcl list of pin names, which doubled the escapes of the bracketed names,
so ``get_pins`` matched nothing and ``insert_buffer`` inserted nothing, with
only a warning (STA-0363, RSZ-3015). The pass now passes pin objects and
stops with an error if a register is still on its old net; on run 010's
routed database it then inserts the five buffers without a warning. The
port moves also put more registers on some leaf nets, whose slew grew.

After the run, two changes to ``eco_clock.tcl`` were tried on run 010's
routed database in a session of their own (the pass alone, not a repair
run): the port registers furthest from the mean now choose first and look
twice as far when nothing is within reach, which moves all 42 port
registers (none left, against 3), and the split fix above. Neither has run
to a final database.

Shift hold at FF and capture hold are the two classes that the repair after
routing cannot see: it times func only. A multi-mode repair (func, shift
and capture scenes in one session, which this OpenROAD's ``define_scene``
and ``read_sdc -mode`` offer) is the next step; it has not been tried.

Own checks and netlist simulations
----------------------------------

All ran on the final database and netlist of run 010 (``make check-layout``,
``check-layout-negative``, ``check-netlist-scan``, ``-bist``, ``-four-state``,
``-negative``, ``check-ir`` and ``make handoff RUN=010``), and all pass:

* ``check-layout``: hold buffers 714.3 of 11,203.1 um2, 6.38% (8,349 delay
  cells) against under 8%; SLVT 9.0% (6,362 of 70,801 cells); utilization
  58.2%; 664 ports on their edges; 16 chains of 800 to 829 flops, every
  group within 2% and at most 25.5% of the scan flops. Its spoiled copy
  fails each of those targets, and a VCD with no toggles fails ``check_ir``.
* Netlist scan shift: 16 chains, 12,974 flops, 13,698 bits compared, no
  error. BIST: 29,792 cycles, result 000. Four-state reset: 1,643 checks,
  7 control outputs, 4 resets. All four deliberate faults fail as required.
* ``check-ir``: the shift load drops 1.93 mV on VDD and 2.02 mV on VSS at
  1.25 times; the workload, from sign-off, 11.39 and 9.63 mV at 1.25 times
  (9.11 and 7.70 mV), against 18.9 mV.
* ``make handoff RUN=010`` wrote the views and ``handoff/checksums.txt``.

The layout picture ``runs/images/final.png`` is of this run's final
database (``make image-final``).
