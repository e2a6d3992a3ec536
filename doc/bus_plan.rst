Manitoba-DCC bus plan
=====================

The four slices stand in a row under the top strip, with the west column
(read-return ports and their stations) and the east column (write-combiner
ports, header buffer and their stations) at the ends. Every long channel
either runs along the row as lanes that pass through the slices, or drops
from the top strip onto the slices' north edges. The lanes carry a register
stage in every slice they pass and in the end columns, so each slice sees
the same number of edges on its channel whatever its place in the row.

Lanes along the row
-------------------

Bit i of lane j sits in slot 4i + j on both the west and the east edge of
the slice, and the slots alternate between M4 and M6. A lane that moves one
place inside the slice therefore moves by one slot, and every wire across a
10 um channel runs straight on the layer of its two pins. The top holds these
wires as they are routed, with no buffer, because a buffer would have to
stand below the slices and would take every lane down and back.

.. list-table::
   :header-rows: 1

   * - Channel
     - Direction
     - Stations
     - Route
   * - read return (``l2_retK``)
     - west to east
     - west port register and 3 - K end-column stages in ``west_stations``;
       channel K enters slice 0 as read lane K, and each slice takes lane 0
       and passes lanes 1 to 3 on as lanes 0 to 2 after its lane station
     - west column to slice 0 over 2 um, then across each channel on M4 and
       M6
   * - block write (``wc_blkK``)
     - east to the east column
     - the slice's own write leaves on east lane 0, lanes 0 to 2 from the
       west leave as lanes 1 to 3 after the lane station; the write of
       slice K leaves slice 3 on lane 3 - K and takes K end-column stages in
       ``east_stations`` before the east port register
     - across each channel on M4 and M6, then slice 3 to the east column
   * - block credit (``wc_blkK_credit``)
     - east to west
     - enters slice 3 on credit lane 3 - K and moves one lane per slice, like
       the read lanes
     - across each channel on M4 and M6

The lane inputs with no neighbour are tied low: read lane 3 of slices 1 to 3,
credit lane 3 of slices 0 to 2, and the three write lanes entering slice 0.
The channels have no rows, so the ties of the inner edges stand in the row
band under the slices or in the top strip, and their wires run along the
channel on M5 and M7. The ties of slice 0's west edge stand in the west
column beside their pins.

Channels from the top strip
---------------------------

.. list-table::
   :header-rows: 1

   * - Channel
     - Stations
     - Route
   * - snoop (``rb_snoop``) and reports
     - port register in the tracker at the strip's east end, the snoop
       register next to each slice's north pins, the report register in
       the tracker
     - strip to the north edges of the slices, M4 to M6
   * - dispatch and slot release
     - walk sequencer at the strip's west end, the slice's dispatch register
     - strip to the north edges of the slices, M4 to M6
   * - reset and scan
     - core reset synchronizer in the strip; scan ports from the south edge
       through the row band under the slices
     - north and south edges

Measured routes
---------------

The table gives the wire length and layers of every net at a slice pin in
the routed top of run T32 (commit 033851a), as ``scripts/bus_routes.py``
reads them from its DEF (``make bus-routes``). A tied net joins a tie cell
to one slice pin. This table and the one of latencies below are written to
``doc/generated`` by ``make bus-plan-doc INTEGRATION_RUN="T32, commit
033851a"``, which runs ``make bus-routes`` and ``make latency-check`` first.

.. include:: generated/bus_routes.rst

On T32 no slice-to-slice lane is longer than 10.4 um, and these nets stay
on M4 and M6, the layers of their pins. The channels between the slices are
10.05 um wide (slice pitch 107.95 um less the slice width of 97.90 um).

Latency per slice
-----------------

The latencies are measured by the testbench's workload run in the simulator
(``make latency-check``, seed 1). The run names commit 81dd242, the last
to change the RTL, the bench or the models, which ca4593a holds unchanged.
Edges are counted as the specification defines them, from the port edge to
the slice's register file write (west), from the output queue read to the
port edge (east), and from the snoop's port edge to the response (snoop).

.. include:: generated/slice_latency.rst

The bounds are 7, 7 and 4 with no spread between slices or beats, and every
run of the bench checks each beat and hit against them.
