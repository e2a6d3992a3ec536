Release 1.0
===========

Release 1.0 is commit 604e226 as signed off, and the tag ``v1.0`` is put on
the commit that adds this record. The two differ only in records and
documents (``runs/``, ``README.rst``, ``doc/``), which no flow step reads.

Every run below started from a clean checkout of 604e226 with ``build/`` a
link to an empty folder. ``make walker-final TOOL_THREADS=8`` rebuilt both
levels to GDS in 13 min, and the DEFs are those of F2 (R7 and T17) bit for
bit (compared by SHA-256 with F2's build). The excerpts are copied from the
runs' logs; the full logs and each run's ``report.json`` stay in the build
folder and are not committed.

.. list-table::
   :header-rows: 1

   * - Run
     - What
     - Result
   * - V2
     - ``signoff run signoff/dcc_slice.toml --release -j 4 --out
       build/signoff/release-slice``, beside V3, 35 min
     - SIGNOFF PASS, 29 checks with the record
   * - V3
     - ``signoff run signoff/dcc_walker.toml --release -j 6 --out
       build/signoff/release-top``, 137 min
     - SIGNOFF FAIL on ``levels`` and ``record`` only (below); the other
       28 checks pass
   * - H3
     - ``make handoff HANDOFF_THREADS=4`` and ``make handoff-readback``,
       beside V3, 19 min
     - every view of both levels written; both levels read back (the top's
       ``func`` mode +3.94 ps of setup at SS, +14.30 ps of hold at FF, as
       in H2)
   * - V4
     - ``signoff run signoff/dcc_slice.toml --release -j 8``, into its
       default folder ``build/signoff/dcc_slice``, alone, then beside V5
     - SIGNOFF PASS, 29 checks with the record, 21 min
   * - V5
     - ``signoff run signoff/dcc_walker.toml --release -j 6 --out
       build/signoff/release-top2``, started 13 min into V4, which had
       ended and written its report before V5's ``power`` check began
     - SIGNOFF PASS, 30 checks with ``levels`` and the record, 135 min

``make signoff`` was not run again on 604e226: F2 ran it on 1cd95f4, and
604e226 changes only records and documents against it (``git diff --stat
1cd95f4 604e226``: ``README.rst``, ``doc/``, ``runs/`` and
``tools/README.rst``), and the rebuilt DEFs are F2's.

Why V3 failed
-------------

The top's ``levels`` check looks for the slice's own sign-off run in the
slice's default folder, ``build/signoff/dcc_slice``, and its ``power``
check adds each copy's power from that run. V2 had been written to
``build/signoff/release-slice``, so V3 found no run of the slice::

   FAIL  levels       0 of 1 items passed, 0 s
           fail dcc_slice: no run of its own has judged this GDS; see 'signoff help levels'
   FAIL  record       27 of 28 items passed, 0 s
           fail power_mw: 73.752, recorded as 356.64 (within 7.13)
   SIGNOFF FAIL dcc_walker (not signed off): 28 passed; failed: levels, record; not applicable: frozen, antenna, rebuilt, faults

73.75 mW is the top's own logic and SRAMs; S17's 356.64 mW adds the four
slices at 70.7 mW each. The slice was therefore signed off again into its
default folder (V4), and the top after it (V5). Nothing in the repository
changed between V3 and V5.

The slice's release runs
------------------------

V2 ended::

   SIGNOFF PASS dcc_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

with the figures ``setup_slack_ns=0.023451 hold_slack_ns=0.0073
power_mw=70.722 die_area_um2=17288 synth_cells=34660``, the same as S16
and V1.

V4, in the slice's default folder, ended 21 min after it started::

   SIGNOFF PASS dcc_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

with setup +23.5 ps at SS (``disp_slot[0]`` to a clock gate's enable in the
block table), hold +7.3 ps at FF (``rd_in_hdr[8]`` to
``u_lane_stations.rd_hdr_out[4]``), static drop 0.61% on either rail, port
registers within 10.6 ps of the mean at FF and 70.72 mW.

The top's release run
---------------------

V5 ended::

   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  lock         2 of 2 items passed, 0 s
   N/A   frozen       the configuration freezes nothing
   PASS  size         2 of 2 items passed, 32 s
   N/A   antenna      the kit has no antenna rules
   PASS  design       14 of 14 items passed, 62 s
   PASS  structure    7 of 7 items passed, 81 s
   PASS  grid         7 of 7 items passed, 226 s
   PASS  equiv        6 of 6 items passed, 445 s
   PASS  placement    4 of 4 items passed, 449 s
   PASS  crossings    7 of 7 items passed, 466 s
   PASS  coverage     3 of 3 items passed, 1021 s
   PASS  bench        16 of 16 items passed, 1170 s
   PASS  lvs          7 of 7 items passed, 1335 s
   PASS  macros       15 of 15 items passed, 1378 s
   PASS  parasitics   3 of 3 items passed, 1405 s
   PASS  electrical   13 of 13 items passed, 1405 s
   PASS  slack        42 of 42 items passed, 1410 s
   PASS  corners      11 of 11 items passed, 1410 s
   PASS  power        4 of 4 items passed, 1658 s
   PASS  gatesim      24 of 24 items passed, 1660 s
   PASS  rtl          6 of 6 items passed, 1858 s
   PASS  ir           2 of 2 items passed, 2004 s
   PASS  routing      6 of 6 items passed, 3339 s
   PASS  mutants      2 of 2 items passed, 4762 s
   PASS  drc          3 of 3 items passed, 5581 s
   PASS  exceptions   3 of 3 items passed, 8099 s
   PASS  clocks       16 of 16 items passed, 8099 s
   PASS  constrained  19 of 19 items passed, 8099 s
   PASS  sdc          21 of 21 items passed, 8100 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        8 of 8 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       28 of 28 items passed, 0 s
   SIGNOFF PASS dcc_walker: 30 passed; not applicable: frozen, antenna, rebuilt, faults

From V5's ``report.json``:


.. list-table::
   :header-rows: 1

   * - Check
     - Item
     - Result
   * - slack
     - ``setup/func/SS``, ``hold/func/FF``
     - +19.5 ps (``u_order_tracker.u_header_buffer.data_select[8]`` to
       ``header_data[205]``), +14.7 ps (``u_west_stations.channel[2]
       .payload[0][87]`` to ``channel[0].payload[0][88]``, scan in)
   * - ir
     - ``drop/VDD``, ``drop/VSS``
     - 0.759% (5.31 mV), 0.744% (5.21 mV), at most 2%
   * - clocks
     - ``port_skew/func/FF/clk``, ``slew/func/TT``
     - 17.4 ps (at most 35.45), 39.2 ps (at most 60)
   * - power
     - ``total``
     - 356.6 mW on the workload at TT, the four slices included
   * - levels
     - ``dcc_slice``
     - ``build/signoff/dcc_slice/report.json`` (V4) says PASS; 237,056
       cells over both levels
   * - gatesim
     - 24 items
     - every bench run passes from seeds 1, 2, 3 and all ones

These are S17's figures. In V3, without the slices' power, the VSS drop
read 0.650%.
