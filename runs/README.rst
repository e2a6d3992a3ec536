Runs
====

Each row is one run of the flow or the testbench that decided something.
Slack is in picoseconds at the SS corner with 5% derates and 21 ps setup
uncertainty; before the clock tree the clocks are ideal and hold is not
analysed. The record named in the last column gives the reports' lines, the
diagnosis and what followed.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Level
     - Stage reached
     - WNS
     - TNS
     - Hold
     - Overflow
     - DRC
     - Area (die, um)
     - Record
   * - P0
     - before 725e071
     - ``dcc_slice``
     - placement
     - +31.3
     - 0
     - not run
     - not run
     - not run
     - 75.65 x 224.10
     - ``first-placement.rst``
   * - P0
     - before 725e071
     - ``dcc_walker``
     - placement
     - -262.5
     - -132,600
     - not run
     - not run
     - not run
     - 459.97 x 293.76
     - ``first-placement.rst``
   * - P1
     - 7f47ad9
     - ``dcc_slice``
     - placement
     - +39.2
     - 0
     - not run
     - not run
     - not run
     - 75.33 x 224.10
     - ``top-timing.rst``
   * - P1
     - 7f47ad9
     - ``dcc_walker``
     - placement
     - +25.1
     - 0
     - not run
     - not run
     - not run
     - 458.68 x 293.76
     - ``top-timing.rst``
   * - R1
     - 143fe47
     - ``dcc_slice``
     - detailed route, fill, GDS
     - +22.5
     - 0
     - +5.3 (FF)
     - 0
     - 0
     - 75.33 x 224.10
     - ``slice-route.rst``
   * - R2
     - e4678f7
     - ``dcc_slice``
     - detailed route, fill, GDS
     - +23.21
     - 0
     - +6.49 (FF)
     - 0
     - 0
     - 77.38 x 224.10
     - ``top-route.rst``
   * - T1
     - before 65ecf8f
     - ``dcc_walker``
     - detailed route, failed
     - -124 (GRT)
     - -13,500 (GRT)
     - not run
     - channel mouths
     - 4,099
     - strip 60 um
     - ``top-route.rst``
   * - T2
     - c266a4b
     - ``dcc_walker``
     - detailed route, fill, GDS
     - -9.67
     - -9.67
     - +14.77 (FF)
     - 0.4% of die over 100% at GRT
     - 0
     - 466.88 x 323.73
     - ``top-route.rst``
   * - T3
     - e4678f7
     - ``dcc_walker``
     - detailed route, fill, GDS
     - +21.50
     - 0
     - +11.48 (FF)
     - 0.9% of die over 100% at GRT
     - 0
     - 466.88 x 323.73
     - ``top-route.rst``
   * - R3
     - before 67b1d6e
     - ``dcc_slice``
     - detailed route, failed
     - not read
     - not read
     - not read
     - 0
     - 1,251
     - 77.49 x 224.10
     - ``ports-and-ties.rst``
   * - R4
     - 67b1d6e
     - ``dcc_slice``
     - detailed route, fill, GDS
     - +21.02
     - 0
     - +3.73
     - 0
     - 0
     - 77.49 x 224.10
     - ``ports-and-ties.rst``
   * - T4
     - before 67b1d6e
     - ``dcc_walker``
     - detailed route, fill, GDS
     - +32.91
     - 0
     - +11.04
     - 0
     - 0
     - 467.32 x 323.73
     - ``ports-and-ties.rst``
   * - T5
     - before 3be7c7a, 6 threads
     - ``dcc_walker``
     - detailed route, failed
     - not read
     - not read
     - not read
     - strip
     - 277
     - 467.32 x 323.73
     - ``ports-and-ties.rst``
   * - T6
     - 3be7c7a
     - ``dcc_walker``
     - detailed route, fill, GDS
     - +28.96
     - 0
     - +11.09
     - 0
     - 0
     - 467.32 x 323.73
     - ``ports-and-ties.rst``
   * - T7
     - 46284db
     - ``dcc_walker``
     - detailed route, fill, GDS
     - +8.54
     - 0
     - +10.50
     - 0
     - 0
     - 467.32 x 323.73
     - ``ports-and-ties.rst``
   * - T8
     - 89fb354
     - ``dcc_walker``
     - detailed route, fill, GDS
     - +22.64
     - 0
     - +20.95
     - 0
     - 0
     - 467.32 x 323.73
     - ``ports-and-ties.rst``
   * - T9
     - c42d88a
     - ``dcc_walker``
     - detailed route, fill, GDS
     - +22.39
     - 0
     - +17.67
     - 0
     - 0
     - 467.32 x 323.73
     - ``ports-and-ties.rst``
   * - T10
     - 13dc777
     - ``dcc_walker``
     - detailed route, fill, GDS
     - +12.39
     - 0
     - +19.99
     - 0
     - 0
     - 467.32 x 323.73
     - ``ports-and-ties.rst``
   * - R5
     - 28027ac
     - ``dcc_slice``
     - detailed route, fill, GDS
     - +12.40
     - 0
     - +7.89
     - 0
     - 0
     - 98.01 x 176.58
     - ``outline.rst``
   * - T11
     - 28027ac
     - ``dcc_walker``
     - detailed route, fill, GDS
     - +23.60
     - 0
     - +5.48
     - 0
     - 0
     - 549.40 x 276.21
     - ``outline.rst``
   * - R6
     - e45d5a5
     - ``dcc_slice``
     - detailed route, fill, GDS
     - +10.60
     - 0
     - +1.66
     - 0
     - 0
     - 98.01 x 176.58
     - ``outline.rst``
   * - T12
     - e45d5a5, lanes held after the floorplan's repair
     - ``dcc_walker``
     - detailed route, fill, GDS
     - +18.84
     - 0
     - +11.85
     - 0
     - 0
     - 548.53 x 276.21
     - ``outline.rst``
   * - T13
     - e45d5a5
     - ``dcc_walker``
     - detailed route, fill, GDS
     - +28.77
     - 0
     - +6.69
     - 0
     - 0
     - 548.53 x 276.21
     - ``outline.rst``
   * - R7
     - 2e4b603
     - ``dcc_slice``
     - detailed route, fill, GDS
     - +21.36
     - 0
     - +8.66
     - 0
     - 0
     - 97.90 x 176.58
     - ``outline.rst``
   * - T14
     - 2e4b603
     - ``dcc_walker``
     - detailed route, fill, GDS
     - +17.06
     - 0
     - +5.45
     - 0
     - 0
     - 548.96 x 276.21
     - ``outline.rst``
   * - T15
     - 57f504c with a lone port buffer held, not kept
     - ``dcc_walker``
     - detailed route, fill, GDS
     - +34.55
     - 0
     - -0.40
     - 0
     - 0
     - 548.96 x 276.21
     - ``outline.rst``
   * - T16
     - 1a45347 (the tracker fix), in CI's dry run C3
     - ``dcc_walker``
     - detailed route, fill, GDS
     - +9.46
     - 0
     - +15.76
     - 0
     - 0
     - 548.96 x 276.21
     - ``tracker-streak.rst``
   * - T17
     - ca4593a: T16 with the lone port buffer held, hold repaired after the
       tree
     - ``dcc_walker``
     - detailed route, fill, GDS
     - +2.69
     - 0
     - +18.72
     - 0
     - 0
     - 548.96 x 276.21
     - ``outline.rst``
   * - R8
     - ec67758 at stage: the chains stitched again along the leaves, margin 6 ps
     - ``dcc_slice``
     - detailed route, fill, GDS
     - +15.21
     - 0
     - not read
     - 0
     - 0
     - 97.90 x 176.58
     - ``clock-plan.rst``
   * - R9
     - R8 with the tree's skew held to 12 ps, not kept
     - ``dcc_slice``
     - global route; slack after the tree's repair
     - +8.43
     - 0
     - +6.02
     - not read
     - not run
     - 97.90 x 176.58
     - ``clock-plan.rst``
   * - R10
     - R8 with the tree's skew held to 30 ps, not kept
     - ``dcc_slice``
     - global route; slack after the tree's repair
     - +14.13
     - 0
     - +6.05
     - not read
     - not run
     - 97.90 x 176.58
     - ``clock-plan.rst``
   * - R11
     - R8 with the lane input registers built 20 ps early, not kept
     - ``dcc_slice``
     - global route; slack after the tree's repair
     - +4.81
     - 0
     - +7.00
     - not read
     - not run
     - 97.90 x 176.58
     - ``clock-plan.rst``
   * - R12
     - R8 with estimates that follow the extraction rules at the tree and global route
     - ``dcc_slice``
     - detailed route, fill, GDS
     - +13.37
     - 0
     - +8.01
     - 0
     - 0
     - 97.90 x 176.58
     - ``clock-plan.rst``
   * - R13
     - R12 with hold repaired only at global route, not kept
     - ``dcc_slice``
     - detailed route, fill, GDS
     - +12.37
     - 0
     - -1.85
     - 0
     - 0
     - 97.90 x 176.58
     - ``clock-plan.rst``
   * - R14
     - R12 with the first budgets from T19
     - ``dcc_slice``
     - detailed route, fill, GDS
     - +21.68
     - 0
     - +6.23
     - 0
     - 0
     - 97.79 x 176.58
     - ``clock-plan.rst``
   * - R15
     - R14 with the budgets from T21
     - ``dcc_slice``
     - detailed route, fill, GDS
     - +18.54
     - 0
     - +6.08
     - 0
     - 0
     - 97.79 x 176.58
     - ``clock-plan.rst``
   * - R16
     - ec67758 (R15 with the reset's minimum from T22)
     - ``dcc_slice``
     - detailed route, fill, GDS
     - +18.54
     - 0
     - +6.08
     - 0
     - 0
     - 97.79 x 176.58
     - ``clock-plan.rst``
   * - T18
     - ec67758 at stage: chains along the leaves, margin 8 ps, no step after routing, with R7
     - ``dcc_walker``
     - detailed route, fill, GDS
     - +18.05
     - 0
     - +8.22
     - 0
     - 0
     - 548.96 x 276.21
     - ``clock-plan.rst``
   * - T19
     - T18 with estimates that follow the extraction rules at global route, with R12
     - ``dcc_walker``
     - detailed route, fill, GDS
     - +39.74
     - 0
     - +13.98
     - 0
     - 0
     - 548.96 x 276.21
     - ``clock-plan.rst``
   * - T20
     - T19 with hold repaired only at global route, not kept
     - ``dcc_walker``
     - detailed route, fill, GDS
     - +29.58
     - 0
     - +14.06
     - 0
     - 0
     - 548.96 x 276.21
     - ``clock-plan.rst``
   * - T21
     - T19 with R14
     - ``dcc_walker``
     - detailed route, fill, GDS
     - +37.34
     - 0
     - +13.97
     - 0
     - 0
     - 548.53 x 276.21
     - ``clock-plan.rst``
   * - T22
     - T19 with R15
     - ``dcc_walker``
     - detailed route, fill, GDS
     - +24.13
     - 0
     - +11.94
     - 0
     - 0
     - 548.53 x 276.21
     - ``clock-plan.rst``
   * - T23
     - ec67758 with R16, T22's DEF bit for bit
     - ``dcc_walker``
     - detailed route, fill, GDS
     - +24.13
     - 0
     - +11.94
     - 0
     - 0
     - 548.53 x 276.21
     - ``clock-plan.rst``
   * - R17
     - R16 with the wire from each output's port buffer to its pin held, not kept
     - ``dcc_slice``
     - detailed route, fill, GDS
     - +11.97
     - 0
     - +6.37
     - 0
     - 0
     - 97.79 x 176.58
     - ``clock-plan.rst``
   * - R18
     - f03dd30 (the port buffers of the outputs held with their wires)
     - ``dcc_slice``
     - detailed route, fill, GDS
     - +16.61
     - 0
     - +5.65
     - 0
     - 0
     - 97.79 x 176.58
     - ``clock-plan.rst``
   * - R19
     - 0454421 (R18 with the outline frozen at R7's 1,773 sites)
     - ``dcc_slice``
     - detailed route, fill, GDS
     - +11.27
     - 0
     - +8.08
     - 0
     - 0
     - 97.90 x 176.58
     - ``clock-plan.rst``
   * - T24
     - f03dd30 with R18
     - ``dcc_walker``
     - detailed route, fill, GDS
     - +31.84
     - 0
     - +15.06
     - 0
     - 0
     - 548.53 x 276.21
     - ``clock-plan.rst``
   * - T25
     - 0454421 with R19
     - ``dcc_walker``
     - detailed route, fill, GDS
     - +9.16
     - 0
     - +14.84
     - 0
     - 0
     - 548.96 x 276.21
     - ``clock-plan.rst``
   * - T26
     - 7d70f00 with R19
     - ``dcc_walker``
     - detailed route, fill, GDS
     - +29.66
     - 0
     - +14.72
     - 0
     - 0
     - 548.96 x 276.21
     - ``clock-plan.rst``
   * - T27
     - dc63ab6 with R19
     - ``dcc_walker``
     - detailed route, fill, GDS
     - +29.66
     - 0
     - +14.72
     - 0
     - 0
     - 548.96 x 276.21
     - ``clock-plan.rst``
   * - T28
     - 4862c40 with R19, ``SLICE_CLOCK_BRANCH=1``
     - ``dcc_walker``
     - detailed route, fill, GDS
     - +25.24
     - 0
     - +7.44
     - 0
     - 0
     - 548.96 x 276.21
     - ``clock-plan.rst``
   * - T29
     - 9b9edd6 with R19 (rebuilt from synthesis, the same DEF)
     - ``dcc_walker``
     - detailed route, fill, GDS, with the slice clock branch by default
     - +25.24
     - 0
     - +7.44
     - 0
     - 0
     - 548.96 x 276.21
     - ``clock-plan.rst``
   * - T30
     - e0e33ca's RTL before its last line, fb29eb8's pins, with R19
     - ``dcc_walker``
     - detailed route, fill, GDS, header writes on the east edge
     - +21.30
     - 0
     - +14.77
     - 0
     - 0
     - 548.96 x 276.21
     - ``header-path.rst``
   * - T31
     - fb29eb8 with R19 (R19 rebuilt bit for bit)
     - ``dcc_walker``
     - detailed route, fill, GDS
     - +10.69
     - 0
     - +10.52
     - 0
     - 0
     - 548.96 x 276.21
     - ``header-path.rst``
   * - T32
     - 033851a with R19 (R19 rebuilt bit for bit)
     - ``dcc_walker``
     - detailed route, fill, GDS
     - +29.66
     - 0
     - +8.20
     - 0
     - 0
     - 548.96 x 276.21
     - ``descriptor-switch.rst``

Sign-off runs
-------------

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - What
     - Result
   * - S1
     - c266a4b
     - ``signoff run`` in full on the routed slice
     - layout checks pass, slack +27.89 / +6.48 ps; bench-based checks
       failed (bench did not compile then); its record in
       ``runs/signoff.csv`` was replaced by S11's
   * - S3
     - e4678f7
     - ``signoff run --only slack,electrical,clocks`` on routed top T3
     - slack passes (+3.76 / +6.4 ps); electrical fails (slice input slew,
       ``apb_presetn`` buffer); clocks unfinished after 60 minutes
   * - M2
     - f34c6fd
     - ``signoff run --only coverage,mutants`` on ``dcc_walker``, 4 cores
     - coverage 3 of 3, mutants 2 of 2 (801 s); survivors 103 and 106
       (control)
   * - S4
     - before 67b1d6e
     - ``--only slack,electrical`` on T4
     - slack passes (+43.0 / +3.3 ps); 70 tied slice pins over the slew
       limit, ``apb_presetn`` unbuffered
   * - S5
     - 3be7c7a
     - ``--only slack,electrical`` on T6, and the slice in full beside it
     - no verdict: both stopped when the machine ran out of memory
   * - S6
     - 46284db
     - ``--only slack,electrical`` on T7
     - slew passes; hold -6.7 ps at SS from ``scan_in[30]``;
       ``apb_presetn`` unbuffered
   * - S7
     - 89fb354
     - ``--only slack,electrical`` on T8
     - slack passes (+35.3 / +7.0 ps); electrical passes but for two rows
       to take off ``signoff/pending``
   * - S8
     - 89fb354
     - ``signoff run`` in full on the slice (R4), 20 min 45 s
     - 27 checks pass, among them gatesim 22 of 22, mutants, drc, lvs, ir
       (0.61%), clocks, slack (+25.9 / +3.5 ps); ``record`` fails, since
       ``runs/signoff.csv`` holds the figures of S1
   * - C1
     - d258864
     - ``--only clocks`` with patience 3 on the layout of T3
     - passes in 2 h 3 min, 16 of 17 items (the 17th: remove the pending row)
   * - S9
     - d258864
     - ``signoff run`` in full on T8 with patience 3
     - see ``ports-and-ties.rst``: crossings unlisted (since listed and
       passing, 7 of 7), ir 2.33% at slice 0 against 2%, gatesim failing
       from one random start, 64,376 V6 spacing markers in the grid's via
       arrays (since given a wider cut pitch in T10, DRC not read again)
   * - S11
     - ff80b33
     - ``signoff run --record`` in full on the slice (R4), 30 min 12 s
     - SIGNOFF PASS, 27 checks; ``runs/signoff.csv`` is its record
   * - S10
     - c42d88a
     - ``--only ir`` on T9
     - static drop 0.99% (6.9 mV), passes
   * - M3
     - 89fb354
     - ``--only bench,mutants`` on the slice, all eleven runs
     - bench 14 of 14, mutants 2 of 2 (28 of 30, 19 of 20); survivors 3, 26
       and 96
   * - S12
     - 2901f97
     - ``signoff run --record`` in full on T10, patience 3
     - stopped by the machine's memory after 84 min, with the other runs of
       the session beside it; until then 16 checks passed, among them
       bench, coverage, crossings, slack, power, ir and routing, and
       gatesim passed 22 of 22 (it failed only on its pending row, which
       then had to go); drc and clocks did not finish
   * - S13
     - e45d5a5
     - ``signoff run --record`` in full on R6
     - hold in shift mode -11.8 ps and 21 lane outputs over the slew limit
       (``outline.rst``); the other 24 checks pass, gatesim 22 of 22, drc,
       lvs, ir
   * - F1
     - 2e4b603
     - ``make signoff`` on a clean checkout: flow, slice sign-off (S14), top
       sign-off (S15), own checks; 147 min
     - flow 801 s, the layouts of R7 and T14 bit for bit; S14 SIGNOFF PASS;
       S15 SIGNOFF FAIL on electrical alone; all 17 own checks pass
   * - S14
     - 2e4b603
     - ``signoff run --record`` in full on R7, in F1, 22 min
     - SIGNOFF PASS, 28 checks (setup +23.5 ps, hold +7.3 ps, gate-level
       runs 22 of 22, drc, lvs, ir, clocks); ``runs/signoff.csv``
   * - S15
     - 2e4b603
     - ``signoff run --record -j 6`` in full on T14, in F1, 110 min,
       patience 3
     - SIGNOFF FAIL: 28 checks pass (setup +13.5 ps, hold +5.1 ps, static
       drop 0.87%, drc with no V6 marker, clocks, crossings, gatesim 22 of
       22); electrical fails on ``apb_presetn`` without a port buffer
       (``outline.rst``); ``runs/signoff.csv``
   * - C2
     - 2e4b603
     - CI's steps on a clean checkout with an empty home
     - 15 of 15 steps pass in 32 min, beside F1
   * - C3
     - 1a45347
     - CI's steps on a clean checkout with an empty home, the tracker fix
     - 15 of 15 steps pass in 26 min: the top re-laid out (T16), flat
       timing +9.46 / +8.90 ps, equivalence proved, bench 16 of 16 with
       the streak run, mutants pass with survivors 103 and 106 as before
   * - Q1
     - T17's sources
     - ``signoff run --only slack,electrical -j 6`` on T17, 13 min
     - slack passes (setup +19.5 ps, hold +14.7 ps); electrical passes
       every item, ``apb_presetn`` buffered; only the pending row failed,
       as nothing failed under it, so it was removed (``outline.rst``)
   * - C5
     - b19fb17
     - CI's steps on a clean checkout with an empty home, the machine
       otherwise quiet
     - 15 of 15 steps pass in 21 min (flow 409 s, hand-off 287 s, the top's
       ``--only lock,design,bench,mutants,coverage`` 632 s)
   * - F2
     - 1cd95f4
     - ``make signoff`` on a clean checkout: flow, slice sign-off (S16), top
       sign-off (S17), own checks; 192 min
     - flow 529 s, the DEFs of R7 and T17 bit for bit; S16 and S17 SIGNOFF
       PASS; all 17 own checks pass (flat timing +2.69 / +8.90 ps, scan
       shift 6 and 36 chains, reset 0 unknown, both proofs, latency 6, 6
       and 4); ``runs/signoff.csv``
   * - S17
     - 1cd95f4
     - ``signoff run --record -j 6`` in full on T17, in F2, 157 min,
       patience 3
     - SIGNOFF PASS, 29 checks: setup +19.5 ps, hold +14.7 ps, electrical
       13 of 13 (``apb_presetn`` buffered), static drop 0.76%, drc 0 (no
       V6 marker), lvs, gatesim 24 of 24, crossings 83, clocks (registers
       29.6 ps apart, port registers within 17.4 ps), 356.6 mW; the
       ``func`` audit of the clock and constraint checks ran from about
       30 min into the run to its end; ``runs/signoff.csv``
   * - H2
     - 1cd95f4
     - ``make handoff`` and ``make handoff-readback`` after F2 in its
       checkout
     - every view of both levels written; both levels read back (the top's
       abstract 548.96 x 276.21 um, 2,912 signal pins); ``doc/handoff.rst``
   * - C4
     - 87e7373
     - CI's steps on a clean checkout with an empty home, beside F2
     - 15 of 15 steps pass in 32 min (flow 622 s, hand-off 400 s, the top's
       ``--only lock,design,bench,mutants,coverage`` 808 s)
   * - Q2
     - 65d7c69
     - ``make slice-budgets-doc`` on T17 with the top's extracted wires, and
       ``make slice-budgets BUDGET_TRACE_PINS="u_slice3/wr_out_data[102]
       u_slice1/scan_out[1]"`` and ``make cells-by-stage`` on the paths'
       cells
     - write-lane and scan outputs need 267.8 and 349.3 ps at SS against
       245 and 315; their worst paths carry 240.5 and 207.0 ps of delay
       cells from the hold repair at global route and keep 290.8 and 253.4
       ps of setup slack; write-lane and ``slot_free`` outputs must hold
       16.3 and 3.5 ps, and hold by 76.3 and 60.2 ps at FF
       (``doc/integration.rst``)
   * - C6
     - 65d7c69
     - CI's steps on a clean checkout with an empty home, beside V3
     - 15 of 15 steps pass in 21 min
   * - C7
     - c85b5a8
     - CI's steps on a clean checkout with an empty home, alone
     - 15 of 15 steps pass in 28 min (flow 521 s, hand-off 356 s, the
       top's ``--only lock,design,bench,mutants,coverage`` 684 s)
   * - S16
     - 1cd95f4
     - ``signoff run --record`` in full on the slice, in F2, 24 min
     - SIGNOFF PASS, 28 checks; the slice's DEF is R7's bit for bit, and
       the record in ``runs/signoff.csv`` did not change
   * - V1
     - 87e7373
     - ``signoff run --release`` in full on the slice, on a clean checkout
       whose slice was rebuilt from it (``make slice-final-views``), beside
       F2's top run, 26 min
     - SIGNOFF PASS, 29 checks with the record (setup +23.5 ps, hold
       +7.3 ps, 70.7 mW, 17,288 um2); frozen, antenna, rebuilt, levels and
       faults not applicable
   * - V2
     - 604e226
     - ``signoff run --release`` in full on the slice, on a clean checkout
       rebuilt by ``make walker-final``, into ``build/signoff/release-slice``,
       beside V3, 35 min
     - SIGNOFF PASS, 29 checks with the record (``runs/release-1.0.rst``)
   * - V3
     - 604e226
     - ``signoff run --release -j 6`` in full on the top, in the same
       checkout, 137 min
     - SIGNOFF FAIL on ``levels`` and ``record`` only: the slice's own run
       was not in its default folder, so power was the top's 73.75 mW
       without the slices; 28 checks pass (``runs/release-1.0.rst``)
   * - H3
     - 604e226
     - ``make handoff`` and ``make handoff-readback`` in the same checkout,
       19 min
     - every view of both levels written and read back; the top's ``func``
       mode +3.94 / +14.30 ps, as in H2
   * - V4
     - 604e226
     - ``signoff run --release -j 8`` in full on the slice, into its default
       folder
     - SIGNOFF PASS, 29 checks with the record
   * - V5
     - 604e226
     - ``signoff run --release -j 6`` in full on the top, after V4, 135 min
     - SIGNOFF PASS, 30 checks with the record, 356.6 mW with the slices;
       ``runs/release-1.0.rst``
   * - C8
     - f167f46
     - CI's steps on a clean checkout with an empty home, beside F3
     - 15 of 15 steps pass in 31 min
   * - S18
     - f167f46
     - ``signoff run --record`` in full on the slice (R16), in ``make
       signoff`` on a clean checkout (F3), 28 min
     - SIGNOFF FAIL on ``electrical`` alone: 12 write-lane outputs over the
       250 ps slew limit (worst ``wr_out_data[458]``, 281.2 ps), each driven
       by a delay cell that hold repair put behind the port buffer for the
       new minimum output delay of -30 ps; 26 checks pass
       (``clock-plan.rst``)
   * - F3
     - f167f46
     - ``make signoff`` on a clean checkout with an empty home
     - rebuilt R16 and T23 bit for bit in 476 s; the slice's run (S18)
       failed electrical; the top's run was stopped by the machine after
       2,423 s (exit 137, out of memory, beside S20 and a build), having
       passed slack, power, bench, coverage, rtl, equiv, lvs, macros and
       nine more, and failed electrical on 6 read-lane pins of the slices
       (worst ``u_slice1/rd_in_data[459]``, 356.4 ps against 275.3 ps); the
       own checks after it were not run (``clock-plan.rst``)
   * - S20
     - f03dd30
     - ``signoff run --record`` in full on the slice (R18), on a clean
       checkout outside ``/work``, 26 min
     - SIGNOFF PASS, 27 checks (setup +22.6 ps, hold +4.2 ps at FF,
       70.29 mW, static drop 0.61%); lock not applicable, as that checkout
       had no lock to compare
   * - S21
     - 0454421
     - ``signoff run --record`` in full on the slice (R19), on a clean
       checkout that rebuilt R19 bit for bit, 26 min
     - SIGNOFF PASS, 28 checks with lock (setup +18.5 ps, hold +7.8 ps,
       70.38 mW with 5.44 mW in the clock tree, static drop 0.61%,
       17,287.5 um2); the slice's rows of ``runs/signoff.csv`` are its record
   * - C9
     - f03dd30
     - CI's steps on a clean checkout with an empty home, beside S20
     - 15 of 15 steps pass
   * - C10
     - 0454421
     - CI's steps on a clean checkout with an empty home
     - 14 of 15 steps pass; equiv fails, the proof of the routed top
       (T25) against its RTL gave no answer after 830 s
       (``clock-plan.rst``)
   * - E1
     - 0454421
     - the routed top (T25) proved against its synthesized netlist,
       register by register
     - NOT-EQUIVALENT in 9 s: two gates behind a scan chain's end driver
       read the wrong register (``clock-plan.rst``)
   * - E2
     - 7d70f00
     - ``make equiv-walker``, ``equiv-walker-paired`` and both bad cases on
       T26
     - EQUIVALENT in 71 s and 11 s; the bad cases are found unequal in
       306 s and 10 s
   * - H4
     - dc63ab6
     - ``make handoff handoff-readback`` on T27
     - every view of both levels written and read back; the top's ``func``
       mode +29.68 ps of setup at SS and +8.27 ps of hold at FF (T26's
       hand-off on 7d70f00 had failed the top's timing read-back,
       ``clock-plan.rst``)
   * - C11
     - 5970fc3
     - CI's steps on a clean checkout with an empty home, beside F5
     - 15 of 15 steps pass in 55 min; the flow rebuilt R19 and T27 bit for
       bit
   * - O1
     - 74a4e26
     - the own checks of ``make signoff`` (``SIGNOFF_ONLY``, every step but
       the flow and the two sign-off runs) on R19 and T27 in the working
       build, while F5 ran
     - 18 of 18 pass: floorplan, flow checks, utilization, SLVT, clocks,
       flat timing (+13.53 / +8.08 ps), scan shift, four-state reset, the
       three proofs (slice 24 s, top 76 s, top against synthesis 12 s) and
       latency
   * - S22
     - 5970fc3
     - ``signoff run --record`` in full on the slice (R19), in ``make
       signoff`` on a clean checkout (F5), beside C11, 43 min
     - SIGNOFF PASS, 28 checks (setup +18.5 ps, hold +7.8 ps, 70.38 mW with
       5.44 mW in the clock tree)
   * - S23
     - 5970fc3
     - ``signoff run --record -j 6`` in full on the top (T27), in ``make
       signoff`` on a clean checkout (F5)
     - no verdict when the records were written: 21 checks passed (lock,
       size, design, structure, placement, grid, crossings, equiv, bench,
       rtl, lvs, parasitics, slack, corners, coverage, power, macros, ir,
       gatesim 24 of 24, routing, mutants) and none failed after 3 h, with
       drc and the timing audits still running
   * - F5
     - 5970fc3
     - ``make signoff`` on a clean checkout with an empty home
     - rebuilt R19 and T27 bit for bit in 1,087 s beside C11; the slice
       signed off (S22); the top's run (S23) had no verdict when the records
       were written, so the own checks after it had not run (O1 ran them
       on the same layouts)
   * - S24
     - 2954fae
     - ``signoff run --record`` in full on the slice (R19), in ``make
       signoff`` on a clean checkout (F6), 40 min
     - SIGNOFF PASS, 28 checks
   * - S25
     - 2954fae
     - ``signoff run --record -j 6`` in full on the top (T27), in ``make
       signoff`` on a clean checkout (F6), 4 h 15 min
     - SIGNOFF FAIL: the timing audit in func mode at SS had not finished
       after 180 minutes, so clocks, sdc, constrained and exceptions ended
       in error; 25 checks passed (slack with setup +29.75 ps and hold
       +6.85 ps, power 354.49 mW for the top with its slices, drc, lvs,
       routing, equiv, gatesim, mutants and the rest); listed in
       ``signoff/pending`` as ``walker_timing_audit``
   * - F6
     - 2954fae
     - ``make signoff`` on a clean checkout with an empty home
     - rebuilt R19 bit for bit (its DEF compared with the working copy's;
       the top's DEF was not compared); the slice signed off (S24), the top did not
       (S25); the own checks after it had started when the records were
       written and are not recorded here
   * - S26
     - 9b9edd6
     - ``signoff run --record`` in full on the slice (R19, the reports'
       minimum output budget at -15 ps), in the working build, 45 min
     - SIGNOFF PASS, 28 checks (setup +18.5 ps, hold +7.8 ps, 70.38 mW);
       the slice's rows of ``runs/signoff.csv`` did not change
   * - P1
     - 466ca1e
     - single path searches in openroad at one thread on S25's database
       and SS parasitics, timed with the SDC as it is, without its
       exceptions, without reference pins, and with clock reconvergence
       pessimism removal off
     - 5.3 to 6.7 s a search with 41,576 clock records and 19.5 million
       path records; 0.46 s with the removal off (10 clock records); so
       signoff's audit of 5,808 searches needs hours (``clock-plan.rst``)
   * - S27
     - 466ca1e (T29; later commits change records and own scripts only)
     - ``signoff run --record -j 6`` in full on the top (T29) at a patience
       of 6, in the working build, started after S26
     - no verdict: when the records were written, 3 h 47 min in, 23 checks
       had passed (lock, size, structure, design, placement, grid, equiv,
       coverage, crossings, bench, lvs, rtl, electrical, parasitics,
       slack, corners, power, macros, gatesim 24 of 24, ir, routing,
       mutants, drc) and none had failed; signoff's own timing reports
       read setup +30.7 ps (func, SS) and hold +3.3 ps (func, FF, from
       ``scan_in[30]`` to its first register); the timing audit in func
       mode had made all 2,904 searches before the exceptions and 48 of
       the 2,904 after them (7.6 s a search beside drc and CI, then 1.1 s
       before and 2.9 s after the exceptions); the run was stopped with the
       working session (``clock-plan.rst``, P1)
   * - C12
     - 9b9edd6
     - CI's steps on a clean checkout with an empty home, beside S26 and S27
     - 15 of 15 steps pass in 56 min; the flow built R19 and T29
   * - C13
     - 59904bc
     - CI's steps on a clean checkout with an empty home, beside S27
     - 14 of 15 steps pass in 60 min; check_cases fails, as the sign-off
       summary's bad case still counted 11 steps without a log where the
       new clock check at FF makes 12 (fixed in 611dc33)
   * - C14
     - 611dc33
     - CI's steps on a clean checkout with an empty home, beside S27
     - 15 of 15 steps pass in 64 min
   * - W3
     - 611dc33 (T29)
     - ``signoff run --only power -v -j 4`` on the top, with S26 in the
       slice's default folder
     - 354.38 mW for the top with its slices, 13.53 mW of it in the top's
       clock tree (release 1.0, W2: 356.64 and 13.50 mW)
   * - M1
     - 88b9fa6
     - ``make hold-margins`` on R19 and T29
     - the slice's own hold and flat hold agree within 0.25 ps; flat reads
       no top endpoint under 20 ps lower; top outputs that start in a
       slice read up to 19.1 ps lower flat at FF (``clock-plan.rst``)
   * - W1
     - 604e226
     - release 1.0's slice rebuilt on a clean checkout (R7),
       ``signoff run --only power``
     - 70.72 mW at TT on the workload, 5.64 mW of it in the clock tree
   * - W2
     - 604e226
     - release 1.0's top rebuilt on the same checkout (T17),
       ``signoff run --only power -j 4``, with no slice run in the slice's
       default folder
     - 73.75 mW for the top's own cells and SRAMs, 13.50 mW of it in the
       clock tree; with four slices at W1's 70.72 mW, 356.64 mW
   * - MC2
     - 05c7446
     - ``make model``, the pipeline model of the 32 records
     - every run passes and every seeded fault is found; the run without
       the report-after-write assumption finds a lost header, which three
       directed cases reproduce on the RTL (``model.rst``)
   * - M4, M5
     - 79f09cf
     - ``--only bench,mutants`` on the slice and the top
     - slice 30 of 30 and 19 of 20, survivor 96; top 30 of 30 and 18 of
       20, survivors 103 and 106; the three are equivalent
       (``mutants.rst``)
   * - S28
     - 4288fe7 (R19)
     - ``signoff run --record -j 6`` in full on the slice, on a clean build
     - SIGNOFF PASS, 28 checks, 37 min; 70.385 mW
   * - S30
     - eb6295c (R19)
     - ``signoff run --record -j 4`` in full on the slice, with the
       testbench of 12 runs, beside S29's first 40 minutes
     - SIGNOFF PASS, 28 checks; 70.385 mW, the same figures as S28
   * - S29a
     - b9b1c9a (T31)
     - the top's whole run, stopped after 8 checks
     - ``design`` failed on 14 bench runs (at most 12)
   * - S29
     - eb6295c (T31)
     - ``signoff run --record -j 6`` in full on the top, 2 h 40 min
     - SIGNOFF FAIL: 28 passed, ``levels`` failed (the slice's report in
       its default folder judged an earlier GDS of R19); setup +14.3 ps,
       hold +8.35 ps, 74.01 mW for the top without its slices
   * - L1
     - eb6295c (T31)
     - ``--only levels`` on the top with S30 in the slice's default folder
     - PASS
   * - C15
     - a9e5445
     - CI's steps on a clean checkout with an empty home
     - 15 of 15 steps pass in 41 min; the flow rebuilt R19 and T31 bit for
       bit (DEF md5 fa11ad6e... and 458588f6...)
   * - S31
     - a9e5445 (T31)
     - the top's whole run again, with S30 in the slice's default folder
     - stopped after 56 min with 18 checks passed and none failed (power
       now counts each slice with the 70.38 mW of its own run; the total
       was not written before the stop); the audit had reached 821 of 2,904
       ports
   * - S32
     - 8e8c863 (T31; design files as eb6295c)
     - ``signoff run --record -j 6`` in full on the top, alone on the
       machine, with S30 in the slice's default folder; 2 h 46 min
     - SIGNOFF PASS, 29 checks: setup +14.3 ps, hold +8.35 ps, static drop
       0.70% VDD and 0.74% VSS, gate-level runs 24 of 24, mutants 30 of 30
       and 18 of 20, 355.55 mW with the slices; ``runs/signoff.csv`` is its
       record
   * - C16
     - e4f5775
     - CI's steps on a clean checkout with an empty home; then, in the same
       build on c2317e8, ``make walker-final`` after touching two RTL
       files, and the steps that read ``signoff/pending`` or the new make
       files (flow check, metrics, flat timing, check cases)
     - 15 of 15 steps pass in 25 min, the flow (385 s) rebuilding R19 and
       T31 bit for bit (DEF md5 fa11ad6e... and 458588f6...); every stage
       then kept its result in 4 s, and the four steps pass
   * - S33
     - 033851a (R19)
     - ``signoff run --record -j 4`` in full on the slice, in its default
       folder, beside S34's first 45 minutes
     - SIGNOFF PASS, 28 checks, 45 min; setup +18.5 ps, hold +7.8 ps,
       70.385 mW, mutants with survivor 96 as before
   * - C17
     - 306894f
     - CI's steps on a clean checkout with an empty home, beside S34
     - 15 of 15 steps pass in 25 min, the flow (481 s) rebuilding R19 and
       T32 bit for bit (DEF md5 fa11ad6e... and 9a5046c0...)
   * - S34
     - 033851a (T32)
     - ``signoff run --record -j 6`` in full on the top, begun 5 s before
       S33, beside S33, C17 and W4; 3 h 4 min
     - SIGNOFF FAIL: 28 passed, ``levels`` failed (``dcc_slice: no run of
       its own has judged this GDS``); setup +26.6 ps, hold +3.75 ps,
       static drop 0.45% VDD and 0.42% VSS, gate-level runs 24 of 24,
       mutants 30 of 30 and 18 of 20, 73.22 mW for the top without its
       slices; ``runs/signoff.csv`` is its record
   * - W4
     - 033851a (T32)
     - ``signoff run --only power -j 4`` on the top, with S33 in the
       slice's default folder
     - 354.76 mW for the top with its slices
   * - L2
     - 033851a (T32)
     - ``--only levels`` on the top, with S33 in the slice's default folder
     - PASS
   * - C18
     - e8d86d1
     - CI's steps on a clean checkout with an empty home, with the pending
       row ``walker_signoff``
     - 15 of 15 steps pass in 23 min, the flow (396 s) rebuilding R19 and
       T32 bit for bit (DEF md5 fa11ad6e... and 9a5046c0...)
   * - S35
     - 9711ca2 (T32; design, constraints and bench as 033851a)
     - ``signoff run --record -j 6`` in full on the top, alone, begun with
       S33's report in the slice's default folder; 2 h 56 min
     - SIGNOFF PASS, 29 checks: setup +26.6 ps, hold +3.75 ps, static drop
       0.70% VDD and 0.74% VSS, gate-level runs 24 of 24, mutants 30 of 30
       and 18 of 20, 354.76 mW with the slices; ``runs/signoff.csv`` is
       its record
   * - G1
     - 03948f4 (T32)
     - ``signoff run --only gatesim -j 6`` on the top with the second
       version of ``descriptor_switch``
     - 24 of 24 pass, with ``header_lines`` on the synthesis and the final
       netlists, 6 min 43 s
   * - C19
     - 4c6bbda
     - CI's steps on a clean checkout with an empty home, with an empty
       ``signoff/pending`` and the second version of ``descriptor_switch``
     - 15 of 15 steps pass in 21 min, the flow (363 s) rebuilding R19 and
       T32 bit for bit (DEF md5 fa11ad6e... and 9a5046c0...)
   * - C20
     - 5adae8f
     - CI's steps on a clean checkout with an empty home, with the new step
       ``lanes4`` and the 4-lane cases
     - 16 of 16 steps pass in 30 min (``lanes4`` 5 s, the flow 526 s),
       R19 and T32 rebuilt bit for bit; the top's bench 16 of 16, lines
       99.82%, branches 99.46%, mutants 30 of 30 and 18 of 20 (survivors
       103 and 106), as in B13
   * - S36
     - c8370d1 (R19)
     - ``signoff run --record -j 4`` in full on the slice, in its default
       folder, with the new ``apb_reset``
     - SIGNOFF PASS, 28 checks, 49 min; setup +18.5 ps, hold +7.8 ps,
       70.385 mW, gate-level runs 22 of 22, mutants with survivor 96 as
       before; the figures of S33
   * - S37
     - c8370d1 (T32)
     - ``signoff run --record -j 6`` in full on the top, alone, begun with
       S36's report in the slice's default folder
     - not finished: 23 checks passed (bench 16 of 16, gate-level runs 24
       of 24, mutants 30 of 30 and 18 of 20 with survivors 103 and 106,
       drc after 7,858 s); ``exceptions``, ``clocks``, ``constrained``,
       ``sdc`` and ``levels`` were still running when it was stopped
       after 3 h 50 min, to land before the session's end

Testbench and mutant runs
-------------------------

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - What
     - Result
   * - B1
     - 49238d4
     - ``signoff run --only lock,design,bench`` on ``dcc_walker``, eleven runs
     - every run ends BENCH PASS; 2.018 cycles a block, west and east 6 to
       6, snoop 4 to 4, scattered 11.917 cycles a block
   * - B2
     - 4288fe7's RTL
     - the two new directed tests of the header path, 8 and 4 lanes
     - both fail with the faults of ``header-path.rst``
   * - B3
     - first version of e0e33ca
     - 14 runs
     - the rewrite test hangs (a waiting lookup kept its stale entry from
       retiring); the other 13 pass
   * - B4
     - e0e33ca
     - 14 runs, 8 lanes, and the new tests at 4
     - every run ends BENCH PASS
   * - B5
     - eb6295c
     - the 12 runs of ``designs/dcc_walker.json`` and ``random +seed=2``;
       ``header_lines`` on 4288fe7's RTL and at 4 lanes
     - every run ends BENCH PASS; on 4288fe7's RTL ``header_lines`` fails
       with both faults
   * - B6
     - 279fded
     - ``make bench-seeds``: ``random`` and ``header_lines`` at seeds 2 to
       41, 8 lanes, 39 s at 4 jobs
     - 77 of 80 end BENCH PASS; ``random`` misses at seeds 11, 27 and 30 on
       the snoop check (a snoop answered after its header's credit, or not
       answered before it); the bench credits each header write out of
       order, see ``header-path.rst``. On 4288fe7's RTL with the same bench,
       ``random`` misses at seed 11 of 2 to 41
   * - B7
     - 279fded, a copy of ``tb/dcc_bench_pkg.sv`` outside the tree
     - the bench's combiner gives each header credit to the oldest
       outstanding write; ``random`` and ``header_lines`` at seeds 1 to 41
     - 82 of 82 end BENCH PASS
   * - B8
     - 66f8eed
     - the surface mend with the mended bench: the 12 runs of
       ``designs/dcc_walker.json``, ``make bench-seeds`` and the 16 unit
       tracker tests
     - every run passes; 80 of 80 in ``make bench-seeds``
   * - B9
     - 033851a, and its bench on eb18a3b's RTL
     - ``header_lines`` with ``descriptor_switch``, 8 and 4 lanes, seeds 1
       to 41; the other 11 runs of ``designs/dcc_walker.json``; a Verilator
       build of the bench on eb18a3b's RTL
     - on eb18a3b's RTL both phases fail at every seed and at 4 lanes, and
       the Verilator build gives the same errors; on 033851a every run ends
       BENCH PASS, 4 lanes too
   * - B10
     - 033851a
     - ``make bench-seeds``
     - 80 of 80 end BENCH PASS, 48 s at 4 jobs
   * - B11
     - 03948f4, and copies of its RTL and bench outside the tree
     - the second version of ``descriptor_switch``: ``header_lines`` at
       seeds 1 to 12 and at 4 lanes, the other 11 runs of
       ``designs/dcc_walker.json``, ten bad inputs, a Verilator build
     - every run on the RTL ends BENCH PASS; each bad input fails
       (``descriptor-switch.rst``)
   * - B12
     - 03948f4
     - ``make bench-seeds``
     - 80 of 80 end BENCH PASS, 32 s at 4 jobs
   * - B13
     - 03948f4, in a clone (no lock to compare)
     - ``signoff run --only lock,design,bench,mutants,coverage -j 4`` on
       the top
     - bench 16 of 16, lines 99.82%, branches 99.46%, mutants 30 of 30 and
       18 of 20 (survivors 103 and 106); 15.5 min
   * - L1
     - f68654f, package copied at 4 lanes
     - the 12 runs of ``designs/dcc_walker.json`` and the encoder and slice
       unit benches at 4 lanes
     - 11 of 12 and both unit benches pass; ``apb_reset`` reads busy still 1
       (``lanes4.rst``)
   * - L2
     - f68654f, with each of two one-line faults in 4-lane branches
     - the same runs at 4 lanes
     - all 12 runs fail on each fault (``lanes4.rst``); at 8 lanes
       ``workload`` passes on each
   * - L3
     - 5adae8f
     - ``make lanes4-bench lanes4-cases lanes4-bench-case
       lanes-package-case``
     - 0 misses in 12 runs and 2 unit benches; each case fails as it must
   * - L4
     - 5adae8f, six more one-line changes outside the tree
     - ``workload`` at 4 lanes on each
     - all six fail (``lanes4.rst``)
   * - G2
     - f0c8d8d, in a clone (C20's build)
     - ``signoff run --only gatesim -j 6`` on the top, with the new
       ``apb_reset``
     - 24 of 24, 659 s
   * - M1
     - 49238d4
     - ``signoff run --only mutants`` on ``dcc_walker``, 8 cores, 697 s
     - both bars met; survivors 6, 14, 15 and 17 (all modules) and 94, 101,
       103, 106, 108 and 109 (control), listed in ``bench-and-mutants.rst``
