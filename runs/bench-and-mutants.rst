Testbench and mutants at commit 49238d4
=======================================

CI's first two steps ran on a clean clone of commit 49238d4. The bench (run
B1) passed its eleven runs in 138 s, compile included::

   PASS  bench
   figures: bench_lanes=8 bench_cycles_per_block=2.018 bench_west_latency_min=6
   bench_west_latency_max=6 bench_east_latency_min=6 bench_east_latency_max=6
   bench_snoop_latency_min=4 bench_snoop_latency_max=4
   bench_scattered_cycles_per_block=11.917

The mutant step (run M1) met both bars in 697 s on 8 cores. Ten mutants
survived, and each needs a better test:

.. list-table::
   :header-rows: 1

   * - Mutant
     - Place
     - What the bench misses
   * - 6
     - ``header_buffer.v:232``, one bit of a record's pending search stuck at 1
     - a lookup that meets a record whose bit 14 of a 16-block group is clear
   * - 14
     - ``cancel_list.v:40``, ``full`` inverted
     - a cancel list that fills, so the entry-mark path is taken
   * - 15, 101, 109
     - ``apb_regs.v:271`` to ``280``, ``LINE_COUNT``'s reset value and write
     - no read-back of ``LINE_COUNT`` after reset and after a write
   * - 17
     - ``dirty_queue.v:340``, bit 2 of the busy-count release select stuck at 0
     - busy bits of surfaces 4 to 7 are never read while they fall
   * - 94, 106
     - ``order_tracker.v:692``, the retire link select
     - a retire of an entry whose line is also buffered, checked at the
       header port
   * - 103
     - ``order_tracker.v:721``, the commit timer's reset
     - a commit report in the first cycles after a core reset
   * - 108
     - ``order_tracker.v:850``, flush done while entries are valid
     - a flush accepted while the tracker still holds entries

Earlier, the bench itself had shown a fault of its own: its latency probe
rounded edge times one edge late, which read west 7 and east 5. That was
fixed in the bench before B1, and the figures above are from the corrected
probe.
