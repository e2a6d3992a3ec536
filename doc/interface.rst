Manitoba-DCC interface
======================

``dcc_walker`` meets four neighbours, one on each side. The L2 crossbar on
the west side serves block reads, the write combiner on the east side takes
block and header writes, the render backend on the north side sends snoops
and invalidations, and software reaches the registers through the APB slave on
the south side. Every port is synchronous to ``clk`` except the APB group, the
test ports and the two resets.

Edges of ``clk`` are counted as in the latency definition of the
specification. For a transfer at a walker input, edge 1 is the edge at which
the walker's port register samples it. A walker output leaves its port
register at edge X when the register is loaded at X, so the value is on the
port in the following cycle and the neighbour samples it at X + 1.

Ports
-----

Clocks and resets
~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 20 8 8 64

   * - Port
     - Dir
     - Width
     - Description
   * - ``clk``
     - in
     - 1
     - Core clock, 0.709 ns.
   * - ``rst_n``
     - in
     - 1
     - Core reset, active low. It is asserted asynchronously and released
       through the core reset synchronizer.
   * - ``apb_pclk``
     - in
     - 1
     - APB clock, 10 ns, asynchronous to ``clk``.
   * - ``apb_presetn``
     - in
     - 1
     - APB reset, active low, released through the APB reset synchronizer.

Valid/ready channels
~~~~~~~~~~~~~~~~~~~~

A transfer takes place at a rising edge of ``clk`` at which valid and ready
are both 1. Once the sender raises valid, it keeps valid and the payload
unchanged until the transfer. The receiver may raise and lower ready at any
time. These rules hold for ``l2_req``, ``l2_retK`` and ``rb_inv``.

L2 crossbar (west)
~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 20 8 8 64

   * - Port
     - Dir
     - Width
     - Description
   * - ``l2_req_valid``
     - out
     - 1
     - A block read is requested.
   * - ``l2_req_ready``
     - in
     - 1
     - The crossbar takes the request.
   * - ``l2_req_slice``
     - out
     - 2
     - Slice that receives the data, which selects the return channel.
   * - ``l2_req_slot``
     - out
     - 4
     - Intake slot of that slice, returned with every beat.
   * - ``l2_req_addr``
     - out
     - 36
     - Block address.
   * - ``l2_retK_valid``
     - in
     - 1
     - A return beat for slice K (K = 0 to 3) is valid.
   * - ``l2_retK_ready``
     - out
     - 1
     - The walker takes the beat. It is 1 whenever the walker is out of reset.
   * - ``l2_retK_data``
     - in
     - 256
     - Row ``l2_retK_beat`` of the block.
   * - ``l2_retK_slot``
     - in
     - 4
     - Slot of the read.
   * - ``l2_retK_beat``
     - in
     - 3
     - Row number, 0 to 7.
   * - ``l2_retK_hdr``
     - in
     - 4
     - The block's current header code from the L2 metadata.

The walker issues one read on ``l2_req`` for each rebuild. The crossbar
returns the block's eight rows on channel ``l2_retK`` with K equal to
``l2_req_slice``, each beat tagged with the request's slot and its row number.
Beats of one read may come in any order, and beats of different reads may
interleave. A read's slot is not used again until all eight beats have
returned, so one channel never has more than 16 reads outstanding. Every
read has its intake slot reserved before it is issued, so the walker never
needs to refuse a beat. A block is rebuilt only if every
one of its beats carries header code 0.

Write combiner (east)
~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 20 8 8 64

   * - Port
     - Dir
     - Width
     - Description
   * - ``wc_blkK_valid``
     - out
     - 1
     - A block write beat from slice K (K = 0 to 3) is valid.
   * - ``wc_blkK_data``
     - out
     - 256
     - Encoded row.
   * - ``wc_blkK_addr``
     - out
     - 36
     - Block address, the same on every beat of a block.
   * - ``wc_blkK_beat``
     - out
     - 2
     - Row number, 0 to 1 for a 4:1 block and 0 to 3 for a 2:1 block.
   * - ``wc_blkK_last``
     - out
     - 1
     - Last beat of the block.
   * - ``wc_blkK_credit``
     - in
     - 1
     - One beat credit is returned.
   * - ``wc_hdr_valid``
     - out
     - 1
     - A header write is valid.
   * - ``wc_hdr_data``
     - out
     - 256
     - Header line. Nibble n holds the code of block n where mask bit n is 1,
       and 0 elsewhere.
   * - ``wc_hdr_addr``
     - out
     - 39
     - Header line address.
   * - ``wc_hdr_mask``
     - out
     - 64
     - Nibble enables. Bit n enables nibble n (bits [4n+3:4n]).
   * - ``wc_hdr_credit``
     - in
     - 1
     - One header write credit is returned.

These channels are credited and have no ready. Every beat on ``wc_blkK`` uses
one credit of that channel's pool of 16, and every header write uses one
credit of the pool of 4 on ``wc_hdr``. The combiner returns one credit for
each cycle in which a credit input is 1. The walker sends a block only when it
holds credits for all its rows, and then sends its rows on consecutive cycles
from beat 0, with ``wc_blkK_last`` on the final beat. The rows follow the
encoding format of the specification.

The walker's credit counts are 0 after a core reset. The combiner's end of the
channels is reset by the same ``rst_n`` and then returns its full pools as
credit pulses (16 on each ``wc_blkK_credit`` and 4 on ``wc_hdr_credit``). Its
first credit comes no earlier than 16 cycles after ``rst_n`` rises at the
walker, and the walker counts credits from the 16th ``clk`` edge after that
at the latest.
Credits of writes sent before the reset are not returned. A count never
exceeds its pool. The combiner returns a header credit only once L2 reads see
the header. Header credits come back in the order of the header writes, and
each answers the oldest header write still without one.

A header write carries only codes 1 and 2, and its mask is never 0. It leaves
the east port register after the last beat of every block whose mask bit it
sets.

Render backend (north)
~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 20 8 8 64

   * - Port
     - Dir
     - Width
     - Description
   * - ``rb_snoop_valid``
     - in
     - 1
     - A write to block ``rb_snoop_addr`` is snooped in this cycle.
   * - ``rb_snoop_addr``
     - in
     - 36
     - Block address of the write.
   * - ``rb_snoop_hit``
     - out
     - 1
     - The snooped block was committed by the walker and its header is still
       pending.
   * - ``rb_snoop_hdr``
     - out
     - 4
     - Committed header code when ``rb_snoop_hit`` is 1 (1 for 2:1, 2 for
       4:1), else 0.
   * - ``rb_inv_valid``
     - in
     - 1
     - An invalidation is valid.
   * - ``rb_inv_ready``
     - out
     - 1
     - The walker takes the invalidation.
   * - ``rb_inv_flush``
     - in
     - 1
     - The invalidation is a flush. Slot and address are then ignored.
   * - ``rb_inv_slot``
     - in
     - 3
     - Surface descriptor slot.
   * - ``rb_inv_addr``
     - in
     - 36
     - Address of the block left uncompressed.

The snoop channel has no flow control and takes one block a cycle, so a write
that covers several blocks is snooped once for each. The answer to a snoop
sampled at edge E
leaves the response register at edge E + 3, so the render backend samples it
at E + 4 (latency 4). The answer comes at that time for every snoop and every
outcome, whatever ``CTRL.enable`` is. When ``rb_snoop_hit`` is 1, the walker
will not write that block's header, and the render backend must write it.
When no valid snoop was sampled at edge E, the answer after edge E + 3 is 0.

Every invalidation is accepted. It is queued when ``CTRL.enable`` is 1, its
slot's ``SURF_CTRL.enable`` is 1, and its block lies in that surface
(``BLOCK_BASE`` <= address[35:6] < ``BLOCK_BASE`` + ``LINE_COUNT``). Any
other invalidation is dropped, and counted in ``ERRORS`` when ``CTRL.enable``
is 1. While the queue's SRAM holds entries, ``rb_inv_ready`` admits at most one
entry every two cycles.

A flush (``rb_inv_flush`` = 1) is never queued. ``rb_inv_ready`` stays 0 for
it until the queue, retry buffer, tracker and header buffer are empty, every
committed block's last beat has left the east port register, and the walker
holds all four header credits, which after a core reset means that the
combiner's pool has arrived. Every invalidation accepted before the flush has
then ended, and every header the walker wrote is visible to L2 reads. The rule
is the same whatever ``CTRL.enable`` is.

APB (south)
~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 20 8 8 64

   * - Port
     - Dir
     - Width
     - Description
   * - ``apb_psel``
     - in
     - 1
     - Slave select.
   * - ``apb_penable``
     - in
     - 1
     - Access phase.
   * - ``apb_pwrite``
     - in
     - 1
     - 1 for a write, 0 for a read.
   * - ``apb_paddr``
     - in
     - 12
     - Byte address. Bits [1:0] are ignored.
   * - ``apb_pwdata``
     - in
     - 32
     - Write data.
   * - ``apb_prdata``
     - out
     - 32
     - Read data, valid in the cycle in which ``apb_pready`` completes a read.
   * - ``apb_pready``
     - out
     - 1
     - The access completes in this cycle.
   * - ``apb_pslverr``
     - out
     - 1
     - The access completes with an error.

The slave follows APB3, with a setup phase and an access phase that lasts until
``apb_pready`` is 1. Every port of the group is synchronous to ``apb_pclk``.
An access to a core register has wait states while its request and acknowledge
cross between ``apb_pclk`` and ``clk``. At the rated clock periods it has at
most 3 wait states, or 4 when its setup phase directly follows the completion
of the previous access. The first access after ``apb_presetn`` rises has at
most 6. A read that completes with ``apb_pslverr`` returns 0, and a write that
completes with it has no effect.

Test
~~~~

.. list-table::
   :header-rows: 1
   :widths: 20 8 8 64

   * - Port
     - Dir
     - Width
     - Description
   * - ``scan_en``
     - in
     - 1
     - Scan shift enable for the scan flip-flops and the clock gates.
   * - ``scan_mode``
     - in
     - 1
     - Test mode. It holds both domains out of reset.
   * - ``scan_in``
     - in
     - 36
     - Chain inputs. Bits [6k+5:6k] feed the six chains of slice k, bits
       [35:24] the twelve chains of the top, and bit 35 is the chain in the
       ``apb_pclk`` domain.
   * - ``scan_out``
     - out
     - 36
     - Chain outputs, numbered as ``scan_in``.

In ``func`` mode ``scan_en`` and ``scan_mode`` are 0 and ``scan_out`` has no
meaning. In ``shift`` mode both are 1 and ``clk`` and ``apb_pclk`` run at
10 ns.

Registers
---------

Registers are 32 bits wide at byte addresses. Bits that are not listed read
as 0 and ignore writes. Counters are 32 bits, wrap, and are cleared by a core
reset.

.. list-table::
   :header-rows: 1
   :widths: 10 18 12 8 10 42

   * - Address
     - Name
     - Bits
     - Access
     - Reset
     - Description
   * - 0x000
     - ``CTRL``
     - [0] enable
     - RW
     - 0
     - Invalidations accepted while it is 0 are dropped and not counted.
       Work already accepted goes on.
   * - 0x004
     - ``STATUS``
     - [0] idle, [15:8] busy
     - RO
     - 0x000
     - idle is 1 when the queue, retry buffer, tracker, header buffer and
       write-out slots are empty, every committed block's last beat has left
       the east port register, and the walker holds all four header credits
       (after a core reset, once the combiner's pool has arrived). An
       invalidation accepted while ``CTRL.enable`` is 1 holds idle at 0 from
       the edge after its acceptance until it has ended, its three range-check
       stages included. Bit 8 + s is ``SURF_CTRL.busy`` of descriptor s.
   * - 0x008
     - ``RETIRE_TIME``
     - [7:0]
     - RW
     - 16
     - Cycles without a joining dispatch after which a tracker entry may
       retire.
   * - 0x00C
     - ``WRITEOUT_AGE``
     - [15:0]
     - RW
     - 1024
     - Age in cycles at which a buffered header line is written out.
   * - 0x010
     - ``REBUILT_2TO1``
     - [31:0]
     - RO
     - 0
     - Blocks committed at 2:1.
   * - 0x014
     - ``REBUILT_4TO1``
     - [31:0]
     - RO
     - 0
     - Blocks committed at 4:1.
   * - 0x018
     - ``SKIPPED``
     - [31:0]
     - RO
     - 0
     - Rebuilds skipped, because the block did not fit 2:1 or a read beat
       carried a header code other than 0.
   * - 0x01C
     - ``CANCELLED``
     - [31:0]
     - RO
     - 0
     - Rebuilds cancelled by a snoop.
   * - 0x020
     - ``HEADER_HITS``
     - [31:0]
     - RO
     - 0
     - Snoops answered with ``rb_snoop_hit`` = 1.
   * - 0x024
     - ``ERRORS``
     - [31:0]
     - RO
     - 0
     - Invalidations dropped at ``rb_inv`` while ``CTRL.enable`` is 1.
   * - 0x028
     - ``DUPLICATES``
     - [31:0]
     - RO
     - 0
     - Entries dropped at the lookup because their block was in flight or
       committed with its header pending.

Descriptor s (s = 0 to 7) starts at 0x100 + 0x20 * s.

.. list-table::
   :header-rows: 1
   :widths: 10 18 12 8 10 42

   * - Offset
     - Name
     - Bits
     - Access
     - Reset
     - Description
   * - +0x00
     - ``SURF_CTRL``
     - [0] enable
     - RW
     - 0
     - Checked when an invalidation is accepted. Writable at any time.
   * -
     -
     - [1] busy
     - RO
     - 0
     - 1 while entries of this surface are queued or in the retry buffer and
       not yet looked up to completion. Writes to this bit are ignored.
   * - +0x04
     - ``BLOCK_BASE``
     - [29:0]
     - RW, locked
     - 0
     - Block address bits [35:6] of the surface's first block.
   * - +0x08
     - ``LINE_COUNT``
     - [29:0]
     - RW, locked
     - 0
     - Size of the surface in header lines of 64 blocks.
   * - +0x0C
     - ``HEADER_BASE_LO``
     - [31:0]
     - RW, locked
     - 0
     - Header line address bits [31:0] of the surface's first header line.
   * - +0x10
     - ``HEADER_BASE_HI``
     - [6:0]
     - RW, locked
     - 0
     - Header line address bits [38:32].

A block of the surface has header line address ``HEADER_BASE`` +
address[35:6] - ``BLOCK_BASE``, modulo 2^39. Enabled surfaces must not
overlap. An access completes with ``apb_pslverr`` in these cases:

* a write to a locked register while its ``SURF_CTRL.enable`` or
  ``SURF_CTRL.busy`` is 1
* a write to ``STATUS`` or a counter
* any access to an address that is not listed, including descriptor offsets
  +0x14 to +0x1C
* any access while the core is in reset

Once ``STATUS.idle`` is 1, the invalidations accepted with ``CTRL.enable`` at
1 since the last core reset, flushes aside, equal the sum of ``ERRORS``,
``DUPLICATES``, ``REBUILT_2TO1``, ``REBUILT_4TO1``, ``SKIPPED`` and
``CANCELLED``, modulo 2^32.

Ordering
--------

Snoop against a rebuild
~~~~~~~~~~~~~~~~~~~~~~~

In the table below a snoop of block B is sampled at edge E. A rebuild commits
at the edge at which its slice reads the first row from its output queue, and
that row leaves the east port register 5 edges later. A snoop orders before it
every commit at or before edge E + 1, so the last beat ordered before it leaves
the east port register at or before edge E + 9. The answer is given as
``rb_snoop_hit``, with the committed code on ``rb_snoop_hdr`` when it is 1.
Where B has entries in more than one row, every row applies, and the answer is
1 if any row gives 1.

.. list-table::
   :header-rows: 1
   :widths: 34 10 56

   * - Rebuild of B at edge E
     - Hit
     - Outcome
   * - No rebuild of B held and no header of B pending
     - 0
     - None.
   * - Queued in the dirty queue
     - 0
     - None. Its read will be accepted after E, so it includes the write.
   * - In the retry buffer
     - 0
     - None. B stays cancelled until its drop is reported, and the entry is
       then dispatched and reads after E.
   * - In the sequencer's dispatch register, not yet held by its slice
     - 0
     - Cancelled, because the slice holds it from edge E + 1, when the
       slice's snoop register is loaded. A dispatch after edge E is not
       cancelled, and its read includes the write.
   * - Held by its slice, with its read waiting at ``l2_req``, returning or
       complete in the intake buffer
     - 0
     - Cancelled. The read is still completed, and no beat of B is written.
   * - Encoding
     - 0
     - Cancelled. No beat of B is written.
   * - In the output queue, commit edge after E + 1
     - 0
     - Cancelled. A commit that would start at edge E + 2 is blocked. No beat
       of B is written.
   * - Committing, commit edge E or E + 1
     - 1
     - Ordered before the snoop. Its beats leave the east port register by
       edge E + 9, and the walker writes no header for B.
   * - Committed, header in the tracker or being merged into the header
       buffer
     - 1
     - B becomes idle in the tracker, and the walker writes no header for B.
   * - Header pending in a buffered record
     - 1
     - B's pending bit is cleared and the line is written out without B. A
       record left with no pending block is freed without a write.
   * - In a record waiting for a header credit
     - 1
     - B's pending bit is cleared, and the record is freed if no bit is left.
       A send of the record in progress gives way, so no header write whose
       valid is loaded after edge E carries B.
   * - Header write sent on ``wc_hdr``, credit not returned
     - 1
     - B's bit is cleared in the sent record, so a later snoop of B answers 0
       and a lookup no longer finds B pending. The write already sent left
       the east port register before edge E + 9, so the combiner orders it
       first.
   * - Credit of that header write sampled at or before edge E - 2
     - 0
     - None, because L2 reads see the header. A credit sampled at edge
       E - 1 or E may give either answer, and one sampled after E gives 1.

A cancelled rebuild ends with a drop, is counted once in ``CANCELLED``, and
never writes a beat. At the ports, no beat of a rebuild whose read was
accepted at or before edge E + 1 leaves the east port register after edge
E + 9. A rebuild whose read was accepted later may be cancelled or completed,
and both are correct.

Other meetings
~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 38 62

   * - Case
     - Outcome
   * - Commit of B in the cycles around a snoop of B
     - A commit at edge E or E + 1, whose first beat leaves the east port
       register by edge E + 6, is ordered before the snoop and answered with
       hit 1. A commit that would start at E + 2 or later is blocked and B is
       cancelled.
   * - Two snoops of B at different edges
     - The later sees the effect of the earlier, so a committed rebuild gets
       hit 1 from one snoop only.
   * - Snoop of B, then the invalidation of the same write
     - The entry's lookup sees the snoop's effect, however soon after the
       snoop the entry is accepted.
   * - Snoop of B while an earlier entry for B is looked up
     - The order is free. Either the entry is dropped as a duplicate and the
       later invalidation of the snooped write rebuilds B, or the entry is
       dispatched after the snoop.
   * - Two invalidations of B
     - The later is looked up after the earlier. It is dropped and counted in
       ``DUPLICATES`` while the earlier's rebuild is in flight or committed
       with its header pending, up to the header's credit. It waits in the
       retry buffer while the rebuild is cancelled and its drop is not
       reported. Otherwise it is dispatched again, and after a header credit
       its read returns a code other than 0 and B is skipped.
   * - Lookup of B while B's header line is merged or written out
     - The lookup finds B's pending header wherever it is, and the entry is
       dropped as a duplicate.
   * - Snoop and a merge, lookup or write-out on one header-buffer bank
     - The snoop reads the bank only when it hits a buffered record, and then
       takes the bank while the others wait. The answer still comes at
       latency 4.
   * - Snoops of pending blocks in different records of one bank on every
       cycle
     - The bank is read on every cycle, so merges and write-outs on that bank
       wait for a free cycle, with no bound. ``rb_inv_ready`` and ``wc_hdr``
       may stop meanwhile. Each hit clears a pending bit, so such a run ends
       once the pending blocks of the bank's records are used up.
   * - Merge, lookup and write-out waiting for one bank
     - The order is free. Each sees the effect of every snoop sampled before
       it.
   * - Snoop hit on a buffered line while all 32 records are in use and
       header credits are withheld
     - The line's record turns into a waiting write-out in place. Merges
       stall and snoops do not.
   * - Two header writes to one header line
     - Writes in flight at one time never share a mask bit, so their order is
       free.
   * - Header write and the last beat of one of its blocks
     - The header write leaves the east port register later.
   * - Invalidations behind a waiting flush
     - They wait, because the flush holds ``rb_inv`` until it is accepted.
   * - Snoops while a flush waits
     - They are answered as usual. An entry retried after a cancel is
       rebuilt before the flush is accepted.
   * - Flush while header credits are withheld
     - The flush waits for every header credit.
   * - Core reset after a flush, with no invalidation since
     - Nothing is lost. Every block rebuilt before the flush has its data and
       header in memory.
   * - Write to a locked register of a disabled surface whose entries are
       still queued
     - Completes with ``apb_pslverr``, because busy is 1.
   * - ``SURF_CTRL.enable`` cleared while entries of the surface are queued
     - Later invalidations for the slot are dropped. Queued and retried
       entries are rebuilt with the unchanged fields, busy falls once they
       are looked up, and the fields may then be written.
   * - Descriptor rewritten while lines of the old surface are pending
     - Allowed once the descriptor is disabled and not busy. Blocks
       invalidated before the rewrite keep the old header line address, and
       blocks invalidated after it get the new one, also in a line that is
       still pending. The old surface's header lines may be put to other use
       only after a flush accepted after the rewrite.
   * - A second descriptor of the same blocks enabled once the first is
       disabled and not busy, while lines of the first are pending
     - Allowed. Each block gets the header line address of the descriptor
       through which it was invalidated, also in a line that is still
       pending. Here, as after a rewrite, a block invalidated again while it
       is still in flight, committed or pending from before is dropped like
       any repeated invalidation, so its code reaches only the header line it
       was rebuilt for.
   * - Invalidation and a write to ``CTRL`` or its ``SURF_CTRL`` taking
       effect at one edge
     - The order is free. busy keeps the fields locked either way.
   * - ``RETIRE_TIME`` or ``WRITEOUT_AGE`` written during traffic
     - The new value applies to later decisions. The order is free.
   * - Counter or ``STATUS`` read during traffic
     - Returns the value at the edge at which the core performs the read. A
       counter counts its event within 4 cycles of the commit edge for
       ``REBUILT_2TO1`` and ``REBUILT_4TO1``, and within 5 cycles of the
       snoop's sampling edge for ``HEADER_HITS`` and of the acceptance for
       ``ERRORS``.
   * - APB access that starts 3 or more ``apb_pclk`` cycles after ``rst_n``
       falls, while it stays low
     - Completes at once with ``apb_pslverr``.
   * - APB access in progress when ``rst_n`` falls
     - Completes normally or with ``apb_pslverr`` (free). A write completed
       before the reset is undone by it.
   * - APB access soon after ``rst_n`` rises
     - Completes with ``apb_pslverr`` or is performed (free). Every access
       that starts 4 or more ``apb_pclk`` cycles after ``rst_n`` rises is
       performed.
   * - APB access in progress when ``apb_presetn`` falls
     - Abandoned. A write takes effect or is lost (free).
   * - First APB access after ``apb_presetn`` rises
     - Performed, possibly with more wait states while the core finishes the
       handshake of an abandoned access.
   * - Snoop or credit while the walker is in reset
     - Ignored.

Resets
------

Core reset alone
~~~~~~~~~~~~~~~~

While ``rst_n`` is low, and until the slices have left reset after it rises,
the walker takes and offers no transfer. These outputs are 0 over that time,
and snoops and credits are ignored. Counting the first ``clk`` edge that
samples ``rst_n`` high as edge 1, the neighbours sample these outputs as 0 up
to edge 3, and the walker takes transfers from edge 4.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Output
     - Value in core reset
   * - ``l2_req_valid``, ``l2_retK_ready``
     - 0
   * - ``wc_blkK_valid``, ``wc_hdr_valid``
     - 0
   * - ``rb_inv_ready``, ``rb_snoop_hit``, ``rb_snoop_hdr``
     - 0

Every queued entry, rebuild, tracker line, buffered header and write-out is
discarded. A block whose data was written but whose header was not is left
inconsistent in memory, so software flushes and waits for ``STATUS.idle``
before a planned reset. Registers return to their reset values, counters are
cleared and descriptors are disabled. The APB domain keeps running, and its
accesses follow the rows on ``rst_n`` above. After the reset the walker
starts with empty credit counts and waits for the combiner's pools.

APB reset alone
~~~~~~~~~~~~~~~

The slave returns to idle and abandons any access in progress. A write whose
request had reached the core takes effect, and one whose request had not is
lost. The core finishes its side of the handshake and waits for the request
to fall. Rebuilds, snoops and registers are not affected.

Interface assumptions
---------------------

Besides the channel rules above, the walker relies on these.

* ``rb_snoop`` carries every render write and every shader-storage write to a
  block of an enabled surface, before that write's invalidation on
  ``rb_inv``.
* A read accepted on ``l2_req`` after the edge that sampled a write's snoop
  returns data and metadata that include that write.
* After a snoop answered with ``rb_snoop_hit`` = 1, the render backend writes
  that block's header itself.
* ``rst_n`` also resets the L2 crossbar's and the write combiner's ends of the
  channels. The crossbar's end drops queued returns, discards the returns of
  reads accepted before the reset, and holds ``l2_req_ready`` at 0 until they
  have drained. The combiner's end drops partial block writes.
* For a snoop sampled at edge E, the combiner orders every walker write that
  leaves the east port register at or before edge E + 9 ahead of the snooped
  write and of the render backend's later writes to that block, its header
  write included.
* The combiner orders a block write and a later header write to the same
  block as they reach its ports.
* The combiner returns a header credit only once L2 reads see the header, and
  returns header credits in the order of the header writes.
