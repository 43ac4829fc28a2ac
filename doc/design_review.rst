..
   =============================================================================
   design_review.rst : review findings against the plan and their cover
   =============================================================================

=========================
Mussel-HPT Design Review
=========================

The plan was reviewed before design work by working concrete cases through it.
Each finding below gives the failing case, its severity, the fix now in the
design (or the reason for none), and the testbench run, model or sign-off run
that covers it. DR rows come from the first review of the plan, SR rows from a
second review of the plan, and PR rows from review of the design while the
specification and RTL were written. The MC row comes from the protocol models,
and TB rows from testbench runs on the RTL. IM rows come from implementation
runs, and CL rows from the whole sign-off run of run 008 and the closure runs
after it. ER rows come from the review of the release 1.1 ECO plan
(``doc/eco_retry_limit.rst``) against the updated specification, before
the patch was written. Testbench runs are named by their
``test=`` argument, the random run is made with seeds 1 and 2, and the protocol
models run under ``make model``. A cover marked planned is a run that has not
been made yet.


1 Findings
==========

The findings and their cover are listed below.

.. list-table::
   :header-rows: 1
   :widths: 6 34 7 31 22

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-1
     - The entry lies in the secondary group of a cached pair. The primary
       compare misses in cycle 5, the secondary set is read after it, and the
       response leaves in cycle 10, over the bound of 9.
     - high
     - The set is folded from index bits that the complement leaves unchanged,
       so both groups share one set and one compare. Tables under 512 KB are
       rejected.
     - ``test=latency`` (secondary-group hit), ``hit_latency_cycles`` of
       ``test=workload`` (8)
   * - DR-2
     - With ``core_rsp_ready`` registered, the block learns one cycle late
       whether a response was taken, so it must drop, repeat, or halve the
       rate.
     - high
     - ``core_rsp_ready`` drives only the load enables of the response buffer.
       ``core_req_ready`` comes from a flop with a two-entry skid buffer.
     - ``test=random`` and ``test=latency`` (random response stalls under
       back-to-back hits). Sign-off timing of the ``core_rsp_ready`` path
       missed setup by 195.4 ps in run 008, behind a delay cell of the
       shift-mode hold stage (listed in ``signoff/pending``)
   * - DR-3
     - A miss result wants the response register in the cycle of a later hit.
       Either the hit is late or the miss waits forever in a hit stream and
       holds its probe slot.
     - high
     - Completion registers, one per probe slot, with a completion leaving in
       a place no hit uses (see SR-6).
     - ``test=latency`` (misses in a sustained hit stream), ``test=workload``,
       ``test=random``, ``protocol/lookup_pipeline.m`` (fault P8)
   * - DR-4
     - A fill of the way that a hit is reading lands between its tag read and
       its second-doubleword read, and the hit returns another group's RPN. A
       stall instead loses the macro data, and the kit models OR writes.
     - high
     - Fills write only in free stage-4 and stage-6 slots in a fixed order
       (see SR-1), no stage stalls after issue, plain-write macro models.
     - ``test=races`` (fill of the way being read),
       ``protocol/lookup_pipeline.m``
   * - DR-5
     - A translation of page P waits in the response buffer when P's
       broadcast is acknowledged, and reaches the core afterwards. A slot
       removed by the broadcast is reused with its ID while the L2 still owes
       beats.
     - high
     - The broadcast is compared with stages 5 to 7, the response buffer and
       the completion registers, and matches become retry (see TB-5 for the
       shown response). A dropped slot stays busy until its fourth beat.
       ``inv_ack`` follows the marking.
     - ``test=races`` (broadcast in each stage and during a probe), both
       protocol models (faults M1, M2, P3 and P4)
   * - DR-6
     - Eight reads outstanding with no credits left, and ``core_rst_n``
       pulses. Returning credits overflow the count, or none return, and a new
       read with ID 0 takes the old line.
     - high
     - The L2 side of the link is reset with ``core_rst_n``, and the
       invalidation sender is quiet in reset (integration rules).
     - ``test=reset_core`` (eight reads outstanding, L2 model reset along),
       ``protocol/invalidation_messages.m`` (fault M9)
   * - DR-7
     - ``hresetn`` alone clears the BIST start toggle and the core side starts
       BIST in mid-traffic. ``core_rst_n`` alone clears the table base in the
       core domain while the register still reads the old value.
     - high
     - Four-phase level handshakes, each reset synchronized into the other
       domain and clearing both ends, configuration fetched again after a core
       reset.
     - ``test=reset_core``, ``test=reset_bus``, ``test=reset_both`` (each
       cycle of a crossing, minimum lengths)
   * - DR-8
     - March C- overwrites the VSID macros while the segment tags stay valid,
       lookups read half-written tags, and traffic starves BIST past 50,000
       cycles.
     - high
     - A start is granted only after a drain, BIST owns all macros, and
       segment valid bits, tags, prefetch buffer and streams are cleared at
       its end.
     - ``test=bist`` (start under traffic, translations after),
       ``bist_cycles`` (29,811), ``check-netlist-bist`` on the final netlist
       of run 007 (29,790 cycles)
   * - DR-9
     - Staggered capture edges leave ``scan_enable`` a 2.5 ns window that no
       single input budget can time, and the unreset divider starts in any
       state, so group order differs by die and a four-state shift stays
       unknown.
     - medium
     - All groups capture on ``group_clk0``, the test pins are static and
       change only with ``test_clk`` stopped, and the divider is held in its
       first state while ``test_mode`` is low.
     - sign-off timing in shift and capture (runs 007 and 008; run 008 meets
       the capture port timing and misses SI hold by 62.5 ps, listed in
       ``signoff/pending`` with the shift ``hrdata`` setup), ``check-netlist-scan`` through all 16 chains on
       the final netlist of run 007
   * - DR-10
     - The macros alone at full charge give 1.4 W/mm2 at 1.25 times load, and
       one feed point per bump at 50 um scales past 3% static drop.
     - high
     - All macros charged in full, each bump modelled as the M9 strap segment
       under its pad, grid designed for about 2.5 W/mm2 from the first
       floorplan.
     - sign-off IR in run 008 (1.00% on VDD, 1.06% on VSS against 2.4%),
       ``check-ir`` (10.3 mV at 1.25 times the workload against 18.9 mV,
       shift load 2.3 mV)
   * - DR-11
     - Each fill takes one tag and first-doubleword write and two
       second-doubleword writes. At one demand miss in ten with two
       prefetches, acceptance falls to about 0.77 per cycle.
     - high
     - Fills use slots left free by prefetch-buffer hits and segment misses,
       and take a bubble only after waiting 16 cycles (see PR-3).
     - ``accepted_per_kcycle`` and ``compared_per_kcycle`` of
       ``test=workload`` (1,000 each)
   * - DR-12
     - The bands and macro blocks take 50 + 33.4 + 92.5 + 40 um of a 227 um
       core, leaving about 11 um for all gaps.
     - medium
     - Band widths restated (55, 35, 5, 92.5 and 38 um), with the
       second-doubleword block moved under the first-doubleword block if the
       trial placement needs it.
     - trial placement, ``scripts/check_floorplan.tcl``
   * - SR-1
     - A fill writes the new tag and first doublewords in one free cycle and
       half of the second doublewords later. A lookup in between pairs the new
       tag with the old group's second doubleword and returns a wrong page.
     - high
     - The victim tag is cleared first, both halves of the second
       doublewords are written at least 2 cycles later, and the new tag and
       first doublewords last.
     - ``test=races`` (lookup of a set in every cycle of its fill),
       ``protocol/lookup_pipeline.m`` (faults P1 and P2)
   * - SR-2
     - After capture the divider rests with groups 2 and 3 high. Raising
       ``scan_enable`` switches those groups to a high clock, and half the
       flops get an edge with ``test_clk`` stopped, corrupting the response.
     - high
     - Each group clock is a ``test_clk`` pulse through a clock gate enabled
       by the divider state, so all four are low when ``test_clk`` stops low.
     - planned: scan shift simulation with load, capture and unload in one
       sequence
   * - SR-3
     - A broadcast removes a demand probe while its read is outstanding. The
       core never gets an answer for that tag, and a new miss in the same slot
       takes the old read's beats for its line.
     - high
     - The cancelled slot stays busy until beat 3 of its read and discards the
       beats, and the demand request is answered retry.
     - ``test=races`` (broadcast during an outstanding probe),
       ``protocol/invalidation_messages.m`` (faults M1 and M6)
   * - SR-4
     - A hit of page P waits in the response buffer with ``core_rsp_ready``
       low when P's broadcast is acknowledged, and the core takes the old
       translation afterwards. Stages 5 to 7 and the completions have the same
       hole.
     - high
     - The broadcast is compared with stages 5 to 7, the response buffer and
       the completion registers before ``inv_ack``, and matches become retry
       (see PR-6 and TB-5).
     - ``test=races`` (broadcast against each stage with responses stalled),
       both protocol models
   * - SR-5
     - Group tags in SRAM survive a core reset. Another core changes P's entry
       during the reset, and after it P is answered from the stale cached
       group. A table move leaves old translations in the prefetch buffer.
     - high
     - The tag clear and prefetch flush run after each core reset, each
       ``hclk`` reset seen in the core domain, each BIST run and each table
       change, before ``core_req_ready`` rises.
     - ``test=reset_core``, ``test=table``, ``test=bist``,
       ``protocol/invalidation_messages.m`` (faults M3 and M4)
   * - SR-6
     - Each queued completion drops ``core_req_ready`` for one cycle. A
       sustained stream keeps missing, so one completion per 1,000 cycles
       already makes the locked 1,000 accepted per 1,000 cycles unreachable.
     - high
     - Completions take the places left empty by later misses, a bubble is
       taken only after 32 cycles of waiting, and the predictor advances on
       prefetch-buffer hits (see PR-4).
     - ``accepted_per_kcycle`` of ``test=workload`` (1,000)
   * - PR-1
     - The free-place count of the response buffer is a register, so a place
       returns one cycle after its handshake and serves one op per 8 cycles.
       With two skid entries (3 places) sustained hits flow at 3 per 8 cycles.
     - high
     - The response buffer has 8 places, the response register and 7 skid
       entries.
     - ``compared_per_kcycle`` of ``test=workload`` (1,000), ``test=random``,
       ``protocol/lookup_pipeline.m`` with 1 and 2 places (fault P5)
   * - PR-2
     - A demand miss meets eight busy probe slots. It cannot wait in the
       pipeline, because no stage stalls after issue.
     - high
     - It is answered retry at once. The slot flag is registered and counts
       the allocations of its own cycle (see TB-1).
     - ``test=latency`` (a ninth miss with all slots busy), ``test=races``,
       ``test=random``
   * - PR-3
     - Filling both prefetch lines of each stream step needs three free
       stage-4 and two free stage-6 slots per line and holds the two line
       buffers, so fills fall behind and take bubbles in the prefetch window.
     - high
     - Prefetch lines are not filled. Only their matching entry goes to the
       prefetch buffer, and only demand lines are filled.
     - ``accepted_per_kcycle`` of ``test=workload`` (1,000)
   * - PR-4
     - With launches only on demand misses, a stream fetches P + 1 and P + 2
       and then misses on P + 3, so every third page costs an L2 round trip
       and a completion.
     - high
     - A prefetch-buffer hit on page P of a stream launches P + 2, so the
       stream stays two pages ahead.
     - ``accepted_per_kcycle`` and ``COUNT_PREFETCH_HIT`` in
       ``test=workload``
   * - PR-5
     - Two bubbles taken in successive cycles while the request skid buffer
       holds requests delay a hit by two cycles, to 10.
     - high
     - One bubble at a time, and only while the request skid buffer is
       empty.
     - ``test=latency`` (fill and completion bubbles under a sustained hit
       stream, every hit checked against 9 cycles)
   * - PR-6
     - A completion that has reached the response buffer no longer carries
       its page, so a broadcast for its page cannot be matched there.
     - high
     - Any broadcast turns the completions in the skid entries into retry,
       and a shown completion holds ``inv_ack`` until the core takes it.
     - ``test=races`` (broadcast with a completion held by a stall)
   * - PR-7
     - Software inserts a valid entry into a cached group. The block keeps
       answering not found from the cached copy.
     - medium
     - No hardware fix. Software broadcasts an invalidation of the changed
       entry's page after any entry change, additions included, as the
       interface states.
     - ``test=random`` (entry changes with broadcasts), ``test=races``
       (entry inserted into a cached group)
   * - PR-8
     - A credit, line or broadcast sent in the first cycles after
       ``core_rst_n`` rises meets logic still in reset behind the
       synchronizer and is lost. A lost broadcast is never acknowledged.
     - medium
     - First transfer at the fourth clock edge after ``core_rst_n`` rises
       (integration rule). AHB transfers in the first cycles after
       ``hresetn`` get wait states (see TB-6).
     - ``test=reset_core``, ``test=reset_bus``, ``test=reset_both`` (first
       transfer at the earliest permitted cycle)
   * - PR-9
     - A broadcast arrives during BIST, which owns the tag macros, so the tag
       clear cannot be written and ``inv_ack`` would wait for the run.
     - medium
     - The broadcast is acknowledged without a tag write, since the block
       holds no translation during a run and the clear follows it.
     - ``test=bist`` (broadcast during a run)
   * - MC-1
     - Counterexample C1 of ``protocol/invalidation_messages.m`` on the plan. A
       prefetch read is outstanding when the table changes, and its line
       arrives between ``inv_valid`` and the set clear. The old translation is
       written into the prefetch buffer after the removal and outlives
       ``inv_ack``.
     - high
     - From the cycle after ``inv_valid`` until ``inv_ack``, a prefetch write
       of the page is discarded, and matching entries are removed in every
       cycle.
     - ``make model`` (fault M5), ``test=model`` (broadcast of P + 1 at each
       offset from the demand read of P), ``test=races``
   * - TB-1
     - Eight misses back to back. The free-slot flag kept one slot in reserve
       for a miss in the next cycle, so the eighth slot never served a demand
       miss and at most seven reads were outstanding. Found by
       ``test=latency`` and ``test=reset_core``.
     - high
     - The flag is high when one slot is left after the allocations of its
       cycle, so all eight slots serve demand misses. Prefetches still take a
       slot only with 3 free.
     - ``test=latency`` (eight misses and a ninth answered retry),
       ``test=reset_core`` (eight reads outstanding)
   * - TB-2
     - Entry in the secondary group, first translate a miss. Its completion
       left before its fill had written the tag, so the next translate of the
       page missed again and the expected secondary-group hit took 23 cycles.
       Found by ``test=latency``.
     - high
     - A completion leaves only after its own line's fill has written the
       tag, waiting for at most two fills.
     - ``test=latency``, ``hit_latency_cycles`` of ``test=workload`` (8)
   * - TB-3
     - A not-found answer from a cached group is in flight when software
       inserts the entry and broadcasts. The answer was not marked and reached
       the core after ``inv_ack``. Found by ``test=random`` seed 1 and
       ``test=races``.
     - high
     - Found and not-found translate answers are marked alike.
       Segment-miss, segment-op and retry answers are never marked.
     - ``test=races`` (broadcast in each cycle of a not-found answer),
       ``test=random``
   * - TB-4
     - A table move under traffic. Ops in flight when the core domain took the
       new base and size were hashed or probed with the new values and were
       answered from the moved table. Found by ``test=table``.
     - high
     - The core side keeps an active copy of base and size, which every hash
       uses. It is loaded only at the start of the clear after the drain.
     - ``test=table`` (table moved under traffic), ``test=races`` (broadcast
       during the drain and the clear)
   * - TB-5
     - A broadcast matches the response shown with ``core_rsp_ready`` low. The
       marking rewrote the shown data to retry, which breaks the valid/ready
       rule that shown data stays unchanged until taken.
     - high
     - A shown response never changes. A broadcast that matches it holds
       ``inv_ack`` until the core takes it, and matching answers behind it
       become retry. ``inv_ack`` pulses 2 cycles after that handshake.
     - ``test=races`` (shown answer invalidated while ``core_rsp_ready`` is
       low), ``test=random``
   * - TB-6
     - A legal AHB access in the first cycle after ``hresetn`` rises meets the
       slave still in its internal reset and is answered ERROR. Found by
       ``test=reset_bus``.
     - medium
     - The transfer gets wait states until the slave is out of reset and then
       completes normally. ``hreadyout`` is high from the third ``hclk`` edge
       of a reset.
     - ``test=reset_bus``, ``test=reset_both`` (access right after the last
       reset ends)
   * - IM-1
     - Trial placement, slow corner, func. ``core_rsp_ready`` selected
       between two next states of all 142 bits of the response register, and
       its buffer tree and the per-bit mux missed setup by 78.9 ps on 538
       endpoints within the 650 ps input budget.
     - high
     - The response register loads through two clock gates enabled when the
       core takes its word or the register is empty. The next word never
       depends on ``core_rsp_ready``, which reaches only the gate enables and
       a few pointer flops.
     - Trial placement (runs 002 and 003, WNS 0 ps), every bench run; sign-off
       timing of run 008 misses on this path (-195.4 ps, see DR-2)
   * - IM-2
     - First clock-tree runs. The clock gate of the response register (IM-1)
       is reached about 136 ps before its flops, and its enable setup and the
       OR of the enable do not fit the 650 ps budget of ``core_rsp_ready``
       (-186 ps after repair).
     - high
     - The register loads by a select on its data side, and the register
       with the logic that ``core_rsp_ready`` reaches is placed against the
       response pins. After the tree the slow-corner func WNS is -6.8 ps
       (two endpoints) before routing.
     - Run 005 (placement and clock tree), every bench run; sign-off timing
       in the whole run
   * - CL-1
     - Port-register skew and hold on ``core_rsp_ready``. Run 008 missed func
       setup by 195.4 ps from ``core_rsp_ready`` to the response read pointer,
       behind two HB4 delay cells (about 130 ps each at SS): one from the
       functional hold repair, one from the shift-mode hold stage, which saw
       no functional setup. Sign-off also found port-register skew of 50.7 ps
       against 50 ps at four L2 port registers.
     - high
     - Every functional hold repair refuses a delay cell that would leave under
       60 ps of setup slack (40 ps in the repair after routing). The shift-mode
       stage repairs only chain hops (port and D paths are cut in its
       session). After the tree, a port register more than 20 ps from the
       mean of its clock moves to a nearby leaf net of its own subtree whose
       registers are clocked nearest that mean.
     - Run 009 (``flow/cts.tcl``, ``flow/clock_balance.tcl``,
       ``flow/route.tcl``, ``flow/scan_hold.tcl``, ``flow/eco.tcl``); sign-off
       ``slack`` and ``clocks``
   * - CL-2
     - The tree below the line-buffer gates. Run 008 had 98.7 ps of clock-pin
       slew at the typical corner at 16 line-buffer flops and 226 chain hops
       into line-buffer flops missing hold at FF by up to 27.1 ps. The flops
       were clocked through a 57 um wire from a leaf buffer, because sink
       clustering left some registers up to 90 um from their leaf buffer.
     - high
     - After the tree, a register more than 25 um from its leaf buffer moves
       to the nearest leaf net of its own subtree whose registers are clocked
       within 10 ps of its old net's. Balance chains for clock gates are put
       ahead of the gate, so the gate drives its subtree itself and is clocked
       later, which also gives its enable path more time.
     - Run 009; sign-off ``clocks`` (slew at the typical corner) and ``slack``
       (hold at FF)
   * - CL-3
     - Counter-copy hops in shift and capture. Run 008 missed hold at SS with
       SI by 62.5 ps on 331 and 392 chain hops from the counter copies behind
       ``u_count_gate``. The shift-mode stage held ``scan_enable`` at 1, and
       the timer passes no rising edge through a clock gate whose SE pin is
       held at 1, so the hops went untimed in the flow.
     - high
     - The shift-mode stage leaves ``scan_enable`` free and repairs the chain
       hops with a 15 ps margin.
     - Run 009 (``flow/scan_hold.tcl``); sign-off ``slack`` in shift and
       capture at SS and FF
   * - CL-4
     - ``hrdata`` in shift. ``hrdata`` was combinational from flops of all four
       shift groups, so its output budget in shift was missed by about 3.4 ns
       against any one group's strobe (runs 007 and 008). A cut of the paths
       between groups matched no path in sign-off's audit and was taken out.
     - high
     - Every read takes one wait state, in which the read data are taken into
       ``hrdata`` flops on ``bus_clock[0]``, which are in shift group 0.
     - ``test=table`` (back-to-back reads, reads behind writes, COUNT reads
       during a snapshot, ``hrdata`` 0 outside a read's completing cycle),
       every bench run; run 009, sign-off ``slack`` in shift
   * - CL-5
     - The outline was computed from the synthesized cell area, while the bump
       feed points of the sign-off configuration are fixed coordinates, so an
       RTL change such as CL-4 would have moved the die and left them stale.
     - medium
     - The die and core are fixed at the frozen outline (core 238.518 x
       149.040 um, die 242.838 x 153.360 um); the utilization is reported.
     - Run 009 (53.0% after synthesis); sign-off ``goals`` (``die_area_um2``)
   * - CL-6
     - The own checks repeated sign-off. ``check-clock-slew`` judged every
       clock-tree pin at 60 ps, which is sign-off's ``clocks`` limit widened,
       and ``check-ir`` judged the workload with a stand-in activity, which
       sign-off judges with the testbench's own activity.
     - medium
     - ``check-clock-slew`` is a report outside ``make signoff``. ``check-ir``
       judges only the shift load, with the activity of a netlist simulation
       shifting an alternating pattern through all 16 chains, and quotes the
       workload figure from the sign-off report.
     - ``make check-ir`` and its negative in ``make check-layout-negative`` (a
       VCD with no toggles must fail); run 009
   * - CL-7
     - Delay cells on chain hops. Run 009 had 10,989 delay cells (9.72% of
       the cell area against under 8%), 6,891 of them on Q-to-SI hops. The
       tree and routing stages time the hops on the functional clocks, since
       ``flow.sdc`` leaves ``scan_enable`` free, and repair them with a 10 ps
       margin; sign-off times a hop only in shift, where on run 009's routed
       database most hops had 30 to 60 ps of hold slack at FF.
     - high
     - ``flow/hold_recovery.tcl`` reads the routed design in shift mode
       (``scan_enable`` free) and lists, hop by hop, the delay cells that its
       hold slack at FF and SS can spare with 8 ps left, and those that can
       be made smaller; the repair stage takes them out or downsizes them and
       holds ``scan_enable`` at 0 as sign-off's func mode does. The cause in
       the earlier stages (functional repair of the hops) stays: see the
       open items of run 010.
     - Run 010 (``make check-layout``, sign-off ``slack`` in shift at SS and
       FF)
   * - CL-8
     - Port registers and clock pins after routing. Run 009 still had
       port-register skew of 79.5 ps (sign-off allows 50), clock-pin slew of
       73.0 ps at the typical corner (60) at 7 pins, and 50 core request port
       registers short of hold at FF, where the repair refused delay cells
       under a 40 ps setup guard.
     - high
     - ``flow/eco_clock.tcl``, on the extracted parasitics before any repair:
       port registers more than 25 ps from their clock's mean move to a leaf
       net of their own subtree near the mean; clock pins over 62 ps at SS
       move to a nearer leaf net, or their leaf driver is sized up and far
       registers get a buffer of their own. Hold repair after routing uses a
       15 ps setup guard.
     - Run 010; sign-off ``clocks`` and ``slack`` (hold at FF)
   * - CL-9
     - Slew on long two-pin nets. After the repair stage of run 009, six pins
       stayed 7 to 31 ps over 320 ps at SS on 40 to 110 um nets from
       OAI21x1 and INVx1 drivers, which have no larger size, and
       ``repair_design`` left them.
     - medium
     - The repair stage puts a buffer halfway along every net still over the
       limit after ``repair_design``.
     - Run 010; sign-off ``electrical``
   * - CL-10
     - Crossings in capture. Run 010 missed capture hold by 61.3 ps at SS
       and 47.7 ps at FF on the held-word registers of the bus-to-core
       crossings (``hold_*`` to ``config_*``). func times a crossing only by
       its 1 ns maximum delay, and shift clocks the two domains by group
       clocks 2.5 ns apart, so no stage saw the hold check that capture
       makes, where every group runs on ``group_clk0``.
     - high
     - ``flow/capture_hold.tcl``, a capture-mode session ahead of the
       shift-mode stage, repairs hold at the D pins whose worst hold path
       comes from the other domain (``flow/crossing_ends.tcl``), with a 25 ps
       margin; every other end is cut in that session.
     - Run 011 (``build/flow/reports/5_1_capture_hold.txt``); sign-off
       ``slack`` in capture at SS and FF: the held words are met (capture
       hold -61.3 to -5.8 ps at SS; the ends left are D paths within a
       domain)
   * - CL-11
     - Test-mode hold after routing. In run 010 chain hops and synchronizer
       hops lost up to 24 ps of shift hold from the placement estimates of
       the shift-mode stage to the routed parasitics, and the core request
       port registers missed shift hold at FF by 9.1 ps; the repair after
       routing timed func only.
     - high
     - ``flow/hold_additions.tcl`` reads the routed design with its extracted
       parasitics once in shift and once in capture, and lists for every
       chain hop, crossing end and port end under 10 ps of hold the delay
       cells that it needs; the repair stage inserts them ahead of its own
       repairs, at a port end only where func setup at SS pays for them.
     - Run 011 (``build/flow/5_2_hold_additions_*.txt``); sign-off ``slack``
       in shift and capture at FF (shift -9.1 to -6.8 ps; the ends left are
       behind clock buffers that the repair stage adds after the listings)
   * - CL-12
     - Setup lost to the second routing. The repair stage of run 010 left
       func setup at -7.3 ps at SS on its estimates (new nets timed without
       wire) and -38.9 ps once routed again.
     - high
     - The repair stage keeps a 20 ps setup guard over half the violators;
       ``flow/vt_swap.tcl`` then moves every combinational cell off the clock
       network on a path within 10 ps of missing setup at SS to the
       super-low flavour, and runs the resizer's flavour move, on the routed
       design; a flavour swap keeps the outline and pin shapes and so every
       wire, and any swap that would change them is undone; a cell whose
       outputs have under 20 ps of hold at FF keeps its flavour, and the
       session stops if a net has lost its wires. In run 011 the pass took
       setup at SS from -101.1 to -15.1 ps (sign-off -17.0 ps); the worst
       paths (``core_rsp_ready`` into the response registers and the credit
       counter) hold no cell of a slower flavour, so the item stays open.
     - Run 011 (``build/flow/reports/5_4_vt_swap.txt``); sign-off ``slack``
       in func and bist at SS
   * - CL-13
     - The last violations of run 011 after routing: func and bist setup
       -17.0 ps at SS on the ``core_rsp_ready`` paths (every cell already
       super-low; 650 ps of external delay and the 5% derate on both clock
       latencies), hold at FF in every mode at ends that no listing had
       timed in that mode (capture D paths between group clocks, probe-slot
       registers behind clock buffers added after the listings), and
       data-pin slew at the inputs of cells cloned after routing.
     - high
     - ``flow/final_eco.tcl``, a scripted stage on the routed database:
       capture registers of short port paths move one buffer delay later
       where their own outputs have room and sign-off's port-register skew
       stays met (``flow/final_setup.tcl``), setup is repaired without
       cloning, slew and load repaired; one hold listing for each sign-off
       mode (``flow/final_hold_list.tcl``) gives every end within 5 ps, and
       each gets delay cells at the pin of its worst path nearest the end
       whose func setup slack at SS pays for them at that pin's slew, never
       at a macro pin; only the changed nets are routed again.
     - Run 012 (the stage's log; runs/012_final_eco.rst); sign-off
       ``electrical`` passes (data-pin slew met), ``clocks`` passes (port
       skew 45.6 ps), hold at FF -0.2 ps (one hop) and -6.9 ps in capture
       (was -6.8 and -11.4); func setup at SS -31.1 ps, so the item stays
       open (the later credit-counter clock and a slew buffer that the
       stage's estimates timed without wire)
   * - CL-14
     - The final ECO's own estimates of run 012 and of run 013's first round
       (+15.3 ps of func setup at SS) were 47 ps better than the routed
       figures (-31.1 and -31.8 ps): new nets are timed without wire, and a
       pin swap on the routed design puts the wire of one input on the
       other, since the routed parasitics follow pin names. The slew buffer
       of the response-entry controls drives 51 loads over 70 um, whose far
       half read 320 to 326 ps against 320. The router stopped with
       DRT-1231 on a kept net in the second round.
     - high
     - A second round (``flow/final_eco.tcl``, ``FINAL_ROUND=2``) on the
       first round's routed and extracted database sizes only (no
       buffering, cloning or pin swaps), splits the far loads of a slew
       driver that is the largest of its kind onto a BUFx12f at their
       centre, and lists hold again in every mode, up to three paths an
       end. Routing runs in ``flow/final_route.tcl`` sessions: a DRT-1231
       stop lists the pins, and the next attempt first takes out the wires
       around them. A listing that does not finish fails the round.
     - Run 013 (runs/013_final_eco_rounds.rst): the second round's
       estimate (+6.7 ps) and its routed figure (+6.9 ps) agree; the
       second routing attempt routed clean after the first stopped; the
       whole sign-off run's ``slack``, ``electrical`` and ``clocks``
       results are in the record
   * - CL-15
     - The signed-off run 013 was built stage by stage in copies of earlier
       folders, and its first round used run 012's hold listings (a variable
       clash in ``flow/final_setup.tcl``), so no record showed that the
       committed files rebuild a signed-off layout.
     - high
     - The clash is fixed and a listing that does not finish fails the
       round (commit 88669a9). Run 015 is ``make signoff`` from a clean
       clone of commit 935104f into an empty build folder.
     - Run 015 (runs/015_release_run.rst): SIGNOFF PASS, every own check
       and netlist simulation passes; its final netlist and DEF equal run
       014's byte for byte, its GDS equals run 014's by ``strmcmp``, and its
       stage logs up to the final ECO equal run 013's apart from run times
   * - ER-1
     - Software written for 1.0 enables lookups with ``CONTROL`` = 0x1. In
       1.1 that write also sets ``LOCK_RETRY_LIMIT`` to 0, so a probe whose
       first match is locked ends after one read, where 1.0 made three
       re-reads. ``CONTROL`` also reads 0x30 after reset, not 0. The claim
       that 1.1 behaves exactly as 1.0 until the field is written is false.
     - medium
     - No design change: the field is meant to be written. Specification
       section 5 now says that 1.1 probes as 1.0 for as long as the field
       holds 3 and that a write leaving bits 7:4 at 0 sets the limit to 0,
       and interface section 7 asks software to write 3 there or update
       ``CONTROL`` by read-modify-write.
     - Bench of 1.1 (``eco/bench.patch``): reset value read 0x30 and a
       locked probe making 1 + 3 reads after reset, and limit 0 on demand
       and prefetch probes
   * - ER-2
     - A ``CONTROL`` read is in its wait state when the synchronized bus
       reset becomes active. The RTL loads ``hrdata`` with 0, but a read
       term ORed after the 1.0 D input that ignores the reset would load
       the limit into ``hrdata[7:4]``; the same holds for a read taken in
       the two cycles after the reset.
     - high
     - The patch's read strobe (``eco/patch_logic.v``) is 0 under
       ``bus_reset`` and follows the reset-wait branch of the read-data
       state machine; plan section 2 lists every term.
     - signoff equiv on the ECO's final netlist: 13,004 of 13,004
       registers' next states, ``hrdata[7:4]`` among them, proved equal
       to the synthesis of the patched RTL (first on the edited database,
       then in the ECO's whole sign-off run)
   * - ER-3
     - The plan's scan balance argument covers group 0 alone. A group whose
       chains already spread by 16 flops fails the 2% limit when two new
       flops go after a neighbour on its longest chain.
     - medium
     - Plan section 3 now gives every group's 1.0 chain lengths (at most 1
       flop apart) and the worst case of each after the ECO: 1.55% in
       group 0, 1.11%, 0.49% and 0.50% in the others.
     - ``check-layout`` on the ECO's final database (chain lengths, spread
       and group share)
   * - ER-4
     - Interface section 6.1 still said that a locked first match is read
       again up to 3 times, and section 7 that a lock held longer than four
       L2 reads gives retry. With the limit at 5 or 0 a test written from
       either sentence fails.
     - medium
     - Both sentences now give the bound as ``LOCK_RETRY_LIMIT`` re-reads,
       1 + ``LOCK_RETRY_LIMIT`` reads.
     - Bench of 1.1: limits 0, 1 and 15 against the model
   * - ER-5
     - A reset of the ``hclk`` domain alone during a locked probe: the
       core copy returns to 3 when the core domain sees the reset, while
       specification 10.2 and interface 6.3 said that the ops in flight
       finish under the configuration they were accepted with.
     - medium
     - No design change: every core-domain configuration register is
       cleared by the bus reset seen in the core domain, as in 1.0.
       Specification 10.2 and interface 6.3 now say that the ops in flight
       finish under the active table and that their probes use a limit of 3
       from the cycle in which the core domain sees the reset. The new
       flops are clocked from ungated leaves, so the load of 3 is never
       missed.
     - signoff equiv (resets and next states of the new registers);
       bench of 1.1, write of the field around resets
   * - ER-6
     - The plan's targets ignore fill, which goes out and is placed again
       around the new cells, and the repair round, which may resize 1.0
       cells; the bound on rerouted nets was not derived.
     - medium
     - Plan section 5 derives every bound from the edit's counts (221
       cells, 311 nets) and the repair round's. The repair round is the
       second round of the 1.0 final ECO, which locks every cell that it
       does not resize.
     - The ECO's whole sign-off run: ``frozen`` and ``goals``
   * - ER-7
     - No functional test was planned: equivalence proves the netlist
       against the patched RTL, so an RTL patch that, say, resets the core
       copy on the core reset alone would pass every planned run.
     - medium
     - The bench of 1.1 is written from the updated specification by
       another engineer than the RTL patch's author, with cases for the
       reset value, limits 0, 1 and 15, the last allowed re-read, the
       secondary count, changes in flight and in each handshake phase,
       writes during a core reset, byte lanes and L2 read counts.
     - Bench, coverage and mutants of 1.1 (``signoff/mussel_hpt_eco.toml``)
   * - ER-8
     - Rules that a bench cannot check as written: which limit a line end
       uses while a new value is crossing depends on an internal capture
       time, and "0 ends such a probe after its first read" is false when
       the primary group has no match and the secondary is locked.
     - low
     - Interface section 3 now lets a line end between the write's data
       phase and the next rise of ``STATUS`` bit 0 use either value, and
       says "after its first read of that group".
     - Bench of 1.1, which accepts either bound in that window
   * - ER-9
     - The plan placed each new cell at the mean of the pins that it
       connects, which is undefined for cells that connect mostly to other
       new cells (a slot's increment and select).
     - low
     - ``eco/eco_edit.tcl`` repeats the mean over placed pins six times in
       a fixed order; every 1.0 cell stays locked while the new ones are
       legalized.
     - The edit of run 016: 221 cells legalized, at most 4.1 um from their
       start, 0 placement failures
