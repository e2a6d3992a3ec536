Manitoba-DCC specification
==========================

Manitoba-DCC rebuilds delta color compression for render-target blocks that
shader-storage writes left uncompressed. The render backend sends the address
of each such 256-byte block (8x8 pixels, RGBA8). The walker reads the block
from the L2, encodes it, and where it fits 2:1 or 4:1 it writes the compressed
data and the block's 4-bit header back in place. It is built in ASAP7 at
1.41 GHz as one top level, ``dcc_walker``, with four placed copies of one
hardened encode slice, ``dcc_slice``.

Ports and registers are tabled in interface.rst. This document gives the
behaviour behind them, the encoding format, the pipelines and their cycle
counts, the floorplan and the clocking.

Levels, clocks and resets
-------------------------

.. list-table::
   :header-rows: 1

   * - Name
     - Description
   * - ``dcc_walker``
     - top level: top logic, slices ``u_slice0`` to ``u_slice3`` (west to east), three SRAMs
   * - ``dcc_slice``
     - hardened encode slice, one netlist and one layout placed four times, eight SRAMs
   * - ``clk``
     - core clock, 0.709 ns (1.41 GHz)
   * - ``apb_pclk``
     - APB clock, 10 ns, asynchronous to ``clk``
   * - ``func``
     - functional mode, ``scan_en`` and ``scan_mode`` at 0
   * - ``shift``
     - scan shift mode, ``clk`` and ``apb_pclk`` at 10 ns, ``scan_en`` and ``scan_mode`` at 1

``rst_n`` resets the core domain and ``apb_presetn`` the APB domain. Both are
asserted asynchronously and released through a reset synchronizer
(``reset_sync``) in their own domain. Every other flip-flop takes a
synchronous, active-high reset from its domain's synchronizer, because ASAP7
has no scan flip-flop with an asynchronous reset. The core reset reaches each
slice through one register stage inside the slice (``rst_slice``), so a slice
leaves reset one cycle after the top.

Definitions
-----------

Block address
   36-bit address of a 256-byte block. Bits [35:6] give the header line and
   bits [5:0] the block's nibble within it.

Header line
   256 bits holding the 4-bit headers of 64 consecutive blocks. Nibble ``n``
   occupies bits [4n+3:4n]. A header line address (39 bits) counts 32-byte
   header lines.

Header code
   0 uncompressed, 1 compressed 2:1 (four rows), 2 compressed 4:1 (two rows).
   The walker writes only codes 1 and 2, and rebuilds only blocks whose code is 0.

Row, beat
   A block is eight rows of 256 bits. Row ``y`` (read beat ``y``) holds pixels
   (0, y) to (7, y); pixel ``x`` is bits [32x+31:32x] with R in [7:0], G in
   [15:8], B in [23:16] and A in [31:24]. An encoded block is two or four rows,
   written as beats 0 to 1 or 0 to 3.

Rebuild id
   {tracker entry[4:0], block in line[5:0]}, 11 bits. It names the tracker
   entry that covers the block while it is rebuilt.

Latency
   Counted in clock edges. The first edge that samples a transfer at its
   starting point is edge 1, and the latency is the number of the edge that
   loads the end point. A west transfer sampled by the port register at edge 1
   and written into the intake buffer at edge 6 has a latency of 6 cycles.

Encoding format
---------------

Each channel (R, G, B, A) is predicted separately, with 8-bit values and
arithmetic modulo 256. A residual is ``(value - prediction) mod 256`` read as a
signed 8-bit number. Three predictors are defined.

.. list-table::
   :header-rows: 1

   * - Code
     - Predictor
     - Prediction of pixel (x, y)
   * - 0
     - block anchor
     - pixel (0, 0)
   * - 1
     - quad anchors
     - pixel (4*floor(x/4), 4*floor(y/4)), the top-left pixel of its 4x4 quad
   * - 2
     - gradient
     - left + up - up-left where x > 0 and y > 0; left where y = 0 and x > 0;
       up where x = 0 and y > 0; pixel (0, 0) itself at (0, 0)

Anchor pixels predict themselves, so their residual is 0. The width of a
residual ``r`` is the least ``n`` in 0 to 8 with -2^(n-1) <= r <= 2^(n-1) - 1
(width 0 holds only 0). A channel's width ``W`` is the largest width of its 64
residuals. The encoded size in bits is::

   size = 18 + anchors + 64 * (W_R + W_G + W_B + W_A)

with ``anchors`` 32 for predictors 0 and 2 and 128 for predictor 1. Mode
select takes the predictor with the smallest size, the lower code on a tie.
The block is encoded 4:1 (header code 2, two rows) if that size is at most
512 bits, else 2:1 (code 1, four rows) if it is at most 1024, and is otherwise
skipped. A block is also skipped when any of its read beats returned a header
code other than 0.

The bit stream is packed from bit 0 of row 0 upwards, so stream bit ``k`` is
bit ``k mod 256`` of row ``floor(k/256)``. Fields follow one another with no
gaps, in this order:

#. predictor code, 2 bits;
#. widths ``W_R``, ``W_G``, ``W_B``, ``W_A``, 4 bits each;
#. anchors: pixel (0, 0) as 32 bits for predictors 0 and 2, or the anchor
   pixels of quads 0 to 3 (quad ``q`` at x = 4*(q mod 2), y = 4*floor(q/2)) as
   32 bits each for predictor 1;
#. residuals for pixels in raster order (index 8y + x), each pixel's R, G, B
   and A residuals in the low ``W`` bits of their two's-complement value.

Stream bits past the last field, up to the end of the last row, are 0.
Every field is packed least significant bit first, so bit 0 of the predictor
code is stream bit 0 and ``W_R`` occupies stream bits [5:2]. An anchor pixel
keeps its place in the residual field as ``W_R + W_G + W_B + W_A`` zero bits.

Throughput
----------

``LANES`` (package ``dcc_pkg``) is the number of pixels each slice handles per
cycle, 4 or 8. A slice reads a block's rows in 64/LANES cycles in each of its
two passes, and the passes of successive blocks overlap, so a slice encodes a
block every 64/LANES cycles. At 8 lanes the four slices take a block every 2
cycles, which is also the rate at which the dirty queue's single-ported SRAM
can write and read one entry each. The full rate is reached by streams whose
blocks fall into runs within header lines (at most 32 header lines with work
in flight), with no entry dropped at the pop, and with L2 read latency of
at most about 55 cycles. The bench measured 2.018 cycles a block with L2
latencies of 16 to 54 cycles (run B1), and about 2.15 with latencies of 60 to
90 cycles.

Sizes
-----

The plan estimated 70,000 cells a slice at 8 lanes and 50,000 to 60,000 in
the top. The first synthesis (run P0 in runs/) gave 35,336 cells a slice at 8
lanes, the top of ``LANES``' range, and 88,670 in the top. ``LANES`` is
therefore 8, the value nearest the estimate, and the planned sizes are
corrected to these counts, because the function needs no more. The slice's
cells are mostly the encoder (about 20,000, of which 4,096 flip-flops hold
the two block copies) and its block table, snoop compares and lane stations.
The top is dominated by the order tracker (about 73,000 cells after its
timing fixes), whose 2,048 block states are each written from four report
ports and the tracker's own port and read by snoops and lookups.

.. list-table::
   :header-rows: 1

   * - Level
     - Cells at synthesis
     - Flip-flops
     - Run
   * - ``dcc_slice``
     - 34,690
     - 11,913
     - P1
   * - ``dcc_walker`` (slices as black boxes)
     - 94,362
     - 20,776
     - P1

Floorplan
---------

The top's outline is about 2:1, long west to east, with the four slices in a
row under the top strip. Its width and height follow from the slice:

.. list-table::
   :header-rows: 1

   * - Dimension
     - Parts
     - um
   * - top width
     - 1.08 + 45 (west column) + 4 x slice width + 3 x 10 (channels) + 80
       (east column) + 1.08, each part on the 0.054 um site grid
     - 548.96
   * - top height
     - 1.08 + 5.4 (row band) + slice height + 2 (halo) + 90 (strip) +
       1.08, on the 0.27 um row grid
     - 276.21
   * - slice width
     - 1,773 sites of 0.054 um + 2 x 1.08, frozen from R7's netlist at
       (cells + macros) / 54.5% / core height
     - 97.90
   * - slice height
     - 646 rows x 0.27 + 2 x 1.08
     - 176.58

The slice's area is fixed by its netlist at 56% utilization (17,288 um2), so
the outline's ratio is set by the slice's rows alone, and it is 2:1 at about
177 um. 646 rows give a slice of 97.90 x 176.58 um and a die of 548.96 x
276.21 um, 1.99:1 and 151,630 um2 against the goal of 152,000 um2 (runs R7
and T14; T11 had 98.01 and 549.40 um from a netlist of slightly more
area). The slice's width is frozen at R7's 1,773 sites, because new slice
budgets move the synthesized area (R14 to R18 came out 0.11 um narrower
and moved the top by 0.43 um). The floorplan check holds the top to 1.9:1
to 2.1:1 and both levels to their die area goals. The plan's outline was 580 x 290 um, and at RTL freeze
the slice kept the plan's 822 rows, which gave a slice of 77.49 x 224.10 um
and a die of 467.32 x 323.73 um (1.44:1, run T7).

The strip's height sets its horizontal tracks, and the buses along it need
these whatever its width: dispatch and slot release from the sequencer at
the west end to each slice, snoops and reports between each slice and the
tracker at the east end. At 60 um global route overflowed by 6%, and at 90
um the top routed (``runs/top-route.rst``), with its tightest gcell at 109%
where the header lane meets the strip and 31% of the strip's area in cells
(run T10). The height stays at 90 um, and the 82 um that the wider die adds
to the strip lower its cell density to about 26%, which gives the tracker at
the east end more room.

In the slice the netlist is sized at 54.5%, because taps and the repair at
placement add about 1.2 points, and each flip-flop is counted as its scan
twin with one buffer per port. The intake register files are stacked up the
west edge from the south-west corner, mirrored so that their pins face east,
and the output-queue register files are stacked down the east edge from the
north-east corner, facing west, each stack with a 2 um keep-out. Dispatch,
snoop and report pins are on the north edge and scan pins on the south edge.
Bit i of lane j occupies lane slot 4i + j on both the west and east edges.
Slots alternate between M4 and M6, with the read group at the south, then the
credits, then the write group, so a lane that shifts one place moves by one
slot and wires across a channel run straight. The 2,260 slots stand 0.077 um
apart, so pins of one layer are at least three M4 tracks or two M6 tracks
apart.

In the top the four slices stand in a row 5.4 um above the core's south edge
(a row band for the buffers of the scan ports that enter the slices) at a
pitch of the slice width plus 10 um, all in R0, so every copy's stations and
pins are identical. The west column is 45 um wide, with ``west_stations`` and
the queue's logic along the die edge, the 2048x39 macro from the north edge
down and the APB slave below it. The east column is 80 um wide: a 30 um lane
for the header buffer's datapath, the two 256x256 SRAMs stacked from the
north edge, then ``east_stations`` along the die edge. The block write
channels leave the east edge level with slice 3's write lanes, and the
header writes (``wc_hdr_*``) leave it above them, level with the strip.

Each slice port has its buffer next to its pin, except where a register file
stands between, and the outputs are sized for 8 fF with a 250 ps slew limit,
which covers the lanes across the channels. Lane inputs with no neighbour
are tied low by tie cells in the nearest rows that a straight wire reaches:
the west column for slice 0, the row band or the top strip under and over
the channels for the others. ``doc/bus_plan.rst`` gives the channels' routes
and latencies.

The views that the top uses are written from the routed slice, one corner
at a time. The clock structure of both levels is given under Clocking.

Each scan chain shifts its input through unchanged: ``scan_out[k]`` equals
``scan_in[k]`` delayed by the chain's length. Chains 0 to 23 are the slices'
(bits 6k to 6k + 5 for slice k), chains 24 to 34 the top's core chains and
chain 35 the ``apb_pclk`` domain's.

Clocking
--------

``clk`` enters each level at a pin in the middle of its north edge, and the
flow builds one tree from it. ``apb_pclk`` has a tree of its own in the top,
for the 84 registers of the APB slave. Each tree is built and repaired on
wire estimates that follow the extraction rules, at the tree and again at
global route. With the platform's layer values at global route, the top's
clock wires far from the root read up to 55 ps late at FF, and hold repair
padded the paths into them, which routing then left with up to 100 ps of
hold to spare (run T18). No step after routing changes a tree, so the tree
that hold was repaired against is the one that is signed off.

Slice
~~~~~

The tree serves these groups. Arrivals are routed and extracted at SS and
counted from the mean arrival at the 11,913 registers (run R19).

.. list-table::
   :header-rows: 1

   * - Group
     - Clock pins
     - Place
     - From the mean, ps
   * - west lane stations
     - 764
     - west edge, behind the read and write lane inputs
     - -3.7
   * - east lane stations
     - 931
     - east edge, behind the credit inputs and ahead of the lane outputs
     - 0.0
   * - intake
     - 541
     - beside the intake register files on the west edge
     - -2.3
   * - encoder
     - 7,183
     - middle of the slice
     - +0.3
   * - output queue
     - 1,185
     - beside the output-queue register files on the east edge
     - +2.2
   * - block table, commit, encode queue, snoop match
     - 1,308
     - north of the encoder, under the dispatch and snoop pins
     - -6.9 to +1.2
   * - register files
     - 16 (write and read clock of 8 files)
     - behind their own clock gates, on both edges
     - -46.1
   * - clock gates
     - 57
     - next to the registers that they gate
     - -62.0

The tree is built of LVT buffers (BUFx4f to BUFx24) on M4 to M6, and its
root levels take the flow's non-default rule of double width and spacing.
The register files are clocked about 46 ps early, through their clock gates,
which gives their 240 ps clock to output more of the period on the read
paths and takes as much from the setup of their inputs. An earlier capture
clock eases the inputs' hold, but the 55 ps hold that the files' typical-only
view asks (an estimate) still puts 530 delay cells before their inputs (R19).

Every clock gate stands next to its registers, so its enable is timed to a
clock pin that is earlier than its registers by the gated branch, up to
about 60 ps at SS. The enable is launched at the mean and has the period
less that offset, the 21 ps setup uncertainty, the derates and the gate's
setup, which the flow and sign-off time as a setup check at the gate.

Registers that drive each other directly are the scan hops: in both modes
each scan flip-flop's QN drives the next one's SI with no logic between.
A hop's hold slack is the clock to output of SDFHx1 (about 20 ps at FF) less
the SI hold time, the 8 ps uncertainty, the margin and the amount by which
the capture clock comes after the launch clock. A chain stitched by
location alone crosses a leaf net at most hops (7,876 of 11,907 in R19), and each
such hop sees the tree's skew. Once the tree is built, each chain is
therefore stitched again so that the registers of one leaf net follow each
other (``flow/scan_order.tcl``). The chains keep their registers, lengths
and ends, and only the order inside a chain changes. Each hop inverts, so a
chain of odd length ends in an inverter before its ``scan_out`` pin. In
R19, 726 hops cross a leaf net, the capture clock is less than 5 ps after
the launch clock on 11,811 of the 11,907 hops, and the worst hop is
15.2 ps at SS. Shift mode
uses the same registers over the same tree, and hold does not depend on the
period, so the hops' hold is the same in both modes.

The scan ports count their delays from the mean clock arrival, like every
other port. In shift mode the clocks run at 10 ns and the maximum delays
open to 4,000 ps, while the minimum delays stay those of func mode
(``constraints/dcc_slice.sdc``, ``constraints/dcc_walker.sdc``). A port's
hold is then set by its first or last register's offset from the mean,
which ``make clock-groups`` reports (R19 and T32 at SS):

.. list-table::
   :header-rows: 1

   * - Level, ports
     - Input delay, max / min, ps
     - Output delay, max / min, ps
     - First and last registers from the mean, ps
   * - ``dcc_slice``, ``scan_in``, ``scan_out`` (func)
     - 215 / -15
     - 315 / 0
     - inputs -3.1 to +4.4, outputs -0.3 to +5.2
   * - ``dcc_slice``, the same (shift)
     - 4,000 / -15
     - 4,000 / 0
     - as in func mode
   * - ``dcc_walker``, chains 0 to 34 (func)
     - 100 / 0
     - 100 / 0
     - inputs -6.8 to +11.0, outputs -5.1 to +5.8 for the top's own 11
       chains; chains 0 to 23 start and end at slice pins
   * - ``dcc_walker``, chains 0 to 34 (shift)
     - 4,000 / 0
     - 4,000 / 0
     - as in func mode
   * - ``dcc_walker``, chain 35 on ``apb_pclk``
     - 4,000 / 0
     - 4,000 / 0
     - on the APB clock's registers

Lanes between copies run from a station register of one slice to a station
register of its neighbour. Their hold is the launch station's clock to
output and the channel, against the minimum input delay of 20 ps (credits
10 ps). The capture station may be late by its own offset from the mean
and by the difference between the two copies' clock pins. The routed top
brings the earliest lane at FF 38.1 ps after the slice's mean clock
arrival (T32), so the budget leaves 18.1 ps for both, and flat timing, which
reads both netlists with their derates, judges these crossings.

Top
~~~

The tree spans the strip, the west column with ``west_stations``, the east
column with ``east_stations`` and the three SRAMs behind their clock gates.
The four slice clock pins get a branch of their own
(``flow/dcc_walker/slice_clock.tcl``): an H-tree from the clock port whose
buffers stand midway between the pins they drive, so that every copy sees
the same clock at its lanes. The tree builder reads each slice's insertion
delay from the slice's timing view and drives the slice's clock pin that
much earlier, so that the slice's registers are clocked with the top's.
A new slice view moves the slice pins by the change in its insertion, so
the top's tree is built again on every new slice, and the slice's budgets
are measured again on that top (``make slice-budgets``). The branch keeps
the offset from the registers' mean that the tree builder would give the
pins: it chooses its start net and cells for that. Arrivals at SS, from
the mean arrival at the top's 20,990 registers (run T32):

.. list-table::
   :header-rows: 1

   * - Group
     - Clock pins
     - From the mean, ps
   * - order tracker, walk sequencer, dirty queue, APB registers (strip)
     - 15,340
     - -4.6 to +0.7 (group means)
   * - west stations
     - 2,684
     - +6.3
   * - east stations
     - 2,964
     - +0.5
   * - SRAMs
     - 3
     - -5.7 to +1.5
   * - slice clock pins
     - 4
     - -178.8, within 1.1 ps of each other (0.8 ps at FF)
   * - clock gates
     - 100
     - -49.5

The slice pins are 178.8 ps before the top's mean at SS while the slice's
mean insertion is 208.1 ps, so the slices' registers are clocked 29.3 ps
after the top's (21.7 ps at FF). The four slice pins must stay within 15 ps
of each other at FF, and the crossings between copies are judged by flat
timing with both levels' derates. Without the branch, the tree builder
left them 16.0 ps apart at SS and 19.4 ps at FF (T26): the end copies hung
behind branch wires of 108 to 128 um and the middle copies behind a buffer
beside the root. The top's tree uses LVT and SLVT buffers on M4
to M7, with the non-default rule on its root levels and on the long nets to
the end columns and the slices (212 of 832 clock nets in T25).

Insertion and skew
~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Level
     - Corner
     - Insertion at the registers, ps
     - Port registers from the mean, ps
     - Scan hops, capture after launch, worst, ps
   * - ``dcc_slice`` (R19)
     - SS
     - 198.5 to 217.2, mean 208.1
     - 9.6
     - 15.2
   * - ``dcc_slice`` (R19)
     - FF
     - 116.1 to 133.9, mean 124.6
     - not measured
     - 14.1
   * - ``dcc_walker`` (T32)
     - SS
     - 312.1 to 335.2, mean 320.6
     - 13.1
     - 18.1
   * - ``dcc_walker`` (T32)
     - FF
     - 186.0 to 210.3, mean 194.9
     - 15.2
     - 12.8

Port registers must lie within 5% of the period (35.45 ps) of the mean,
which ``make metrics-slice-clock`` and ``make metrics-walker-clock`` check
at SS, and ``make metrics-walker-clock-fast`` checks for the top at FF.
``scripts/clock_groups.tcl`` reports the groups and the scan hops of a
routed level at either corner.

Hold margin
~~~~~~~~~~~

The flow repairs hold to the 8 ps uncertainty plus a margin that covers
what its own timing does not see. For the slice that is 1.4 ps to sign-off
(R7 read +8.66 ps, its sign-off S16 +7.3 ps) and 3.2 ps to flat timing with
the top (T14 read +5.45 ps on the slice's own paths), so the margin is 6 ps.
For the top it is 4.0 ps to sign-off (T17 +18.72 ps against +14.7 ps in Q1)
and the 3 ps by which flat timing reads the slices' hops below their own
flow, so the margin is 8 ps. Release 1.0 repaired to 10 and 20 ps.

These terms are worst-slack differences. ``make hold-margins`` measures
the flat term per endpoint (run M1 on R19 and T29): the slice's own timing
and flat timing agree within 0.25 ps at every endpoint of every copy, and
no top endpoint that the top's own timing reads below 20 ps is read lower
flat, at SS or FF. Flat timing reads lower only on the top's outputs whose
paths start in a slice, by up to 19.1 ps at FF, where 18.9 ps or more
remains. The term to sign-off is not measured per endpoint.

Delay cells by cause
~~~~~~~~~~~~~~~~~~~~

``make hold-causes`` follows each delay cell, and each buffer that hold
repair put in, back to the driver of its chain and forward to its loads,
and counts it under the first cause that fits. Release 1.0 is runs R7 and
T17, this build R19 and T32.

.. list-table::
   :header-rows: 1

   * - Cause
     - Slice, R7
     - Slice, R19
     - Top, T17
     - Top, T32
   * - scan hops
     - 5,805
     - 475
     - 13,048
     - 422
   * - input ports against their minimum budget
     - 2,099
     - 2,093
     - 4,112
     - 3,531
   * - outputs (top: slice outputs into the top's registers)
     - 9
     - 532
     - 1,200 (3,869)
     - 1,235 (68)
   * - register file or SRAM inputs
     - 523
     - 530
     - 322
     - 323
   * - registers to registers, directly or through logic
     - 59
     - 194
     - 1,424
     - 822
   * - other
     - 17 and 50
     - 20 and 82
     - 39 and 288
     - 31 and 272
   * - total
     - 8,562
     - 3,926
     - 24,302
     - 6,704

The scan hops fell with the stitch along the leaves. The slice outputs
into the top's registers fell at the top with the estimates at global
route, since the east column's stations were the latest clocks in those
estimates. What remains is mostly at ports. Lane inputs must hold 20 ps
from the mean at both corners, while the lane stations' clock to output is
larger at SS, and the top's inputs have a minimum input delay of 0. The
slice's write-lane outputs hold 30 ps after the mean clock arrival for the
east column's stations (see the slice's budgets), which put 532 delay cells
before them, ahead of their held port buffers.

Top units
---------

dirty_queue
   A FIFO of {surface slot[2:0], block address[35:0]} in one 2048x39 SRAM
   (``sram_2048x39``), with a two-entry flop head buffer that entries bypass
   into while the SRAM is empty. An invalidation is accepted on ``rb_inv`` only
   when its surface slot is enabled and the block lies in that surface
   (block base <= address[35:6] < block base + line count); any other
   invalidation is accepted, dropped and counted in ERRORS. While ``CTRL.enable``
   is 0 every invalidation is accepted and dropped without counting. While the
   SRAM holds entries, ``rb_inv_ready`` admits at most one entry every two
   cycles, because the SRAM takes one access a cycle and the pop needs the
   other. ``rb_inv_ready`` is a register. While the walker is idle it
   stays at 1, so the first invalidation or a flush is taken at once.
   Otherwise it rises only for an invalidation already on the port and falls
   after each transfer, so the port takes at most one invalidation every two
   cycles. Invalidations that a disabled walker drops hold neither
   STATUS.idle nor a flush. An accepted invalidation is checked in three stages after
   its port register (descriptor fetch, range carries, range decision), so it
   is written to the SRAM or the head buffer at the fourth edge after its
   acceptance. ``rb_inv_ready`` admits an entry only while the SRAM holds
   2,041 entries or fewer, and at most three admitted entries can still be on
   their way, so the SRAM holds at most 2,044. A flush (``rb_inv_flush`` = 1) is never queued: ``rb_inv_ready`` stays
   low for it until the queue, the retry buffer, the tracker and the header
   buffer are empty, every committed block's last beat has left the east port
   register, and the walker holds all four header credits, which after a core
   reset means that the combiner's pool has arrived. The flush is
   then accepted in one cycle. The flush rule holds whatever ``CTRL.enable``
   is. Each queued entry increments its surface's busy count, which falls
   when the entry leaves the sequencer by dispatch or as a duplicate, not
   when it is set aside for retry. Entries already queued for a surface that
   is then disabled are rebuilt with its locked fields.

walk_sequencer
   Pops one entry a cycle at most and looks its block up in the order tracker,
   the header buffer and the write-out slots. A popped or retried entry
   passes the select, prep and line stages and then the lookup register,
   moving only into an empty stage, so an entry popped at edge P is looked
   up at edge P + 4 at the earliest. The lookup request is registered and
   holds until the tracker accepts it, and the tracker keeps its ready low
   from an acceptance until the edge that loads its answer. The dispatch
   register is held in two copies, one for slices 0 and 1 and one for
   slices 2 and 3, and reads wait in the ``l2_req`` port register and a ring
   of three entries behind it. The entry is

   * dropped and counted in DUPLICATES when the block is in flight, or
     committed with its header still pending in the tracker, the header
     buffer, a write-out slot waiting for a credit, or a write-out sent on
     ``wc_hdr`` whose credit has not returned. No write has reached the block
     since that rebuild was dispatched, because every write to it is snooped;
   * set aside in the retry buffer (4 entries) when the block is cancelled
     and its drop is not yet reported, and retried once the tracker shows it
     idle. The sequencer stalls while the retry buffer is full;
   * otherwise dispatched. It joins the tracker entry of its header line, or
     allocates a free entry and computes the header line address
     (header base + address[35:6] - block base) from the surface descriptor.
     If no entry is free, the oldest entry that may retire is retired early
     and the pop waits.

   A dispatch picks the next slice in round-robin order that has a free intake
   slot, takes the lowest free slot there, sends {slot, rebuild id, address}
   to the slice and issues the read {slice, slot, address} on ``l2_req``. The
   slice's block table holds the dispatch one edge after the sequencer's
   dispatch register, and the read is not accepted at ``l2_req`` before that
   edge. A new lookup may start in the cycle in which its predecessor's
   answer arrives, so dispatches come at best every R + 1 cycles, where R is
   the number of edges from a lookup's acceptance to the edge that loads its
   answer. The full rate needs R = 1. A retried entry becomes eligible at the
   first resolve event after its answer, and eligible retries go before new
   pops.

order_tracker
   32 entries, each one header line ({address[35:6], surface, header line
   address}) with a 2-bit state for each of its 64 blocks: idle, in flight,
   committed 2:1 and committed 4:1. A lookup's dispatch answer sets in flight, a commit
   report sets committed and a skip or drop report sets idle. The tracker
   has one write port for block states, and a snoop's clear takes it ahead
   of a dispatch, so the dispatch is written at the first edge without a
   tracker hit. Hits on every edge can hold it back until the block's own
   report is received. The dispatch is then not written, because the report
   already sets the block's state, and a snoop in that window treats the
   block as in flight as it does while the write waits. A snoop that
   finds the block committed sets it idle, because the render backend then
   owns the header. A snoop that finds the block in flight enters its rebuild
   id in a 16-entry cancel list, which the id leaves when its slice reports
   the block. If the list is full the entry is marked instead, and a lookup
   of any block in flight in that entry is answered with retry until the
   entry has no block in flight. A lookup is answered one edge after it is
   accepted when nothing reaches its block. It waits while a snoop of its
   block is in the snoop pipeline or left stage 3 at the last edge, while a
   dispatch write is pending, and for a free entry. It takes one more edge
   when, at the edge before its decision, a report or dispatch reached its
   block in its entry, that entry retired, or a merge reached its header
   line. A retire does not free an entry while a dispatch to that entry is
   still waiting to be written. A retire registers its candidates and pick,
   reads the entry's row
   into a snapshot, and frees or merges the entry only if no snoop of its
   line has entered the pipeline since the snapshot.

   An entry retires when it has no block in flight, no commit report for it
   has arrived in the last 8 cycles (the last beat of a commit leaves the
   east port register at most 8 edges after the commit edge), and no
   dispatch has joined it for RETIRE_TIME cycles. It retires at once during a
   flush. While a lookup waits for a free entry, every join timer counts down
   by 16 a cycle, so the least recently joined entry goes first. Its
   committed blocks are then merged into the header buffer as a pending mask
   and a ratio mask, and the entry is freed.

   A write to any descriptor's ``BLOCK_BASE``, ``HEADER_BASE_LO`` or
   ``HEADER_BASE_HI`` marks every entry then allocated as stale, because its
   header line address may be the old one. An entry's header line address is
   the one that a block's own descriptor gives only if the entry was
   allocated through the block's surface and is not stale. A block that
   would join any other entry of its line waits in the lookup until that
   entry has retired, and then allocates an entry of its own. A block that is
   in flight or committed in such an entry, or pending in a stale record or
   one of another surface, is dropped like any repeated invalidation, so its
   code reaches only the header line it was rebuilt for.

header_buffer
   The buffer has 32 records. Each holds one header line that is buffered,
   waiting to be written, or written and waiting for its credit, so buffered
   lines plus lines on their way out never exceed 32 and a snoop hit can
   always move a line out. A record's address bits [35:6], surface and
   pending mask are flip-flops. Its header line address, ratio mask and
   creation time are kept in row r[4:1] of bank r[0] of the two 256x256 SRAMs
   (``sram_256x256``), and rows 16 to 31 hold the header line address of each
   tracker entry. A line has at most one record. A retire merges into its
   line's buffered or waiting record by reading the row and writing it back,
   or else it creates a record, and it waits while its line's only record is
   written and waiting for a credit.

   The descriptor write that marks the tracker's entries stale also marks
   every record then held, and a record created from a stale entry is
   stale. A retire merges only into a record of its entry's surface, and
   only when neither of them is stale, because the header line addresses
   may differ otherwise. Any other retire into the line waits until the
   line's record has been freed, and then creates a record. A record of
   another surface that a retire finds is marked stale. Stale lines are
   written out at once, so that the wait is short.

   Buffered lines are written out in creation order when older than
   WRITEOUT_AGE cycles, counted from the record's creation (so a block merged
   into an older record can leave sooner), during a flush, when a retire
   finds no free record and no record waiting or written, and while a stale
   line is buffered. The creation time of the oldest line is dropped when its
   record leaves the order, so a record number that comes back under a new
   line is aged from the new creation. A waiting record is sent on
   ``wc_hdr`` (data nibble 1 or 2 where the mask is set, 0 elsewhere) once a
   header credit is held, and is freed when that credit returns, which the
   write combiner does only once L2 reads see the header. Header writes
   begin once the four credits returned after reset have arrived. A record
   whose pending mask becomes empty is freed without a write. Snoops and
   lookups search every record. A merge takes at least five cycles from its request
   (link check, row read, data, write). A send takes four cycles from its
   pick to ``wc_hdr_valid``. It gives way, and is picked again later, when a
   merge is writing its record, a snoop of its line is in stage 1, or a snoop
   hit on its record is in stage 2 or 3. A buffered line is
   written out for its age up to four cycles after it passes WRITEOUT_AGE.

   The plan's direct-mapped buffer of 512 lines (valid and tag flip-flops,
   bank by address bit 6) was replaced by these records, because the reserve
   rule already limits the buffer to 32 lines and a fully associative search
   of 32 lines costs fewer flip-flops than 512 tags.

snoop pipeline
   The snoop is answered exactly 4 cycles after the port, identically for
   every outcome. Edge 1 loads the port register, which also drives the
   slices' snoop registers (loaded at edge 2). In stage 1 the entries and
   records are searched, and the block's state in every entry and its
   pending bit in every record are read. A later snoop of the same block, or
   a merge into the line at edge 2, is accounted for there (edge 2). In
   stage 2 the matched entry's state is taken and compared with the reports
   received at edge 2, and on a pending hit the record's row is read for its
   ratio bit (edge 3). In stage 3 the reports received at edge 3 are compared, and
   edge 4 loads ``rb_snoop_hit`` and ``rb_snoop_hdr`` (0 without a hit). A
   snoop never stalls, and the bank is read only on a record hit.

   A tracker hit makes the block idle. A record hit clears the block's
   pending bit in every record state, a sent record included, so a later
   snoop of the block misses and a lookup no longer finds it pending. A
   buffered line hit this way is written out. A header write never carries a
   block hit by a snoop sampled at edge E unless its valid was loaded at E or
   earlier. A tracker hit and a commit report that reach the block at the
   same edge leave it idle, because the snoop's write wins. A snoop that
   finds its block in flight enters the cancel list only when no report of
   the block was received at edges 2 or 3, and a report received later
   removes the entry, so a report never leaves the id behind. A snoop sees the
   effect of every earlier snoop, so a committed block is answered with a
   hit by one snoop only. An entry accepted on ``rb_inv`` is looked up only
   after every snoop sampled before it has taken effect. A cancelled block is
   always reported as a drop.

apb_regs
   The APB slave runs on ``apb_pclk``; the registers are in the core domain.
   An access raises a request level that crosses to the core through a
   two-flop synchronizer, the core performs it and raises an acknowledge that
   crosses back; the slave then completes the access and lowers the request,
   and the core lowers the acknowledge. The slave raises a new request only
   while the synchronized acknowledge is low. While the core is in reset,
   a synchronized copy of the core reset makes the slave complete every
   access at once with ``apb_pslverr``.

west_stations, east_stations
   Port registers of the long channels and the end-column stages that make
   every slice's channel equally long.

Slice units
-----------

intake_buffer
   Four 128x64 two-port register files (``regfile_128x64``) side by side, 16
   slots of 8 rows. A beat {slot, beat} is written at row {slot, beat} in any
   order. A slot is ready when all 8 beats are written; ready slots are
   encoded in the order they became ready. A slot is freed (reported on
   ``slot_free``) once the encoder's first pass has read it.

delta_predictor
   For each channel and lane, the residuals of the three predictors and
   their widths, and the running maximum width per channel and predictor.

mode_select
   Applies the size formula once a block's last row has passed the first
   pass and gives the predictor, widths and ratio, or skip.

bit_packer
   The first pass also copies the block into one of two flop buffers. The
   second pass reads that copy, forms the chosen predictor's residuals again,
   and packs fields into 256-bit rows written to the output queue. The two
   passes overlap across blocks, so there is no bubble between blocks.

   The encoder accepts a block only if ``in_ready`` is high at its first beat,
   and the block's beats then follow on consecutive cycles. It gives the
   decision 4 cycles after the last beat and sustains one block every
   64/LANES cycles. A block's second pass starts only while the output queue
   has room for every non-skipped block whose decision has been given and
   whose first row has not arrived. Its rows then follow 18 cycles after the
   last beat at 8 lanes (26 at 4 lanes) when the pass starts at once, on
   consecutive cycles, with rows past the end of the stream set to 0.

output_queue
   Four 128x64 register files, 16 encoded blocks of up to four rows, kept in
   encoding order.

commit_unit
   Holds one credit count for its write channel (pool of 16 beats). The
   oldest encoded block is committed once the count covers its rows and no
   snoop has cancelled it, by reading its rows on consecutive cycles. The
   commit edge is the edge at which the output queue samples the read of the
   first row. A cancelled block at the head is dropped instead.

snoop_match
   Compares the snoop register (loaded one edge after the top's port
   register) with every block the slice holds, from the dispatch until the
   commit or drop. A match cancels the block. A commit whose first read would
   be sampled at the edge after the snoop register is loaded is blocked by the
   match in the same cycle, so a snoop sampled at port edge E cancels every
   block whose commit edge is after E + 1, and every commit at or before E + 1
   is reported to the tracker by edge E + 2.

lane_stations
   One register stage on every lane that passes through the slice.

Slice timing
   The eighth beat of a slot written at edge W puts the slot in the ready
   queue at W + 1, and with the read sequencer free the encoder samples the
   block's first beat at W + 4. A block refused at its first beat is read
   again from beat 0, so its beats always follow on consecutive cycles. A
   slot is released at the edge that samples the read of its row 7, or, for a
   block with a nonzero header code or a cancel, at the edge its report is
   queued, and never before all eight beats are written. A block is sent to
   the encoder only while the output queue has a slot for it and for every
   block already inside, so the encoder's second pass never waits. At most
   two blocks are tracked between acceptance and mode select, so the full
   rate needs a decision within 7 cycles of a block's last beat at 8 lanes
   (15 at 4 lanes). Row r of output queue slot q is at register file address
   {0, q, r}. A credit sampled by the slice's credit register at edge K lets
   a block commit at K + 2 at the earliest, and a block whose last row is
   written at edge P can commit at P + 1. A cancelled block at the head is
   dropped one edge after its cancel flag is set. Skip and drop reports wait
   in a four-entry queue with one entry kept for mode select, and use the
   port in cycles without a commit edge. A cancelled block is always
   reported as a drop.

Reports
   The slice reports each commit {rebuild id, ratio} in a report register
   loaded at the commit edge, and the tracker's receive register one edge
   later. Skips and drops use the same port in cycles without a commit.

Long channels
-------------

Each slice has four read lanes entering its west edge and three leaving its
east edge. Lane 0 is its own, and lanes 1 to 3 leave as lanes 0 to 2 after one
register stage. Write lanes mirror this eastward: the slice's own write leaves
on east lane 0, and lanes 0 to 2 from the west leave as lanes 1 to 3 after one
stage. Credit lanes run westward like read lanes: lane 0 entering the east
edge is the slice's own, and lanes 1 to 3 leave the west edge as lanes 0 to 2
after one stage. The lane inputs with no neighbour are tied to 0 in the top.
``west_stations`` delays read channel ``c`` by 3 - ``c`` stages and
``east_stations`` delays the write of slice ``k`` by ``k`` stages.

.. list-table::
   :header-rows: 1

   * - Channel
     - Edges
     - Latency
     - Bound
   * - read return
     - 1 west port register, 2 to 4 end-column or lane stages, 5 slice entry register, 6 intake write
     - 6
     - 7
   * - block write
     - 1 output queue read, 2 SRAM output register, 3 to 5 lane or end-column stages, 6 east port register
     - 6
     - 7
   * - snoop
     - 1 port register, 2 line search, 3 state and pending read, 4 response register
     - 4
     - 4

A snoop sampled at edge E orders before it every commit at or before E + 1,
so the last beat ordered before it leaves the east port register at most at
edge E + 9 (a 2:1 block committed at E + 1). A header reaches ``wc_hdr`` only
after every beat of its blocks has left the east port.

Resets
------

Core reset alone
   Every rebuild, queued entry, tracker line, buffered header and write-out
   is discarded. Blocks whose data was written but whose header was not are
   left inconsistent, so software flushes and waits for STATUS.idle before a
   planned reset. The port outputs are registers with a synchronous reset,
   so from the first ``clk`` edge after ``rst_n`` falls until the slices
   leave reset every core port refuses transfers: ``l2_retK_ready``,
   ``rb_inv_ready``, ``l2_req_valid``, ``wc_*_valid`` and ``rb_snoop_hit`` are 0
   and credits are ignored. A transfer at the edge at which ``rst_n`` falls
   is undefined, because the neighbours' channel ends are reset by the same
   ``rst_n``. APB accesses to core registers complete with ``apb_pslverr``. An
   access whose request was raised before a core reset completes with
   ``apb_pslverr`` and is not performed afterwards, and an access that begins
   within about three ``apb_pclk`` cycles of a change of ``rst_n`` may end with
   ``apb_pslverr``.
   Registers return to their reset values, descriptors are disabled.

APB reset alone
   The slave returns to idle. An access in progress is abandoned. A write
   whose request had reached the core takes effect, one that had not is lost.
   The core side completes its handshake and waits for the request to fall.
   The slave raises no request before the fifth ``apb_pclk`` edge that samples
   ``apb_presetn`` high, so the first access after the reset has at most 6
   wait states.

Model checking
--------------

The rebuild ordering rules are model-checked with two Murphi models in
``model/``, run by ``make model`` with the rumur checker, outside CI. Each run
must finish within 600 s. The target fails on a failed property, an
unreached cover point or a time-out, and it also seeds each known fault back
into the models and fails unless the checker finds it.

``rebuild_messages.m`` models the render backend, the dirty queue, the
sequencer's pop decisions, the tracker, one slice, the write combiner and the
L2 as message exchanges, and takes a snoop at its ordering point in one step.
It checks that a block has one rebuild at a time, that a header handed to
the render backend by a hit is never written by the walker, that memory is
always decoded with the header that describes it, that a header never
reaches memory before its block's data and no walker beat lands after a
later render write, that a duplicate is dropped only against a rebuild that
read every snooped write, and that from every state the work can drain and a
flush can complete. It has one slice with 2 intake slots and a 2-deep output
queue, 3 blocks in 2 header lines, 2 write-out slots, 1 header credit and
halved beat counts, a queue of 2 and a retry buffer of 1, and at most 3
render writes a run. It has no time, no surfaces, counters, APB or resets,
and one flush a run.

``snoop_pipeline.m`` follows ``order_tracker``, ``tracker_blocks``,
``cancel_list``, ``header_buffer`` and ``header_order`` cycle by cycle, with
the 32 header records as built: the snoop stages, the slices' reports, the
tracker's entries and shared write port, the lookup, retire and merge, each
SRAM bank's users, the send and the credits. It checks the snoop answers,
that no handed-over header is written and none is lost or written twice,
that the reserve holds, and that the pipeline drains once inputs stop. It
runs in six configurations of 1 to 2 lines, 1 to 2 blocks a line, one
entry, 1 to 2 records and 1 to 2 header credits, with at most 3 lookups and
3 snoops where there are two blocks or two lines. It leaves out time (the
age, retire and commit timers become events at any edge, so the
header-after-last-beat rule is not checked), flushes, resets, everything
ahead of the lookup port, and more than one slice report an edge.
``runs/model.rst`` gives the runs (MC2) and the reductions.

In five of the runs a slice reports only after the tracker has written the
block's dispatch, which keeps them small. The sixth, ``pipeline_streak``, is
the foreign-line configuration without that assumption, so snoop hits on
every edge can hold a dispatch write until after the slice has reported. In
MC2 it found that the held write then set the block busy again. A commit
was lost and its header never written, which left compressed data under
header 0, and a skipped block stayed busy with an id left in the cancel
list. The tracker now drops a dispatch write once the block's report is
received (see order_tracker), and the old behaviour is kept as a seeded
fault that the run must find. The directed cases that reproduced it,
``make unit-tracker-streak``, ``make unit-tracker-streak_skip`` and the top
bench's ``+test=streak``, now pass.

.. list-table::
   :header-rows: 1

   * - Run (MC2)
     - States
     - Check time
   * - messages, 1 tracker entry
     - 883,062
     - 20 s
   * - messages, 2 tracker entries
     - 1,712,778
     - 42 s
   * - pipeline, one block
     - 65,286
     - 7 s
   * - pipeline, foreign line
     - 1,241,365
     - 184 s
   * - pipeline, two blocks of a line
     - 3,680,566
     - 366 s
   * - pipeline, two lines
     - 2,766,005
     - 266 s
   * - pipeline, two records
     - 3,954,377
     - 177 s

With the dropped write, ``pipeline_streak`` found no error in 1,386,770
states and 386 s on two threads (``make -C model pipeline_streak threads=2
limit=1500`` at commit c4dc903).

The models' counterexamples gave these rules, each now part of the units'
sections above or of the RTL: a hit on a header write already sent clears
the block's bit, so a second snoop before the credit returns answers no hit;
a commit report that a snoop has already answered leaves the block idle; a
snoop takes the two snoops ahead of it into account, so one committed block
is handed over once; a hit wins over a commit report written at the same
edge; a snoop that found a block in flight records the cancel only if the
block is still in flight when the change is made; a merge, write-out or send
of a header line waits while a snoop of that line is in the pipeline; a
lookup waits while a snoop of its block is in the pipeline and until the pop
ahead of it on the same block is dispatched or dropped; a retire does not
start while a pop of that line is in its dispatch stage; and a dispatch write
that its block's report overtakes is dropped.

Verification
------------

The top-level testbench measures latency at the intake and output-queue
register files through a probe package that their simulation model calls on
every access, so it needs no reference into the design. A west transfer's
latency is the intake-write edge minus the sampling edge plus one. An east
transfer's latency is the edge at which the write combiner samples the beat
minus the output-queue read edge. Snoop latency is taken only from hits with
no other snoop in the eight preceding edges. The workload rate is the spacing
of accepted L2 reads over the middle three quarters of a 1,600-block stream
fed at the full rate, with L2 latency between 16 and 54 cycles.

The bench and the encoder and slice unit benches run at both values of
``LANES``: at 8, the built value, in sign-off and CI, and at 4 in CI on a
copy of the package (``make lanes4-bench``), so that the RTL's 4-lane
branches are simulated too.

Interface assumptions
---------------------

* ``rb_snoop`` carries every render write and every shader-storage write to a
  block of an enabled surface, before that write's invalidation on ``rb_inv``.
* A read accepted on ``l2_req`` after the edge that sampled a write's snoop
  returns data and metadata that include that write.
* ``rst_n`` also resets the L2 crossbar's and the write combiner's ends of the
  channels. The crossbar's end drops queued returns, remembers reads accepted
  before the reset, discards their later returns and holds ``l2_req_ready``
  low until they have drained.
* The write combiner returns its credit pools (16 beats for each ``wc_blkK``,
  4 writes for ``wc_hdr``) as credit pulses, the first no earlier than 16
  cycles after ``rst_n`` rises at the walker. A header credit returns only
  once L2 reads see the header.
* The write combiner orders a block write and a later header write to the
  same block as they reach its ports.
* A header write sent on ``wc_hdr`` before a snoop's port edge, and every block
  beat that leaves the east port register by edge E + 9, reaches the L2 ahead
  of the render write that the snoop announces.
