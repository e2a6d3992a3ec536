Top through routing (runs T1 to T3, S1 and S3)
==============================================

What was run
------------

* T1: ``make walker-final`` with the top strip 60 um tall, before the header
  buffer's clock-gate fix. Global route WNS -124 ps, TNS -13.5 ns; detailed
  routing ended with 4,099 violations and unrouted nets.
* Experiments at global route only, each a full top flow from placement
  with one change: strip 60 um -183 ps; 80 um -94 ps; 80 um with
  PLACE_DENSITY 0.70 +13.8 ps; 90 um +21.5 ps with 0.4% of the die over
  100% of what detailed routing can fill. The strip was set to 90 um.
* T2 (commit c266a4b): strip 90 um, die 466.88 x 323.73 um. Setup after
  placement +43.2 ps, after the tree +5.8 ps, global route +19.35 ps with TNS
  0; routed with 0 router violations; final setup -9.67 ps at one endpoint,
  ``u_order_tracker.snoop_low_2[16]``, hold +14.77 ps.
* T3 (commit e4678f7): as T2 with ``SETUP_SLACK_MARGIN = 25``. Global route
  WNS -24.03 ps, TNS -69.69 ps, 0.9% of the die over 100%, all edges with
  free tracks after repair; routed with 0 router violations, final setup
  +21.50 ps, hold +11.48 ps (``make flow-check``). The whole flow from RTL,
  both levels, took 6 min 50 s at 8 threads for the top stages.
* S1 (commit c266a4b): ``signoff run`` in full on the routed slice, 18 min
  51 s. Passed lock, size, placement, grid, routing, drc, lvs, electrical,
  clocks, sdc, constrained, equiv, crossings, slack (setup +27.89 ps, hold
  +6.48 ps) and the rest of the layout checks; failed bench, coverage,
  mutants, gatesim, power and ir, because the bench did not compile at that
  point. Its record in ``runs/signoff.csv``, written by ``signoff run
  --record``, was later replaced by run S11's.
* S3 (commit e4678f7): ``signoff run --only slack,electrical,clocks`` on T3.
  Slack passed, 42 of 42 items (setup +3.76 ps, hold +6.4 ps); electrical
  failed (below); clocks did not finish within its 60 minutes.
* Flat timing (``make flat-timing`` on T3 with the routed slice, SPEF of each
  copy by path): setup -4.24 ps at SS, one endpoint; hold +2.81 ps at FF.

Causes and fixes
----------------

* T1's violations sat at the mouths of the channels between slices: the
  lanes from slice to slice had been buffered below the slices. The lanes are
  now held as plain wires (``flow/dcc_walker/lanes.tcl``, about 5,076 nets).
* The top strip carries the tracker, the header buffer and the west and east
  stations; at 60 um its cells crowded M4 and M6. 90 um was the smallest
  strip that met at global route.
* T2's one miss was a path of the snoop compare through an AND4x1 driving a
  long wire (185 ps of slew). Repair with 25 ps of margin after the tree and
  after global route cleared it in T3.

Sign-off excerpts (S3)
----------------------

::

   PASS  slack        42 of 42 items passed, 796 s
   FAIL  electrical   6 of 13 items passed, 794 s
         fail slew/func/SS: 383 pins over; worst u_slice2/cr_in[3] 0.5626 ns (at most 0.3109)
         fail port_buffers: 1 ports meet logic with no buffer or pad between: apb_presetn
   ERROR clocks       0 of 1 items passed, 4394 s
         error run: openroad had not finished after 60 minutes
   figures: period_ns=0.709 setup_slack_ns=0.003757 hold_slack_ns=0.0064

Open
----

* Slice input slew at the top: the slice's outputs are sized for the 4 fF
  load in its SDC, its inputs present about 13 fF, and the lanes are plain
  wires. The slice SDC needs the measured load and the slice a rebuild.
* ``apb_presetn`` needs a port buffer.
* The clock check needs a larger patience or a cause for its run time.
* Flat setup at one input port: the flat mean clock arrival includes the
  slices' registers, where the top's sign-off counts the top's own.
