..
   =============================================================================
   eco_retry_limit.rst : plan of the lock-retry limit ECO (release 1.1)
   =============================================================================

==========================================
Lock-Retry Limit ECO (Release 1.1)
==========================================

Release 1.1 makes the bound on lock re-reads a register field,
``LOCK_RETRY_LIMIT`` in ``CONTROL`` bits 7:4 (specification, section 5). It
is built as a functional ECO on the final routed database of release 1.0
(run 015). The RTL, constraints, flow scripts and sign-off configuration of
1.0 stay as they are, so ``make`` still rebuilds the 1.0 database exactly.


1 Logic Change
==============

The RTL change is ``eco/rtl.patch``. It touches three modules and adds 28
registers, which are listed below with their clocks and shift groups.

=======================================================  =================  =====  ===========================
Register                                                 Clock              Group  Function
=======================================================  =================  =====  ===========================
``u_ahb_registers.retry_limit[3:0]``                     ``bus_clock[0]``   0      field, 3 after ``hresetn``
``u_ahb_registers.hold_retry_limit[3:0]``                ``bus_clock[1]``   1      held word of the handshake
``u_ahb_registers.config_retry_limit[3:0]``              ``core_clock[0]``  0      core-domain copy, 3 after
                                                                                   either reset
``u_probe_engine.probe_slot[s].retries[3:2]``, s = 0..7  ``clock[s % 4]``   s % 4  re-read count widened from
                                                                                   2 to 4 bits
=======================================================  =================  =====  ===========================

The field is written from ``hwdata[7:4]`` when byte lane 0 of a ``CONTROL``
write is enabled, and is read back through a term of its own that is ORed
into the read data register. It is kept out of ``register_value``, so the
byte-lane merge that every other register's write uses is the same function
as in 1.0. Only the ``hrdata[7:4]`` registers see a new read term.

The held word loads with the other held words (``config_load``), and the
core copy loads with the other configuration registers (``config_capture``).
Both crossings follow the scheme that 1.0 proves for the enables: the held
word changes only while the request is low and stays unchanged until the
acknowledge has been seen low, and the core copy loads only on
``config_capture``, which follows ``u_config_request_sync``. No synchronizer,
port or clock is added.

In each probe slot the re-read test ``retries != 3`` becomes
``retries < config_retry_limit``, evaluated at the line end. The count is
cleared at allocation and for the secondary group as before, and is at most
14 before an increment, so the 4-bit count never wraps.


2 Netlist Change
================

No tool computes the netlist change, so it is derived by hand from the RTL
patch and written in ``eco/patch_logic.v`` as small modules whose inputs are
nets that the 1.0 netlist already has: register outputs, input ports, and
the D inputs of the 1.0 registers whose function changes. Yosys maps these
modules to the kit's cells with the same libraries and cell restrictions as
the synthesis of 1.0, and ``eco/eco_edit.tcl`` adds the cells and the new
registers to the routed 1.0 database. The sign-off equivalence check then
compares the result register by register with the synthesis of the patched
RTL.

The probe slots need no new copy of their control logic. The 1.0 netlist
computes every register of a slot from the 2-bit count only through
``retries != 3`` and through the count's own next value. The ECO moves every
load of the two count outputs, except the scan path, onto substitute nets
that present the value v = {exhausted, 1}, where exhausted is
``retries >= config_retry_limit`` over the 4-bit count. Then
``v != 3`` is exactly the new re-read test, and the old next-count logic,
evaluated at v, gives a code that tells the three cases apart:

==============  ===================  =========================
Old next value  Case                 New 4-bit next count
==============  ===================  =========================
x1              hold                 count
10              re-read (increment)  count + 1
00              clear                0
==============  ===================  =========================

A hold gives x1 because v[0] is 1, an increment can only start from v = 01
(the old logic reads again only when v is not 3), and every clear gives 00.
The new next-count logic per slot is a 4-bit compare, a 4-bit increment and
a 3-way select, about 20 cells. The old next-count outputs stay in use as
its select inputs, so no cell of 1.0 becomes dead and none is removed.

The ``hrdata[7:4]`` registers take their 1.0 D input ORed with
``read_done_next & (access_word == CONTROL) & retry_limit``. The read
strobe is formed again from the registers that decide it in the read-data
state machine, simplified under ``access_word == CONTROL``, which excludes
a held size write, a count read and a snapshot write. It is 0 in a cycle of
the bus reset, equals ``~access_write`` in the two cycles that follow a
transfer taken during the reset, and otherwise is 1 in a read's wait state,
and in a count wait once no snapshot is busy, unless an error response or a
size wait is in progress. The term therefore adds nothing in any cycle in
which the 1.0 D input is forced to 0.

Two state machines of 1.0 were recoded to one-hot by synthesis. The patch
reads ``config_phase[0]`` as IDLE and ``snapshot_phase[1]`` as HIGH; these
codes were read from the 1.0 netlist's next-state logic (the IDLE bit is the
one that reset sets, and HIGH is the state that follows IDLE with a snapshot
pending). The equivalence check of section 5 would fail on a wrong code.


3 Scan and Clocks
=================

The 28 new registers are ``SDFHx1`` scan flops, as every register of 1.0.
Each is stitched into the chain of a neighbour of its own unit and group,
directly after it: ``retries[3:2]`` after ``retries[1]`` of the same slot,
``retry_limit`` after ``lookup_enable``, ``hold_retry_limit`` after
``hold_lookup_enable`` and ``config_retry_limit`` after
``config_lookup_enable``. Each takes its clock from the leaf net of that
neighbour, and its scan enable from the neighbour's. None of these leaves is
behind a clock gate, so the new flops load in every cycle as the RTL has
them. The chains of 1.0 and the worst case after the ECO, with every new
flop of a group on one chain, are given below.

=====  ==================  ==========  ===========================  ======
Group  1.0 chains (flops)  New flops   Worst chain after the ECO    Spread
=====  ==================  ==========  ===========================  ======
0      828 828 828 829     12          841 against 828              1.55%
1      803 803 803 804     8           812 against 803              1.11%
2      812 812 812 812     4           816 against 812              0.49%
3      800 800 800 800     4           804 against 800              0.50%
=====  ==================  ==========  ===========================  ======

Every spread stays under the limit of 2%. Group 0 then holds 3,325 of
13,002 scan flops (25.6%, limit 27%). Each chain gains an even number of
flops, so the inversions along a chain keep their parity.


4 Placement and Routing
=======================

Each new cell is placed at the mean of the placed pins that it connects. The
pass is repeated six times in a fixed order, so that cells that connect
mostly to other new cells (the increment and select of a slot's count) settle
between their placed neighbours. Only new cells are legalized; every 1.0 cell
is locked in place. The new
cells need about 60 um2 at the core's 58% utilisation. Fill is taken out
before the edit and placed again after routing. The global router works
incrementally from the 1.0 routes, every net with a new or moved pin loses
its wires, and the detailed router routes those nets, as in a round of the
final ECO (``flow/final_route.tcl``).

The patched database then takes one more round of the final ECO
(``flow/final_eco.tcl`` and ``flow/final_route.tcl``, second round), which
repairs setup, slew and load and lists the hold ends within 5 ps in each of
the four sign-off modes at SS and FF, inserts their delay cells, routes the
changed nets and fills. ``flow/finish.tcl`` writes the final database,
netlist and parasitics, and KLayout the GDS, all into ``build/eco/flow``.


5 Sign-off and Targets
======================

``signoff/mussel_hpt_eco.toml`` includes the same locked limits. Its design
is the patched RTL and bench, its synthesis netlist that of the patched RTL,
and its ``[frozen]`` table starts from the final 1.0 database and keeps the
pins, the pin order, the outline and the placement of every 1.0 cell. Its
own targets, which are goals of the project and not locked limits, bound the
size of the change:

=====================  =======  ============================================================
Figure                 Bound    Derivation
=====================  =======  ============================================================
``cells_added``        600      221 cells of the edit (28 flops, 185 logic cells, 8 ties),
                                up to 2 delay cells for each of the 28 new scan hops, and up
                                to 300 delay and repair cells of the repair round, which
                                lists every end within 5 ps in all four modes (the 1.0
                                second round inserted 40 for ends left by its first round)
``cells_removed``      0        the patch leaves no 1.0 cell without a load
``cells_moved``        0        every 1.0 cell is locked during legalization
``nets_rerouted``      1,500    311 nets of the edit's cells, about 2 nets for each cell
                                that the repair round adds (up to 750), and the nets that
                                routing takes out around pins without access
=====================  =======  ============================================================
