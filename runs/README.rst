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
