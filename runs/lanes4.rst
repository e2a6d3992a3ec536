The bench at 4 lanes
====================

``LANES`` takes 4 or 8 (``doc/specification.rst``, Throughput). The layouts,
sign-off and every bench before commit 5adae8f were built at 8, where the
4-lane generate branches of ``block_copy``, ``beat_history``,
``pixel_context``, ``bit_packer`` and ``intake_buffer`` are not elaborated.
No CI step could therefore show a fault in them. Two such one-line faults
passed every CI step on f68654f:

.. list-table::
   :header-rows: 1

   * - Case
     - Line
     - Change
   * - ``block_copy_anchor_bit``
     - ``rtl/block_copy.v:40``
     - ``{entry[6][31:0], entry[5][31:0]}`` made
       ``{entry[6][31:0], entry[5][31:1]}``: the 4-lane lower quad anchors
       lose a bit and shift by one
   * - ``intake_left_half_bit``
     - ``rtl/intake_buffer.v:223``
     - ``capture_data[127:0]`` made ``capture_data[126:0]``: the top bit
       of each left half beat is 0

What CI runs now
----------------

``make lanes4-bench`` (``mk/lanes4.mk``) writes a copy of
``rtl/dcc_pkg.sv`` with ``LANES`` set to 4 (``scripts/lanes_package.py``,
which changes that line only), and file lists that name the copy. It runs
the 12 runs of ``designs/dcc_walker.json`` and the encoder and slice unit
benches on it. Each run must end with its pass line and say that it ran at
4 lanes (the top bench's ``test ..., 4 lanes`` line, the encoder bench's
``FIGURE lanes 4``). The make file's list of runs must equal the design
file's. CI runs it as the step ``lanes4``.

Each own check is seen to fail on a bad input in CI's ``check_cases`` step:

* ``make lanes4-cases`` applies each fault of the table above
  (``tests/cases/lanes4_faults``) and needs the 4-lane ``workload`` run to
  fail with the lines of its ``.expected`` file.
* ``make lanes4-bench-case`` runs ``lanes4-bench`` with the package left at
  8 and needs it to miss the 12 bench runs and the encoder bench (13
  misses).
* ``make lanes-package-case`` needs the package copy to refuse a package
  whose ``LANES`` line it does not find
  (``tests/cases/lanes_package_bad``).

The test ``apb_reset`` at 4 lanes
---------------------------------

At 4 lanes ``apb_reset`` read ``SURF_CTRL`` of descriptor 0 as
``00000003`` where it expected ``00000001``. The busy bit is 1 while entries
of the surface are queued (``doc/interface.rst``), and the test's 900
entries were still queued: at 4 lanes the slices encode half as fast as at
8, and the test had read the register when they had drained at 8 lanes.
The test now reads the register again while it reads ``00000003``, for at
most 16 cycles for each of the 900 entries, and then needs ``00000001``. At
8 lanes the first read gives ``00000001``, and the run's log on 5adae8f is
the same as on f68654f, line for line. At 4 lanes busy fell 592 edges after
the first read (a copy of the test that printed it, outside the tree).

Runs
----

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - What
     - Result
   * - L1
     - f68654f
     - the 12 runs of the top bench and the two unit benches at 4 lanes
     - 11 of 12 end BENCH PASS; ``apb_reset`` fails as above; both unit
       benches pass; ``workload`` gives 3.918 cycles a block, west and
       east latency 6 to 6, snoop 4 to 4
   * - L2
     - f68654f
     - each fault of the table, the same 12 runs and the two unit benches
       at 4 lanes
     - every one of the 12 runs fails on each fault, the first error a
       block beat whose data differs from the reference encoding; the
       encoder bench fails on ``block_copy_anchor_bit`` and passes on
       ``intake_left_half_bit``, the slice bench the other way round; at 8
       lanes ``workload`` passes on each (run on 5adae8f)
   * - L3
     - 5adae8f
     - ``make lanes4-bench lanes4-cases lanes4-bench-case
       lanes-package-case``
     - 0 misses in 12 bench runs and 2 unit benches (5 s); each case fails
       as it must; ``apb_reset`` at 8 lanes gives the same log as on
       f68654f
   * - C20
     - 5adae8f
     - CI's steps on a clean checkout with an empty home
     - 16 of 16 steps in 30 min, ``lanes4`` in 5 s; the top's
       ``signoff run --only lock,design,bench,mutants,coverage`` gave bench
       16 of 16, lines 99.82%, branches 99.46%, mutants 30 of 30 and 18 of
       20 (survivors 103 and 106), the figures of B13 on 03948f4
   * - G2
     - f0c8d8d, in a clone (C20's build)
     - ``signoff run --only gatesim -j 6`` on the top
     - 24 of 24 gate-level runs pass, 659 s
   * - S36
     - c8370d1 (R19)
     - the slice's whole sign-off run, whose bench runs ``apb_reset``
     - SIGNOFF PASS, 28 checks, the figures of S33
   * - S37
     - c8370d1 (T32)
     - ``signoff run --record -j 6`` in full on the top, alone, begun with
       S36's report in the slice's default folder
     - not finished: 23 checks passed (bench 16 of 16, gate-level runs 24
       of 24, mutants 30 of 30 and 18 of 20 with survivors 103 and 106,
       drc after 7,858 s); ``exceptions``, ``clocks``, ``constrained``,
       ``sdc`` and ``levels`` were still running when it was stopped
       after 3 h 50 min, to land before the session's end
   * - L4
     - 5adae8f
     - a probe outside the tree: six more one-line changes, one or two in
       each other 4-lane branch (``beat_history``'s above-left and left
       pixel, ``bit_packer``'s beat code and beat length,
       ``pixel_context``'s half and right quad anchor), ``workload`` at 4
       lanes
     - all six fail; five with a block beat that differs from the reference
       encoding, the half select with an assertion in ``commit_unit.v``

Open
----

* At 4 lanes only the bench runs: sign-off's mutants, coverage and
  gate-level runs, synthesis and the layouts are at 8 lanes, so the 4-lane
  branches have no mutant or coverage figure.
* The top bench's checks of rate and latency are the same at 4 lanes; the
  workload figures above come from the 4-lane ``workload`` log and are not
  judged against a limit, whose figures are for the built 8 lanes.
* The bound of ``apb_reset``'s busy poll (16 cycles an entry) is taken from
  a 4-lane slice's 16 cycles a block, not from a bound that the
  specification gives for the queue.
