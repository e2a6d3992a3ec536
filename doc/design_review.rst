Manitoba-DCC design review
==========================

The plan was reviewed before design work from the requirements and the plan
alone. Concrete cases were worked through it step by step (area and pins
against the floorplan, timing budgets across the boundaries and corners, the
clock and power plans, and the design's own hazards), its budgets were
recomputed, and only faults that a failing case showed were kept. The plan was
then fixed, and a second review of it, done the same way, added six cases.
Nothing beyond that working of cases is claimed here. The covering tests are
runs of the top-level testbench, the Murphi models run by ``make model``, the
flow checks and the four-state reset simulation. The status column says
whether each exists yet.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 32 8 32 18 10

   * - Case
     - Severity
     - Fix or reason for none
     - Covered by
     - Status
   * - Two invalidations of one block are queued before its dispatch. The
       first rebuild commits at 4:1 with its header still pending, and the
       second reads back the compressed data with header 0, so it re-encodes
       or skips it and the header is lost.
     - serious
     - An entry whose block is in flight, or committed with its header
       pending anywhere, is dropped as a duplicate.
     - ordering, ``make model`` (rebuild_messages)
     - bench runs pass (B1); models pass (MC1)
   * - A line retired at once puts a 2:1 header on ``wc_hdr`` about 6 cycles
       after the commit, ahead of the block's last beat at about 11. A flush
       can complete in that gap, and a reset then leaves the wrong header.
     - serious
     - A committed block is merged only after its last beat has left the
       east port register, and a flush is accepted only once every header
       write has its credit back.
     - workload (header after last beat), flush_reset
     - bench runs pass (B1)
   * - With the commit point at a tracker grant, a snoop in the grant cycle is
       answered as committed while the beats reach the east port 11 to 13
       cycles later, outside the combiner's window.
     - serious
     - The commit point is the slice's output queue read of the first row.
       Snoops reach every slice one cycle after the port, and commit reports
       reach the tracker one cycle after the commit, within the 4-cycle
       answer.
     - ``make model`` (snoop_pipeline), commit_sweep
     - bench runs pass (B1); models pass (MC1)
   * - Grants sent back to back for three queued 2:1 blocks delay the second
       and third blocks' beats by 3 and 6 cycles.
     - serious
     - With the commit at the output queue read and each block's rows read
       back to back, every beat takes the same time to the east port.
     - workload (east latency minimum equal to maximum)
     - bench runs pass (B1)
   * - Snoops on every cycle to one header-buffer bank hold its single SRAM
       port, so a hit's pending-bit clear is lost or merges starve and the
       tracker fills.
     - serious
     - Valid and tag are flip-flops, a snoop reads the bank only on a tag
       match, a row copy per bank serves repeated snoops, and a hit writes
       the line out from the row just read. Merges, lookups and write-outs
       stall instead of snoops, and waiting write-outs are searched.
       Register-file macros for the pending bits were not added, because they
       change the required SRAM count.
     - bank_snoops, ``make model`` (snoop_pipeline)
     - bench runs pass (B1); models pass (MC1)
   * - With the valid bits in the SRAM, the first merge after power-up reads
       an unknown valid and tag, random rows could be written out into real
       surfaces, and a core reset would not discard pending headers.
     - serious
     - The valid bits are flip-flops reset by ``rst_n``.
     - reset simulation, core_reset
     - bench runs pass (B1); not run yet
   * - After a core reset alone with reads outstanding, the old returns fill
       slot 0 and are encoded under the next block's address, and old credits
       overrun the restarted counts.
     - serious
     - ``rst_n`` also resets the crossbar's and the combiner's ends of the
       channels, the combiner returns its pools after reset, software waits
       for ``STATUS.idle`` before a planned reset, and the loss on an
       unplanned reset is specified.
     - core_reset, flush_reset, core_reset
     - bench runs pass (B1)
   * - A descriptor reprogrammed while its lines wait in the header buffer
       sends them to the new header base, and a lookup between two APB writes
       uses a half-written descriptor.
     - serious
     - The header line address is computed at tracker allocation and carried
       with the line, and descriptor fields are written only while the
       descriptor is disabled, else the write completes with
       ``apb_pslverr``.
     - descriptors
     - bench runs pass (B1)
   * - The end columns do not fit. 40 + 4 x 104 + 3 x 10 + 55 um exceeds the
       die, the queue macro's pins face slice 0 with no space, and the east
       column leaves under 10 um for 634 header-buffer wires running north.
     - serious
     - The queue macro is placed in R0 with its pins toward its logic, the
       east column is about 80 um wide with a 30 um lane on the SRAMs' pin
       side, and the die is about 580 x 290 um.
     - top floorplan and global route (congestion map)
     - floorplan placed (P1); global route not run yet
   * - The three macro types have a typical view only, and the plan's 5%
       derate leaves SRAM paths 11 ps optimistic against the 10% that
       sign-off needs.
     - serious
     - Macros are derated by 10%, SRAM paths are budgeted at 240 ps clock to
       output and 55 ps setup and hold, and the slack, sign-off verdicts and
       power that rest on these views are marked as estimates in the
       README, ``doc/integration.rst`` and ``doc/handoff.rst``.
     - signoff ``--early`` (sdc), both levels
     - passes (P1)
   * - The dirty queue's single SRAM port is fully used when the queue is
       backed up, so entries dropped at the pop cut the rate.
     - minor
     - Surfaces are checked before the write, and the specification states
       the condition for the full rate.
     - workload, scattered
     - bench runs pass (B1)
   * - With one header line per tracker entry, a scattered stream has at most
       32 rebuilds in flight and falls below the full rate once a rebuild
       takes more than 64 cycles.
     - minor
     - The specification states which streams reach the rate. The workload
       has render-target locality, and a scattered run reports its own rate.
     - workload, scattered
     - bench runs pass (B1)
   * - A snoop that arrives before the dispatch relies on the L2 returning
       data that includes the snooped write.
     - minor
     - Stated as an interface assumption.
     - commit_sweep
     - bench runs pass (B1)
   * - After ``apb_presetn`` alone, an acknowledge still in the synchronizer
       could complete the next access with old data.
     - minor
     - The slave raises a request only while the synchronized acknowledge is
       low, and the specification says whether an abandoned write takes
       effect.
     - apb_reset
     - bench runs pass (B1)
   * - The reset synchronizers' asynchronous-reset flip-flops cannot be scan
       flip-flops.
     - minor
     - None needed. They are the only flip-flops left out of the chains.
     - scan shift simulation
     - not run yet
   * - Mode select decides one cycle after a block's last row, so the packer
       needs two flop copies of a block, about 2,048 more flip-flops a slice.
     - minor
     - The two copies are kept and their area accepted.
     - workload (cycles per block)
     - bench runs pass (B1)
   * - An entry for a cancelled block held the head of the queue.
     - minor
     - Such entries wait in a 4-entry retry buffer.
     - ordering, random
     - bench runs pass (B1)
   * - The top needs 50,000 to 60,000 cells, not the 35,000 estimated.
     - minor
     - None in the plan. The first synthesis settles the count.
     - top floorplan and global route
     - floorplan placed (P1); global route not run yet
   * - Lane stations gated by valid risk a port skew above 5% of the period.
     - minor
     - Lane stations are left ungated, or gated one clock gate a lane and
       balanced.
     - sign-off clock check, whole run
     - not run yet
   * - The chains were unbalanced, about 1,000 flip-flops in a slice chain
       against 5,000 in a top chain.
     - minor
     - Each slice has 6 chains and the top 12.
     - scan shift simulation
     - not run yet
   * - Lane counts other than 4 and 8 do not divide a block and a row
       evenly.
     - minor
     - ``LANES`` takes 4 or 8 only.
     - workload (``FIGURE lanes``)
     - bench runs pass (B1)
   * - The slice outline was taken as the 56% core without its margin.
     - minor
     - The outline is the core at 56% utilization plus the core margin.
     - top floorplan and global route
     - floorplan placed (P1); global route not run yet
   * - Latency counts differ by one between conventions.
     - minor
     - The specification defines the count once.
     - workload (latency figures)
     - bench runs pass (B1)
   * - Case
     - Severity
     - Fix or reason for none
     - Covered by
     - Status
   * - A shader-storage write to a block during its rebuild is not snooped if
       only render writes are, so the rebuild overwrites it.
     - serious
     - ``rb_snoop`` must carry shader-storage writes before their
       invalidation, as an interface requirement.
     - ordering, random
     - bench runs pass (B1)
   * - A duplicate entry re-reads a block whose header write is still in the
       combiner, sees header 0 and re-encodes the compressed data.
     - serious
     - A write-out counts as pending until its credit returns, and the
       combiner returns a header credit only once L2 reads see the header.
     - ordering, random, ``make model`` (rebuild_messages)
     - bench runs pass (B1); models pass (MC1)
   * - While header credits are withheld, snoop hits could move more header
       lines out than the write-out slots can hold.
     - serious
     - A reserve keeps valid lines plus occupied write-out slots at 32 or
       fewer, so a hit always has a slot.
     - ordering, random, ``make model`` (snoop_pipeline)
     - bench runs pass (B1); models pass (MC1)
   * - A descriptor is reprogrammed while queued entries still depend on it.
     - serious
     - A busy count per surface keeps its fields locked until those entries
       are looked up.
     - descriptors
     - bench runs pass (B1)
   * - L2 returns for reads outstanding at a core reset arrive after the
       walker leaves reset.
     - serious
     - As an interface requirement, the crossbar's end discards them and
       holds ``l2_req_ready`` low until they have drained.
     - core_reset
     - bench runs pass (B1)
   * - Credits returned before the walker leaves reset are lost, and the
       channel then stalls.
     - serious
     - As an interface requirement, the first credit comes no earlier than
       16 cycles after ``rst_n`` rises.
     - flush_reset, core_reset
     - bench runs pass (B1)

Later findings
--------------

These were found during the design work, by the model checker, the unit
testbenches, placement and the mutants, and were reviewed the same way.

.. list-table::
   :header-rows: 1
   :widths: 32 8 32 18 10

   * - Case
     - Severity
     - Fix or reason for none
     - Covered by
     - Status
   * - The reserve rule holds valid buffer lines plus lines on their way out
       at 32, so 480 of the plan's 512 direct-mapped lines and their tags
       could never be used.
     - minor
     - The buffer became 32 fully associative records whose address and
       pending bits are flip-flops and whose row data is in the two SRAMs.
       The change was checked by working the snoop, merge, send and reset
       cases of these tables through it.
     - tracker unit bench (``make unit``), commit_sweep, bank_snoops,
       ordering, random
     - passes (B1, unit)
   * - A snoop of a block whose header write was already sent, before its
       credit returns, answered a hit each time, so a second render write
       would have its raw data labelled compressed.
     - serious
     - A hit clears the block's bit in a sent record too. The RTL already
       did so; the specification said otherwise and was corrected.
     - ``make model`` (rebuild_messages), tracker unit test ``hits``
     - passes (MC1, unit); no top-level case yet
   * - A header send in progress while a snoop of its line was in stage 1
       or 2 still carried the hit block one or two edges after the snoop.
     - serious
     - A send gives way to a snoop of its line in stage 1 and to a hit on
       its record in stage 2 or 3.
     - ``make model`` (snoop_pipeline), tracker unit test ``sendsnoop``
     - passes (unit); no top-level case yet
   * - A commit report that a snoop already answered, two snoops of one
       block one or two cycles apart, a hit and a report at the same edge, a
       cancel racing a skip, a lookup during a snoop of its block, two pops
       of one block, and a retire at a join.
     - serious
     - Each was shown correct in the RTL by a directed test and is stated in
       the specification.
     - ``make model``, tracker unit tests ``hits`` and ``lookups``
     - passes (MC1, unit)
   * - The pipeline model describes the plan's direct-mapped buffer, not the
       32 records, so its buffer findings are checked by simulation only.
     - minor
     - The model follows the 32 records as built, in five configurations
       (``runs/model.rst``).
     - ``make model`` (snoop_pipeline, run MC2)
     - fixed (MC2)
   * - A stream of snoops to blocks of one header line that are not pending
       can hold that line's header send for as long as the stream lasts, and
       snoops alternating between two records of one bank every cycle hold
       merges and sends on that bank with no bound.
     - minor
     - None. The stalls end when the snoops stop and nothing is lost;
       limiting the send hold to pending blocks would bound the first.
     - tracker unit test ``sends``
     - open
   * - The dirty queue could hold 2,046 entries, not the 2,044 stated.
     - minor
     - Admission stops at 2,041 entries with at most three on their way.
     - queue unit test (not in the repository)
     - fixed
   * - The first placement of the top missed the clock by 262 ps, through
       33 to 37 gate levels in the tracker, sequencer and dirty queue.
     - serious
     - The RTL was pipelined with the specification's cycle counts kept.
     - placement (P0, P1)
     - passes (P1)
   * - The slice synthesizes to about 35,000 cells, half the plan's 70,000,
       even at 8 lanes.
     - minor
     - ``LANES`` is 8 and the specification's planned size was corrected.
     - synthesis (P1)
     - closed
   * - Ten mutants survive the bench, among them ``LINE_COUNT``'s reset
       value and a flush done while tracker entries are valid.
     - minor
     - The bench needs the tests listed in ``runs/bench-and-mutants.rst``.
     - mutants (M1)
     - open
   * - Two RTL assertions (credit count in ``commit_unit``, queue depth in
       ``dirty_queue``) fire at time 0 from a random start, before reset has
       acted, so gate-level runs from random starts will fail on them.
     - minor
     - The RTL's checks wait for their module's first reset, and the
       bench's resets fall at time 0 so that asynchronous reset pins see
       an edge.
     - gate-level runs of the bench (S8, S9)
     - fixed at the slice (S8); at the top one run passes, the whole
       check not rerun
   * - The workload's rate is 2.013 to 2.019 cycles a block against the
       limit of 2.02, and falls to about 2.15 with L2 latencies of 60 to 90
       cycles.
     - minor
     - The specification now states the L2 latency that the full rate
       needs. The margin at the limit is small.
     - workload
     - open

   * - The slice's outputs were driven by delay cells sized for the 4 fF
       load of its SDC, and its port buffers stood near their loads, so that
       a slice input pin presented up to 28 fF. The top read 383 slice pins
       over the slew limit at SS.
     - serious
     - Port buffers next to their pins, outputs sized for 8 fF with a
       250 ps slew limit (``flow/dcc_slice/place_ports.tcl``).
     - sign-off electrical (S3, S4, S6)
     - fixed (S6)
   * - A 15 fF output load crowded buffers in front of the output queue's
       register files and left 1,250 router violations at their pins.
     - minor
     - 8 fF, which covers the measured lanes.
     - slice routing (R3)
     - fixed (R4)
   * - The channels between slices have no rows, so the ties of lane inputs
       with no neighbour, with the buffers that repair put behind them, were
       legalized beyond the next slice, up to 500 um of wire from their pin.
     - serious
     - Each tie is held in the nearest rows that a straight wire reaches,
       its buffers taken out and its net left untouched
       (``flow/dcc_walker/place_ports.tcl``).
     - sign-off electrical (S4, S6), ``make bus-routes``
     - fixed (S6)
   * - ``apb_presetn`` and five scan inputs had no port buffer, and repair
       after the tree took a buffer added at placement out again.
     - minor
     - A held buffer on every input port that lacks one.
     - sign-off electrical (S6, S7)
     - fixed (S7)
   * - Sign-off read hold 17 ps worse than the flow at SS on the wire from
       ``scan_in[30]`` to its first flip-flop in the strip (-6.7 ps).
     - minor
     - The top repairs hold to 20 ps.
     - sign-off slack (S6, S7)
     - fixed (S7)
   * - The gate-level runs of the bench failed on every run, because the
       probe looked for ``.u_slice`` where a flattened netlist writes
       ``u_u_slice0``.
     - minor
     - The probe matches the name parts that a netlist keeps.
     - gate-level bench run ``random``, seed 1, on the top's synthesized
       netlist
     - fixed
   * - The strip routes with little room: the same top at 6 threads in
       place of 8 left 277 router violations in the strip (T5).
     - minor
     - None. Runs keep 8 threads, at which the flow repeats exactly.
     - top routing (T5, T6, T7)
     - open
   * - 83 crossings of the top, the APB handshake and both reset
       synchronisers, had no entry in the sign-off configuration.
     - minor
     - Listed with their schemes and reasons.
     - sign-off crossings (S9, then ``--only crossings`` on T8)
     - fixed
   * - Static drop at the top reached 2.33% against 2% at the middle of
       slice 0, where each slice's current enters the top's grid.
     - serious
     - The top grid's pitches were halved (M7 5.4 um, M8 and M9 10.8 um).
     - sign-off ir (S9, S10)
     - fixed (S10: 0.99%)
   * - The equivalence check gives no answer, rather than a difference, for
       an AND made an OR in the slice's output queue after its rebuild
       (513 s) or in the top's logic (835 s); an inverted port buffer is
       found at once.
     - minor
     - None. The bad cases in CI invert a port buffer; a deep change may
       end as no answer, which never counts as a pass.
     - ``make equiv-case``, ``make equiv-walker-case``
     - open
   * - The top grid's via arrays from M2 and from the SRAMs' M4 up to M7
       broke the kit's V6 spacing (64,376 markers).
     - serious
     - Every connection through V6 takes a 0.078 um cut pitch.
     - sign-off drc (S9, S15, S17)
     - fixed (S15 on T14 and S17 on T17 pass drc)
   * - The outline was 1.44:1 (467.32 x 323.73 um), where the requirements
       give about 2:1, because the slice kept the plan's 822 rows when its
       cells halved.
     - serious
     - The slice takes 646 rows (98.01 x 176.58 um), so the top is 549.40 x
       276.21 um (1.99:1, 151,749 um2). The floorplan check holds the top to
       1.9:1 to 2.1:1 and each level to its die area goal.
     - floorplan check (``make check-floorplan-case`` fails on a 1.44:1
       case), top routing (T11, T12)
     - fixed (T11 to T14)
   * - Every slice input had a minimum input delay of 0 against the mean
       clock arrival, so hold repair put delay cells behind each lane pin:
       4,007 of the slice's 10,581 delay cells stood behind its input pins
       (R4).
     - serious
     - Minimum delays from the routed top at FF less 10 ps (``make
       slice-budgets``): 20 ps on the lanes, up to 75 ps on the reset.
       2,116 of 8,524 delay cells then stand behind input pins (R7).
     - flat timing at FF with extracted parasitics (``make flat-timing``),
       sign-off slack of both levels
     - fixed (R7, T14: flat hold +5.45 ps; T17: +8.90 ps; slice sign-off
       S14 and S16 pass)
   * - Across the wider top the routed clock tree came out with its
       registers 69.5 ps apart at SS, and 53 port registers of the header
       buffer more than 5% of the period from the mean (T11), where the
       estimates had 16 ps.
     - serious
     - The tree is built on estimates that follow the extraction rules, and
       the routed tree is evened out again before filling.
     - ``make metrics-walker-clock``, sign-off clocks (S15, S17)
     - fixed (T12 to T14: registers 35.6 ps apart, port registers within
       13.5 ps of the mean; T17: 21.5 ps and 10.6 ps)
   * - Snoop hits in the tracker take its one write port ahead of a
       dispatch, so hits on every edge can hold a dispatch's write until
       after the slice has reported. The commit is then lost and its header
       never written (compressed data under header 0), or a skipped block
       stays busy with an id left in the cancel list.
     - serious
     - A dispatch write still held by tracker hits when its block's report
       arrives is dropped, since the report sets the block's state
       (``runs/tracker-streak.rst``). No cycle count or port changes.
     - ``make model`` (pipeline_streak), ``make unit`` (streak,
       streak_skip), bench run ``streak``
     - fixed in the RTL and its tests; the top laid out on it (T16, T17)
       and signed off in F2 (S17, gate-level runs 24 of 24 with the streak
       run)
   * - ``apb_presetn`` met the APB reset synchronizer with no port buffer:
       placement's repair had put a lone buffer on the port, the port rule
       took it for the port buffer, and later repair took it out (S15).
       Holding it moved a scan hop of the APB registers to -0.40 ps of hold
       once the routed tree was evened out (T15).
     - serious
     - A lone buffer on an input port is held as its port buffer, and hold
       is repaired again on the extracted routes after the routed tree is
       evened out (``runs/outline.rst``).
     - sign-off electrical and slack (Q1, S17), ``make flat-timing``
     - fixed (T17: ``rebuffer5086`` on the port, flat hold +8.90 ps)

   * - The scan chains are stitched again after the tree
       (``flow/scan_order.tcl``), which moves each chain's end driver to the
       chain's new last register. In T25 repair had hung two gates of the
       logic on the driver ``scan_out_driver_31``, a buffer of
       ``u_walk_sequencer.lookup_line[33]``, and after the move they read
       ``u_order_tracker.u_blocks.g_entry[16].high[19]``: the routed top
       was not equal to its RTL. The proof from the RTL gave no answer
       after 830 s (C10) rather than naming a difference.
     - serious
     - Loads of the logic on an end driver move to a copy of the driver on
       the old register, and a load of the logic further on the way to the
       port stops the flow. A proof of the routed top against its
       synthesized netlist, register by register, runs in CI and ``make
       signoff``; on T25 it named the two registers in 9 s.
     - ``make equiv-walker``, ``make equiv-walker-paired`` and its bad case
       (``tests/cases/equiv_bad/swap_load.py``)
     - fixed (T26: both proofs pass, 71 s and 11 s)

Clock plan review
-----------------

The clocking section of the specification was reviewed the same way, from
the requirements, the specification and the plan that the section answers,
with concrete cases: a lane crossing between copies whose clocks arrive at
different times, a scan hop in shift mode, a clock gate's enable at SS and
the top's tree after a slice view changes. The review worked the figures of
R16 and T23 and did not run the flow.

.. list-table::
   :header-rows: 1
   :widths: 32 8 32 18 10

   * - Case
     - Severity
     - Fix or reason for none
     - Covered by
     - Status
   * - A lane between copies has 19.1 ps over its 20 ps minimum budget at FF
       (earliest arrival 39.1 ps). The slices' clock pins may differ by up
       to the plan's 15 ps, a capture station may sit 11 ps after its mean,
       and 5% OCV on the launching copy's tree and clock to output takes
       about 7 ps, which the slice alone never sees. At the bound this is
       -3.1 ps.
     - serious
     - The crossing is judged by flat timing, which times both netlists
       with their derates; the pin bound is to be derived from the lane's
       headroom less OCV and the latest capture station at each corner.
     - ``make flat-timing`` (hold at FF, +8.43 ps on T23; at FF +7.76 ps
       and at SS +9.46 ps on T29)
     - open (bound not derived)
   * - At SS the slice pins arrive 187.7 ps before the top's mean and the
       slice's insertion is 205.3 ps, so the slices' registers are clocked
       17.6 ps after the top's (9.3 ps at FF). Flat, a slice port register
       can then be about 31 ps from the top's mean, near the 35.45 ps bound,
       which neither level's clock check measures.
     - minor
     - The offset is to be reported at both corners and bounded, and the
       insertion value that the tree builder reads from the view stated.
     - ``make clock-groups`` reports both means; flat timing at SS and FF
     - open for the bound; the offset is stated in the specification at
       both corners (T29: 18.2 ps at SS, 7.8 ps at FF)
   * - The hold margins are sums of worst-slack differences from release
       1.0 (R7, S16, T14, T17, Q1), so an endpoint that the flow read 15 ps
       and sign-off 7.3 ps fits both figures and would sign off at -1.7 ps
       with a 6 ps margin. The loss between repair and the routed result
       (about 1.3 ps) is left out, which puts the top's sum at 8.3 ps
       against its 8 ps margin, and no figure names its corner.
     - serious
     - The differences are to be measured per endpoint and per corner on
       the current build, and the margin taken from them.
     - sign-off slack at SS and FF on R16 and T23 (whole sign-off run);
       ``make hold-margins`` compares each level's own hold with flat
       timing per endpoint at SS and FF (M1 on T29: no endpoint that the
       top reads below 20 ps is read lower flat; the slice agrees within
       0.25 ps)
     - open for the term to sign-off, which is not measured per endpoint
   * - The flat terms of the margins are taken on the slices' own paths
       (3.2 ps) and on the slices' scan hops (3 ps), which the top's repair
       cannot change, and not on the paths between the top and the slices.
     - minor
     - The top's term is to be measured as flat timing against the top's
       flow on the paths into and out of the slices.
     - ``make flat-timing``; ``make hold-margins`` (M1 on T29: flat reads
       the top's outputs that start in a slice up to 19.1 ps lower at FF,
       all with 18.9 ps or more)
     - measured
   * - After a new slice build the slice pins move, the top is rebuilt and
       the budgets are measured again, but the pins' spread at FF (4.5 ps
       at SS, 10.1 ps at FF on T23) and the earliest lane per neighbour pair
       are in no check, and no rule says when the two levels have settled.
     - minor
     - The FF spread and the earliest lane per pair are to join the top's
       clock check, and a budget measured tighter than the slice's is to
       fail it.
     - ``make slice-budgets`` reports the budgets; ``runs/clock-plan.rst``
       gives four rounds (T19 to T23)
     - open for the earliest lane per pair; the pins lay 19.4 ps apart
       at FF on T26, over the plan's 15 ps; with the slices' own clock
       branch they lie 0.3 ps apart at SS and 0.4 ps at FF on T29, and
       ``make metrics-walker-clock`` and ``metrics-walker-clock-fast`` now
       fail a spread over 15 ps at either corner
   * - The scan hop report leaves out the hops at the scan ports, and the
       scan ports' budgets in shift mode are not tabulated at either level.
       With a minimum input delay of 0 at the top and the first slice
       register 17.6 ps after the top's mean, such a hop needs 34 to 44 ps
       of delay at SS.
     - minor
     - Shift mode keeps the functional minimum delays at both levels (the
       SDC); the port hops are to join the hop report.
     - sign-off hold in ``shift`` mode at both levels; ``make scan-shift-*``;
       ``make clock-groups`` now gives each scan port's first or last
       register from the mean (T29 at SS: inputs -2.5 to +4.0 ps, outputs
       -8.2 to +5.6 ps; R19: -3.1 to +4.4 and -0.3 to +5.2 ps)
     - reported; the scan ports' budgets in both modes are tabulated in
       the specification (Clocking, Slice)
   * - A chain of odd length inverts, since each hop runs QN to SI.
     - minor
     - The stitch ends an odd chain in an inverter (``flow/scan_stitch.tcl``),
       so every chain shifts its input through unchanged; the specification
       now says so.
     - ``make scan-shift-slice``, ``make scan-shift-walker``
     - fixed in the document
   * - The specification said the register files' early clock costs input
       hold. An earlier capture clock eases hold and costs the inputs'
       setup; their 55 ps hold requirement comes from a typical-only view
       and is an estimate.
     - minor
     - Sentence corrected, and the figure marked as an estimate.
     - the document
     - fixed in the document
   * - The clock gates' enable budget leaves out the 21 ps setup
       uncertainty and OCV: 709 - 59.3 - 21 ps less the gate's setup in
       the slice, and about 31 ps less again for an enable from the far end
       of the top. No worst enable slack is reported.
     - minor
     - The enable is timed by the flow and by sign-off as a setup check at
       the gate, with uncertainty and derates; the budget is stated in the
       specification with these terms.
     - sign-off slack at SS (whole sign-off run); ``make clock-groups``
       reports the worst enable: +21.1 ps at SS in the slice (R19, 57
       gates) and +37.6 ps in the top (T29, 100 gates)
     - reported
