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
       failed (bench did not compile then); ``runs/signoff.csv``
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
   * - M1
     - 49238d4
     - ``signoff run --only mutants`` on ``dcc_walker``, 8 cores, 697 s
     - both bars met; survivors 6, 14, 15 and 17 (all modules) and 94, 101,
       103, 106, 108 and 109 (control), listed in ``bench-and-mutants.rst``
