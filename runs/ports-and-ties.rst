Slice ports, ties and the top's electrical check (runs R3 to R4, T4 to T8, S4 to S7)
====================================================================================

Cause
-----

Sign-off of the routed top (S3) found 383 slice pins over the slew limit at
SS. Read at the top with its own parasitics, the misses fell into two kinds:

* 373 lanes between slices, with about 1.2 fF of wire each, where the
  driving slice's output arc was slow. The slice's outputs were driven by
  delay cells (HB1xp67) sized for the 4 fF of its SDC, through wire from
  port buffers that placement had left near their loads. The same wire made
  the slice's input pins 10 to 28 fF.
* 33 tied lane inputs. The channels between slices have no rows, so a tie
  and the buffer that repair put behind it were legalized beyond the next
  slice, up to 500 um of wire from their pin.

``apb_presetn`` also reached its synchronizer with no port buffer.

Fixes and runs
--------------

* R3 (slice, outputs sized for 15 fF): the output buffers crowded the face
  of the output queue's register files, and the router stopped with 1,251
  violations there, all on M4 at those register files' pins. With 4 fF and
  the port buffers moved the slice routed clean, so the load was set from
  the measured lanes: about 1.4 fF of wire and one buffer input behind the
  next pin.
* R4 (commit 67b1d6e): port buffers next to their pins where no register
  file stands between, outputs sized for 8 fF with a 250 ps slew limit, and
  the measured port budgets. Input pins of the views are 2.9 fF (median) and
  4.9 fF at most. Routed clean, setup +21.02 ps, hold +3.73 ps.
* T4, S4: the top on the R4 slice before the budgets. Slew misses fell from
  383 to 70 pins at SS, all on tied inputs; slack passed (+43.0 / +3.3 ps).
* T5: the same flow at 6 threads in place of 8 left 277 router violations in
  the top strip. Runs keep 8 threads.
* T6: ties moved by script, but legalization put them back in the end
  columns. The channels have no rows, so each tie is now held in the nearest
  rows that a straight wire reaches (the west column, or the row band and
  the strip under and over the channel), with its buffers taken out.
* T7, S6 (commit 46284db): repair had buffered the 120 longest tie nets
  again, so those nets are left untouched. Slew passes. Two misses were
  left: ``apb_presetn``, whose buffer repair after the tree had taken out,
  and hold at SS from ``scan_in[30]`` to its first flip-flop in the strip,
  -6.7 ps, 17 ps worse than the flow had read it.
* T8, S7 (commit 89fb354): the buffer on ``apb_presetn`` is held, and the
  top repairs hold to 20 ps. Routed clean, setup +22.64 ps, hold +20.95 ps.

Sign-off excerpts
-----------------

S4 on T4 (``signoff run --only slack,electrical``)::

   FAIL  electrical
         fail slew/func/SS: 70 pins over; worst u_slice3/rd_in_data[1009] 0.7715 ns (at most 0.3192)
         fail port_buffers: 1 ports meet logic with no buffer or pad between: apb_presetn
   PASS  slack        42 of 42 items passed, 467 s
   figures: period_ns=0.709 setup_slack_ns=0.042997 hold_slack_ns=0.003336

S6 on T7::

   FAIL  slack        40 of 42 items passed
         fail hold/func/SS: -0.00666 ns (at least 0), scan_in[30] to u_order_tracker.u_blocks.g_entry[8].low[29]$_SDFF_PP0_/SI
   FAIL  electrical   12 of 14 items passed
         fail port_buffers: 1 ports meet logic with no buffer or pad between: apb_presetn

S7 on T8::

   FAIL  electrical   13 of 15 items passed, 894 s
         fail pending/slew/*: nothing fails under the pending row dcc_walker:electrical:slew/*: remove the row
         fail pending/port_buffers: nothing fails under the pending row dcc_walker:electrical:port_buffers: remove the row
   PASS  slack        42 of 42 items passed, 897 s
   figures: period_ns=0.709 setup_slack_ns=0.035349 hold_slack_ns=0.007046

The two rows were then taken off ``signoff/pending``. A sign-off run on the
R4 slice's layout beside S4 (S5, on T6) was stopped by the machine running
out of memory, with several runs side by side, and gave no verdict.

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - Figure
     - S3 (T3)
     - S7 (T8)
   * - slice pins over the slew limit, SS
     - 383
     - 0
   * - ports without a buffer
     - 1
     - 0
   * - sign-off setup / hold, ps
     - +3.76 / +6.4
     - +35.3 / +7.0
   * - flat setup / hold, ps (``make flat-timing``)
     - -4.24 / +2.81
     - +21.02 / +7.70
   * - slice input pin, fF (median, most)
     - 11.8, 28
     - 2.9, 4.9
   * - longest tied lane wire, um
     - 499
     - 125

Full sign-off of both levels (S8, S9)
-------------------------------------

S8, ``signoff run`` on the R4 slice, passed every check but ``record``,
which compares the run's figures with ``runs/signoff.csv`` and found them
missing there::

   PASS  gatesim      22 of 22 items passed, 509 s
   PASS  mutants      2 of 2 items passed, 570 s
   PASS  ir           2 of 2 items passed, 751 s
   PASS  clocks       10 of 10 items passed, 1234 s
   FAIL  record       12 of 13 items passed, 0 s
         fail listed: 10 figures are not in runs/signoff.csv (--record writes them)
   SIGNOFF FAIL dcc_slice (not signed off): 27 passed; failed: record

S9, ``signoff run`` on T8 with patience 3, as far as it had come when these
records were written::

   PASS  lock, size, placement, structure, grid, design, equiv, rtl, bench,
         coverage, lvs, parasitics, electrical, slack, corners, macros,
         routing, mutants
   FAIL  crossings    1 of 2 items passed, 232 s
         fail unlisted/func: 83 crossings with no [[crossing]] entry
   FAIL  power        4 of 5 items passed (remove the pending row)
   FAIL  ir           0 of 2 items passed, 1873 s
         fail drop/VDD: 2.3259 % (at most 2), 16.3 mV at u_slice0 (84.873, 117.192)
   OPEN  gatesim      0 of 22 items passed, 2058 s
         fail synth/test=workload: fails from seed3: commit_unit.v:168: Assertion failed
   FAIL  drc          3 of 4 items passed, 5483 s
         fail rule/V6.S.1-2-3: 64376 of 'Min. spacing between V6 : 45nm' at (348.61, 253.80) in dcc_walker

The crossings are now listed and pass on T8 (7 of 7, ``--only crossings``).
The power row was taken off ``signoff/pending``. Each gate-level run failed
from the third random start alone, at the first clock edge, on an RTL check
that ran before the reset had reached the slice; the checks now wait for
their module's first reset (commit a301115), and the workload run from that
start passes on the synthesized top. The static drop sat at the middle of
each slice, worst at slice 0, where each slice's current enters the top's
grid, so the grid's M7 pitch was halved to 5.4 um and M8 and M9 to 10.8 um
(T9). The V6 markers lay in the grid's via arrays from M2 and from the
SRAMs' M4 up to M7, which had pdngen's default cut pitch; they take 0.078 um
since T10, whose DRC has not been read. S10, ``--only ir`` on T9, read 0.99% (6.9 mV). The check takes the
supplies as ideal over every pin shape on M9, which are now 43 a net in
place of 22, so part of the gain comes from the denser pins. The clock check
of S9 had not ended when this was written, and the whole gate-level
check has not been run again.
