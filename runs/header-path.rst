Header age, descriptor rewrites and the header-write pins
=========================================================

Three faults of the top were mended in one new layout (T31). The slice is
unchanged: R19 was rebuilt bit for bit on this machine's clean build
(DEF md5 fa11ad6e2038d9abc1bebd652d73c0e0) and signed off again (S28).

Header line written before its age
----------------------------------

The header buffer forms the age of the oldest line from a creation stamp
held beside the head record's number (``stamp_valid``, ``stamp_record``,
``head_stamp``). The stamp stayed valid after its record had left the
creation order. When a new line's record was created at the head of an
empty order under the number that the last head had, ``stamp_known``
matched the old stamp at the next edge, the line was aged from the old
record's creation, and ``head_expired`` was set three edges later. The line
was written out about 25 cycles after its commit instead of
WRITEOUT_AGE later. Data and headers stayed correct, but sparse traffic lost
its merges.

The stamp is now dropped when its record leaves the order (a write-out or
a snoop's removal), a stamp read whose record leaves before the read ends
is not taken, and the age pipeline (``head_known``, ``head_aged``,
``head_expired``) is cleared with the stamp.

Blocks after a descriptor rewrite
---------------------------------

A block joined the tracker entry of its line, and a retire merged into the
buffered or waiting record of its line, by block address bits [35:6]
alone. The entry's header line address is computed at allocation and the
record's at creation, so a block invalidated after its surface's
``HEADER_BASE`` or ``BLOCK_BASE`` was rewritten went to the old header
line while that line was pending. The new surface's header of the block
stayed 0 over compressed data.

An APB write to any descriptor's ``BLOCK_BASE``, ``HEADER_BASE_LO`` or
``HEADER_BASE_HI`` now raises ``remap`` for one cycle, which marks every
tracker entry and every header record then held as stale. A lookup that
would dispatch into a stale entry waits until that entry has retired, and
then allocates one of its own. The retire of a stale entry merges into no
record, no retire merges into a stale record, and a record created from a
stale entry is stale. Such a retire is refused until the line's record has
been freed. Stale buffered lines are written out at once, so that wait is
short. The marks are global rather than per surface, so a rewrite also
holds lines of other surfaces apart for as long as their entries and
records live, which costs merges only.

The first version of the mend deadlocked in the rewrite test (B3).
The waiting lookup's view of the stale entry kept ``retire_clean`` at 0
(``lookup_found``), so the entry never retired and the lookup never ended.
Stale entries are now left out of ``lookup_found``. A lookup that waits on
such an entry reads again once it has retired, as for any retire under a
lookup.

The cost is 64 flip-flops (``entry_stale``, ``stale``), a pulse register
in ``apb_regs``, and a few gates in the lookup decision, the merge check
and the write-out condition.

Header-write pins
-----------------

The ``wc_hdr_*`` pins (1 input, 360 outputs) stood in the north-east pin
row beside ``rb_snoop_*``, x = 502.57 to 545.77 um on T29, although the write
combiner stands east. They are now one column on the east edge, from 2 um
below the core's top edge downwards at a 0.12 um step on M4 and M6, level
with the top strip and east of the header SRAMs and their datapath lane.
The floorplan rules hold ``wc_hdr_*`` to the east edge and to M4 and M6.

Runs
----

.. list-table::
   :header-rows: 1

   * - Run
     - What
     - Result
   * - B2
     - the two new tests, then apart, on an export of 4288fe7's RTL, 8 and
       4 lanes
     - both fail: the age test with 4 header lines written 25 to 39
       cycles after their commit; the rewrite test with blocks 57 and 40
       written to the old header lines (mask 0x020000000000000f to
       0x0040000001, mask 0x000001000000000f to 0x0040100002); the 12
       existing runs pass
   * - B3
     - the 14 runs on the first mend
     - the rewrite test hangs to the watchdog (flush never accepted,
       block 57 never read); the other 13 pass
   * - T30
     - the flow on the first mend with the east pins
     - setup +21.30 ps, hold +14.77 ps, no router violations; the two
       header SRAMs' clock pins 27.2 ps apart at SS
   * - B4
     - the 14 runs on e0e33ca, 8 and 4 lanes (the new tests and
       ``descriptors`` at 4)
     - every run ends BENCH PASS; the lone lines leave 324 to 338 cycles
       after their first commit; block 57 goes to 0x5a12345671 after
       blocks 0 to 3 went to 0x0040000001, block 40 to 0x01fedcba92
   * - S29a
     - the top's whole run on T31, stopped after 8 checks
     - ``design`` failed: ``bench/runs: 14 runs (at most 12)``; the two
       new tests became one run, ``header_lines``, and ``random`` draws
       its timing twice in one run in place of seeds 1 and 2 (eb6295c)
   * - B5
     - the 12 runs of ``designs/dcc_walker.json`` and ``random +seed=2``
       on eb6295c; ``header_lines`` also on the export of 4288fe7 and at
       4 lanes
     - every run ends BENCH PASS; on the export ``header_lines`` fails
       with both faults (4 lines written early, blocks 57 and 40 on the old
       lines)
   * - T31
     - ``make walker-final`` on fb29eb8 with R19
     - see the table below
   * - S28
     - ``signoff run --record -j 6`` on the slice (R19)
     - SIGNOFF PASS, 28 checks, 70.385 mW (estimate)
   * - S30
     - the slice's whole run on eb6295c, ``-j 4``, beside S29's first 40
       minutes, in a folder of its own
     - SIGNOFF PASS, 28 checks, the same figures as S28
   * - S29
     - the top's whole run on T31 and eb6295c, ``-j 6``, 2 h 40 min
     - SIGNOFF FAIL: 28 checks passed and ``levels`` failed (``dcc_slice:
       no run of its own has judged this GDS``), see below
   * - S32
     - the top's whole run on T31 and 8e8c863 (design files as eb6295c),
       ``-j 6``, alone on the machine, with S30 in the slice's default
       folder, 2 h 46 min
     - SIGNOFF PASS, 29 checks, see below

.. list-table:: The top before and after (T29 on 9b9edd6, T31 on fb29eb8)
   :header-rows: 1

   * - Figure
     - T29
     - T31
   * - flow's final setup slack at SS, ps (estimate)
     - +25.24
     - +10.69
   * - flow's final hold slack at FF, ps (estimate)
     - +7.44
     - +10.52
   * - router violations
     - 0
     - 0
   * - flat setup at SS / hold at FF / hold at SS, ps (estimate)
     - +13.53 / +7.76 / +9.46
     - +11.71 / +8.08 / +11.81
   * - register insertion at SS, ps
     - 318.3 to 342.1
     - 323.7 to 347.4
   * - slice clock pins apart at SS / FF, ps
     - 0.3 / 0.4
     - 0.8 / 0.6
   * - header SRAMs' clock pins apart at SS / FF, ps
     - not recorded
     - 1.2 / 2.6
   * - ``wc_hdr_*`` pins
     - north edge, x = 502.57 to 545.77 um
     - east edge

S29 passed every check but ``levels``. Its timing reads setup +14.3 ps
(estimate) at SS (``rb_snoop_addr[2]`` to the tracker's snoop column
register) and hold +8.35 ps (estimate) at FF (a scan hop in the tracker's
retire state), static drop 0.41% on VDD and 0.53% on VSS, gate-level runs
24 of 24, mutants 30 of 30 and 18 of 20 (survivors 103 and 106, as before),
lines 99.82% and branches 99.46%, and port registers within 13.8 ps of the
mean at SS. Its timing audit took 2 h 10 min (func and shift at SS, one
thread each), against more than 3 h on T27 and T29. ``levels`` failed
because the slice had been rebuilt at 05:16 by a later ``make`` target: the
slice's synthesis waited on every RTL file, so the top's mend made it stale
by date. The DEF came out the same (md5 fa11ad6e...), but the GDS bytes
differed, and the slice report in the default folder (S28) was on the
earlier GDS. S30 had judged the new one; with its report in the default
folder, ``signoff run --only levels`` passes (L1). The slice's synthesis
now waits on the slice's own files only (``flow/flow.mk``). The top's
whole run was started again (S31) and stopped after 56 minutes, with 18
checks passed and its audit a quarter done, to give a dry run of CI the
machine before the records were closed. That dry run (C15, a9e5445)
passed CI's 15 steps in 41 minutes and rebuilt R19 and T31 bit for bit
(top DEF md5 458588f64d592884e662c37c6708eba1). Power in S29 (74.01 mW) is the top's own cells and
SRAMs, without the slices, because the slice's run was not taken.

S32, the top's whole run on the same files with S30 in the slice's default
folder, gave SIGNOFF PASS with 29 checks in 2 h 46 min (its timing audit
ended 9,970 s after the start). Its timing, gate-level runs, mutants and
coverage read as S29's: setup +14.3 ps (estimate) at SS, hold +8.35 ps
(estimate) at FF, 24 of 24, 30 of 30 and 18 of 20, lines 99.82% and
branches 99.46%, port registers within 13.8 ps of the mean at SS. With each
slice counted at the 70.38 mW of its own run, power is 355.55 mW
(estimate) and static drop 0.70% on VDD and 0.74% on VSS. ``levels``
passed. The flow now redoes a stage only when an input's content changes
(``scripts/stamp.sh``), so a slice rebuilt to the same views no longer
remakes the top's synthesis, placement and routing; the top's GDS, which
merges the slice's, is written again whenever the slice's GDS bytes change.

Synthesis of the top gave 98,444 cells for T31 (98,650 for T30). The
slice budgets hold on T31 at SS and FF (``make slice-budgets``). The
nearest minimums are ``slot_free_*`` at -17.7 ps against -20 ps and
``rpt_*`` at -4.9 ps against -15 ps.

Not run: the Verilator build of the bench was made on the first mend only
(all 14 runs gave the simulator's results there). The sign-off's bench runs
seed 1 only. ``make bench-seeds`` (B6, outside CI) runs ``random`` and
``header_lines`` at seeds 2 to 41: ``header_lines`` passes at all 40, and
``random`` misses at seeds 11, 27 and 30 on the snoop check. In each miss
the bench's write combiner returned two header credits in the order of
their drawn delays, not of the writes, and credited the first to the later
write, while the walker frees the oldest sent line on each credit, as the
interface states. The bench then expects a hit on a line that the walker
has freed (seeds 27 and 30), or none on one that it still holds (seed 11).
At seed 30, write 33 (edge 3603) drew credit edge 3610 and write 32 (edge
3589) drew 3627; the walker freed write 32's record at 3610, and the snoop
of one of its blocks at 3622 missed. Giving each credit to the oldest
outstanding write in a copy of the bench (B7) passed all 82 runs at seeds 1
to 41. The bench in the tree is left as S30 and S32 judged it, and the miss
stands in ``signoff/pending`` (``bench_credit_order``) until both levels'
whole runs are taken on the mended bench. ``designs/dcc_slice.json`` lists the same bench's runs without
``header_lines``, which exercises the top's tracker and header buffer.
The bound that the age phase applies (commit + 8 + WRITEOUT_AGE) is 16
cycles looser than the 324 cycles that the design gives, so a line that
leaves less than 16 cycles early passes.
