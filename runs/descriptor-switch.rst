Descriptor switch and header credit order
=========================================

One fault of the top was mended in a new layout (T32), and one fault of the
testbench that the mend's runs depend on. The slice is unchanged: R19 was
rebuilt bit for bit (DEF md5 fa11ad6e2038d9abc1bebd652d73c0e0).

A second descriptor of the same blocks
--------------------------------------

The rewrite mend of ``header-path.rst`` marks tracker entries and header
records stale when an address field is written, but a block still joined
the pending state of its line by block address alone. Two descriptors may
describe the same blocks with different header lines while only one of
them is enabled. Once the first was disabled and not busy and the second
enabled, a block of a pending line invalidated through the second joined
the line's live tracker entry (``u_lookup_entries``, ``search_found``) or
was merged into its buffered record (``link_current``), and its code went
to the first descriptor's header line. No address field is written in that
sequence, so nothing was stale, and the second descriptor's header of the
block stayed 0 over compressed data.

Each tracker entry now keeps the surface through which it was allocated,
and each header record the surface of the entry that created it (three
flip-flops each, ``entry_surfaces``, ``record_surfaces``). A header line
address follows from the block's line and its descriptor's fields, so an
entry of the block's own surface that is not stale gives the block's own
header line address. Comparing the addresses themselves would need a read
of the header SRAMs, where both are kept, in the lookup. The lookup
registers which entries of its line belong to another surface
(``view_other``) beside ``view_found``. A block that would join such an
entry waits until it has retired, as for a stale entry, and such an entry
is left out of ``lookup_found``, so that the waiting lookup does not hold
its retire. A retire merges into no record of another surface
(``link_foreign`` in ``merge_refuse``) and marks that record stale, so that
it is written out at once. The retire then creates a record once the old
one is freed. A block that is in flight, committed or pending under the
other mapping is still dropped as a repeated invalidation, and the
interface's table of cases says so for a rewrite and for a switch.

Header credits in the testbench
-------------------------------

``make bench-seeds`` had found ``random`` missing at seeds 11, 27 and 30
(B6 in ``header-path.rst``). The bench's write combiner returned header
credits in the order of their drawn delays and gave each to the write it
was drawn for, while every header credit answers the oldest header write.
Each credit now goes to the oldest outstanding write (``step_combiner`` in
``tb/dcc_bench_pkg.sv``), as trial B7 had done outside the tree.

Test
----

``descriptor_switch`` runs in ``header_lines`` after ``descriptor_rewrite``.
Descriptors 2 and 3 get ``BLOCK_BASE`` 0x04cdb708, ``LINE_COUNT`` 4 and
``HEADER_BASE`` 0x59ab68ceb1 and 0x59ab7049cc, and are enabled in turn.
With ``RETIRE_TIME`` 255 and the reads of blocks 0 to 3 held for 800
cycles, block 50 comes in through descriptor 3 while the line's entry is
live. With ``RETIRE_TIME`` 0, blocks 0 to 3 of another line commit through
descriptor 3 and only the record is left, and block 41 comes in through
descriptor 2. Each phase ends with a flush. The test checks that every
block's code reaches its own descriptor's header line with its committed
code and never the other line, and the memory model then reads those
blocks through their own header lines, so the end-of-run memory check
fails as well where a code went astray. On eb18a3b's RTL:

.. code-block:: text

   ERROR edge 11559: header of block 1336dc272, invalidated after the switch to descriptor 3 with the line's entry live, written to header line 59ab68ceb2 (mask 000400000000000f) at edge 11543, expected line 59ab7049cd
   ERROR edge 12287: header of block 1336dc2e9, invalidated after the switch to descriptor 2 with only the line's record left, written to header line 59ab7049cf (mask 000002000000000f) at edge 12271, expected line 59ab68ceb4
   ERROR edge 13645: block 1336dc272 was invalidated and fits code 2, but is still uncompressed

On the mend, 0x59ab68ceb2 is written with mask 0xf and then block 50 goes
to 0x59ab7049cd, read only after blocks 0 to 3 have committed. In the
second phase the record of 0x59ab7049cf is written out early and block 41
goes to 0x59ab68ceb4. ``header_lines`` grew from 11,078 to 13,743 edges
and its wall time stayed within noise (0.8 s at 4 jobs).

Second version of the test
--------------------------

The first version waited a fixed 100 cycles after the second phase's
commits and again before its flush, and took the record-only state on
trust. In the second version (03948f4) the second phase switches
descriptors while the line's reads are still held, and sends the late
block once a retire bound has passed. The bound is derived from the
specification's retire rule: the last commit report arrives one edge after
its commit, the commit window is 8 cycles, ``RETIRE_TIME`` is 0, and the
retire's candidates, pick and snapshot take three edges and its merge at
least five cycles. The specification gives only the merge's least time, so
the bound allows 16 cycles more. The test then fails if the late block's
read waits longer than a lookup that finds nothing to wait for (13 edges
from its acceptance, one more where a merge reached the line first), which
would mean that the line's entry was still live. It ends the phase by
waiting for the first descriptor's line, which the late block's retire
marks stale, to be written out with exactly the four first blocks, after
that retire and within the stale bound (the retire bound, four cycles for
the pick and four for the send).

Both phases now also invalidate one block of the pending line again
through the other descriptor, in flight in the first phase and committed
with its header pending in the second. The interface drops such a repeat,
so ``DUPLICATES`` must rise by exactly the number of repeats, the block
must not be read again, and the other descriptor's line must hold 0 for
it. The first phase also snoops a held block after the switch, and
``CANCELLED`` must rise by one with 0 for the block in both lines.

Each new check was seen to fail on a copy of the RTL or of the bench
outside the tree, at seed 1 and 8 lanes:

.. list-table::
   :header-rows: 1

   * - Bad input
     - ERROR line
   * - RTL before the surface mend (66f8eed's parent)
     - both phases as before, and ``header line 59ab7049cf was not written
       out by edge 12591, after block 1336dc2e9 of its line committed
       through descriptor 2 at edge 12550``
   * - repeats in a record of the other surface not dropped
       (``header_buffer.v``)
     - ``DUPLICATES rose by 0 over the switch back to descriptor 2,
       expected 1 for the repeated invalidations``
   * - repeats in an entry of the other surface not dropped, and the
       record change above
     - ``DUPLICATES rose by 0 over the switch to descriptor 3 with the
       line's entry live``, and the same for the second phase
   * - a repeat allocates an entry of its own (``search_found``)
     - ``header line 59ab7049cd holds code 2 for block 1336dc241, whose
       invalidation through that line's descriptor at edge 11097 must be
       dropped``
   * - snoops never cancel (``snoop_match.v``)
     - ``block 1336dc243 committed at edge 11690 after a snoop at edge
       11093 that should have cancelled it``
   * - a ``SURF_CTRL`` write marks entries and records stale
       (``apb_regs.v``)
     - ``header line 59ab7049cf written at edge 12551 with mask
       000000000000000f, expected mask 000000000000000f between edges 12643
       and 12674``
   * - an entry retires 40 cycles after its last commit report in place of 8
       (``order_tracker.v``)
     - ``block 1336dc2e9, invalidated at edge 12866, was read at edge
       12894, so line 59ab7049cf still had its tracker entry after edge
       12872``
   * - bench: first phase's reads held 150 cycles in place of 800
     - ``bench: the read of block 1336dc243 returned before its snoop at
       edge 11093``
   * - bench: second phase's reads held 40 cycles in place of 400
     - ``bench: the switch back to descriptor 2 ended at edge 12346, too
       late for a lookup at the record bound, edge 12218``
   * - bench: ``WRITEOUT_AGE`` 1 and 40 cycles before the repeat
     - ``block 1336dc2c2 was not committed with its header pending when it
       was invalidated again at edge 12700``

The same retire change with a reload of 23 in place of 40 (a retire 16
cycles late) passes, because the merge's slack hides it. ``header_lines``
grew from 13,743 to 14,110 edges, and its wall time stayed within noise.

Runs
----

.. list-table::
   :header-rows: 1

   * - Run
     - What
     - Result
   * - B8
     - the 12 runs of ``designs/dcc_walker.json``, ``make bench-seeds``
       and the 16 unit tracker tests on the mend (66f8eed) with the
       mended bench (aa8e205)
     - every run passes, 80 of 80 seeds
   * - B9
     - ``header_lines`` with the new test on eb18a3b's RTL and on 033851a,
       8 and 4 lanes, seeds 1 to 41, and the other 11 runs
     - on eb18a3b's RTL both phases fail at every seed and at 4 lanes (the
       Verilator build of the bench too); on 033851a every run passes
   * - B10
     - ``make bench-seeds`` on 033851a
     - 80 of 80
   * - T32
     - ``make walker-final`` on 033851a
     - see the table below
   * - S33
     - the slice's whole run on 033851a, ``-j 4``, in the slice's default
       folder, begun 5 s after S34
     - SIGNOFF PASS, 28 checks in 45 min, the same figures as S30
   * - S34
     - the top's whole run on T32 and 033851a, ``-j 6``, beside S33, C17
       and W4, 3 h 4 min
     - SIGNOFF FAIL: 28 checks passed and ``levels`` failed, see below
   * - L2
     - ``--only levels`` on the top with S33's report in place
     - PASS
   * - W4
     - ``--only power`` on the top with S33's report in place
     - 354.76 mW with the four slices
   * - C17
     - CI's steps on a clean checkout of 306894f with an empty home
     - 15 of 15 in 25 min, R19 and T32 rebuilt bit for bit
   * - C18
     - CI's steps on a clean checkout of e8d86d1 with an empty home
     - 15 of 15 in 23 min, R19 and T32 rebuilt bit for bit
   * - S35
     - the top's whole run on T32 and 9711ca2 (033851a's design and
       bench), ``-j 6``, alone, with S33's report in the slice's default
       folder, 2 h 56 min
     - SIGNOFF PASS, 29 checks, see below
   * - B11
     - the second version of the test (03948f4): ``header_lines`` at
       seeds 1 to 12, at 4 lanes, the other 11 runs of
       ``designs/dcc_walker.json``, the bad inputs above, and a Verilator
       build
     - every run on the current RTL ends BENCH PASS, and every bad input
       fails as listed above
   * - B12
     - ``make bench-seeds`` on 03948f4
     - 80 of 80 end BENCH PASS, 32 s at 4 jobs
   * - B13
     - ``signoff run --only lock,design,bench,mutants,coverage -j 4`` on
       the top, 03948f4, in a clone of the repository (``lock`` had no
       lock there to compare)
     - bench 16 of 16, lines 99.82% and branches 99.46%, mutants 30 of 30
       and 18 of 20 (survivors 103 and 106), 15.5 min
   * - G1
     - ``signoff run --only gatesim -j 6`` on the top, 03948f4, T32
     - 24 of 24 pass, with ``header_lines`` on the synthesis and the final
       netlists, 6 min 43 s
   * - C19
     - CI's steps on a clean checkout of 4c6bbda with an empty home
     - 15 of 15 in 21 min, R19 and T32 rebuilt bit for bit

.. list-table:: The top before and after (T31 on fb29eb8, T32 on 033851a)
   :header-rows: 1

   * - Figure
     - T31
     - T32
   * - cells after synthesis
     - 98,444
     - 99,934
   * - flow's final setup slack at SS, ps (estimate)
     - +10.69
     - +29.66
   * - flow's final hold slack at FF, ps (estimate)
     - +10.52
     - +8.20
   * - router violations
     - 0
     - 0
   * - flat setup at SS / hold at FF / hold at SS, ps (estimate)
     - +11.71 / +8.08 / +11.81
     - +13.53 / +8.08 / +22.13
   * - register insertion at SS, ps
     - 323.7 to 347.4
     - 312.1 to 335.2
   * - slice clock pins apart at SS / FF, ps
     - 0.8 / 0.6
     - 1.1 / 0.8
   * - header SRAMs' clock pins apart at SS / FF, ps
     - 1.2 / 2.6
     - 1.7 / 6.2
   * - slices' registers after the top's mean at SS / FF, ps
     - 10.7 / 6.9
     - 29.3 / 21.7
   * - delay cells in the top (``make hold-causes``)
     - 5,272
     - 6,704
   * - slice budgets missed on the routed top
     - 0
     - 3

Flat setup at SS is now set inside a slice (the bit packer's
``k2_residuals[102]``), and flat hold at FF is the same 8.08 ps as on T31. The top's placement (3_place.odb, ideal clocks) meets every
slice budget, but the routed top does not meet three of them (``make
slice-budgets-doc``, extracted wires):

.. code-block:: text

   wr_*   output 1184 0 300.1 245 305 -24.4 -30 -35  u_slice3/wr_out_beat[7], u_slice3/wr_out_data[558]  over current
   rd_*   output  804 0 181.7 245 185  -9.9   0 -20  u_slice1/rd_out_data[215], u_slice1/rd_out_slot[4]  under current minimum
   slot_free_* output 5 0 319.0 375 320 -21.1 -20 -35  u_slice3/slot_free_valid, u_slice0/slot_free_slot[0]  under current minimum

The write lanes' outputs of ``u_slice3`` need 300.1 ps at SS against the
slice's 245 ps: three delay cells of the top's hold repair (238 ps) stand
between ``wr_out_beat[7]`` and the east station's payload register, whose
clock arrives 300.6 ps after the port against 151.4 ps at the slice's pin.
On T31 the write lanes needed 201.7 ps. At the tree stage the slice
clock branch put the pins 194.0 ps before the registers' mean, as the tree
builder had them (193.9 ps, ``4_1_cts.log``). Routed and extracted, the
registers' mean reads 320.6 ps at SS against 340.6 ps at the tree stage,
and the pins 141.8 ps against 146.4 ps, so the registers came 20.0 ps
earlier than the tree stage's estimate and the pins 4.6 ps, and the slices
now run 29.3 ps after the top's registers. The slice is timed at the top by
its own timing views, so these paths are timed in full in the top's
sign-off, and flat timing across both levels passes at SS and FF. What is
lost is the margin between the slice's budgets and its use in the top.

S34 passed every check but one. Its timing reads setup +26.6 ps
(estimate) at SS (``rb_snoop_addr[22]`` to the tracker's snoop register)
and hold +3.75 ps (estimate) at FF (``scan_in[35]`` to the APB slave's
``pready_q``), static drop 0.45% on VDD and 0.42% on VSS, gate-level runs
24 of 24, mutants 30 of 30 and 18 of 20 (survivors 103 and 106, as on T31),
lines 99.82% and branches 99.46%, and port registers within 14.5 ps of the
mean at SS. ``levels`` failed:

.. code-block:: text

   FAIL  levels       0 of 1 items passed, 0 s
           fail dcc_slice: no run of its own has judged this GDS; see 'signoff help levels'

S33's report in ``build/signoff/dcc_slice`` gives SIGNOFF PASS on the
same slice GDS as S34's inputs (sha256 e502b4b5...), and ``signoff run
--only levels`` passes with it (L2). S34 was begun 5 s before S33, whose
start emptied that folder and whose report was written 45 minutes later.
S29, begun beside S30, failed ``levels`` in the same way, and S32, begun
after S30 had ended, passed, so the top's run reads the slice's report
when it begins. S34's power, 73.22 mW, is the top's own cells and SRAMs;
with the four slices at their own runs' 70.38 mW it is 354.76 mW (W4).

S35 was begun alone, with S33's report already in place, on the same
files as S34 (the top's GDS sha256 3bf71293..., the slice's e502b4b5...),
and gave SIGNOFF PASS:

.. code-block:: text

   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        8 of 8 items passed, 0 s
   SIGNOFF PASS dcc_walker: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

Its timing is S34's: setup +26.6 ps (estimate) at SS, hold +3.75 ps
(estimate) at FF and +22.6 ps (estimate) at SS, and port registers within
14.5 ps of the mean at SS. With the slices' power in the analysis, static
drop reads 0.70% on VDD (at ``u_slice3``) and 0.74% on VSS, and power
354.76 mW (estimate). ``runs/signoff.csv`` is its record.

The test's remaining gaps are these. The ports cannot show the buffered
record without ending it, because a snoop hit writes the line out, so the
record-only state is seen only through the late block's prompt read, and
a retire up to about 19 cycles late passes (the merge's slack and the
late invalidation's acceptance). A snoop hit on a record of a disabled
descriptor is not tested, because in the second phase it would write the
line out before the late block's retire and hide the fault. More than two
descriptors over the same blocks are not tested. The stale write's mask
check has no bad input that breaks only the mask. The memory model reads
only this test's and ``descriptor_rewrite``'s blocks through their own
header lines; elsewhere the bench still accepts a code in any header line
mapped to the block's line.
