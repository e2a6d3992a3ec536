Clock plan, hold at its cause and the slice's budgets (runs R8 to R16, T18 to T23)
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

Figures
-------

.. list-table::
   :header-rows: 1

   * - 
     - R7
     - R19
     - T17
     - T25
   * - delay cells and hold buffers
     - 8,562
     - 3,926
     - 24,302
     - 5,825
   * - flow's final setup / hold, ps
     - +21.36 / +8.66
     - +11.27 / +8.08
     - +2.69 / +18.72
     - +9.16 / +14.84
   * - flat timing, setup at SS / hold at FF, ps
     - 
     - 
     - +2.69 / +8.90
     - +13.53 / +7.98
   * - insertion at SS, ps
     - 192.0 to 212.0
     - 198.5 to 217.2
     - 284.7 to 306.3
     - 310.4 to 332.4
   * - port registers from the mean at SS, ps
     - 10.2
     - 9.6
     - 10.6
     - 10.7
   * - SLVT share of standard cells
     - 4.93%
     - 4.49%
     - 9.91%
     - 11.05%
   * - utilization at the start of placement
     - 55.55%
     - 55.97%
     - 
     - 
   * - router violations
     - 0
     - 0
     - 0
     - 0
   * - slice power at TT, sign-off
     - 70.7 mW (S16)
     - 70.38 mW (S21)
     - 
     - 

The figures of R19 and T25 were read with the project's own checks on the
build that made T25. Not run on R19 and T25: the top's sign-off, and with
it the top's power, IR drop and DRC. The slice's sign-off on R19 (S21)
gave SIGNOFF PASS with 28 checks and 70.38 mW, 5.44 mW of it in the clock
tree; release 1.0's clock share was not recorded.
