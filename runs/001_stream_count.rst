..
   =============================================================================
   001_stream_count.rst : trial synthesis and the choice of STREAMS
   =============================================================================

Run 001: Trial Synthesis and Stream Count
=========================================

The full RTL was synthesized twice with the project's synthesis settings
(``flow/config.mk``: ORFS Yosys at the WC corner, LVT, RVT and SLVT offered,
empty adder map, ``-noabc``), once with ``STREAMS`` at its planned 16 and once at
the lowest accepted value, 8. Both netlists come from the same RTL snapshot,
taken after the first bench faults were fixed. The runs were made under
``build/lead/streams16`` and ``build/lead/streams8``.

The counts below are Yosys's ``stat`` totals, macros included.

=======  ======  ======  ===========  ==========================
STREAMS  Cells   Flops   Clock gates  Chip area (um2, 12 macros)
=======  ======  ======  ===========  ==========================
16       61,895  13,643  131          18,346
8        57,691  12,915  115          17,715
=======  ======  ======  ===========  ==========================

Each stream costs about 525 cells. Neither value reaches the planned 50,000
cells, and 8 comes nearest, so ``STREAMS`` is set to 8 in ``rtl/mussel_hpt.v``.
The remaining excess of about 15% lies mostly in flops (12,915, a fifth of the
cells): the eight probe slots with two 1,024-bit line buffers, the 16-entry
prefetch buffer with its 68-bit keys, and the 8-place response buffer. The
count stays well inside the specification's ceiling of 100,000 cells.

The stat lines read::

    streams16/reports/synth_stat.txt:    61895 1.83E+04 cells
    streams8/reports/synth_stat.txt:     57691 1.77E+04 cells

Not checked here: timing of either netlist, and the count after scan
replacement and repair, which the placement runs record.
