First placement of both levels
==============================

The first synthesis and placement of both levels ran on the RTL of every
unit as first written, before commit 725e071 landed it, with scan flip-flops,
clock gates, 5% derates and 21 ps setup uncertainty in.

.. list-table::
   :header-rows: 1

   * - Figure
     - ``dcc_slice``
     - ``dcc_walker``
   * - cells at synthesis
     - 35,336 (11,400 flip-flops)
     - 88,670 (18,601 flip-flops), slices as black boxes
   * - utilization at placement
     - 57.1%
     - 68.8%
   * - WNS after placement repair
     - +31.3 ps
     - -262.5 ps
   * - TNS after placement repair
     - 0
     - -132.6 ns

The slice met its clock. The top missed by far more than the 35 ps that a
placed design may miss by, and 2,067 of its failing endpoints lay in the
order tracker::

   u_order_tracker.response_valid$_SDFF_PP0_/D  670.32  932.86  -262.54 (VIOLATED)
   u_order_tracker.lookup_busy$_SDFF_PP0_/D     661.20  921.59  -260.39 (VIOLATED)
   u_order_tracker.u_header_buffer.holds[4]/D   660.09  911.15  -251.05 (VIOLATED)

The worst paths ran from the header buffer's waiting records and the snoop
stage-2 block into the lookup decision, the SRAM write data and the record
hold flags, through 33 to 37 gate levels that were already mostly SLVT. The
walk sequencer (retry pick to the line address, -140 ps) and the dirty queue
(surface range check, -127 ps) failed the same way. Wire load was small, so
the cause was logic depth in the RTL, not placement.

The fix was made in the RTL: see ``top-timing.rst``.

The slice synthesized to about half of the 70,000 cells that the plan
estimated, at 8 lanes, the top of ``LANES``' accepted range. ``LANES`` stays 8
and the specification's planned size was corrected instead.
