Manitoba-DCC integration
========================

The GPU places six ``dcc_walker`` blocks, one for each L2 slice pair. Each
copy is a hard block with a core clock, an APB clock, two resets, an APB
port and 36 scan chains. It meets the four neighbours of its slice pair at fixed edges:
the L2 crossbar at the west edge, the write combiner at the east edge, the render backend at the north edge, and software and
test at the south edge. Signals are routed up to M7. M8 and M9 hold only the
supply grid, and the M9 straps are the block's supply pins.

Each figure below names the run that made it. The tables are generated
from the routed layout of both levels of run T32 (commit 033851a), by
``make integration-doc`` and ``make slice-budgets-doc`` (see `Rebuilding the
figures`_), and each names T32 in its title. The die is 548.96 x 276.21 um,
about 2:1, and each slice is 97.90 x 176.58 um (R19). Power and IR drop
come from the sign-off runs of F2 (S16 and S17, commit 1cd95f4), on
release 1.0's layouts.

Outline and pins
----------------

``scripts/pin_map.py`` reads the tables below from the routed DEF. The
origin is the die's south-west corner. West and east pins are on M4 and M6,
north and south pins on M5 and M7.

.. include:: generated/outline.rst

.. include:: generated/pins_by_edge.rst

.. include:: generated/pins_by_group.rst

Bit ``i`` of read channel ``K`` stands level with lane slot ``4i + K`` of
slice 0's west edge, so the four channels interleave over the same stretch
of the west edge, channels 0 and 2 on M4 and 1 and 3 on M6. The write
channels interleave the same way on the east edge, where ``wc_blkK`` leaves
slice 3 on write lane ``3 - K``.

Neighbours
----------

The L2 crossbar stands west of the block. Its four return channels
(``l2_retK_*``) enter low on the west edge, level with slice 0's read lanes,
while the request port and the four readies leave at the north-west end of
the edge, beside the walk sequencer. The crossbar's end of the channels must
therefore reach both ends of the west edge.

The write combiner stands east of the block. The four block write channels
(``wc_blkK_*``) leave the middle of the east edge, level with slice 3's write
lanes. The header write port (``wc_hdr_*``) leaves the east edge above
them, level with the top strip, beside the header buffer.

The render backend stands north. Invalidations (``rb_inv_*``) enter at the
north-west corner and snoops (``rb_snoop_*``) at the north-east corner. The APB port and the APB domain's chain are at the
south-west corner, and the other scan ports are spread along the south edge.

Port timing
-----------

The constraints (``constraints/dcc_walker.sdc``) give each interface a share
of the cycle outside the block. Each delay counts from the clock's arrival
at a reference register, the one nearest the mean arrival of all the
block's registers, so the share does not depend on the block's insertion
delay. A maximum input delay is the time after that arrival by which the
neighbour's launch and its wire must have delivered the input to the pin. A
maximum output delay is the time before the next edge that the neighbour's
wire and setup take from the pin. A minimum delay of 0 assumes that the
neighbour's data changes at the pin no earlier than the block's mean clock
arrival, so the neighbour's clock-to-output and wire delay are all the hold
margin that the GPU's clock skew may use.

.. include:: generated/port_delays.rst

``scan`` is chains 0 to 34 and ``scan_apb`` is chain 35, both in ``func``
mode. In ``shift`` mode each port has 4 ns. ``rst_n`` and ``apb_presetn``
have no budget and are bounded instead by one core period (709 ps) to their
synchronizers. ``scan_en`` and ``scan_mode`` are held at 0 in ``func`` mode
and are not timed.

The slack below is the block's margin against these budgets, measured
with the routed parasitics. It is taken at the worst port of each interface,
setup at SS and hold at FF, with the derates and the 21 ps setup and 8 ps
hold uncertainty of the constraints. The two untimed ports are
``apb_paddr[1:0]``, which are not decoded.

.. include:: generated/slack_slow.rst

.. include:: generated/slack_fast.rst

Each corner is timed in a session of its own, which picks the reference
register nearest the mean at that corner, so the reference register differs
between the two tables (see `Clock`_).

Clock
-----

``clk`` enters at the middle of the north edge, next to ``rst_n``.
``apb_pclk`` enters at the south-west corner, under the APB slave. The
insertion delay is the clock's arrival at each register's clock pin, midway
between its early and late arrival, counted from the port.

.. include:: generated/clocks_slow.rst

.. include:: generated/clocks_fast.rst

Because the budgets count from the mean arrival, the GPU's clock tree must
treat each copy's ``clk`` pin as a sink whose insertion delay is the mean of
the tables above. The tree must bring the block's mean arrival level with
the registers of the crossbar, the combiner and the render backend that
share its channels. On T32 the mean moves by 126 ps between SS and FF
(320.6 and 194.9 ps), so any part of that change that the GPU's tree does
not follow at its neighbours' registers appears as skew, and comes out of
the slack above. ``apb_pclk`` is handled the same way at 10 ns, where the
budgets leave ample room.

The port registers are the first registers behind each interface's inputs
and the last ones before its outputs. Their spread from the mean is already
in the slack above. On T32 an east station's payload register comes nearest
the bound of the project's clock check, 13.1 ps from the mean at SS against
5% of the period (35.45 ps).

.. include:: generated/port_registers_slow.rst

.. include:: generated/port_registers_fast.rst

The macros column counts the slices whose registers are the first or
last ones of an interface, which is the case only for the slices' scan
chains. The two reset rows are the synchronizers of ``apb_presetn`` and
``rst_n``.

Slice port budgets
------------------

Each slice is timed alone against budgets at its pins, which count from the
mean clock arrival at its registers, as the block's own do. ``make
slice-budgets`` measures them on the four copies in the routed top. The
maximum is taken at SS, as the latest arrival at an input pin or the period
less the required time at an output pin. The minimum is taken at FF, as the
earliest arrival at an input pin or the mean arrival less the hold required
time at an output pin. On a routed top the timer reads the top's extracted
parasitics (its SPEF); on a placed one the wires are estimated from the
placement. The proposal rounds the maximum up to 5 ps and
takes 10 ps off the minimum. The budgets that are timed are those of
``constraints/dcc_slice.sdc``, read back by the timer for the table. The
sign-off configuration (``signoff/dcc_slice.toml``) bounds them, so the SDC's
minimum may be no larger than the configuration's and its maximum no
smaller. The lanes take 370 ps on either side of a channel from the split of
the period, not from a measurement.

.. include:: generated/slice_budgets.rst

On T32, with the top's extracted wires, three groups of the four copies
leave the bounds of the sign-off configuration, and ``make slice-budgets``
marks them. The write lanes' outputs need 300.1 ps at SS against 245 ps
(the SDC times them at 370 ps). The read lanes' outputs must hold 9.9 ps
after the mean at FF against a minimum output delay of 0, and slot
release's outputs 21.1 ps against -20 ps. Every other group lies within
its budgets at SS and FF. The write lanes' outputs hold 24.4 ps at FF
(budget 30 ps), the reports 3.5 ps (budget 15 ps, set from T28, where the
slices got their own clock branch and the tracker's report register came
17 ps after the mean), and the earliest read lane arrives 38.1 ps after
the mean (budget 20 ps). At SS the write lanes' inputs, at 303.9 ps, come
nearest to their maximum (310). The write lanes, slot release, reports and
the reset took new budgets from the runs before, and each new slice moved
the top's arrivals by up to 90 ps (``runs/clock-plan.rst``).

The budgets that release 1.0 exceeded on T17 (write lanes 267.8 ps and scan
outputs 349.3 ps at SS, against 245 and 315) came from delay cells that the
top's hold repair put after the slice pins at global route, where the
clock wires were priced by the platform's layer values and the east
column's clocks read 55 ps late. With estimates that follow the extraction
rules most of those cells are gone (68 on T32 against 3,869 on T17, ``make
hold-causes``), and the scan outputs need 182.5 ps on T32. The write lanes
need 300.1 ps, because the path from ``u_slice3/wr_out_beat[7]`` to an east
station passes three delay cells, one put in at the clock tree stage and
two at global route (``make cells-by-stage``). The top is timed with the
slices' own timing views, and flat timing across both levels gives a
setup slack of +13.53 ps (estimate) at SS and a hold slack of +8.08 ps
(estimate) at FF on T32 (``make flat-timing``).

Resets and start-up
-------------------

.. list-table::
   :header-rows: 1

   * - Port
     - Domain
     - Released through
     - Scope
   * - ``rst_n``
     - ``clk``
     - ``u_core_reset``, two stages
     - core, registers and counters; each slice one cycle later
       through a register stage inside the slice
   * - ``apb_presetn``
     - ``apb_pclk``
     - ``u_apb_reset``, two stages
     - APB slave

Both resets are asserted asynchronously and released through their
synchronizers. ``scan_mode`` holds both domains out of reset. The interfaces
rely on this sequence around ``rst_n``:

#. ``rst_n`` of a copy must also reset the crossbar's and the combiner's ends
   of that copy's channels, because the block keeps no state across a core
   reset.
#. While ``rst_n`` is low, and until the slices have left reset after it
   rises, the block offers and accepts no transfer. ``l2_req_valid``,
   ``l2_retK_ready``, ``wc_blkK_valid``, ``wc_hdr_valid``, ``rb_inv_ready``,
   ``rb_snoop_hit`` and ``rb_snoop_hdr`` are 0, and snoops and credits are
   ignored.
#. Reads outstanding at the reset are not wanted back. The crossbar's end
   drops its queued returns, discards the returns of reads accepted before
   the reset, and holds ``l2_req_ready`` at 0 until they have drained. The
   combiner's end drops partial block writes.
#. The block's credit counts are 0 after the reset. The combiner returns its
   full pools as credit pulses, 16 on each ``wc_blkK_credit`` and 4 on
   ``wc_hdr_credit``, the first no earlier than 16 cycles after ``rst_n``
   rises at the block. Credits of writes sent before the reset are not
   returned.
#. An APB access that starts 4 or more ``apb_pclk`` cycles after ``rst_n``
   rises is performed. Earlier ones may complete with ``apb_pslverr``.

A core reset discards every queued entry, rebuild and pending header, and a
block whose data was written but whose header was not is left inconsistent.
A planned reset is therefore preceded by a flush (``rb_inv_flush``) and a
wait for ``STATUS.idle``. An APB reset alone abandons the access in
progress and leaves rebuilds and registers alone.

Snoops carry the ordering between rebuilds and other writers. ``rb_snoop``
must carry every render write and every shader-storage write to a block of
an enabled surface, before that write's invalidation on ``rb_inv``. A
shader-storage write that is not snooped can land during the rebuild of its
block and be overwritten by the rebuilt data. A read accepted on ``l2_req``
after the edge that sampled a snoop must return data that includes the
snooped write. The full rules are in ``doc/interface.rst``.

Power
-----

The grid is set in ``flow/dcc_walker/pdn.tcl``. The slices use M1 to M6, so
the top's grid keeps above them. M7 straps land on the slices' M6 straps
and, between the slices, on the rails of the top's rows.

.. list-table::
   :header-rows: 1

   * - Layer
     - Direction
     - Width, um
     - Spacing, um
     - Pitch, um
     - Offset, um
   * - M1, M2
     - rails on the rows
     - 0.018
     - -
     - row pitch
     - -
   * - M7
     - vertical
     - 0.544
     - 0.16
     - 5.4
     - 2.0
   * - M8
     - horizontal
     - 1.6
     - 1.6
     - 10.8
     - 4.0
   * - M9
     - vertical
     - 1.6
     - 1.6
     - 10.8
     - 4.0

The GPU's grid connects to the block only at the M9 straps, which are its
VDD and VSS pins.

.. include:: generated/supply_pins.rst

Every via array through V6 has a cut pitch of 0.078 um and every one through
V8 0.114 um, because the default cut pitch broke the kit's spacing rules
(64,376 V6 markers in run S9). The power check takes 6.0 mW for the 2048x39
queue SRAM and 8.0 mW for each 256x256 header SRAM (``[power.macro_mw]`` of
``signoff/dcc_walker.limits.toml``).

Static IR drop is checked at each level with ideal supplies on its pins.
The two checks meet at the slices' supply pins, so the slice's share and the
top's share add up from the block's M9 pins to a slice cell, and the drop of
the GPU's grid up to the M9 pins comes on top. Each level is held to 2% of
0.70 V.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
     - Run
   * - power drawn by one copy, the bench's workload at TT (estimate)
     - 356.6 mW at 0.70 V, about 0.51 A (six copies 2.14 W, 3.06 A), of
       which 307.3 mW is the macros' (the four slices at their own run's
       70.7 mW each and the SRAMs at the values above)
     - S17 (``signoff run --record`` on T17, in F2), check ``power``
   * - static drop, top's grid from the M9 pins to the slices
     - 0.76% (5.31 mV) on VDD at a clock buffer (470.9, 179.0 um), 0.74% on
       VSS at slice 2
     - S17, check ``ir``
   * - static drop, slice's grid from its pins to its cells
     - 0.61% (4.29 mV)
     - S16, check ``ir``
   * - the top's drop before its pitches were halved
     - 2.33% (16.3 mV) at slice 0, over the 2% limit
     - S9 (full sign-off on T8, commit d258864)

The two shares add up to 1.37% (9.6 mV) on the final layouts.

Scan
----

The block has 36 chains. ``scan_in[k]`` and ``scan_out[k]`` are the ends of
chain ``k``, and no chain inverts. Chains are shifted in ``shift`` mode, with
``scan_en`` and ``scan_mode`` at 1 and both ``clk`` and ``apb_pclk`` at 10 ns.
Only the flip-flops of the two reset synchronizers are left out of the chains.

.. list-table::
   :header-rows: 1

   * - Chains
     - Clock
     - Flip-flops
     - Pins on the south edge
   * - 0 to 23
     - ``clk``
     - slice ``k`` holds chains ``6k`` to ``6k + 5``
     - below each slice's scan pins
   * - 24 to 34
     - ``clk``
     - top strip and columns
     - spread along the edge
   * - 35
     - ``apb_pclk``
     - APB domain
     - south-west, beside the APB port

The lengths below are traced through the routed netlists of both levels of
T32 by ``scripts/gatesim.py chains``. The longest chain sets a load at 1,986
shift cycles, 19.86 us at 10 ns.

.. include:: generated/scan_chains.rst

Placing six copies
------------------

Each copy is placed in R0, with the pin map above. The other orientations
break either the neighbours' sides or the grid.

* Mirrored about the vertical axis, the crossbar's pins face east, and each
  VDD strap stands 3.2 um west of a VSS strap, where an R0 copy has it
  3.2 um east. From the supply table and the width, the mirrored VSS straps
  fall at 3.88 + 10.8k um from the west edge (548.96 - 545.08) and the VDD
  straps at 0.68 + 10.8k um (548.96 - 537.48 - 10.8). No origin puts both
  nets on a GPU grid laid for R0 copies, and a shift of 4.4 um puts each net
  on the other's straps.
* Mirrored about the horizontal axis, the render backend's pins and the
  clock move to the south edge and the APB port to the north.
* Rotated by 90 or 270 degrees, the M4 and M6 pins of the west and east
  edges face north or south, where those horizontal layers cannot reach
  them straight.

A copy's origin must put its M9 straps on the GPU's M9 grid of the same
nets, at the phase that the supply table gives, and its pins on the GPU's
routing tracks for M4 to M7. Each copy needs a separate ``clk`` branch,
balanced as described under `Clock`_, an ``rst_n`` shared with the channel
ends of its slice pair, and a separate ``apb_psel``. Its 36 chains are
separate from those of the other copies. The six copies cover 909,774 um2
on T32 (6 x 151,629 um2).

Open items
----------

Release 1.0's layouts are signed off: ``make signoff`` on a clean checkout
of 1cd95f4 (F2) gave SIGNOFF PASS (estimate) at the slice (S16) and at the
top (S17), and every own check passed. The slice's whole run gave SIGNOFF
PASS (estimate) on R19 (S33), which is still the slice's layout, and the
top's on T32 (S35). The items below stay open.

.. list-table::
   :header-rows: 1

   * - Item
     - Figure
     - Run
   * - Port timing in ``shift`` mode
     - not reported by ``scripts/top_ports.tcl``, which times ``func``
       mode only; sign-off times it (S35 on T32: setup +471 ps
       (estimate) at SS, hold +3.75 ps (estimate) at FF)
     - S35

Rebuilding the figures
----------------------

The tables are written from a routed layout of both levels with::

   make integration-doc INTEGRATION_RUN="T32, commit 033851a"
   make slice-budgets-doc INTEGRATION_RUN="T32, commit 033851a"

where ``INTEGRATION_RUN`` names the run of the layout that is read. Each
table carries it in its title and each fragment in its first line, and the
targets stop when it is not given. They read the layout under
``build/flow`` and keep their own outputs under ``build/integration``,
``build/metrics`` and ``build/doc``. Each table then goes to a fragment of
its own in ``doc/generated``, which this document includes. The targets
are not part of ``make ci``.

.. list-table::
   :header-rows: 1

   * - Target
     - Script
     - Reads
     - Writes
   * - ``integration-pins``
     - ``scripts/pin_map.py``
     - ``build/flow/dcc_walker/final/dcc_walker.def``
     - ``pin_map.rst``
   * - ``integration-ports``
     - ``scripts/top_ports.tcl``, at SS and then at FF, in the router's
       timing engine
     - ``6_final.odb`` and ``6_final.spef`` of the top, the slice's timing
       views, ``constraints/dcc_walker.func.sdc``
     - ``ports_slow.rst``, ``ports_fast.rst``, and a log of each
   * - ``integration-chains``
     - ``scripts/gatesim.py chains``
     - the routed netlists of both levels
     - ``chains/chains.txt``, ``chains/slice/chains.txt``
   * - ``integration-doc``
     - the three targets above, then ``scripts/doc_fragments.py``
     - their tables and chain report
     - twelve fragments in ``doc/generated``
   * - ``slice-budgets-doc``
     - ``make slice-budgets`` on the top's ``6_final.odb``,
       ``scripts/slice_sdc_delays.tcl``, ``scripts/doc_fragments.py``
     - the routed top, the slice's timing views and database,
       ``constraints/dcc_slice.func.sdc``, ``signoff/dcc_slice.toml``
     - ``doc/generated/slice_budgets.rst``

On T25 the three targets ``integration-doc``, ``slice-budgets-doc`` and
``bus-plan-doc`` took 57 s together. Each script fails, and writes no table, on a missing input, an
unparsed line, a port that belongs to no group or interface, or a budgeted
port without both delays. ``scripts/doc_fragments.py`` also fails on a table
of another run and on a table that no fragment takes. ``make
integration-cases`` shows the three failing on their bad inputs in
``tests/cases/pin_map_bad``, ``tests/cases/top_ports_bad`` and
``tests/cases/doc_fragments_bad``.
