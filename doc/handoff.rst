Manitoba-DCC hand-off views
===========================

Both levels leave the project as hard macros. GPU integration places six
copies of ``dcc_walker``, and ``dcc_walker`` holds four placed copies of
``dcc_slice``, so the slice's views are shipped beside the top's. Every view
of a level is written from that level's final routed database
(``6_final.odb`` of the flow) into ``build/handoff/LEVEL/``, and nothing in
that folder refers to a file outside it or outside the kit.

Views
-----

.. list-table::
   :header-rows: 1

   * - View
     - File
     - Written by
   * - layout
     - ``LEVEL.gds``
     - the flow's ``6_final.gds``, copied; it is already merged with the
       cells, the memories and, in the top, the slice
   * - abstract
     - ``LEVEL.lef``
     - ``write_abstract_lef -bloat_occupied_layers``
   * - timing model
     - ``LEVEL_slow.lib``, ``LEVEL_typical.lib``, ``LEVEL_fast.lib``
     - ``write_timing_model`` at SS, TT and FF, one session for each corner
   * - netlist
     - ``LEVEL.v``
     - ``write_verilog`` without taps, fill and decap
   * - physical netlist
     - ``LEVEL.physical.v``
     - ``write_verilog`` with every instance
   * - parasitics
     - ``LEVEL_rcN.spef``
     - ``extract_parasitics`` with the kit's rules, one file for each model
       N that the rules define (ASAP7 defines model 0 only)
   * - constraints
     - ``LEVEL.func.sdc``, ``LEVEL.shift.sdc``
     - ``write_sdc`` after reading ``constraints/LEVEL.MODE.sdc`` on the
       routed design
   * - database
     - ``LEVEL.odb``
     - the flow's ``6_final.odb``, copied; only the router reads it

The scripts are ``scripts/handoff_physical.tcl`` (abstract, netlists and
parasitics), ``scripts/handoff_sdc.tcl`` and ``scripts/handoff_liberty.tcl``,
with ``scripts/handoff_common.tcl``. They run in the router through the
``pnr_script`` macro of ``tools/tools.mk``, and the rules are in
``mk/handoff.mk``. The timing model and the constraints use the SPEF of
model 0.

Constraints
-----------

The project's constraints take the port budgets from the mean clock arrival
of the routed tree, through ``at_mean_arrival`` of the sign-off helper that
they source. The hand-off session reads the database, the level's SPEF and
the libraries at SS and FF, marks the clock tree as built and reads the
mode's constraints. Each ``set_input_delay`` and ``set_output_delay`` then
holds ``-reference_pin`` of the register nearest the mean at both corners,
and ``write_sdc`` writes every value as a number. The shipped file reads on
its own and sources nothing.

``write_sdc`` names the SS library in every ``set_driving_cell``. That name
is removed, so that the file reads at any corner and the driving cell
(``BUFx4_ASAP7_75t_L``) is found in the library of that corner.

Timing models
-------------

Each corner's model is written in a session that holds that corner's
libraries only, because with several corners loaded every model gets the
slow clock to output. The model is timed on the shipped ``func`` constraints
without their ``set_driving_cell`` lines, which would otherwise be counted
into every input arc, with propagated clocks and the level's own SPEF. The
top's model is timed with the slice's shipped model of the same corner, so
its port timing is that of the routed top.

The model leaves out path exceptions given with ``-to`` or ``-through``.
The top's bounds on its two resets and on the APB crossings are such
exceptions, so the top's model may be tighter than the top on those paths.

Building
--------

The hand-off never runs the flow. Both routed levels must be in
``build/flow`` first::

   make walker-final
   make handoff

``make handoff`` builds both levels, the slice first, because the top's
constraints and models are timed with the slice's shipped models. It ends
with the run time of each step. ``HANDOFF_THREADS`` (4 by default) sets the
router's threads.

Read-back
---------

``make handoff-readback`` loads each level's views in the open tools and
fails on any fault below. ``scripts/readback.tcl`` runs twice for each level:
in ``openroad`` for the layout part and in ``sta`` for the timing part. A
part passes only when it exits 0 and its log holds the line ``readback
LEVEL PART: passes``, so that a crash is never a pass.

.. list-table::
   :header-rows: 1

   * - Part
     - Reads
     - Fails on
   * - both
     - the folder
     - a view missing or empty
   * - layout
     - the kit's LEF, the memories' and the slice's shipped LEF, the
       level's LEF, the physical netlist; the GDS header
     - a file not read cleanly, a netlist that does not link, no taps or
       fill, a port without a LEF pin or a LEF pin without a port, a pin
       off the side or layers that ``flow/LEVEL/floorplan.rules`` gives
       (``sides``, ``layers``), no power or ground pin
   * - timing
     - the kit's Liberty at SS, TT and FF, the memories', the slice's
       shipped Liberty (top), the netlist, the level's own Liberty, each
       SPEF, both SDC files
     - a file not read cleanly, a Liberty whose pins differ from the
       netlist's ports, a driver with a load and no parasitics, an SDC line
       that reads a file or calls the sign-off helpers, a mode not timed

A file is not read cleanly when its read stops or prints a warning or an
error. Drivers that drive nothing have no net to annotate, and the
read-back counts them without failing: the unused carry outputs of adders,
the header SRAMs' unused read bits and the slices' output lanes that have no
neighbour.

Each mode is timed at SS and at FF, with the SPEF of each model. The
typical views are read and checked, not timed. The worst setup and hold
path of each mode goes to ``build/handoff/readback/LEVEL_paths.rpt``, and
the worst slack of each scene to the log.

``make handoff-readback-case`` copies the slice's hand-off through
``tests/cases/readback_bad/break_handoff.py`` with six faults, and expects
both parts to fail with exactly the lines of
``tests/cases/readback_bad/expected.txt``.

.. list-table::
   :header-rows: 1

   * - Fault put in
     - Found by
   * - ``dcc_slice_typical.lib`` left out
     - both parts
   * - pin ``rd_in_valid[0]`` taken out of the abstract
     - layout
   * - pin ``rd_out_valid[0]`` moved to M1
     - layout
   * - three driven nets dropped from the SPEF
     - timing
   * - ``source /opt/signoff/sdc.tcl`` at the top of the ``func`` SDC
     - timing
   * - a ``set_load`` on a port that does not exist in the ``shift`` SDC
     - timing

Runs
----

On the final layouts (R7 and T17, commit 1cd95f4), ``make handoff`` and
then ``make handoff-readback`` ran in F2's checkout once ``make signoff``
had ended (run H2). Both levels passed the read-back. The abstracts measure
97.90 x 176.58 um with 4,079 signal pins and 548.96 x 276.21 um with 2,912,
every pin on its side and layers. The slice read 67 drivers without
parasitics and the top 1,984, none of them with a load. The top's timing
part took 157 s. CI's dry run C4 (87e7373) ran ``make handoff
handoff-readback handoff-readback-case`` in 400 s on a clean checkout of the
same layouts, and the case failed as expected.

.. list-table::
   :header-rows: 1

   * - Level
     - Mode
     - Setup at SS (ps, estimate)
     - Hold at FF (ps, estimate)
   * - ``dcc_slice``
     - ``func``
     - +21.61
     - +8.29
   * - ``dcc_slice``
     - ``shift``
     - +9313.75
     - +8.59
   * - ``dcc_walker``
     - ``func``
     - +3.94
     - +14.30
   * - ``dcc_walker``
     - ``shift``
     - +484.97
     - +14.30

The top's setup at SS reads +3.94 ps (estimate) from the slice's shipped
views, where flat timing of both netlists reads +2.69 ps (estimate) and
sign-off (S17) +19.5 ps (estimate); its hold at FF reads +14.30 ps
(estimate), flat timing +8.90 ps (estimate) and sign-off +14.7 ps
(estimate). On T14 (C2, commit 2e4b603) the same read-back gave the top
+10.94 / +2.51 ps (estimates) in ``func``.

The first runs were at commit 8abd3c6 on the routed databases of run T10
(commit 13dc777), whose final reports give setup +21.02 ps (estimate) for
the slice and +12.39 ps (estimate) for the top. The commands were ``make
handoff``, ``make handoff-readback`` and ``make handoff-readback-case``,
one after the other, on a machine shared with other runs.

.. list-table::
   :header-rows: 1

   * - Step
     - ``dcc_slice``
     - ``dcc_walker``
   * - abstract, netlists, SPEF
     - 2.9 s
     - 10.1 s
   * - ``func`` SDC
     - 3.0 s
     - 8.5 s
   * - ``shift`` SDC
     - 3.2 s
     - 6.6 s
   * - Liberty SS, TT, FF
     - 5.4, 4.4, 4.3 s
     - 13.4, 12.1, 12.1 s
   * - read-back, layout
     - 2.9 s
     - 7.6 s
   * - read-back, timing
     - 47.0 s
     - 214.0 s

``make handoff`` took 1 min 27 s for both levels with at most 1.7 GB,
``make handoff-readback`` 4 min 34 s with at most 6.0 GB (the top's timing
part), and ``make handoff-readback-case`` 43 s. Both levels passed the
read-back, and the case failed as expected.

.. list-table::
   :header-rows: 1

   * - Level
     - Mode
     - Setup at SS (ps, estimate)
     - Hold at FF (ps, estimate)
   * - ``dcc_slice``
     - ``func``
     - +21.14
     - +3.64
   * - ``dcc_slice``
     - ``shift``
     - +5686.60
     - +3.64
   * - ``dcc_walker``
     - ``func``
     - +12.50
     - +11.76
   * - ``dcc_walker``
     - ``shift``
     - +475.22
     - +11.76

The abstracts measure 77.49 x 224.10 um with 4,079 signal pins and 467.32 x
323.73 um with 2,912, every pin on its side and layers. The slice read 89
drivers without parasitics and the top 1,986, none of them with a load.

Compared with ``diff``, the netlist without physical cells is the flow's
``6_final.v`` apart from its first comment line at both levels. The SPEF
gives every net the same total capacitance as the flow's ``6_final.spef``;
1,165 of its 2.2 million lines (slice) and 1,789 of 8.2 million (top)
differ in the node or the last digits of a coupling. The slice's models
differ from the flow's views in ``build/flow/dcc_slice/final`` in the last
digit of a few table values. The GDS is checked for its
header only and the database for its presence, because no open tool here
reads the router's database. Sign-off was not run on the hand-off views,
and neither the abstract nor the GDS was compared with the layout by LVS.
