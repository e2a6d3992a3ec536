Top-level timing after the RTL fixes
====================================

Run P1 synthesized and placed both levels at commit 7f47ad9 with
``make slice walker`` (8 threads, 2 minutes 50 seconds for both).

The fixes between P0 and P1 were made in the RTL, with the behaviour and the
cycle counts of the specification kept:

* order tracker: the lookup decision works from a registered four-part read
  of the block's state; snoop stage 1 reads the block in every entry and
  record; merges, header sends and retires became pipelines; the shared
  priority multiplexer and the hold flags were removed;
* walk sequencer: the retry pick is registered one-hot, the header line
  address is summed in carry-save form and added in 6-bit chunks, the lookup
  request is a register, and the dispatch register has one copy for each
  pair of slices;
* dirty queue: the surface check takes three stages after the port
  register;
* APB registers: the event counters step byte by byte.

.. list-table::
   :header-rows: 1

   * - Figure
     - ``dcc_walker`` P0
     - ``dcc_walker`` P1
     - ``dcc_slice`` P1
   * - cells at synthesis
     - 88,670
     - 94,362 (20,776 flip-flops)
     - 34,690 (11,913 flip-flops)
   * - SLVT share at synthesis
     - 16.2%
     - 10.7%
     - 19.2%
   * - utilization at placement
     - 68.8%
     - 69.8%
     - 57.2%
   * - WNS before / after placement repair
     - -569 / -262.5 ps
     - n/a / +25.1 ps
     - n/a / +39.2 ps
   * - TNS after placement repair
     - -132.6 ns
     - 0
     - 0

The top's worst paths after P1 are all in the order tracker::

   u_order_tracker.view_tracked$_SDFF_PP0_/D           658.52  633.42  25.11 (MET)
   u_order_tracker.view_index[4]$_DFF_P_/D             659.56  631.59  27.97 (MET)
   u_order_tracker.u_blocks.g_entry[1].low[12]/D       663.74  634.98  28.76 (MET)

Placement moves these margins by tens of picoseconds from one RTL change to
the next: runs of earlier versions of the tracker gave -75.8 and +18.5 ps on
the same snoop path. The margin is therefore real but small. Not checked in
this run: hold, the clock tree, routing, extraction and equivalence.
