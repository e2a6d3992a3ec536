Surviving mutants of M2 and M3 (runs M4 and M5)
================================================

Sign-off's mutant check draws 30 mutants over all modules and 20 more in
control logic at each level, and runs the bench on each. Run M2 left mutants
103 and 106 of ``dcc_walker`` alive, and run M3 left mutants 3, 26 and 96 of
``dcc_slice``, and reruns of both levels at commit 2901f97 left the same
survivors. Two of them are now caught by a new part
of the ``commit_sweep`` run. The other three are equivalent, because no input
sequence tells them apart from the RTL at the ports, for the reasons given
below.

.. list-table::
   :header-rows: 1

   * - Mutant
     - Level, draw
     - Place and change
     - Answer
   * - 3
     - ``dcc_slice``, all
     - ``block_table.v:119``, ``cancel[head_slot]`` stuck at 0 in
       ``head_flagged``
     - caught by ``commit_sweep``
   * - 26
     - ``dcc_slice``, all
     - ``block_table.v:188``, ``clear_hit[13]`` inverted as the condition
       that clears ``live[13]``
     - caught by ``commit_sweep``
   * - 96
     - ``dcc_slice``, control
     - ``intake_buffer.v:133``, ``abort`` stuck at 0 in
       ``stage1_load <= row_read & ~abort``
     - equivalent
   * - 103
     - ``dcc_walker``, control
     - ``order_tracker.v:721``, ``stage2_n | scan_mode`` stuck at 1, so
       ``commit_timer`` is never reset
     - equivalent
   * - 106
     - ``dcc_walker``, control
     - ``order_tracker.v:692``, ``retire_onehot[12]`` stuck at 1 in
       ``linked_select``
     - equivalent

Cancels held in the intake buffer (3 and 26)
--------------------------------------------

The specification sends a block to the encoder only while the output queue
has room for it, and releases the intake slot of a cancelled block at the
edge its drop report is queued. A block cancelled in the intake buffer is
therefore reported from there and never needs room in the output queue.
Mutant 3 sends such a block to the encoder like any other, where it waits
for room and is dropped only at the head of the output queue. Mutant 26
clears ``live[13]`` one cycle after each dispatch, so a snoop no longer
cancels a block held in intake slot 13, which is taken only while a slice
holds 14 reads. No earlier run of the bench told either mutant apart from
the RTL.

``commit_sweep`` now ends with the task ``held_commit_cancels`` in
``tb/dcc_tb.sv``. It withholds every write credit, queues 192 blocks of
three header lines that all encode 4:1, with L2 returns in order, and waits
until reads stop. Each slice then holds 32 blocks, 16 of them in its output
queue or encoder behind a head that cannot commit and 16 in its intake
buffer. Every held block except each slice's oldest is snooped. At most
``OQ_BLOCKS`` (16) of a slice's blocks are outside its intake buffer, so at
least the held count less 16 are cancelled in the intake buffer of each
slice, and ``CANCELLED`` must rise by at least their sum (64) before the
credits return. Once they return, the existing checks see that no snooped
block is committed.

.. list-table::
   :header-rows: 1

   * - Design
     - ``CANCELLED`` while credits are withheld
     - Result of ``commit_sweep``
   * - RTL
     - 28 to 92
     - BENCH PASS
   * - mutant 3
     - 28 to 28
     - ``CANCELLED rose by 0 while write credits were withheld``
   * - mutant 26
     - 28 to 80
     - ``CANCELLED rose by 52``, and four snooped blocks, one on each
       ``wc_blkK``, ``committed ... after a snoop ... that should have
       cancelled it``

``make bench-cases`` applies the same two changes to a copy of
``block_table.v`` (patches in ``tests/cases/bench_mutants``), runs
``commit_sweep`` in the simulator on each, and passes only when each run
fails with the lines of its ``.expected`` file.

Capture register after a refused first beat (96)
------------------------------------------------

``stage1_load`` only enables the clock gate of ``capture_data``, the
register that drives ``enc_pixels``. The register file, the read sequencer
and every valid bit are the same in both designs. At 8 lanes
``row_read`` equals ``stepping``, so in the RTL ``stage1_load`` and
``stage1_valid`` are both loaded with ``stepping & ~abort``, and in the
mutant ``stage1_load`` is loaded with ``stepping``. When ``enc_valid`` is 1
at a cycle, ``stage1_valid`` was 1 in the cycle before, so ``stepping`` was
1 and ``abort`` was 0 two cycles before, and both designs loaded
``capture_data`` from the same ``read_data`` at the last edge. The two
designs therefore differ only in ``enc_pixels`` while ``enc_valid`` is 0.

The encoder uses ``in_pixels`` while ``in_valid`` is 0 in two places, and
neither reaches an output:

* ``delta_predictor`` registers the pixels on every edge. Its mask register
  restarts at beat 0, its anchor registers reload at rows 0 and 4, and the
  previous row is read only at beats 1 to 7. A block's eight beats follow
  on consecutive cycles, so the masks of a block depend only on its own
  beats.
* A block copy shifts ``in_pixels`` in on each shift of its second pass. A
  value shifted in while ``in_valid`` is 0 needs seven more shifts to reach
  ``entry[0]``, after that pass has read its eight rows, and the next fill
  of the copy shifts it out with eight consecutive accepted beats before the
  copy is read again.

No run of the bench refuses a first beat (0 aborts in the shadow runs
below, and sign-off's coverage lists ``intake_buffer.v:108``, the abort
branch, as never reached), so this mutant is never activated, and its
equivalence rests on the argument above. The argument holds for ``LANES`` = 8 only. At 4 lanes a row
is read once for two beats and the pipeline has to be argued again.

Commit timer reset (103)
------------------------

``commit_timer`` is read only in ``candidate`` (``order_tracker.v:605``),
together with ``entry_valid``. The receive registers are reset
(``order_tracker.v:72``), so ``commit_entries`` is 0 from the first reset
edge on, and the mutant's timer, at most 7 at that edge, counts down to 0
within seven edges. The reset is asserted for at least two edges, because
the synchronizer releases it two edges after ``rst_n`` rises. A core reset
also clears ``CTRL`` and every descriptor, so an entry can only be allocated
again after three APB writes (``LINE_COUNT``, ``SURF_CTRL`` and ``CTRL``)
are performed after the release. Each access crosses two-flop synchronizers
into the core and back at ``apb_pclk`` (10 ns), so the first allocation comes
far more than seven cycles after the reset, when both timers are 0. With
``scan_mode`` at 1 the reset is held off in both designs alike.

Retire link select (106)
------------------------

With the mutant, ``retire_linked`` is 1 for every retire while entry 12's
``linked`` bit is 1, whatever entry retires. ``link_select`` is unchanged,
and an entry allocated with no record of its line has link index 0
(``order_tracker.v:463`` and ``:548``). The header buffer uses
``merge_linked`` only in ``link_occupied`` (``header_buffer.v:380``), which is
used only in ``link_current``, true only if record 0 is occupied and holds
the retiring entry's line (``header_buffer.v:385``). That record cannot
exist:

* A lookup joins the tracker entry of its line where one exists, so a line
  has at most one entry.
* A record is created only by the merge of a retiring entry, for that
  entry's line, and the entry is freed at the edge the merge is done
  (``order_tracker.v:646``).
* An entry is allocated unlinked only when its lookup found no occupied
  record of its line. A lookup whose line was merged at its view edge, or
  whose found entry was freed before its decision, takes one more edge and
  is decided on a new view (``lookup_stale``).

So no record of an unlinked entry's line exists while that entry is valid,
``link_current`` is 0 in both designs, and the merge takes the same path.

Shadow registers
----------------

``make mutant-shadows`` binds ``tb/mutant_shadows.sv`` into the unmutated RTL.
The file holds a copy of each equivalent mutant's changed register, counts
the cycles in which it differs from the RTL's register, and counts the
cycles in which the difference would reach the next stage (a valid tracker
entry's timer test, ``link_current`` at a merge check, or a capture load
before ``enc_valid``). At commit cd461cb it ran the nine named runs and
random seeds 1 to 12 in Verilator, each ending BENCH PASS, in 8 min 6 s with
the build:

.. list-table::
   :header-rows: 1

   * - Mutant
     - Cycles that differ
     - Cycles that reach the next stage
   * - 96
     - 0 (0 aborts)
     - 0
   * - 103
     - 1 (a commit report at the first edge of ``core_reset``'s reset)
     - 0
   * - 106
     - 513 of 4,015 merge checks
     - 0

The mutated benches of M4 and M5, run with ``+signoff_mutant=N`` on random
seeds 3 to 12, also passed all ten runs for each of 96, 103 and 106.

Runs
----

Both runs were started side by side with ``-j 2`` each.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Command
     - Result
     - Time
   * - M4
     - 79f09cf
     - ``signoff run signoff/dcc_slice.toml --only bench,mutants -j 2 --out
       build/signoff/mut-slice``
     - bench 14 of 14, mutants 30 of 30 and 19 of 20; survivor 96
     - 9 min 45 s
   * - M5
     - 79f09cf
     - ``signoff run signoff/dcc_walker.toml --only bench,mutants -j 2 --out
       build/signoff/mut-top``
     - bench 15 of 15, mutants 30 of 30 and 18 of 20; survivors 103 and 106
     - 20 min 57 s

Every run of the bench ended BENCH PASS in both. Sign-off's figure
``rtl_simulation_s``, the time of all runs together, was 13.4 s in M4 and
10.9 s in M5, against the 40 s allowed. At commit 1a623cf, whose bench
differs from 79f09cf only in comments, all eleven runs also pass in the
simulator, with the options of the ``simulate`` macro in ``tools/tools.mk``,
and ``make bench-cases`` passes. ``signoff run signoff/dcc_walker.toml
--only coverage`` at that commit passed in 2 min 58 s, with 99.82% of lines
and 99.59% of branches.

.. list-table::
   :header-rows: 1

   * - Level
     - Before
     - After
   * - ``dcc_slice``
     - 28 of 30, 19 of 20; survivors 3, 26 and 96 (M3)
     - 30 of 30, 19 of 20; survivor 96, equivalent (M4)
   * - ``dcc_walker``
     - 30 of 30, 18 of 20; survivors 103 and 106 (rerun of M2 at 2901f97)
     - 30 of 30, 18 of 20; survivors 103 and 106, equivalent (M5)

The three equivalent mutants stay survivors in sign-off's count, because its
proof gives up on designs of this size, and both levels meet the bars with
them. The equivalence arguments are written from the RTL and were not
checked by a formal tool. ``make bench-cases`` and ``make mutant-shadows``
are not part of ``make ci``.
