Aare-LZD interface
==================

Aare-LZD decompresses raw LZMA records of up to 16 KB. The host queues a
descriptor for each record on the descriptor port and streams the compressed
bytes on ``s_axis``. One of four engines decodes the record, and the
decompressed bytes leave on ``m_axis`` tagged with the record's tag. Every
descriptor, accepted or rejected, gets exactly one closing beat with TLAST set
and the record's status on TUSER.

This document states what is seen at the ports and registers of ``lzd_top``.
A testbench written from it, together with the reference model in ``model/``,
must be able to judge every output.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Description
   * - ``clk``
     - in
     - Core clock, 900 MHz (1.111 ns). 100 MHz in scan shift.
   * - ``rst_n``
     - in
     - Core reset, active low. Asserted asynchronously, released
       synchronously inside the block.
   * - ``pclk``
     - in
     - APB clock, 100 MHz, asynchronous to ``clk``.
   * - ``presetn``
     - in
     - APB reset, active low. Asserted asynchronously, released
       synchronously inside the block.

Each reset acts on its own clock domain alone. See `Resets`_.

Descriptor port
---------------

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Description
   * - ``s_desc_data[63:0]``
     - in
     - Descriptor, fields below.
   * - ``s_desc_valid``
     - in
     - Descriptor valid.
   * - ``s_desc_ready``
     - out
     - Descriptor accepted on a cycle with valid and ready high.

.. list-table:: Descriptor fields
   :header-rows: 1

   * - Bits
     - Field
     - Range accepted
   * - 15:0
     - ``tag``, returned on ``m_axis_tid`` with every output beat of the record
     - any
   * - 31:16
     - ``cmp_len``, compressed bytes of the record, for the host's accounting
     - 5 to 65,535
   * - 46:32
     - ``unc_len``, decompressed bytes of the record
     - 1 to 16,384
   * - 47
     - reserved, ignored
     -
   * - 51:48
     - ``lc``, literal context bits
     - lc + lp at most 3
   * - 55:52
     - ``lp``, literal position bits
     - lc + lp at most 3
   * - 59:56
     - ``pb``, position bits
     - 0 to 4
   * - 63:60
     - reserved, ignored
     -

A descriptor with any field out of range is accepted into the queue as a
discard entry. Its compressed beats are taken and dropped up to TLAST, and one
closing beat goes out with its tag, TLAST set, TKEEP all zero and status 1.
The queue keeps arrival order for accepted and discard entries alike, so the
beats on ``s_axis`` always belong to the oldest entry whose beats are not yet
complete.

The block holds up to four descriptors whose beats are still arriving or
that wait for an engine, besides the four records that the engines decode.
``s_desc_ready`` is low while that queue is full.

``cmp_len`` is checked against its range only. TLAST, not ``cmp_len``, ends a
record's compressed bytes.

A discard entry's closing beat leaves after its beats have been dropped up to
TLAST, whether ``CTRL.PAUSE`` is set or not. An accepted descriptor counts
against the queue until an engine takes it.

Compressed input
----------------

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Description
   * - ``s_axis_tdata[127:0]``
     - in
     - Compressed bytes, byte 0 in bits 7:0 and first in stream order.
   * - ``s_axis_tkeep[15:0]``
     - in
     - Byte valid. All ones on every beat but the last of a record.
       Contiguous from byte 0 on the last beat, which may carry 0 to 16 bytes.
   * - ``s_axis_tid[15:0]``
     - in
     - Record tag. Not used by the block (see below).
   * - ``s_axis_tlast``
     - in
     - Last beat of a record.
   * - ``s_axis_tvalid``
     - in
     - Beat valid.
   * - ``s_axis_tready``
     - out
     - Beat accepted on a cycle with valid and ready high.

The beats of a record follow its descriptor in order, so the block assigns
each beat to the oldest queue entry whose TLAST has not yet been seen. On
beats other than the last, TKEEP is not examined and all 16 bytes are taken.
On the last beat the number of bytes is the number of ones in TKEEP.
``s_axis_tid`` is not examined, because the descriptor order already gives
each beat its record. A beat that arrives with no descriptor waiting for
beats is not accepted.

Compressed bytes are held in a 16 KB buffer of 64 pages of 256 bytes.
``s_axis_tready`` is low only while no page is free or no queue entry waits
for beats, give or take a pipeline latency of three cycles. When no earlier
entry waits for beats, a record's first beat can be taken on the second
``clk`` edge after the edge that takes its descriptor. A record's pages
return to the free list as its engine reads them, and when a record ends for any reason its remaining beats are dropped up to
TLAST and its remaining pages returned.

Decompressed output
-------------------

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Description
   * - ``m_axis_tdata[127:0]``
     - out
     - Decompressed bytes, byte 0 in bits 7:0.
   * - ``m_axis_tkeep[15:0]``
     - out
     - All ones on every beat but the closing beat, where it marks 0 to 16
       bytes contiguous from byte 0.
   * - ``m_axis_tid[15:0]``
     - out
     - The record's tag from its descriptor.
   * - ``m_axis_tuser[3:0]``
     - out
     - Status of the record on the closing beat, zero on other beats.
   * - ``m_axis_tlast``
     - out
     - Closing beat of the record.
   * - ``m_axis_tvalid``
     - out
     - Beat valid.
   * - ``m_axis_tready``
     - in
     - Beat taken on a cycle with valid and ready high.

The beats of one record leave in order. Beats of records on different
engines may interleave in any order, so the receiver sorts them by TID. The
host must not have two records with one tag in flight.

The closing beat is the beat that holds the record's last byte. It carries
zero bytes only when the record produced no bytes at all (a rejected
descriptor, or a record that ended with an error before its first byte).
Every beat before it carries 16 bytes.

.. list-table:: Status codes on ``m_axis_tuser``
   :header-rows: 1

   * - Code
     - Name
     - Meaning
   * - 0
     - OK
     - ``unc_len`` bytes were decoded.
   * - 1
     - REJECTED
     - A descriptor field was out of range. No bytes were decoded.
   * - 2
     - INPUT_ERROR
     - The compressed bytes ended before ``unc_len`` bytes were decoded.
   * - 3
     - LENGTH_ERROR
     - An end marker came before ``unc_len`` bytes were decoded.
   * - 4
     - DISTANCE_ERROR
     - Reserved for a match distance beyond the bytes decoded so far. This
       revision does not check distances and never returns this code.
   * - 5 to 15
     - reserved
     - Never returned.

Decoding
--------

Each record is a raw LZMA stream (no header), decoded with the record's lc,
lp and pb from an initial state: all probabilities at 1,024, state 0, the four
rep distances at 0 and an empty window. Matches may reach back over the whole
record, whose size is at most 16,384 bytes.

Normal end
   The record ends when ``unc_len`` bytes have been decoded. A match that
   runs past ``unc_len`` is cut at ``unc_len``. No further decision is made,
   so an end marker that follows the last byte is not read. The remaining
   compressed bytes are dropped up to TLAST. Status 0.

Exhausted input
   The range decoder takes its five first bytes at the start and then
   normalizes once after every decision, taking one compressed byte when
   range is below 2^24. When a normalization needs a byte after the last
   byte of the record, the decision in progress completes, but no further
   decision starts. Every literal and match completed by then is output, so
   a symbol whose last decision is that one counts as complete, and the
   symbol in progress is dropped. The record closes with status 2, unless
   ``unc_len`` bytes were reached by then (status 0) or the completed symbol
   is an end marker (status 3). A record of fewer than five compressed bytes
   closes with status 2 and no byte.

End marker before the length
   A match whose distance decodes as 0xFFFFFFFF is an end marker. If it comes
   before ``unc_len`` bytes, the record closes after the bytes decoded before
   it, with status 3, and the remaining compressed bytes are dropped up to
   TLAST.

Errors not checked
   The first compressed byte is not checked to be zero, and match distances
   are not checked against the bytes decoded so far. A match that reaches
   before the start of the record copies bytes of undefined value. The host
   checks each record's checksum.

The reference model in ``model/`` is the reference for every byte and status
code above.

Throughput
~~~~~~~~~~

An engine resolves one binary decision every two cycles, so a literal (one
match decision and eight literal decisions) takes 18 cycles. A match copies
up to ``COPY_BYTES`` bytes a cycle. Every symbol that follows a match waits
until the copier returns the match's last byte and the byte at the match
distance, because its first decision may begin a literal whose context
depends on them. These figures hold while the output is
not back-pressured and the input keeps up.

APB registers
-------------

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Description
   * - ``paddr[11:0]``
     - in
     - Byte address. Bits 1:0 are ignored.
   * - ``psel``, ``penable``, ``pwrite``
     - in
     - APB control.
   * - ``pwdata[31:0]``
     - in
     - Write data.
   * - ``prdata[31:0]``
     - out
     - Read data, valid while ``pready`` is high in a read's access phase.
   * - ``pready``
     - out
     - Transfer completes. Every transfer takes one wait state: ``pready``
       is low in the first cycle of the access phase and high in the second.
   * - ``pslverr``
     - out
     - High with ``pready`` for an address outside the map.
   * - ``irq``
     - out
     - Interrupt, a level in the ``pclk`` domain:
       OR of ``ERR_STATUS`` bits 2:0 AND ``IRQ_MASK`` bits 2:0.

.. list-table:: Register map
   :header-rows: 1

   * - Offset
     - Name
     - Access
     - Reset
     - Fields
   * - 0x000
     - ``ID``
     - RO
     - 0x4C5A4401
     - Block identifier and revision.
   * - 0x004
     - ``CTRL``
     - RW
     - 0
     - Bit 0 ``PAUSE``: while 1, no new record starts on an engine. Records
       already started run to their end, and descriptors and beats are still
       taken while there is room. Other bits read as zero.
   * - 0x008
     - ``STATUS``
     - RO
     - 0
     - Bits 3:0 ``BUSY``, one per engine, set from the record's assignment
       until the engine is idle again, which is after its closing beat and
       after its input has been read up to TLAST. Bit 8 ``CORE_RESET``, set
       while the core domain is in reset or in its hold after reset.
   * - 0x00C
     - ``ERR_STATUS``
     - RW1C
     - 0
     - Sticky bits, set when a closing beat leaves with that status:
       bit 0 REJECTED, bit 1 INPUT_ERROR, bit 2 LENGTH_ERROR. Writing 1
       clears a bit. Bits 11:8 are reserved for a distance error on engines
       0 to 3 and read as zero. Other bits read as zero.
   * - 0x010
     - ``IRQ_MASK``
     - RW
     - 0
     - Bits 2:0 enable ``irq`` for the matching ``ERR_STATUS`` bit. Bit 8 is
       reserved for the distance error and reads as zero.
   * - 0x014
     - ``BLOCK_COUNT``
     - RO
     - 0
     - Closing beats sent, any status, modulo 2^32.
   * - 0x018
     - ``ERROR_COUNT``
     - RO
     - 0
     - Closing beats sent with a status other than 0, modulo 2^32.

Reads of any other offset return zero with ``pslverr`` high, and writes there
change nothing and also return ``pslverr``. Writes to RO registers and to
reserved bits change nothing.

Status reaches the APB registers through a handshake across the clock
domains, so ``ERR_STATUS``, ``BLOCK_COUNT`` and ``ERROR_COUNT`` follow a closing
beat after a delay of at most 10 ``pclk`` cycles once it is taken on ``m_axis``.
``STATUS`` follows the engines within the same delay. No event is lost while
both domains are out of reset, except as stated under `Resets`_. A write of 1 to an ``ERR_STATUS`` bit in the
same ``pclk`` cycle as an event that sets it leaves the bit set. ``CTRL.PAUSE``
reaches the core within 4 ``clk`` cycles after the write completes.

A write takes effect on the ``pclk`` edge that ends the first cycle of its
access phase, the edge on which ``pready`` rises, one edge before the
transfer completes. ``irq`` is a register on that edge, so it follows a write
to ``ERR_STATUS`` or ``IRQ_MASK`` in the cycle in which the transfer
completes.

Resets
------

Core reset (``rst_n`` low)
   While ``rst_n`` is low, ``s_axis_tready``, ``s_desc_ready`` and
   ``m_axis_tvalid`` are low. They fall as soon as ``rst_n`` falls, without
   waiting for a clock edge. The path from ``rst_n`` to each of them is at
   most 0.3 ns, so with the port budgets (0.5 ns, and 0.45 ns on ``m_axis``)
   no transfer completes on a ``clk`` edge that comes 0.8 ns or more after
   ``rst_n`` falls. Queued descriptors, buffered beats and records in the
   engines are dropped, and no closing beat is sent for them.

   After ``rst_n`` rises, the three handshake outputs stay low while the
   engines finish their own reset (a hold of 16 cycles behind the
   synchronizer and the port registers). ``s_desc_ready`` rises on the 20th
   ``clk`` edge after ``rst_n`` rises (the first edge after the rise counts
   as the first), so the first descriptor can be taken on the 21st. From
   then on the block takes descriptors and beats again.

   The APB registers are not reset by the core reset. ``STATUS.CORE_RESET``
   reads 1 from within 4 ``pclk`` cycles after ``rst_n`` falls until the
   hold after reset ends, and ``BUSY`` reads 0 then. APB accesses during a
   core reset complete normally. Events of records dropped by the reset are
   not counted, and closing beats taken in the 64 ``clk`` cycles before
   ``rst_n`` falls may not be counted either, because their events are still
   on the core side. After the reset the core starts no status transfer for
   32 ``clk`` cycles.

APB reset (``presetn`` low)
   While ``presetn`` is low, ``pready``, ``pslverr``, ``prdata`` and ``irq``
   are low, and they fall as soon as ``presetn`` falls, so no APB transfer
   completes on the edge after it falls. Every register but ``STATUS``, which
   goes on showing the core, returns to its reset value. ``pready`` stays low
   for 2 ``pclk`` cycles after ``presetn`` rises, so an access that starts in
   the first cycle after the reset ends waits and then completes correctly.

   The core domain goes on decoding the records it holds and takes new ones.
   ``CTRL.PAUSE`` clears on the first ``pclk`` edge with ``presetn`` low, and
   the core sees it clear within 4 ``clk`` cycles of that edge. Closing beats
   taken while ``presetn`` is low are not counted, except that after a low
   shorter than 2 ``pclk`` cycles those taken in its first 2 ``clk`` cycles,
   or in the 10 ``pclk`` cycles before it, may be counted. Those taken within
   4 ``pclk`` cycles after it rises may not be counted.

Test ports
----------

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Description
   * - ``test_mode``
     - in
     - 0 in functional mode. 1 in scan shift: every clock gate is open.
   * - ``scan_en``
     - in
     - Scan shift enable.
   * - ``scan_in[19:0]``
     - in
     - Scan chain inputs. Chains 0 to 15 run through engines 0 to 3, four
       each. Chains 16 to 19 run through the top's own registers.
   * - ``scan_out[19:0]``
     - out
     - Scan chain outputs. Low in functional mode until scan is inserted.

``test_mode`` and ``scan_en`` must be 0 in functional use.

Requests that meet
------------------

Two engines' beats at the merger
   The merger takes one beat a cycle, round-robin over the engines and the
   discard path. The order of beats of different records is free; the order
   within a record is kept.

A record's beats with the page pool full
   ``s_axis_tready`` stays low until a page is freed. Pages are freed as
   engines read them, so the pool cannot stay full while an engine runs.

An APB write and an event on one ``ERR_STATUS`` bit
   The event wins: the bit reads 1 afterwards.

A descriptor and a core reset
   A descriptor completes only on a clock edge with ``rst_n`` high and
   ``s_desc_ready`` high. Descriptors accepted before the reset are dropped
   without a closing beat.

Back-pressure on ``m_axis``
   ``m_axis_tvalid`` and the beat stay stable while ``m_axis_tready`` is low.
   Engines stall when their output FIFO is full, and the input buffer fills
   while they stall.
