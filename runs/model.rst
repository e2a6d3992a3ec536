Pipeline model of the order tracker (run MC2)
=============================================

The pipeline model, ``model/snoop_pipeline.m``, follows ``order_tracker``,
``tracker_blocks``, ``cancel_list``, ``header_buffer`` and ``header_order``
cycle by cycle. Each firing of its rule is one edge of ``clk``, and its
registers carry the RTL's names where they can. It replaces the model of the
plan's direct-mapped buffer, so the buffer is now the 32 records as built.
``make model`` checks it with the rumur checker in five configurations,
outside CI, and seeds sixteen faults that each run must find.

Model
-----

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Unit
     - What the model holds
   * - Snoop pipeline
     - Port register. Stage 1 searches entries and records and reads the
       block's state as it will be after the next edge. Stage 2 compares the
       reports received at edge 2, notes a dispatch still to be written and
       reads the ratio row on a pending hit. Stage 3 compares the reports
       received at edge 3. The answer comes at edge 4. Also held: the snoop
       ahead and the snoop two ahead on the same block, a merge into the
       line at stage 1, and the mask written back without the hit block.
   * - Slices
     - Dispatch register, block table, snoop register, cancel, and a commit
       blocked by a match. A slice may commit (2:1 or 4:1), skip or drop at
       any edge once it holds the block. Each slice has a report register,
       and the tracker has a receive register for it.
   * - Tracker
     - Entries hold a line, a 2-bit state for each block, a busy count, an
       overflow mark, the link to the line's record and the header line
       address row. The write port is shared by snoop clears and
       dispatches. Also held: the cancel list, and the retire (candidates,
       round-robin pick, snapshot, snoop mark, then free or merge).
   * - Lookup
     - Acceptance and the view registers, which search the entries (the one
       being allocated included) and the records. Also held: the stale and
       snoop holds, the drop, retry and dispatch answers, allocation of the
       lowest free entry, and the write of its line address row.
   * - Header buffer
     - Records are buffered, waiting or sent. Each holds line and pending
       flip-flops and an SRAM row (line address and ratio mask) in bank
       ``r`` mod 2. Also held: the lowest free record, the request for
       room, the creation order with its late removal, write-out of the
       oldest line, the merge (check, read, data, write), the send
       (round-robin pick, read, data, out) with its rules for giving way,
       the header register, credits, the order of sent lines, and each
       bank user's turn (snoop, merge, entry write, send).

The model leaves out the following. Its ``REPORT_AFTER_WRITE`` assumption is
the subject of the counterexample below.

* Time. ``WRITEOUT_AGE``, ``RETIRE_TIME`` and the 8-cycle commit timer become
  events that may come at any edge: a write-out of the oldest line, or an
  entry's timers at zero. A dispatch or a commit report restarts an entry's
  timers. So the rule that a header follows its block's last beat is not
  checked, and neither is the faster join count while a lookup waits for an
  entry.
* The creation-stamp read. It is the last bank user and takes only a free
  cycle.
* Flush, ``flush_done``, ``idle``, resets, the resolve event and the event
  counters. The model starts with its header credits already returned.
* Everything before the lookup port (dirty queue, pop stages, retry buffer)
  and the reads and encoding. A lookup may come whenever the tracker is
  ready.
* Simultaneous events. At most one slice report is made an edge, and at most
  one of a credit return, an age write-out and a timer. Any snoop and any
  lookup may come at the same edge.
* Lines outside the model. They appear only through their snoops: a hit in
  another entry takes the tracker's write port for an edge, and a hit in
  another line's record takes that bank at stage 2 and holds merges and
  write-outs at stage 3.
* In the passing runs, a slice reports only after the tracker has written
  its dispatch (``REPORT_AFTER_WRITE``).

A register that the RTL holds but no logic uses is kept undefined, and the
checker stops if such a register is read. This keeps states apart only where
they differ in use, and it checks that no header code, address or mask is
taken from a row that was never written.

Parameters
----------

.. list-table::
   :header-rows: 1

   * - Run
     - Lines x blocks
     - Entries
     - Records
     - Header credits
     - Other lines' snoops
     - Bound of a run
     - Drain check
   * - ``pipeline_block``
     - 1 x 1
     - 1
     - 1
     - 1
     - no
     - none
     - yes
   * - ``pipeline_foreign``
     - 1 x 1
     - 1
     - 1
     - 1
     - yes
     - none
     - yes
   * - ``pipeline_line``
     - 1 x 2
     - 1
     - 1
     - 1
     - no
     - 3 lookups, 3 snoops
     - yes
   * - ``pipeline_lines``
     - 2 x 1
     - 1
     - 1
     - 1
     - no
     - 3 lookups, 3 snoops
     - yes
   * - ``pipeline_records``
     - 2 x 1
     - 1
     - 2
     - 2
     - no
     - 3 lookups, 3 snoops
     - no

Every configuration has a cancel list of one place. The RTL has 64 blocks a
line, 32 entries, 32 records, 4 header credits and a 16-place cancel list.
The smaller sizes keep the properties for these reasons:

* Every ordering rule is between one snoop and one block, or between a block
  and its line's entry and record. One block exercises every rule for a
  block. A second block of the same line adds the rules for a line: a snoop
  of the line holds a send and a merge, a hit writes back the mask without
  its block, a record emptied by a hit is freed, and a merge joins a record
  already waiting. A second line adds competition for an entry and a
  record: an entry is taken by another line after a retire, a merge is
  refused for want of a record, and the oldest line is written out to make
  room.
* The RTL picks the lowest free entry and record and goes round robin for
  retires and sends, and the model keeps those picks. With one entry or
  record there is no pick to miss. With two records, both banks and both
  orders of sent lines are reached.
* The cancel list inserts an id unless it is present or the list is full,
  and removes it on any report, whatever its size. With one place, two
  blocks in flight fill it, and the entry mark is used.
* Runs with two blocks or two lines are bounded at three lookups and three
  snoops, which reaches every cover point of their configuration. Runs with
  one block are unbounded. Two blocks without a bound passed 45 million
  states without finishing.
* Symmetry reduction is not used. The checker reduces only over scalarset
  indices, and the RTL tells its entries and records apart (lowest free,
  round robin, bank by bit 0). The only interchangeable indices, two blocks
  or two lines, would save at most a factor of two.

Properties
----------

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Property
     - Rule
   * - Snoop answer
     - A snoop at port edge E answers hit exactly when its block's header is
       pending at edge E + 1, with the committed code. Pending means
       committed at or before E + 1, not handed over, and not yet freed by
       its credit. A credit sampled at E - 1 or earlier must give a miss and
       one sampled at E or later a hit. This is the RTL's exact timing,
       within the interface's window.
   * - Cancel
     - A slice's cancel agrees with the ordering point. No commit follows a
       snoop that must cancel it, and a drop follows only a cancel.
   * - Header write
     - A header write carries only pending blocks that were not handed over,
       each once, with the committed code and at its line's address. A write
       whose valid is loaded after a snoop's port edge never carries that
       snoop's block.
   * - No header lost
     - A committed header stays in a report, its entry, or a buffered or
       waiting record until it is written or handed over. A credit frees the
       oldest line written.
   * - Lookup
     - A dispatch is made only while no rebuild of the block is in flight
       and no header of it is pending. A drop is made only against a rebuild
       dispatched after every snoop of the block sampled before the lookup
       was accepted.
   * - Structure
     - Reports come only for blocks in flight in valid entries of their
       line, and busy counts stay in range. A line has at most one entry and
       one record. A buffered or waiting record holds a pending block. The
       creation order lists each buffered record once, and a record is in
       one state.
   * - Drain
     - Once inputs stop, every entry, record, report and credit drains
       within 60 edges. This is checked from every state except in
       ``pipeline_records``.

Run
---

Run MC2 is ``make model`` at commit 05c7446, whose model files are those of
9cd60aa. It used 4 threads and took 27 min 38 s in all, with the message
model's runs and every fault run included. Every run passed, and the
``pipeline_streak`` run found its expected counterexample::

   pipeline_line: No error found.
   pipeline_line: 3680566 states, 18687119 rules fired in 366s.
   pipeline_streak: Assertion failed: ../build/model/pipeline_streak.m:709.7-87: report for a block not in flight

.. list-table::
   :header-rows: 1

   * - Run
     - States
     - Rules fired
     - Check time
     - Result
   * - messages, 1 tracker entry
     - 883,062
     - 3.0 M
     - 20 s
     - no error
   * - messages, 2 tracker entries
     - 1,712,778
     - 6.2 M
     - 42 s
     - no error
   * - ``pipeline_block``
     - 65,286
     - 0.47 M
     - 7 s
     - no error
   * - ``pipeline_foreign``
     - 1,241,365
     - 22.7 M
     - 184 s
     - no error
   * - ``pipeline_line``
     - 3,680,566
     - 18.7 M
     - 366 s
     - no error
   * - ``pipeline_lines``
     - 2,766,005
     - 13.2 M
     - 266 s
     - no error
   * - ``pipeline_records``
     - 3,954,377
     - 14.7 M
     - 177 s
     - no error
   * - ``pipeline_streak``
     - 22,880
     - 0.21 M
     - 2 s
     - counterexample, as expected

The direct-mapped model that this one replaces ran its two configurations
in 142 s (1,991,504 states) and 179 s (2,619,647 states), which
``doc/specification.rst`` records. The time limit of a run is now 600 s.

Each seeded fault was found, every one on one thread:

.. list-table::
   :header-rows: 1
   :widths: 8 44 16 32

   * - Fault
     - What it removes
     - Configuration
     - Found as
   * - 1
     - merge held by a snoop of its line since the snapshot
     - block
     - header written after a hit
   * - 2
     - merged record handed to a snoop at stage 1
     - block
     - header written after a hit
   * - 3
     - send gives way to a snoop of its line at stage 1
     - block
     - header written after a hit
   * - 4
     - send gives way to a hit at stage 2
     - block
     - header written after a hit
   * - 5
     - send gives way to a merge writing its record
     - joins
     - header lost
   * - 6
     - hit clears the bit in a sent record
     - block
     - drop against a handed-over header
   * - 7
     - buffer allows for the snoops ahead
     - block
     - wrong snoop answer
   * - 8
     - mask written back without the block of the hit ahead
     - line
     - header written after a hit
   * - 9
     - lookup waits for a snoop of its block
     - block
     - drop against a handed-over header
   * - 10
     - lookup reads again after a retire of its entry
     - block
     - report for a freed entry
   * - 11
     - merge refused while the line's record is sent
     - joins
     - header lost
   * - 12
     - retire waits for its entry's dispatch write
     - block
     - report for a freed entry
   * - 13
     - tracker hit wins over a commit report
     - block
     - header written after a hit
   * - 14
     - tracker allows for the snoop ahead
     - block
     - wrong snoop answer
   * - 15
     - snoop of a block in flight enters the cancel list
     - block
     - drop against a cancelled rebuild
   * - 16
     - write-out gives way to a hit on a buffered record
     - records
     - buffered record with no pending block

The joins configuration is ``pipeline_line`` with two records, one snoop a
run and no drain check. It is used for faults only.

The fault first tried as fault 10 took away the lookup's check for a merge
into its line, and the checker could not find it. A merge into a line frees
that line's entry at the same edge, so the lookup's check for a retired
entry already makes the view stale. That term in ``order_tracker.v`` is
therefore redundant.

Counterexample: a dispatch write held past its report
-----------------------------------------------------

The tracker's block states have one write port. A snoop's clear takes it
ahead of a dispatch, and the dispatch is held for as long as such clears
come (``dispatch_valid`` stays set while ``snoop_clears``). Nothing stops the
dispatched block's slice meanwhile. If tracker hits come on every edge for as
long as the rebuild takes, its report arrives while the tracker still shows
the block idle. The held dispatch write then sets the block busy. A commit is
lost in this way, and the entry later retires without merging it, so the
header is never written. A skip or drop leaves the block busy, and a later
snoop of it leaves an id in the cancel list that no report will remove.

With ``REPORT_AFTER_WRITE`` false, the checker finds this at once. Snoops
that hit in another entry come at port edges 1 to 4. The lookup accepted at
edge 2 dispatches at edge 3, the slice holds the block from edge 5 and
commits at edge 6, and at edge 7 the report finds the block not in flight.
``pipeline_streak`` keeps this run in ``make model``. In the RTL the run of
hits must last as long as the rebuild, and in the top bench case below 64
render writes in a row to the committed blocks of one line were enough.

Two directed cases reproduce it on the RTL, and both stay in as misses:

.. list-table::
   :header-rows: 1
   :widths: 28 42 30

   * - Case
     - Stimulus
     - Result
   * - tracker unit bench, ``make unit-tracker-streak``
     - 62 committed blocks of one line are snooped on consecutive edges,
       while a block of another line is dispatched and commits 40 edges
       after the first snoop
     - fails: ``header of 03c0000c0 committed at edge 267 was lost (write
       -1, credit -1)``
   * - tracker unit bench, ``make unit-tracker-streak_skip``
     - the same, with a skip, and a snoop of the block afterwards
     - fails: ``cancel list holds id 040 with no rebuild in flight``
   * - top bench, ``+test=streak``
     - render writes to the 64 committed blocks of one line on consecutive
       edges, 2, 4, 6 and 8 cycles after the invalidation of a block of
       another line, with L2 latency 8
     - fails in all four rounds, for example ``header of block 004000080,
       committed at edge 1081, was never written`` and ``block 004000080
       holds raw data that differs from the last write``

The top bench case was run by the simulator on ``tb/bench.f`` with top
``dcc_tb``, seed 1 and ``+test=streak``, as ``tools/tools.mk``'s
``simulate`` macro runs it. It is not among the bench runs of
``designs/dcc_walker.json``, and the unit cases are not in the Makefile's
``UNIT_TRACKER_TESTS``. ``signoff run signoff/dcc_walker.toml --only bench``
with the new task compiled in passed its 15 items in 173 s. The existing
unit tests ``hits`` and ``lookups`` still pass.

Not checked
-----------

The rebuild message model was rerun unchanged. Nothing listed under Model is
checked except through the simulated cases: flush, resets, time, and more
than one slice report an edge. ``pipeline_records`` has no drain check.
``doc/specification.rst`` (Model checking) and ``doc/design_review.rst``
still describe the direct-mapped model and its open item, and do not yet
list the counterexample.
