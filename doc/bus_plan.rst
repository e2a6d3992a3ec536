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

Wire length and layers of every net at a slice pin in the routed top, run T7
(commit 46284db, ``make bus-routes``). A tied net joins a
tie cell to one slice pin.

.. list-table::
   :header-rows: 1

   * - Group
     - Joins
     - Nets
     - Total um
     - Longest um
     - Share by layer
   * - read lanes
     - slice to slice
     - 2,412
     - 24,449
     - 67.1
     - M4 66%, M6 33%
   * - read lanes
     - top and slices
     - 1,876
     - 7,800
     - 22.3
     - M2 37%, M4 28%, M6 34%
   * - read lanes
     - tied
     - 804
     - 52,485
     - 125.4
     - M3 20%, M4 4%, M5 37%, M6 9%, M7 29%
   * - write lanes
     - slice to slice
     - 2,664
     - 26,875
     - 10.1
     - M4 67%, M6 33%
   * - write lanes
     - top and slices
     - 2,072
     - 42,725
     - 136.9
     - M2 4%, M3 5%, M4 40%, M5 14%, M6 31%, M7 6%
   * - write lanes
     - tied
     - 888
     - 22,578
     - 116.4
     - M2 7%, M3 8%, M4 9%, M5 21%, M6 51%, M7 4%
   * - credit lanes
     - slice to slice
     - 9
     - 91
     - 10.1
     - M4 56%, M6 44%
   * - credit lanes
     - top and slices
     - 7
     - 12
     - 3.4
     - M2 56%, M4 32%, M6 10%
   * - credit lanes
     - tied
     - 3
     - 353
     - 118.3
     - M5 75%, M7 11%
   * - snoop
     - top and slices
     - 116
     - 7,910
     - 155.0
     - M2 31%, M3 5%, M4 40%, M5 3%, M6 21%
   * - reports
     - top and slices
     - 60
     - 1,933
     - 80.7
     - M2 7%, M3 5%, M4 37%, M5 24%, M6 25%, M7 2%
   * - dispatch and slot release
     - top and slices
     - 201
     - 13,544
     - 156.3
     - M2 23%, M3 4%, M4 32%, M5 8%, M6 23%, M7 9%

One slice-to-slice read lane of 67 um leaves its straight track to pass a
blockage; all others are within 10.4 um.

Latency per slice
-----------------

Measured by the testbench's workload run in the simulator (``make
latency-check``, seed 1, commit 3be7c7a), edge counts as the specification
defines them, from the port edge to the slice's register file write (west),
from the output queue read to the port edge (east), and from the snoop's port
edge to the response (snoop).

.. list-table::
   :header-rows: 1

   * - Slice
     - West (read return)
     - East (block write)
     - Snoop
   * - 0
     - 6 over 3,200 beats
     - 6 over 856 beats
     - 4 over 14 hits
   * - 1
     - 6 over 3,200 beats
     - 6 over 918 beats
     - 4 over 14 hits
   * - 2
     - 6 over 3,200 beats
     - 6 over 900 beats
     - 4 over 13 hits
   * - 3
     - 6 over 3,200 beats
     - 6 over 932 beats
     - 4 over 13 hits

The bounds are 7, 7 and 4 with no spread between slices or beats, and every
run of the bench checks each beat and hit against them.
