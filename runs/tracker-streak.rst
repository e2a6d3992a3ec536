Tracker dispatch write overtaken by its report
==============================================

Cause
-----

The order tracker has one write port for its 2,048 block states. A snoop
that hits a committed block takes it ahead of a dispatch, and the dispatch
waits in its register (``dispatch_valid``) until an edge without a tracker
hit. The pipeline model's ``pipeline_streak`` run (MC2, ``runs/model.rst``)
showed that hits on every edge can hold the write until the slice has
rebuilt the block and its report has been received. The report set the
block committed or idle, and the late write then set it busy again. A
commit was lost and its header never written, and a skipped block stayed
busy, so a later snoop left its id in the cancel list.

Fix
---

The tracker compares the dispatch's rebuild id with the four receive
registers. When the block's own report is there, the dispatch is not
written and ``dispatch_valid`` falls at that edge, because the report
already sets the state that the write would have led to. Everything else
the waiting dispatch does is unchanged. A snoop still treats the block as
in flight, lookups still wait, and a retire still keeps the entry.

No cycle count or port changes. A dispatch that is written before its
report behaves as before, and that is every dispatch unless tracker hits
come on every edge for as long as the rebuild takes. On such a run lookups
resume at the edge after the report, where before they waited for the late
write. The change adds four 11-bit comparators, an OR, 32 AND gates on the
dispatch side of the write port's row select and one term of
``dispatch_valid``. The comparison starts from the same receive registers as
the snoop's late-commit comparison, which selects the port, and is shorter
than it, so the write port's deepest path does not grow.

The flow's synthesis and timing were not run for it. A count of logic levels in
simple gates agrees. Yosys read the tracker's sources (``read_slang``, top
``order_tracker``), ran ``synth -flatten -noabc`` and ``abc -g
AND,NAND,OR,NOR,XOR,XNOR,MUX``, and ``ltp -noff`` measured the
combinational input cone of each net. ``write_row`` has 13 levels before
and after, ``snoop_clears`` 13 and the new ``dispatch_reported`` 9. The
module's longest path, from ``candidates`` into ``retire_index``, came out
at 41 to 43 levels from run to run of either version, because abc's result
varies, and it is untouched by the change.

Runs
----

The runs below were made at commit 81dd242 (RTL) or c4dc903 (model), and
the before column on an export of 57f504c, with the simulator and the
checker limited to two threads. ``make unit`` now includes the two streak
cases.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Command
     - Before (57f504c)
     - After
   * - ``make unit-tracker-streak``
     - fails: ``header of 03c0000c0 committed at edge 267 was lost``
     - passes
   * - ``make unit-tracker-streak_skip``
     - fails: ``cancel list holds id 040 with no rebuild in flight``
     - passes
   * - ``make listed-miss-bench`` (top bench, ``+test=streak``)
     - fails: ``flush accepted before the header of block 004000080,
       committed at edge 1081, was written``
     - ``BENCH PASS``, 256 snoop hits, 4 header writes
   * - ``make unit unit-tracker-streak unit-tracker-streak_skip``
     - 16 of 18 pass, the two streak cases fail
     - 18 of 18 pass
   * - ``make -C model pipeline_streak threads=2 limit=1500``
     - counterexample in MC2, ``report for a block not in flight``
     - no error, 1,386,770 states, 386 s
   * - ``make -C model pipeline_fault17 threads=1``
     - not run
     - fault found: ``pipeline does not drain once inputs stop``
   * - the rest of ``make model``, as below
     - MC2
     - no error, each seeded fault found
   * - ``signoff run signoff/dcc_walker.toml --only lock,design,bench``
     - not run
     - SIGNOFF PARTIAL with lock, design and bench passed, 16 of 16 bench
       items with ``+test=streak`` in 176 s, the same bench figures as S14
       (with ``designs/dcc_walker.json`` as committed beside this note)

The rest of ``make model`` was run as ``make -k messages pipeline_block
pipeline_foreign pipeline_line pipeline_lines pipeline_records threads=2
limit=1500`` and then the 24 fault runs with ``-j2 threads=1 limit=1500``,
47 min 19 s in all. The limit was raised because two threads were all the
machine could spare. The longest run, ``pipeline_line``, took 725 s. Every
configuration gave the same state count as in MC2, because with
``REPORT_AFTER_WRITE`` true a report never meets a waiting dispatch.

Fault 17 puts the old write back. The model's report check now accepts a
report whose block's dispatch is still waiting, so the fault shows as a
block left busy or a lost header rather than as the report itself.

Not done
--------

With the fix merged, the row ``tracker_streak`` left ``signoff/pending`` and
``make listed-misses``, which held the three cases as listed misses, was
retired with its bad case; the unit cases run in ``make unit`` and the bench
case among the sign-off bench runs. The top bench case is
now one of the sign-off bench runs in ``designs/dcc_walker.json``, so the
top's gate-level runs, coverage and mutants will run it too, and none of
these has been run with it. The slice is unchanged, and the top still needs
synthesis, layout and sign-off on the changed RTL.
