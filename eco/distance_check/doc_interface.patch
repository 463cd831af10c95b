--- a/doc/interface.rst
+++ b/doc/interface.rst
@@ -212,8 +212,7 @@
      - An end marker came before ``unc_len`` bytes were decoded.
    * - 4
      - DISTANCE_ERROR
-     - Reserved for a match distance beyond the bytes decoded so far. This
-       revision does not check distances and never returns this code.
+     - A match or rep reached further back than the bytes decoded before it.
    * - 5 to 15
      - reserved
      - Never returned.
@@ -240,8 +239,9 @@
    decision starts. Every literal and match completed by then is output, so
    a symbol whose last decision is that one counts as complete, and the
    symbol in progress is dropped. The record closes with status 2, unless
-   ``unc_len`` bytes were reached by then (status 0) or the completed symbol
-   is an end marker (status 3). A record of fewer than five compressed bytes
+   ``unc_len`` bytes were reached by then (status 0), the completed symbol
+   is an end marker (status 3) or it is a match whose distance fails the
+   distance check (status 4). A record of fewer than five compressed bytes
    closes with status 2 and no byte.
 
 End marker before the length
@@ -250,11 +250,22 @@
    it, with status 3, and the remaining compressed bytes are dropped up to
    TLAST.
 
+Distance check
+   A match, rep or not, whose distance is larger than the number of bytes of
+   the record decoded before it stops the record. A distance equal to that
+   number is legal. None of the match's bytes are output, even where the
+   match would also reach ``unc_len``. The record closes after the bytes
+   decoded before the match, with status 4, and its remaining compressed
+   bytes are dropped up to TLAST. Copies queued before the match are written
+   first, so the closing beat is the beat that holds the last byte decoded,
+   and it carries zero bytes only when the match was the record's first
+   symbol. Since every rep distance comes from a match that passed the check,
+   a rep fails it only as the first symbol of a record. An end marker is not
+   checked: it closes the record with status 3.
+
 Errors not checked
-   The first compressed byte is not checked to be zero, and match distances
-   are not checked against the bytes decoded so far. A match that reaches
-   before the start of the record copies bytes of undefined value. The host
-   checks each record's checksum.
+   The first compressed byte is not checked to be zero. The host checks each
+   record's checksum.
 
 The reference model in ``model/`` is the reference for every byte and status
 code above.
@@ -300,8 +311,10 @@
      - High with ``pready`` for an address outside the map.
    * - ``irq``
      - out
-     - Interrupt, a level in the ``pclk`` domain:
-       OR of ``ERR_STATUS`` bits 2:0 AND ``IRQ_MASK`` bits 2:0.
+     - Interrupt, a level in the ``pclk`` domain. High while an
+       ``ERR_STATUS`` bit 0 to 2 and the same ``IRQ_MASK`` bit are both set,
+       or while any ``ERR_STATUS`` bit 8 to 11 and ``IRQ_MASK`` bit 8 are
+       set.
 
 .. list-table:: Register map
    :header-rows: 1
@@ -336,15 +349,16 @@
      - RW1C
      - 0
      - Sticky bits, set when a closing beat leaves with that status:
-       bit 0 REJECTED, bit 1 INPUT_ERROR, bit 2 LENGTH_ERROR. Writing 1
-       clears a bit. Bits 11:8 are reserved for a distance error on engines
-       0 to 3 and read as zero. Other bits read as zero.
+       bit 0 REJECTED, bit 1 INPUT_ERROR, bit 2 LENGTH_ERROR, and bit 8 + e
+       DISTANCE_ERROR from engine e (0 to 3). Writing 1 clears a bit. Other
+       bits read as zero.
    * - 0x010
      - ``IRQ_MASK``
      - RW
      - 0
-     - Bits 2:0 enable ``irq`` for the matching ``ERR_STATUS`` bit. Bit 8 is
-       reserved for the distance error and reads as zero.
+     - Bits 2:0 enable ``irq`` for the matching ``ERR_STATUS`` bit. Bit 8
+       enables it for ``ERR_STATUS`` bits 11:8 together. Other bits read as
+       zero.
    * - 0x014
      - ``BLOCK_COUNT``
      - RO
@@ -364,8 +378,7 @@
 domains, so ``ERR_STATUS``, ``BLOCK_COUNT`` and ``ERROR_COUNT`` follow a closing
 beat after a delay of at most 10 ``pclk`` cycles once it is taken on ``m_axis``.
 ``STATUS`` follows the engines within the same delay. No event is lost while
-both domains are out of reset, except as stated under `Resets`_. A write of 1 to an ``ERR_STATUS`` bit in the
-same ``pclk`` cycle as an event that sets it leaves the bit set. ``CTRL.PAUSE``
+both domains are out of reset, except as stated under `Resets`_. ``CTRL.PAUSE``
 reaches the core within 4 ``clk`` cycles after the write completes.
 
 A write takes effect on the ``pclk`` edge that ends the first cycle of its
@@ -374,6 +387,15 @@
 to ``ERR_STATUS`` or ``IRQ_MASK`` in the cycle in which the transfer
 completes.
 
+The ``ERR_STATUS`` bits are sticky. A bit stays set through later records of
+any status and through writes of 0 or of 1 to other bits, until a write of 1
+to the bit itself or the APB reset. When an event reaches a bit on the same
+``pclk`` edge on which a write of 1 to that bit takes effect, the bit is set
+after that edge, and so is ``irq`` if the bit is enabled. This holds for bits
+2:0 and 11:8 alike. Bit 8 + e shows that a record decoded by engine e failed
+the distance check. The host does not see which engine took a record, so the
+failing record itself is found by its status on ``m_axis_tuser``.
+
 Resets
 ------
 
@@ -393,7 +415,9 @@
    as the first), so the first descriptor can be taken on the 21st. From
    then on the block takes descriptors and beats again.
 
-   The APB registers are not reset by the core reset. ``STATUS.CORE_RESET``
+   The APB registers are not reset by the core reset, so ``ERR_STATUS``
+   bits that are set stay set through it, and ``irq`` with them.
+   ``STATUS.CORE_RESET``
    reads 1 from within 4 ``pclk`` cycles after ``rst_n`` falls until the
    hold after reset ends, and ``BUSY`` reads 0 then. APB accesses during a
    core reset complete normally. Events of records dropped by the reset are
@@ -406,7 +430,9 @@
    While ``presetn`` is low, ``pready``, ``pslverr``, ``prdata`` and ``irq``
    are low, and they fall as soon as ``presetn`` falls, so no APB transfer
    completes on the edge after it falls. Every register but ``STATUS``, which
-   goes on showing the core, returns to its reset value. ``pready`` stays low
+   goes on showing the core, returns to its reset value, so every
+   ``ERR_STATUS`` bit and ``IRQ_MASK`` bit 8 read 0 once it ends, and errors
+   flagged before it are no longer shown. ``pready`` stays low
    for 2 ``pclk`` cycles after ``presetn`` rises, so an access that starts in
    the first cycle after the reset ends waits and then completes correctly.
 
