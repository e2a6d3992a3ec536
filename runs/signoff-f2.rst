Sign-off of both levels, F2
===========================

Run F2 is ``make signoff`` on a clean checkout of commit 1cd95f4, with
``build/`` a link to an empty folder, 8 threads for the flow and ``-j 6``
for the top's sign-off. It took 192 min: the flow 529 s, the slice's
sign-off (S16) 1,422 s, the top's (S17) 9,436 s and the own checks 151 s.
The flow's DEFs and netlists are those of R7 and T17 bit for bit (compared
by SHA-256 with T17's build). The excerpts below are copied from the run's
logs, ``build/signoff/logs/``; the full logs and ``report.json`` of each
level stay in the build folder and are not committed.

The summary that ``scripts/signoff_all.sh`` printed at the end::

   flow                       pass
   dcc_slice                  SIGNOFF PASS dcc_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   dcc_walker                 SIGNOFF PASS dcc_walker: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   floorplan-slice            pass
   floorplan-walker           pass
   flow-check-slice           pass
   flow-check-walker          pass
   metrics-slice-utilization  pass
   metrics-slice-slvt         pass
   metrics-slice-clock        pass
   metrics-walker-slvt        pass
   metrics-walker-clock       pass
   flat-timing                pass
   scan-shift-slice           pass
   scan-shift-walker          pass
   reset-x-slice              pass
   reset-x-walker             pass
   equiv-slice                pass
   equiv-walker               pass
   latency-check              pass

The check lines of S17, the top's ``signoff run signoff/dcc_walker.toml
--record -j 6`` (patience 3), each with the time into the run at which it
ended::

   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  lock         2 of 2 items passed, 0 s
   N/A   frozen       the configuration freezes nothing
   N/A   antenna      the kit has no antenna rules
   PASS  size         2 of 2 items passed, 67 s
   PASS  structure    7 of 7 items passed, 116 s
   PASS  placement    4 of 4 items passed, 122 s
   PASS  design       14 of 14 items passed, 153 s
   PASS  grid         7 of 7 items passed, 157 s
   PASS  equiv        6 of 6 items passed, 356 s
   PASS  bench        16 of 16 items passed, 700 s
   PASS  crossings    7 of 7 items passed, 795 s
   PASS  coverage     3 of 3 items passed, 898 s
   PASS  rtl          6 of 6 items passed, 1736 s
   PASS  parasitics   3 of 3 items passed, 1764 s
   PASS  electrical   13 of 13 items passed, 1764 s
   PASS  slack        42 of 42 items passed, 1768 s
   PASS  corners      11 of 11 items passed, 1768 s
   PASS  power        4 of 4 items passed, 1920 s
   PASS  lvs          7 of 7 items passed, 1997 s
   PASS  macros       15 of 15 items passed, 2071 s
   PASS  gatesim      24 of 24 items passed, 2337 s
   PASS  ir           2 of 2 items passed, 2550 s
   PASS  routing      6 of 6 items passed, 4406 s
   PASS  mutants      2 of 2 items passed, 5844 s
   PASS  drc          3 of 3 items passed, 6440 s
   PASS  exceptions   3 of 3 items passed, 9416 s
   PASS  clocks       16 of 16 items passed, 9417 s
   PASS  constrained  19 of 19 items passed, 9418 s
   PASS  sdc          21 of 21 items passed, 9420 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        8 of 8 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       26 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS dcc_walker: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

Items of S17 that decided the open rows of earlier runs, from its
``report.json``:

.. list-table::
   :header-rows: 1

   * - Check
     - Item
     - Result
   * - electrical
     - all 13 items, ``port_buffers`` among them
     - pass (S15 had failed ``port_buffers`` on ``apb_presetn``)
   * - slack
     - ``setup/func/SS``, ``hold/func/FF``
     - +19.5 ps (``u_order_tracker.u_header_buffer.data_select[8]`` to
       ``header_data[205]``), +14.7 ps
   * - ir
     - ``drop/VDD``, ``drop/VSS``
     - 0.759% (5.31 mV), 0.744% (5.21 mV), at most 2%
   * - drc
     - ``deck``
     - 0 judged violations over 258 rules; 681,722 markers in 16 rules
       that stock blocks break too, which the check does not judge
   * - clocks
     - ``port_skew/func/FF/clk``, ``slew/func/TT``
     - 17.4 ps (at most 35.45), 39.2 ps (at most 60)
   * - gatesim
     - 24 items
     - every bench run passes from seeds 1, 2, 3 and all ones

The slice's release run V1 (``signoff run signoff/dcc_slice.toml
--release`` on a clean checkout of 87e7373, its slice rebuilt by ``make
slice-final-views``) ended::

   SIGNOFF PASS dcc_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The top's release run is V5, on commit 604e226, with the slice's V4
(``runs/release-1.0.rst``).
