Outline of about 2:1, the slice's hold budgets and the top's clock tree (runs R5 to R7, T11 to T14, X1, X2, S13)
================================================================================================================

Outline
-------

At RTL freeze the slice kept the plan's 822 rows when its cells halved, so it
was 77.49 x 224.10 um and the top 467.32 x 323.73 um, 1.44:1 against the
requirements' 2:1. The slice's area is fixed by its netlist at 56%, so the
top's ratio follows from the slice's rows alone (``doc/specification.rst``,
Floorplan). With 646 rows the slice is 98.01 x 176.58 um and the top 549.40
x 276.21 um, 1.99:1 and 151,749 um2 against the goal of 152,000 um2. The
strip stays 90 um tall: its horizontal tracks carry the buses along it
whatever its width, and T10's congestion map had its tightest gcell at 109%
where the header lane meets the strip, with 31% of the strip in cells.

The floorplan check now holds the top to 1.9:1 to 2.1:1 and both levels to
their die area goals. ``make check-floorplan-case`` shows it failing on a
1.44:1 die of 202,500 um2::

   FAIL the die is 1.44:1, the floorplan allows 1.9:1 to 2.1:1
   FAIL the die is 202500 um2, the limits allow 152000

R5 and T11 (commit 28027ac) route both levels with 0 violations. The lane
pins stand 0.077 um a slot apart, so M6 pins are two tracks apart where they
were three, and the slice routed clean.

Slice hold budgets
------------------

Every slice input had a minimum delay of 0 against the mean clock arrival,
so hold repair put delay cells behind the lane pins. ``make slice-budgets``
now also measures the earliest arrival at each slice pin at FF, and for
outputs the hold that the next register needs, in the routed top. On T10:

.. code-block:: text

   group        dir     pins  minimum  proposed
   rd_*         input   1072     31.8        20
   wr_*         input    888     31.1        20
   cr_*         input      4     24.0        10
   rst          input      1     87.3        75
   disp_*       input     52     21.1        10
   snp_*        input     37     13.5         0

The proposal is the measured minimum less 10 ps, because hold inside a block
reads a few picoseconds worse in flat timing than alone. The SDC and the
sign-off configuration take the lower of T10 and T11 for each group. The
wider top also brought the snoop, dispatch and reset later (457, 403 and
442 ps after the mean clock arrival on T11, against budgets of 420, 355 and
420), so these budgets were raised to 460, 405 and 445 ps.

.. list-table::
   :header-rows: 1

   * - Slice
     - R4 (822 rows, minima 0)
     - R5 (646 rows, minima of T10)
     - R6 (minima of T10 and T11)
     - R7 (outputs at minimum 0)
   * - delay cells (HB1 to HB4)
     - 10,581
     - 8,527
     - 8,584
     - 8,524
   * - of these behind input pins
     - 4,007
     - not counted
     - 1,653
     - 2,116
   * - flow setup / hold, ps
     - +21.02 / +3.73
     - +12.40 / +7.89
     - +10.60 / +1.66
     - +21.36 / +8.66
   * - flat timing with the top, setup / hold, ps
     - +21.02 / +7.70 (T8)
     - +12.40 / +8.28 (T11)
     - +10.60 / +7.71 (T12)
     - +2.90 / +5.45 (T14)

Most delay cells sit on paths between the slice's own registers, so the
budgets took off about 2,000 of them, not the 9,100 that the first estimate
counted behind the pins.

The slice's sign-off run on R6 (S13, commit e45d5a5) failed two checks:

.. code-block:: text

   fail hold/shift/SS: -0.011823 ns (at least 0), wr_in_data[493] to
     u_lane_stations.wr_data_out[493]$_DFF_P_/D; 156 of 24515 endpoints miss
   fail slew/func/SS: 21 pins over; worst wr_out_data[675] 0.2854 ns (at most 0.25)

The SDC gave shift mode minimum delays of 0 while the flow repaired to the
functional ones. The same registers launch the lanes over the same tree in
both modes, so shift mode now keeps the functional minima. The slew misses
were lane outputs driven by HB1xp67 delay cells: the outputs had taken the
next slice's hold needs as negative minimum delays (-25 ps), and hold repair
met them at the pins, behind the output queue's register files, where 12 um
of wire and 8 fF followed. Outputs now keep a minimum delay of 0, since the
next slice's inputs assume 20 ps, which the stations' clock to output and
the channel give (24 to 39 ps at FF on T13 and T14), and flat timing checks
the lanes whole. R7 drives 4 outputs with delay cells, the worst output slew
at SS reads 210 ps, and the flow meets +21.36 / +8.66 ps. Its sign-off runs
in the whole sign-off run of commit 2e4b603.

The slice's budgets were measured again on each top. The top's repair moves
its arrivals by tens of picoseconds from run to run (dispatch 335, 403, 397,
475 and 414 ps on T10 to T14), since it may slow a wire with delay cells
where the slice's view leaves slack. The configuration keeps the larger
maximum of the runs where the slice's SDC allows it. On T14 the snoop and
dispatch arrive 2 and 9 ps past their budgets, which flat timing covers
(+2.90 ps at SS).

Clock tree of the top
---------------------

On T11 the routed top's registers stood 69.5 ps apart at SS, and 53 port
registers of the header buffer were up to 46.6 ps from the mean, against
5% of the period (35.45 ps):

.. code-block:: text

   registers 20690, insertion 306.6 to 376.0 ps, mean 329.4 ps
   port register skew 46.6 ps from the mean
     (u_order_tracker.u_header_buffer.header_address[14]$_DFF_P_), limit 35.45 ps, 53 over

On placement estimates the same tree read 16.3 ps. The tree had been
balanced on the estimates of ``set_wire_rc``, which extraction did not bear
out: the west end came in 30 ps earlier and the header buffer's gated branch
at the east end 20 ps later. Three trials on T11's placement:

.. list-table::
   :header-rows: 1

   * - Trial
     - Change
     - Register skew, ps
     - Worst port register from the mean, ps
   * - X1
     - routed tree evened out again (``repair_clock_tree``), with T11's slice
     - 50.1
     - 39.0, 18 over
   * - X2
     - the tree built on estimates that follow the extraction rules
     - 50.3
     - 41.5, 15 over
   * - T12
     - both, with R6's slice
     - 33.5
     - 16.8, 0 over

On T12 the router's evening-out round was undone, because it cost hold, so
the gain came from the estimates; on T14 one round was kept with no change
in skew. T12 also showed 23 lanes between slices buffered by the floorplan's
timing repair, which ran before the lanes were held, and the dispatch
budget measured 421 ps on one of them. The lanes are now held as the pins
are placed: T13 and T14 hold all 5,085.

.. list-table::
   :header-rows: 1

   * - Top
     - T11
     - T12
     - T13
     - T14
   * - flow setup / hold, ps
     - +23.60 / +5.48
     - +18.84 / +11.85
     - +28.77 / +6.69
     - +17.06 / +5.45
   * - registers, insertion at SS, ps
     - 306.6 to 376.0
     - 310.0 to 343.5
     - 323.9 to 352.3
     - 284.1 to 319.8
   * - worst port register from the mean, ps
     - 46.6 (53 over)
     - 16.8
     - 14.7
     - 13.5
   * - router violations
     - 0
     - 0
     - 0
     - 0

Not run here: the signoff command's clock check on these layouts, which
runs in the whole sign-off run.

The top's port buffer on apb_presetn
------------------------------------

The whole sign-off run of the top on T14 (S15, part of F1) failed one item
of the electrical check::

   fail port_buffers: 1 ports meet logic with no buffer or pad between: apb_presetn

Placement's repair had put a buffer (``rebuffer12061``) alone on the port,
so ``flow/dcc_walker/place_ports.tcl`` took it for the port buffer and added
none, and repair in the next step took it out again. T15 held such a lone
buffer with the port: the port kept its buffer and the top routed with 0
violations (setup +34.55 ps), but flat timing then read hold -0.40 ps at FF
on a scan hop of the APB registers in clock ``clk``
(``u_apb_regs.counter[5].value[4]`` QN straight to the SI pin of
``counter[0].value[4]``: launch clock 181.4 ps, capture clock 208.9 ps),
so the change was not kept then.

The tree is evened out after detailed routing (``tools/clock_repair.tcl``,
``repair_clock_tree -max_skew 30``), after the last hold repair of the flow,
so a hop whose registers the tree moves apart can lose the 20 ps margin
that repair had given it; the flow's own final report read the same
-0.40 ps. T17 keeps T15's held port buffer and repairs hold once more on
the extracted routes after the tree is evened out (to 10 ps, the changed
nets routed again, in the same hook). In that step the router's repair found
3 ends under the 10 ps margin and put in 455 delay cells; the round's setup
fell from +8.40 to +3.78 ps on the router's own extraction and was kept.
The port keeps its buffer (``rebuffer5086``, BUFx4f), and sign-off's
electrical check passes every item but the pending row, which was then
removed.

.. list-table::
   :header-rows: 1

   * - Top
     - T14
     - T15 (lone port buffer held)
     - T17 (held, and hold repaired after the tree)
   * - port buffer on ``apb_presetn``
     - none
     - ``rebuffer12061``, held
     - ``rebuffer5086``, held
   * - flow setup / hold, ps
     - +17.06 / +5.45
     - +34.55 / -0.40
     - +2.69 / +18.72
   * - flat timing setup / hold, ps
     - +2.90 / +5.45
     - +22.72 / -0.40
     - +2.69 / +8.90
   * - sign-off slack setup / hold, ps
     - +13.5 / +5.1 (S15)
     - not run
     - +19.5 / +14.7 (Q1, ``--only slack,electrical``)
   * - sign-off electrical
     - fails ``port_buffers`` (S15)
     - not run
     - passes; only the pending row itself failed, as it listed nothing (Q1)

T17 is the fixed tracker RTL (1a45347) with the port rule of T15 and the
hold step added, built with 8 threads; its flat hold figure is the slice's
own scan hop (``pixels[84]``), as in T16.
