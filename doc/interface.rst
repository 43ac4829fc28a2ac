..
   =============================================================================
   interface.rst : Mussel-HPT ports, formats, registers and ordering
   =============================================================================

=====================
Mussel-HPT Interface
=====================

The block has four interfaces on ``core_clk`` (core request and response, L2
request and fill, invalidation) and an AHB-Lite slave on ``hclk``, plus the test
ports. This document gives what is seen at the ports and registers. The
mechanisms behind it (pipeline, hash, memories, clocks, resets) are in the
specification, whose section numbers are cited where a rule rests on them.


1 Ports
=======

The ports are listed below. Budgets are the input or output delay in func and
bist, counted from the mean clock arrival at the port registers. In shift and
capture all ports have a 5 ns budget (specification, section 11).

=====================  =====  =====  ============  ========  =====================================================
Port                   Dir    Width  Clock         Budget    Meaning
=====================  =====  =====  ============  ========  =====================================================
``core_clk``           in     1                              core clock, 1.0 GHz
``core_rst_n``         in     1      async                   core-domain reset, active low
``core_req_valid``     in     1      ``core_clk``  650 ps    request offered
``core_req_ready``     out    1      ``core_clk``  650 ps    request taken, from a flop
``core_req_data``      in     80     ``core_clk``  650 ps    request, section 2.1
``core_rsp_valid``     out    1      ``core_clk``  650 ps    response offered, from a flop
``core_rsp_ready``     in     1      ``core_clk``  650 ps    response taken, load enable of the response buffer only
``core_rsp_data``      out    72     ``core_clk``  650 ps    response, section 2.2, from flops
``l2_req_valid``       out    1      ``core_clk``  450 ps    one group read, one cycle high, uses one request credit
``l2_req_addr``        out    45     ``core_clk``  450 ps    physical address bits 51:7 of the 128-byte group
``l2_req_id``          out    3      ``core_clk``  450 ps    probe slot of the read
``l2_req_credit``      in     1      ``core_clk``  450 ps    one request credit returned in each cycle high
``l2_fill_valid``      in     1      ``core_clk``  450 ps    one 256-bit beat
``l2_fill_id``         in     3      ``core_clk``  450 ps    probe slot of the beat
``l2_fill_beat``       in     2      ``core_clk``  450 ps    beat number, 0 to 3 in order
``l2_fill_data``       in     256    ``core_clk``  450 ps    beat data, section 2.4
``l2_fill_credit``     out    1      ``core_clk``  450 ps    one line credit given in each cycle high
``inv_valid``          in     1      ``core_clk``  400 ps    broadcast, one cycle high
``inv_data``           in     68     ``core_clk``  400 ps    broadcast page, section 2.5
``inv_ack``            out    1      ``core_clk``  400 ps    one-cycle pulse, one per broadcast
``hclk``               in     1                              AHB-Lite clock, 500 MHz, asynchronous to ``core_clk``
``hresetn``            in     1      async                   AHB-domain reset, active low
``hsel``               in     1      ``hclk``      1 ns      slave select
``haddr``              in     12     ``hclk``      1 ns      byte address, section 3
``htrans``             in     2      ``hclk``      1 ns      transfer type, bit 1 marks a transfer
``hwrite``             in     1      ``hclk``      1 ns      write
``hsize``              in     3      ``hclk``      1 ns      transfer size
``hwdata``             in     32     ``hclk``      1 ns      write data
``hready``             in     1      ``hclk``      1 ns      previous transfer complete
``hrdata``             out    32     ``hclk``      1 ns      read data, from a flop
``hreadyout``          out    1      ``hclk``      1 ns      transfer complete
``hresp``              out    1      ``hclk``      1 ns      ERROR response
``test_clk``           in     1                              test clock, 400 MHz
``test_mode``          in     1      static                  test modes
``scan_enable``        in     1      static                  shift
``scan_in``            in     16     group clocks  5 ns      chain 4g + k of group g, on ``group_clk g``
``scan_out``           out    16     group clocks  5 ns      chain outputs, tied low in the RTL until stitched
=====================  =====  =====  ============  ========  =====================================================


2 Formats
=========

2.1 Request
-----------

``core_req_data`` carries one of four ops. The fields are given below.

=======  =========================================================================
Bits     Field
=======  =========================================================================
79:78    op: 00 translate, 01 segment tag write, 10 segment data write,
         11 segment invalidate all
77       segment valid (op 01)
76:72    segment entry index (ops 01 and 10)
71:64    request tag, returned in the response
63:0     operand, by op as below
=======  =========================================================================

The operand of each op is as follows.

=====  ==============================================================================
Op     Operand bits 63:0
=====  ==============================================================================
00     effective address EA[63:0]
01     35:0 ESID (EA[63:28]), 63:36 ignored
10     49:0 VSID, 51:50 page size, 52 Ks, 53 Kp, 54 N, 55 C, 63:56 ignored
11     ignored
=====  ==============================================================================

Fields that an op does not use are ignored. The page size codes are 00 for
4 KB, 01 for 64 KB, 10 for 16 MB and 11 reserved. A segment is 256 MB, so the
ESID is EA[63:28] and the page index is EA[27:p] with p = 12, 16 or 24.

2.2 Response
------------

Every request gets exactly one response with its tag, unless a core reset
intervenes (section 6.3). The response fields and the status codes are as
follows.

=======  =========================================================================
Bits     Field
=======  =========================================================================
71:64    request tag
63:62    status: 00 found (or segment op done), 01 not found, 10 retry,
         11 segment miss
61:0     bits 61:0 of the entry's second doubleword for status 00 on a translate,
         otherwise 0
=======  =========================================================================

2.3 Segment Entry
-----------------

Each of the 32 segment entries holds the fields below. The ESID and valid bit
are in flops, and the others in the VSID macros (specification, section 3.2).

============  =====  ==================================================================
Field         Bits   Meaning
============  =====  ==================================================================
valid         1      entry in use, written by op 01, cleared by op 11, a core reset and BIST
ESID          36     EA[63:28] of the segment
VSID          50     virtual segment ID, so that VA = VSID followed by EA[27:0] (78 bits)
page size     2      code of section 2.1
Ks, Kp, N, C  4      stored with the VSID, not used by the lookup
============  =====  ==================================================================

A translate whose ESID matches several valid entries uses the lowest index.

2.4 Page-Table Group and Entry
------------------------------

A group is 128 bytes of 8 entries of 16 bytes. Entry e holds its first
doubleword at byte 16e and its second at byte 16e + 8. Beat b of a line carries
entries 2b and 2b + 1 as shown below.

=========  =================================
Bits       Content of beat b
=========  =================================
63:0       entry 2b, first doubleword
127:64     entry 2b, second doubleword
191:128    entry 2b + 1, first doubleword
255:192    entry 2b + 1, second doubleword
=========  =================================

The first doubleword has the fields below. The second doubleword is returned
unchanged in bits 61:0 of the response and is not interpreted.

=======  ==================================================================
Bits     Field
=======  ==================================================================
63:9     AVPN, 55 bits = {VSID[49:0], EA[27:23]}
8:7      page size code
6:4      software bits, ignored
3        lock
2        reserved, ignored
1        H: 0 for an entry of the primary hash, 1 for the secondary
0        V: valid
=======  ==================================================================

An entry matches a translate when V = 1, its page size equals the segment's, H
is 0 in the primary group or 1 in the secondary group, and the AVPN equals
{VSID, EA[27:23]}. For 16 MB pages AVPN bit 0 (EA[23]) is not compared. If
several entries of a group pair match, the first match in the order primary
entries 0 to 7, then secondary entries 0 to 7, decides. The first match is
taken over the cached groups, so with only the secondary group cached its match
is used, and a page with matching entries in both groups can be answered from
either. If the first match has lock = 1 it is never used, and its group is read
again even when a later entry matches unlocked (section 4).

2.5 Invalidation
----------------

``inv_data`` names one virtual page of one page size, as follows.

=======  ==================================================================
Bits     Field
=======  ==================================================================
67:66    page size code
65:16    VSID[49:0]
15:0     EA[27:12], bits below p ignored
=======  ==================================================================

2.6 L2 Read
-----------

``l2_req_addr`` is bits 51:7 of the group address formed by the hash
(specification, section 4). One read returns one line of 4 beats with the
read's ID.


3 Registers
===========

The registers are 32-bit words at the byte offsets below in ``haddr[11:0]``.

======  ========================  ======  ============  ==========================================================
Offset  Name                      Access  Reset         Fields
======  ========================  ======  ============  ==========================================================
0x000   ``ID``                    RO      0x4D48_5054   identifier
0x004   ``CONTROL``               RW      0x30          0 lookup enable, 1 prefetch enable,
                                                        7:4 ``LOCK_RETRY_LIMIT``, 0 to 15
0x008   ``TABLE_BASE_LOW``        RW      0             31:19 base[31:19], 18:0 read 0
0x00C   ``TABLE_BASE_HIGH``       RW      0             19:0 base[51:32]
0x010   ``TABLE_SIZE``            RW      12            5:0 n, log2 of the number of groups, 12 to 33
0x014   ``STATUS``                RO                    0 configuration taken by the core domain, 1 BIST busy,
                                                        2 BIST done, 3 BIST fail, 4 core domain in reset
0x018   ``BIST_CONTROL``          RW      0             0 start, reads 1 until the run has been reported
                                                        or a reset has aborted it
0x01C   ``BIST_SEED``             RW      0             seed of the base word
0x020   ``BIST_RESULT``           RO      0             11:0 failing macro mask of the last completed run
0x024   ``COUNTER_SNAPSHOT``      WO                    any write copies all counters to the ``COUNT_*``
                                                        registers, reads 0
0x028   ``COUNT_ACCEPTED``        RO      0             requests accepted, all ops, counted as they leave
                                                        the request skid buffer
0x02C   ``COUNT_GROUP_HIT``       RO      0             group-buffer hits not marked in stages 5 and 6
0x030   ``COUNT_PREFETCH_HIT``    RO      0             prefetch-buffer hits not marked in stages 5 and 6
0x034   ``COUNT_SEGMENT_MISS``    RO      0             translates answered segment miss
0x038   ``COUNT_NOT_FOUND``       RO      0             not-found answers taken by the core
0x03C   ``COUNT_RETRY``           RO      0             retry answers taken by the core
0x040   ``COUNT_INVALIDATION``    RO      0             broadcasts acknowledged
0x044   ``COUNT_L2_READ``         RO      0             group reads sent to the L2
======  ========================  ======  ============  ==========================================================

The rules for the registers are:

* A ``TABLE_SIZE`` write outside 12 to 33 is answered ERROR and the value is
  kept. The range check applies to bits 5:0 after the byte lanes are merged,
  so a write that leaves them unchanged is accepted. Bits 31:6 of
  ``TABLE_SIZE`` read 0, are ignored by writes and are not checked. Base bits
  below 7 + n are ignored by the hash, and an unaligned base is not rejected.
* ``STATUS`` bit 0 falls on each write to ``CONTROL`` or ``TABLE_BASE_*`` and on
  each accepted ``TABLE_SIZE`` write. It rises when a crossing handshake that
  carried the values written has been acknowledged by the core domain, which
  happens when the core domain takes them. With the core domain out of reset
  this is at most 15 ``hclk`` cycles after the end of the last such write's
  data phase. A new base or size is then applied behind a drain and the
  start-up clear (specification, section 10.4), with ``core_req_ready`` low,
  and translates accepted after ``core_req_ready`` rises again use it.
* A write of 1 to ``BIST_CONTROL`` starts a run only when ``STATUS`` bit 1 is 0,
  and is otherwise ignored. ``BIST_CONTROL`` bit 0 reads 1 until the run has
  been reported or a reset has aborted it. ``STATUS`` bit 2 rises when the run
  is reported, and bit 3 with it when the mask is not 0. Bit 1 falls 4
  ``hclk`` cycles after bit 2 rises, or when a reset aborts the run. Bits 2
  and 3 both fall at each start written while bit 1 is 0, one that a core
  reset drops included, and at ``hresetn``.
* The counters count in the core domain, wrap at 32 bits and are cleared by a
  core reset. The ``COUNT_*`` registers hold the last snapshot and are cleared
  by ``hresetn``. A snapshot taken while the block is idle is exact. Under
  traffic it is taken at some cycle between the write and the handshake's
  acknowledge.
* ``COUNT_NOT_FOUND`` and ``COUNT_RETRY`` count answers as the core takes them,
  so an answer that a broadcast turns into retry counts as a retry.
  ``COUNT_GROUP_HIT``, ``COUNT_PREFETCH_HIT`` and ``COUNT_SEGMENT_MISS`` count
  in stage 7. A hit marked later, in stage 7 or in the response buffer, is
  therefore counted both as a hit and as a retry.
* ``LOCK_RETRY_LIMIT`` (``CONTROL`` bits 7:4) is the number of times a probe
  reads a group again while its first match is locked. Every value is legal,
  and 0 ends such a probe after its first read of that group. ``hresetn`` sets
  it to 3. Like
  the enables, it reaches the core domain with the handshake that ``STATUS``
  bit 0 reports, with no drain. After a reset of either domain the core domain
  uses 3 until that handshake has been captured again. A probe in flight
  compares its re-read count with the value in force at each line end, so a
  lowered limit ends it at its next locked read once its count has reached the
  new value, and a raised one lets it go on. A line end between a write's data
  phase and the next rise of ``STATUS`` bit 0 can use either value, and later
  ones use the new value. A write while the core domain is in reset is kept
  and is carried when the core domain leaves reset.
* Bits outside the listed fields read 0 and ignore writes.
* Reads of unused offsets return 0, and writes to them or to read-only
  registers are ignored, all with OKAY.
* A write narrower than a word (``hsize`` 0 or 1) changes only its byte lanes.
* A snapshot or BIST start written while the core domain is in reset
  (``STATUS`` bit 4) is dropped, and ``BIST_CONTROL`` then reads 0.
* ``BIST_RESULT`` is cleared only by ``hresetn`` and is replaced when a run is
  reported. A run aborted by a reset is not reported.


4 Translation Results
=====================

The block accepts requests only while ``CONTROL`` bit 0 (lookup enable) is 1,
so no request, segment ops included, is taken while lookups are disabled. A
translate is answered by the first rule below that applies.

====  ====================================================  ===========================================
Rule  Condition                                             Response
====  ====================================================  ===========================================
1     no valid segment entry matches the ESID               segment miss, from the pipeline
2     the segment's page size is reserved                   not found, from the pipeline, no probe
3     the prefetch buffer holds the page                    found with its data, from the pipeline
4     the first match in the cached candidate groups,       found, from the pipeline
      primary before secondary, is unlocked
5     both candidate groups are cached and neither          not found, from the pipeline
      matches
6     all eight probe slots are busy                        retry, from the pipeline
7     otherwise (demand miss)                               a completion with found, not found, or retry
                                                            after the lock bound
====  ====================================================  ===========================================

An answer from the pipeline leaves 8 cycles after the request handshake, or 9
when a bubble was taken while the request waited (specification, section 2.2).
A segment op is answered found with data 0 from the pipeline. A demand miss
reads the primary group when it is not cached or holds the locked match, and
the secondary group after a primary read without a match, when it is not
cached or holds the locked match. A locked first match is read again at most
``LOCK_RETRY_LIMIT`` times per group (specification, section 5), and the answer
is retry if it stays locked.

A completion leaves only after its own line has been written into the group
buffer. A translate of the same page accepted after the completion's handshake
therefore hits, unless the group has been replaced or invalidated since. Any
answer that is not yet shown can also be turned into retry by a broadcast of
its page (section 6.2).

Because the group buffer keeps whole groups, a not-found answer can come from a
cached copy. Until the broadcast that software sends after a table change
(section 7) has been acknowledged, a translate may be answered from the old or
the new contents.


5 Handshakes
============

5.1 Core Request and Response
-----------------------------

A request is transferred in a cycle with ``core_req_valid`` and
``core_req_ready`` both high. Once raised, ``core_req_valid`` and
``core_req_data`` must stay unchanged until the transfer. ``core_req_ready``
comes from a flop and can fall in any cycle, and a request accepted in the
cycle before it falls is still taken. It is low while lookups are disabled,
during a drain, the start-up clear and a BIST run, and for one cycle for each
bubble, longer for a completion bubble that waits for a free response place
(specification, section 2.7).

A response is transferred in a cycle with ``core_rsp_valid`` and
``core_rsp_ready`` both high, at up to one per cycle. ``core_rsp_ready`` may
be low for any number of cycles and nothing is lost or repeated. Once raised,
``core_rsp_valid`` stays high and ``core_rsp_data`` stays unchanged until the
transfer. A shown answer is never rewritten, and a broadcast that names it
waits for it instead (section 5.4).

Responses carry the request tag and can leave out of order. Responses formed in
the pipeline (rules 1 to 6 of section 4, and segment ops) leave in request
order among themselves. A completion enters the response buffer in the place of
a later demand miss, in a spare place, or through a bubble that it asks for
after a timeout (specification, section 2.6), so its position among the other
responses is free. A hit on both buffers is answered within 9 cycles of its
request handshake while ``core_rsp_ready`` stays high, with the exception
stated in the specification (section 2.2).

5.2 L2 Request and Request Credits
----------------------------------

The block holds a count of request credits, 0 after a core reset and at most
15. The L2 returns a credit in each cycle with ``l2_req_credit`` high, and a
credit beyond 15 is dropped. A read is sent by ``l2_req_valid`` for one cycle
with its address and ID, only while the count is above 0, and takes one
credit. A credit returned in the same cycle as a read is counted. Each ID has
at most one read outstanding. An ID is used again only after the fourth beat
of its line has arrived and the slot's completion, if any, has entered the
response buffer.

5.3 L2 Fill and Line Credits
----------------------------

The block has two line buffers. After a core reset it gives one line credit for
each, in successive cycles with ``l2_fill_credit`` high, and then one each time
a line buffer is freed. The L2 sends a line only while it holds a line credit,
and each line uses one credit, whatever becomes of it. A line is four beats
with ``l2_fill_valid`` high, beat 0 to 3 in order, with idle cycles allowed
between beats and never interleaved with another line's beats. Lines of
different reads may return in any order. A beat for an ID that has no read
outstanding is an error of the L2.

5.4 Invalidation and Acknowledge
--------------------------------

The sender raises ``inv_valid`` for one cycle with ``inv_data``, only after its
table store is visible to L2 reads. It sends no other broadcast until
``inv_ack`` has pulsed, and nothing while ``core_rst_n`` is low.

``inv_ack`` pulses once for each broadcast, 2 cycles after the cycle in which
the block marks the broadcast's page (specification, section 7). When the
shown response is an answer for that page, or any completion, ``inv_ack`` waits
until the core has taken it and pulses 2 cycles after that handshake. A
response handshake in the ``inv_ack`` cycle counts as after the acknowledge.
``inv_ack`` comes at most 32 cycles after the later of ``inv_valid`` and the
last cycle with ``core_rsp_ready`` low.

After the pulse no answer for the named page, found or not found, that was
computed from the table before the broadcast reaches the core. A broadcast not
yet acknowledged when a core reset starts counts as done, and no ``inv_ack``
follows for it, so the sender must not wait for ``inv_ack`` across a core reset.

5.5 AHB-Lite
------------

The slave follows AHB-Lite. A transfer is taken in its address phase when
``hsel``, ``htrans[1]`` and ``hready`` are high. The slave is little-endian:
byte lane k (bits 8k + 7:8k of ``hwdata`` and ``hrdata``) carries the byte at
``haddr[1:0]`` = k. Writes take no wait state, and every read takes one. The
read data are loaded into the ``hrdata`` flops at the end of the read's last
wait state, so ``hrdata`` is valid in the cycle in which ``hreadyout`` is high
and is 0 in every other cycle. The flops are clocked by ``group_clk 0`` in
shift, because a combinational ``hrdata`` was reached from flops of all four
groups and could meet no single group's output budget.

The wait states of each transfer are listed below. A wait state is a cycle of
the data phase with ``hreadyout`` low.

============================================  ===========  ==============================================
Transfer                                      Wait states  Response
============================================  ===========  ==============================================
Write                                         0            OKAY
``TABLE_SIZE`` write, accepted                1            OKAY, after the check of ``hwdata``
``TABLE_SIZE`` write, rejected                2            ERROR, whose first cycle is the second wait
                                                           state (``hresp`` high)
Read                                          1            OKAY
``COUNT_*`` read directly behind a snapshot   6 or 7       OKAY, with the counts of the new snapshot
============================================  ===========  ==============================================

A ``COUNT_*`` read taken while a snapshot is being copied waits until the copy
has ended, takes its data in the last wait state and completes in the next
cycle. Directly behind the ``COUNTER_SNAPSHOT`` write it completes 7 or 8
``hclk`` cycles after the end of the write's data phase, depending on the
phase between ``hclk`` and ``core_clk``. A read taken after the copy has its
one wait state only.

A transfer whose address phase falls in the two ``hclk`` cycles after
``hresetn`` rises, while the slave is still in its internal reset, gets 1 or 2
wait states (2 in the first of these cycles) and then completes as listed. A
read among them takes its data in the last of these wait states and needs none
of its own.

A legal transfer is never answered ERROR because of a reset. ``hreadyout`` is
high from the third ``hclk`` edge of a reset. The master must keep ``htrans``
idle while ``hresetn`` is low, as AHB-Lite requires.

5.6 First Transfer After a Reset
--------------------------------

A domain leaves reset at the second or third rising edge of its clock after its
reset pin rises. The L2 and the invalidation sender must not send a credit, a
line or a broadcast before the fourth rising edge of ``core_clk`` after
``core_rst_n`` rises. The AHB master may start a transfer in any cycle after
``hresetn`` rises, and a transfer in the first two cycles is extended as in
section 5.5. ``core_req_ready`` is low until the start-up clear and the
configuration fetch have finished (specification, section 10.4), so the core
needs no such rule. With lookups enabled it rises within 200 core cycles after
the later reset ends. After an ``hresetn`` lookups are disabled, and it stays
low until ``CONTROL`` bit 0 is written. With nothing in flight and the table
base and size left at their reset values, it then rises at most 135 core
cycles after the end of that write's data phase.


6 Ordering Where Requests Meet
==============================

This section gives the outcome, or states that the order is free, wherever
requests, fills, probes, invalidations and configuration changes can meet on
one address, group, probe slot or macro.

6.1 Requests, Fills and Probes
------------------------------

The cases between requests, fills and probes are listed below.

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Case
     - Outcome
   * - Two translates of one page, both hits
     - answered in request order with the same data
   * - Two translates of one page, the first misses, the second accepted before
       the first one's answer has been taken
     - the second hits if the first one's fill has reached step 4 before its group read,
       otherwise it misses and takes a probe slot of its own, since misses are not
       merged. The L2 can see two reads of one group. Both are answered, in either order
   * - A translate accepted after a demand miss's answer has been taken
     - hits the group that the miss read, unless the group has been replaced or
       invalidated since, because the answer leaves only after its fill
   * - A miss while a probe for the same group or page is outstanding
     - a second probe is allocated (or retry if all eight slots are busy). Both lines are
       filled, and the later fill rewrites the way that already holds the group
   * - A demand miss and a prefetch of one page
     - both run. The prefetch result goes to the prefetch buffer and the demand result
       to the core
   * - A demand miss with seven slots busy
     - takes the eighth slot. A miss is answered retry only when all eight are busy,
       and prefetches are sent only while three slots are left
   * - A hit and a fill of its set
     - the hit returns the old group's entry if it read the tags before fill step 2,
       misses in the victim way between steps 2 and 4, and returns the new group's entry
       after step 4. The two are not mixed. The other way is not touched
   * - A fill and a lookup of another set
     - no effect on each other
   * - A prefetch-buffer write and a lookup of the same page in one cycle
     - the lookup may miss the prefetch buffer and go on to the group buffer. Both give
       the same translation
   * - A segment op and a translate in flight
     - segment ops take effect in request order. A translate accepted after a segment op
       sees its effect, and one accepted before it does not
   * - A translate and a locked first match
     - the group is read again up to ``LOCK_RETRY_LIMIT`` times, then retry, even when a
       later entry of the pair matches unlocked. The first match is taken over the cached
       groups (section 2.4)
   * - Two completions waiting
     - each leaves in a later free place, in either order
   * - Two lines from the L2
     - handled in arrival order, one line buffer each

6.2 Invalidations
-----------------

A broadcast for page P is marked in cycle T, when its bubble holds stage 4
(specification, section 7). Answers and completions are touched when their
page is P, and probes, lines and fills when they hold P or one of P's
candidate groups. Found and not-found answers are treated alike, and
segment-op, segment-miss and retry answers are never changed. The outcomes are
as follows.

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Where the broadcast meets
     - Outcome
   * - A translate in stages 1 to 3 at T
     - looked up after the tag clear and the prefetch-buffer removal, so it is answered
       from the table as read after T
   * - Stage 4 at T
     - holds the bubble, so no translate is there
   * - A translate in stages 5 to 7 at T
     - retry, data 0. A miss there gets no probe slot
   * - An answer entering the response buffer at T, or waiting in its skid entries
     - retry, data 0
   * - A completion entering the response buffer at T, or waiting in its skid entries
     - retry, data 0, whatever its page, since it no longer carries it
   * - The shown response (``core_rsp_valid`` high), an answer for P or any completion
     - unchanged. ``inv_ack`` waits until the core has taken it
   * - The shown response, any other answer
     - unchanged, and ``inv_ack`` does not wait for it
   * - A completion for P waiting in the probe engine
     - retry, data 0. No completion enters the response buffer at T
   * - A demand probe with its read outstanding
     - answered retry at once. The slot stays busy until the fourth beat of that read,
       the beats are discarded and the line is not filled
   * - A demand probe with no read outstanding
     - answered retry, and the slot is freed
   * - A prefetch probe
     - removed, an outstanding read as for a demand probe, and nothing is written to the
       prefetch buffer
   * - A line buffer holding a candidate group
     - freed without a fill, and its line credit given back
   * - A fill in progress for a candidate group, or a line of one offered while the
       broadcast is in progress
     - cancelled or refused, the victim way stays invalid, and the line credit is
       given back
   * - A prefetch-buffer entry or write of P
     - removed or discarded from the cycle after ``inv_valid`` until ``inv_ack``
   * - The candidate set in the group buffer
     - both ways written invalid at T, whatever groups they hold
   * - A broadcast that matches nothing
     - the candidate set is still cleared, and ``inv_ack`` pulses
   * - A broadcast during a BIST run
     - acknowledged without a tag write, since the block holds no translation then
   * - A broadcast during the start-up clear
     - its set is cleared in its bubble cycle, and the clear goes on
   * - A broadcast and a table change
     - the drain before the new table waits for the broadcast. A broadcast taken during
       the clear is hashed with the new table, and the clear removes all cached groups
       either way
   * - A broadcast outstanding at a core reset
     - counts as done, and no ``inv_ack`` follows

6.3 Configuration, BIST and Resets
----------------------------------

The cases between configuration changes, BIST, resets and traffic are listed
below.

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Case
     - Outcome
   * - A table base or size change under traffic
     - ``core_req_ready`` falls when the core domain takes the new values. Every
       translate, probe, completion and fill in flight finishes under the old table, so
       their answers come from the old table. The block then runs the start-up clear
       with the new table, and translates accepted after ``core_req_ready`` rises use
       the new table only
   * - Base low and high written separately
     - each write may take effect alone, so the table can move twice
   * - A write of an unchanged base or size
     - no drain
   * - Lookups disabled under traffic
     - ``core_req_ready`` falls when the core domain takes the value. Requests accepted
       before are answered as usual
   * - Prefetch disabled under traffic
     - the streams and waiting launches are cleared. Prefetch probes already sent
       finish, and the prefetch buffer keeps its entries
   * - BIST start under traffic
     - ``core_req_ready`` falls, the requests accepted before are answered, and BIST
       starts when the block is empty. After the run the segment valid bits, tags,
       prefetch buffer and streams are cleared, so translates are answered segment miss
       until the segments are written again
   * - BIST start while a run is busy
     - ignored
   * - A table change during a BIST run
     - taken by the core domain when it arrives and applied with the clear at the end of
       the run
   * - A core reset in mid-transfer
     - requests and responses in flight are lost without a response. ``core_req_ready``
       and ``core_rsp_valid`` are low from the fourth rising edge after ``core_rst_n``
       falls at the latest, and a shown response is withdrawn. Reads and lines in flight
       on the L2 are lost with the reset of the L2 side. AHB transfers complete
       normally. A BIST run is aborted
   * - An ``hresetn`` alone in mid-transfer
     - the AHB transfer is abandoned and the registers return to their reset values.
       ``core_req_ready`` falls, and core requests in flight are answered under the
       table they were accepted with, their probes under a lock-retry limit of 3 from
       the cycle in which the core domain sees the reset. The block then drains, takes the reset
       configuration with the start-up clear, and keeps ``core_req_ready`` low until
       lookups are enabled again. The segments are kept. A BIST run in progress is
       aborted, and the segment valid bits are then cleared too. A run is in progress
       from its grant after the drain
   * - Both resets together
     - all state is cleared, and the block starts as after power-up
   * - A reset in any cycle of a crossing handshake
     - both ends of the crossing are cleared, and no transfer fires or stays half done.
       The configuration is fetched again
   * - The first transfer after a reset
     - section 5.6


7 Software Rules
================

Software and the invalidation sender must follow the rules below.

* Broadcast an invalidation of the changed entry's page after adding an entry
  to a group, as well as after changing or removing one, because cached groups
  answer not found for a page that is absent.
* Raise ``inv_valid`` only after the table store is visible to L2 reads, so that
  a read sent after the broadcast finds the new entry.
* Do not wait for ``inv_ack`` across a core reset. A broadcast outstanding at
  the reset counts as done.
* Change the table with lookups disabled. Write ``CONTROL`` bit 0 low, then the
  base and size, wait until ``STATUS`` bit 0 reads 1, and enable lookups again.
  ``core_req_ready`` is low in between, and it rises once the block has applied
  the new table.
* Write the segments again after a core reset or a BIST run, since both clear
  the segment valid bits. Segment ops, like translates, are accepted only while
  lookups are enabled.
* A lock bit held for longer than 1 + ``LOCK_RETRY_LIMIT`` L2 reads of its
  group turns the translates of its page into retry.
* Every write of ``CONTROL`` with byte lane 0 enabled also writes
  ``LOCK_RETRY_LIMIT``. Software written for release 1.0 writes 0 there, which
  ends a probe at its first locked read, so it must write 3 in bits 7:4 to keep
  the 1.0 bound, or update ``CONTROL`` by read-modify-write.
