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
after S30 had ended, passed, which suggests that the top's run reads the
slice's report when it begins. The top's whole run must be taken again
once the slice's has ended, which did not fit in this stop
(``signoff/pending``, ``walker_signoff``). S34's power, 73.22 mW, is the
top's own cells and SRAMs; with the four slices at their own runs' 70.38
mW it is 354.76 mW (W4).

Not covered by the test: a repeated invalidation of one block across the
switch (the drop that the interface describes), snoops during the switch,
and more than two descriptors over the same blocks. The second phase
relies on a fixed 100 cycles between the late block's commit and the
flush, because a flush that comes before the late block's entry has
retired writes the record out and hides the fault. Its state (only the
record left) is inferred from ``RETIRE_TIME`` 0, that wait and a check that
no header has been written yet, not seen at the ports. The memory model
reads only this test's and ``descriptor_rewrite``'s blocks through their
own header lines; elsewhere the bench still accepts a code in any header
line mapped to the block's line.
