Clock plan, hold at its cause and the slice's budgets (runs R8 to R19, T18 to T26)
==================================================================================

Release 1.0 carried 8,562 delay cells and hold buffers in the slice and
24,302 in the top (R7 and T17, counted again on a rebuild of dda7865 by
``scripts/hold_causes.tcl``). Each cell is counted under the first cause
that fits its chain:

.. code-block:: text

   dcc_slice (R7)                             dcc_walker (T17)
     scan hop                      5805         scan hop                    13048
     input port, minimum budget    2099         input port, minimum budget   4112
     into a block or memory input   523         from a block or memory       3869
     through logic into a register   50         output port                  1200
     other                           50         through logic                1105

Scan hops
---------

The chains were stitched by location after the first global placement, so
that 7,605 of the slice's 11,901 hops crossed from one leaf net of the
later tree to another. R8 stitches each chain again once the tree is
built (``flow/scan_order.tcl``), so that the registers of one leaf net
follow each other, and keeps every chain's registers and ends. Hops
across leaf nets fell to 768, the chains' wire grew from 25.1 to 31.2 mm,
and the slice's hop cells fell from 5,805 to 515. In the top the chains'
wire fell from 139 to 62 mm and the hop cells to 175.

Skew bounds and early lane registers
------------------------------------

Three trials changed the slice's tree itself and were judged after the
tree and at global route. None was kept.

.. list-table::
   :header-rows: 1

   * - Run
     - Change from R8
     - Insertion at SS (estimated), ps
     - Setup after the tree, ps
     - Delay cells
   * - R8
     - none
     - 170.2 to 228.5
     - +19.26
     - 3,775
   * - R9
     - skew held to 12 ps
     - 252.5 to 259.5
     - +8.43
     - 4,316
   * - R10
     - skew held to 30 ps
     - 223.1 to 237.7
     - +14.13
     - 4,239
   * - R11
     - lane input registers asked 20 ps early
     - 171.8 to 260.3
     - +4.81
     - 3,338

A bound on skew delayed the whole tree and added cells. Early lane
registers took 770 cells off the lane inputs but cost 14 ps of setup and
spread the tree to 88 ps.

Estimates at global route
-------------------------

T18 is the top with the new chains, the margin of 8 ps and no step after
routing, on R7's slice. Routed, its path from ``u_slice3/wr_out_data[102]``
into the east column's station kept 103.9 ps of hold at FF behind four
delay cells. The flow's global route priced clock wires by the platform's
layer values, while the tree had been built on estimates that follow the
extraction rules. At the station's clock pin:

.. code-block:: text

   estimate                                    arrival at FF
   placement, extraction rules (tree)           221.6 ps
   global route, platform layer values          259.7 ps
   global route, extraction rules               207.4 ps
   routed, extracted                            204.8 ps

The clock buffers' loads read 14 to 40% higher at global route than
extracted (56.0 against 39.9 fF at the root), so the east column, nine
levels deep, looked 55 ps late. From R12 and T19 both levels repair global
routes on estimates that follow the extraction rules
(``tools/route_estimates.tcl``). The top's cells fell from 12,016 (T18) to
6,570 (T19), those behind the slice outputs from 3,404 to 68, and setup
rose from +18.05 to +39.74 ps.

R13 and T20 left hold to global route alone. The slice then ended at
-1.85 ps on ``rd_in_data[67]``, a lane input that global route had left
at the 6 ps margin, and the top gained nothing (6,723 cells against 6,570),
so both keep the repair after the tree.

Slice budgets
-------------

On T19 the routed top exceeded four of the slice's budgets: slot release
needed 369.7 ps against 335, reports 404.4 against 400, and the write
lanes and slot release had to hold 15.7 and 9.6 ps after the mean clock
arrival where the budgets gave 0. The write lanes' and scan outputs'
maxima, which T17 had exceeded (Q2), were met (191.7 and 178.3 ps). The
budgets were derived again as ``make slice-budgets`` proposes, and each
new slice moved the top:

.. list-table::
   :header-rows: 1

   * - Top
     - Slice budgets changed
     - Outside the budgets
   * - T19 (R12)
     - none
     - slot release 369.7 / -9.6, reports 404.4, write lanes -15.7
   * - T21 (R14)
     - slot release 375 / -20, reports 410, write lanes -20
     - write lanes -29.2, reset 452.1
   * - T22 (R15)
     - write lanes -30, reset 455
     - reset minimum 53.6 against 75
   * - T23 (R16)
     - reset minimum 40
     - none

R16 is R15's layout with a new reset minimum, and T23 is T22's DEF bit for
bit. On T23 the write lanes hold 26.0 ps (budget 30), slot release 13.5
(20), the reset arrives 53.6 ps after the mean (40), and the nearest
maximum is the snoop at 447.2 ps (460).

Slew at the write-lane outputs
------------------------------

``make signoff`` on a clean checkout of f167f46 (F3) rebuilt R16 and T23
bit for bit. The slice's sign-off (S18) then failed one check:

.. code-block:: text

   fail slew/func/SS: 12 pins over; worst wr_out_data[458] 0.2812 ns (at most 0.25),
     wr_out_data[713] 0.2809 ns (at most 0.25)

The write lanes' minimum output delay of -30 ps had hold repair pad their
outputs, and on these 12 it put an HB1xp67 between the port buffer and the
pin, where it drove the pin's 8 fF. The flow's final report had counted 17
slew violations, which no check of the flow read. R17 held the wire from
each output's port buffer to its pin, and repair then swapped the buffer
itself for a delay cell (22 pins over, up to 286.4 ps). R18 holds the buffer
and its wire (``flow/dcc_slice/place_ports.tcl``): no pin is over the limit,
and the slice has 4,142 delay cells, flow setup +16.61 ps and hold
+5.65 ps.

The same ``make signoff`` run stopped during the top's sign-off, which the
machine ended after 2,423 s (exit 137) for want of memory, with S20 and a
build of T24 running beside it. Its electrical check had failed on 6 slice
input pins of the read lanes (worst ``u_slice1/rd_in_data[459]``, 356.4 ps
against 275.3 ps), each driven by an INVx1 that the slice placement's
repair had left in place of an output port buffer. Its slack, power,
bench, coverage, rtl, equiv, lvs and macros checks had passed. S20 signed
off R18 alone (SIGNOFF PASS, 27 checks, 70.29 mW).

Outline
-------

S20's figures showed the slice 0.11 um narrower than release 1.0's
(17,268.5 against 17,287.5 um2): the slice's outline followed its
synthesized area, which the new budgets had moved since R14, and the top
narrowed by 0.43 um with it. R19 freezes the width at R7's 1,773 sites
(``flow/dcc_slice/outline.tcl``), which R19's netlist needs 95.59 of 95.74
um of. R19 and T25 keep 97.90 x 176.58 and 548.96 x 276.21 um. On T25 the
flow reads no slew violation, and the worst slice input pin of a lane at
SS is 222.0 ps (``u_slice1/rd_in_data[229]``), read in the timer on T25's
extracted wires. Its budgets hold but one: the reports must hold 0.4 ps
after the mean clock arrival at FF, where their budget gives 0.

Equivalence of T25 and the chains' second stitch (T26)
------------------------------------------------------

CI on 0454421 (C10) failed one step of 15: the proof of the routed top
against its RTL (``make equiv-walker``) ended without an answer after
830 s, asking for the reset to be named. A proof of T25's routed netlist
against its synthesized netlist, register by register with equal names
(run E1, 9 s), found the two differ:

.. code-block:: text

   Found difference for PO: u_walk_sequencer.lookup_line[33]$_DFFE_PP_:data
   diagnosis: suspect: scan_out_driver_31 (BUFx3_ASAP7_75t_SL) net net15126
   Verdict: NOT-EQUIVALENT (exit 1)

The first stitch ends each chain in a driver of its ``scan_out`` port,
here a buffer of ``u_walk_sequencer.lookup_line[33]``. Repair before the
tree had hung two gates of the logic (an OR2 and an OAI22 of the sequencer's
next-line logic) on that buffer's output. The second stitch after the tree
(``flow/scan_order.tcl``) moved the buffer's input to the chain's new last
register, ``u_order_tracker.u_blocks.g_entry[16].high[19]``, so those two
gates read the wrong register: the routed top was not equal to its RTL.
No other end driver of either level had such loads (read from both routed
netlists by script). The second stitch now moves such loads to a copy of
the driver on the old register (``scan_out_driver_31_logic`` in T26), and
stops the flow if any load of the logic sits further on the way to the
port.

The slice's DEF and views came out R19's bit for bit. T26 is T25's
placement (the same placed DEF) with the copy, built again from the tree
on:

- ``make equiv-walker``: EQUIVALENT in 71 s; the proof paired register by
  register against the synthesized netlist (``make equiv-walker-paired``,
  new in CI and ``make signoff``): EQUIVALENT in 11 s, and NOT-EQUIVALENT
  in 10 s on its bad case, which moves one gate's input to another
  register (``tests/cases/equiv_bad/swap_load.py``); the top's other bad
  case, an inverted port buffer, NOT-EQUIVALENT in 306 s.
- 0 router violations, flow setup +29.66 ps and hold +14.72 ps; flat
  timing +13.53 ps at SS and +8.08 ps at FF; scan shift 36 chains, 0
  failed; four-state reset 0 control outputs unknown 400 cycles after
  release; SLVT 9.99% of standard cells.
- 6,415 delay cells and hold buffers (5,825 in T25), of which 3,591 behind
  input ports with a minimum budget, 1,276 at output ports, 249 on scan
  hops, 369 through logic into a register and 14 on direct register to
  register paths.
- Every slice budget is met at SS and FF (``make slice-budgets`` on T26's
  extracted wires). The reports' minimum reads +3.5 ps against their
  budget of 0 (T25: -0.4 ps), the write lanes' -11.1 ps against -30 and
  slot release's -15.8 ps against -20. The nearest maximum is the
  dispatch inputs' 366.1 ps against 405.
- The four slice clock pins lie within 16.0 ps of each other at SS (123.8
  to 139.8 ps) and 19.4 ps at FF (73.6 to 93.0 ps), where T25 had 11.0 and
  14.3 ps and the plan asks for 15 ps at FF. The end copies (``u_slice0``
  and ``u_slice3``) are late from the tree on, and each stage widens the
  spread:

  .. list-table::
     :header-rows: 1

     * - T26, slice clock pins apart
       - SS, ps
       - FF, ps
     * - after the tree, the tree builder's estimates
       - 7.6
       - 10.9
     * - global route, its estimates
       - 11.6
       - 14.9
     * - routed, extracted
       - 16.0
       - 19.4

  Each pin has a leaf buffer of its own within 55 um, so the difference
  lies in the branches above. Delaying the middle copies would take as much
  from the lanes' minimum margin, so a fix needs the slice budgets as well. The earliest lane into a slice arrives 27.4 ps after the
  slice's mean at FF (budget 20), and flat hold at FF, which times the
  crossings between copies with both netlists, is +8.08 ps. The bound is
  not met and stands in ``signoff/pending`` (``slice_clock_pins``).
- Port registers lie within 21.3 ps of the mean at SS
  (``u_order_tracker.u_header_buffer.header_address[29]``, bound
  35.45 ps), registers 305.9 to 341.2 ps, worst scan hop 19.7 ps at SS and
  13.0 ps at FF.

The read-back of T26's hand-off (``make handoff-readback`` on a clean
checkout of 7d70f00) passed the slice and the top's layout, and failed the
top's timing:

.. code-block:: text

   FAIL dcc_walker_rc0.spef was not read cleanly
     Warning 1652: ... line 1842170, pin scan_out_driver_31_logic:17 not found.
   FAIL no mode, corner and parasitics to time

The copy of the end driver and its output net had been given the same
name, so a node of the net in the SPEF read as a pin of the instance. The
net is now ``scan_logic_31``, and no other net of either level shares an
instance's name (read from both DEFs). T27 is T26 with that net renamed:
its DEF has every net's wires as T26 (compared net by net), so T26's
figures above stand for T27.

Figures
-------

.. list-table::
   :header-rows: 1

   * - 
     - R7
     - R19
     - T17
     - T25
     - T26
   * - delay cells and hold buffers
     - 8,562
     - 3,926
     - 24,302
     - 5,825
     - 6,415
   * - flow's final setup / hold, ps
     - +21.36 / +8.66
     - +11.27 / +8.08
     - +2.69 / +18.72
     - +9.16 / +14.84
     - +29.66 / +14.72
   * - flat timing, setup at SS / hold at FF, ps
     - 
     - 
     - +2.69 / +8.90
     - +13.53 / +7.98
     - +13.53 / +8.08
   * - insertion at SS, ps
     - 192.0 to 212.0
     - 198.5 to 217.2
     - 284.7 to 306.3
     - 310.4 to 332.4
     - 305.9 to 341.2
   * - port registers from the mean at SS, ps
     - 10.2
     - 9.6
     - 10.6
     - 10.7
     - 21.3
   * - SLVT share of standard cells
     - 4.93%
     - 4.49%
     - 9.91%
     - 11.05%
     - 9.99%
   * - utilization at the start of placement
     - 55.55%
     - 55.97%
     - 
     - 
     - 
   * - router violations
     - 0
     - 0
     - 0
     - 0
     - 0
   * - slice power at TT, sign-off, of it clock tree
     - 70.72 / 5.64 mW (W1)
     - 70.38 / 5.44 mW (S21, S22)
     - 
     - 
     - 
   * - top's own power at TT, of it clock tree
     - 
     - 
     - 73.75 / 13.50 mW (W2)
     - 
     - not recorded (S23 gave no verdict)

The figures of R19, T25 and T26 were read with the project's own checks
on the builds that made T25 and T26 (T26 on commit 7d70f00). The top's
sign-off was not run on T25. On T27, ``make signoff`` (F5) signed off the
slice (S22) and the top's run (S23) had passed 21 checks and failed none
when these records were written, without a verdict yet. The slice's sign-off on R19 (S21) gave
SIGNOFF PASS with 28 checks and 70.38 mW, 5.44 mW of it in the clock tree;
release 1.0's clock share was not recorded.

T28: a clock branch of the slices' own
--------------------------------------

The tree builder hangs each slice clock pin on a leaf of its own at the
second level of the top's tree. In T27 the end copies' leaves hang behind
branch wires of 108 to 128 um (``clknet_1_0_0_clk``, ``clknet_1_1_0_clk``)
and the middle copies' behind a buffer beside the root, so the pins lie
16.0 ps apart at SS and 19.4 ps at FF once extracted (read on T27's routed
database by a trace of each pin's drivers: ``u_slice0`` 100.2 ps,
``u_slice1`` 79.7, ``u_slice2`` 81.1, ``u_slice3`` 89.1 ps at FF, latest
arrival).

``flow/dcc_walker/slice_clock.tcl`` (on with ``SLICE_CLOCK_BRANCH=1``)
builds the pins an H-tree after the tree and before repair: the pins stand
in one row at a pitch of 108 um, so one buffer midway between the two
halves drives a buffer midway between each pair, and every pin sees the
same wire. From the lowest shared net (the root buffer's output) the
pins came 20 ps late, so the script may start on any shared net up to the
clock port, and keeps the start net and cells whose mean arrival, from the
registers' mean, is nearest the tree builder's (-201.8 ps at SS on its
estimates); with the slew at the pins within 60 ps. It chose the clock
port, ``BUFx24`` and ``BUFx16f`` (-202.8 ps), and removed the five clock
cells left without loads.

T28 (``make walker-final SLICE_CLOCK_BRANCH=1`` on 4862c40, slice R19):

- slice clock pins 139.3 to 139.6 ps at SS and 89.3 to 89.7 ps at FF
  extracted (``make clock-groups``), 189.9 and 116.7 ps before the top's
  register mean of 329.4 and 206.3 ps; the extra load on the clock port
  moved the registers' mean about 8 ps later;
- 0 router violations, flow setup +25.24 ps, hold +7.44 ps;
- flat timing +13.53 ps at SS and +7.76 ps at FF (``make flat-timing``);
- 5,882 delay cells and hold buffers in the top (``make hold-causes``;
  T27: 6,415);
- ``make slice-budgets`` on the routed top: every budget met but the
  reports' minimum output, -4.2 ps against 0 at ``u_slice3/rpt_id[7]``
  (T27: +3.5 ps); the nearest others are slot release's -18.1 ps against
  -20 and the scan inputs' -8.7 ps against -15.

The branch stays off by default: the reports' budget must first be derived
again (the script proposes -15 ps, which the slice's reports meet by their
clock to output), the slice built on it, and both levels signed off with
the branch. T28 was not signed off, and its hand-off was not written.

T29: the branch on by default
-----------------------------

The reports' minimum output delay of the slice is now -15 ps
(``constraints/dcc_slice.sdc``, ``signoff/dcc_slice.toml``): the top's
report register ``u_order_tracker.report_rows`` is clocked about 17 ps
after the mean and its path from ``u_slice3/rpt_id[7]`` needs 4.2 ps
(T28), and the reports leave registers whose clock to output meets the
bound without repair. ``SLICE_CLOCK_BRANCH`` is 1 by default.

T29 (``make walker-final`` on 9b9edd6): both levels rebuilt from synthesis.

- the slice's DEF is R19's bit for bit (md5 fa11ad6e2038d9abc1bebd652d73c0e0),
  so the new bound put no cell in the slice;
- the top's flow figures are T28's: 0 router violations, setup +25.24 ps,
  hold +7.44 ps; slice clock pins 139.3 to 139.6 ps at SS and 89.3 to
  89.7 ps at FF; 5,882 delay cells and hold buffers;
- flat timing +13.53 ps at SS and +7.76 ps at FF;
- ``make metrics-walker-clock``: registers 318.3 to 342.1 ps at SS, mean
  329.4 ps; the 2,946 port registers within 9.0 ps of the mean (limit
  35.45 ps);
- ``make slice-budgets`` on the routed top (``BUDGET_TOP_DB`` at its
  ``6_final.odb``): every budget met, maximum and minimum; the nearest are
  slot release's minimum output (-18.1 ps against -20), the write lanes'
  (-24.7 against -30) and the reports' (-4.2 against -15).

P1: why the top's timing audit takes hours
------------------------------------------

Run S25 failed because signoff's timing audit of the top, one openroad
session at one thread for func mode at SS, had not finished after 180
minutes. Read from its script and its output (``audit.tsv``): it traces
each of the 2,904 ports on its own, once before and once after the
exceptions are applied, with one path search each (5,808 in all). At the
time-out it had written 2,904 rows before and 702 after, so each search
took about 2.8 s and the whole audit needs about 4.8 hours.

A probe of the project's own (the same libraries, S25's database and SS
parasitics, ``constraints/dcc_walker.func.sdc``, one thread, beside a build
and other probes) timed single searches from one port (``apb_psel``,
``apb_paddr[3]``, ``l2_req_addr[3]``, ``l2_ret1_data[3]`` and others):

.. list-table::
   :header-rows: 1

   * - Probe
     - Clock records
     - Path records
     - One search, s
   * - as the SDC gives it
     - 41,576
     - 19,529,151
     - 5.3 to 6.7
   * - exceptions left out
     - not counted
     - not counted
     - 4.6 to 6.3
   * - ``-reference_pin`` left out of the port delays
     - 41,576
     - 19,529,151
     - 5.3 to 6.4
   * - clock reconvergence pessimism removal off
     - 10
     - 1,954,860
     - 0.46

The probe's searches took longer than the audit's, which ran beside the
other checks. A search from a port walks every endpoint's path records
(52,011 endpoints). With clock reconvergence pessimism removal on, the timer keeps
a clock record for each register clock pin (20,690 registers and 100 clock
gates, rise and fall), so paths from different registers are never merged.
The removal stays on in sign-off (it gives the worst hold path at FF 15.1 ps,
``make flat-timing`` on T29), and the registers and ports are the RTL's. The top's
sign-off therefore runs at a patience of 6.

In the top's whole run S27 on T29 the audit began 56 minutes in. Its
searches took 7.6 s each while signoff's drc and a CI run shared the
machine, then 1.1 s each for the rest of the searches before the
exceptions and 2.9 s after them once both had ended. On a quiet machine
the audit therefore needs about 3.5 hours and the top's whole run about
4.5. S27 was stopped with the working session in the audit's second half.

M1: hold per endpoint, each level's own timing against flat timing
------------------------------------------------------------------

``make hold-margins`` on T29 and R19 times hold at
every endpoint three ways at SS and at FF, one corner a session: the
slice on its own routed database, wires and constraints; the top on its
own, with the slices by their timing views; and both levels flat
(``scripts/flat_timing.tcl``). ``scripts/hold_margins.py`` matches the
endpoints by name, the slice's in each of its four copies, and reports
how much lower flat timing reads each one.

- The slice's own timing and flat timing agree within 0.25 ps at SS and
  0.03 ps at FF on all 26,596 endpoints in each copy; no endpoint reads
  within the slice's 6 ps margin.
- At the top, half of the 43,517 matched endpoints read the same; flat
  timing reads lower by up to 48.4 ps at SS and 19.1 ps at FF at 99.9%
  of them, the largest at top outputs whose paths start in a slice
  (``wc_blk2_data[248]`` 56.2 ps at SS, ``wc_hdr_data[13]`` 19.1 ps at
  FF), where the slice's view gives a later earliest output than the
  slice's own netlist; all of these keep 18.9 ps or more flat.
- Where the top's own timing reads below 20 ps (one endpoint at SS, 7,674
  at FF), flat timing reads none of them lower. The one endpoint under the
  top's 8 ps margin, ``u_order_tracker.u_blocks.g_entry[22].low[12]`` at
  its scan input, reads 5.26 ps at FF in this session (the flow reads its
  worst at +7.44 ps) and 7.75 ps flat.
- No endpoint has negative hold flat, at either corner.

Sign-off's hold per endpoint is not part of this comparison, so the
margins' term to sign-off is still the worst-slack difference of release
1.0.
