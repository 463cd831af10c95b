Aare-LZD plan
=============

Aare-LZD is a four-engine LZMA decompression cluster in ASAP7 at 900 MHz
(1.111 ns). One engine, ``lzd_engine``, is hardened once and placed four times
under ``lzd_top``, which holds the shared compressed-input buffer, the
dispatcher, the output merger and the APB registers. The ports and registers
are specified in ``doc/interface.rst``.

.. note::

   The floorplan, clocking, budget and power sections are still to be
   written. This file holds the engine's internal interfaces and the
   probability packing, which the RTL and the reference model share.

Engine partition
----------------

Ports
~~~~~

Every port is registered inside the partition. The engine has no tag.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Description
   * - ``clk``
     - in
     - Engine clock, from the engine's root clock gate at the top.
   * - ``rst_n``
     - in
     - Synchronous reset, active low, from the top's core reset
       synchronizer. The top holds the engine's clock gate open while it is
       low and for 16 cycles after it rises.
   * - ``test_mode``, ``scan_en``
     - in
     - Test controls. ``test_mode`` drives the SE pin of every clock gate.
   * - ``scan_in[3:0]``, ``scan_out[3:0]``
     - in, out
     - Four scan chains. ``scan_out`` is tied low until scan insertion.
   * - ``cmd_valid``, ``cmd_ready``
     - in, out
     - Start of a record.
   * - ``cmd_unc_len[14:0]``
     - in
     - Decompressed length, 1 to 16,384.
   * - ``cmd_lc[1:0]``, ``cmd_lp[1:0]``, ``cmd_pb[2:0]``
     - in
     - LZMA properties, already checked by the top (lc + lp at most 3,
       pb at most 4).
   * - ``in_data[127:0]``
     - in
     - Compressed word, byte 0 first.
   * - ``in_last``
     - in
     - Last word of the record.
   * - ``in_bytes[4:0]``
     - in
     - Valid bytes of the last word, 0 to 16. Other words carry 16.
   * - ``in_valid``, ``in_ready``
     - in, out
     - Compressed word handshake.
   * - ``out_data[127:0]``, ``out_keep[15:0]``, ``out_last``
     - out
     - Decompressed beat, with the rules of ``m_axis`` in
       ``doc/interface.rst``.
   * - ``out_valid``, ``out_ready``
     - out, in
     - Decompressed beat handshake.
   * - ``sts_code[3:0]``
     - out
     - Status of the record, valid with ``out_valid`` and ``out_last``.
       Codes as on ``m_axis_tuser``; code 4 is reserved for the distance
       check.
   * - ``sts_idle``
     - out
     - High while the engine holds no record: after reset, and again once the
       closing beat has been taken and the input has been read up to
       ``in_last``. Low from the cycle after ``cmd_valid`` and ``cmd_ready``
       meet.

The engine takes a command only while ``sts_idle`` is high. The top presents
``cmd_valid`` only after the engine's clock gate has been open for two cycles,
and closes the gate only after ``sts_idle`` has been high for two cycles with
no command pending. After a record ends the engine keeps reading ``in_*`` and
drops the words up to and including the one with ``in_last``.

Units
~~~~~

.. list-table::
   :header-rows: 1

   * - Module
     - Contents
   * - ``lzd_range_decoder``
     - Range and code (32 bits), the bound multiply, the compare, the
       normalize step, the four-word input FIFO and its byte pointer.
   * - ``lzd_prob_store``
     - Four probability banks (``lzd_sram_256x128``), the probabilities kept
       in flip-flops, the successor register, the write-back register and the
       update.
   * - ``lzd_sequencer``
     - LZMA state, four rep distances, length and distance decode, the
       end marker, the successor addresses, the output count and the early
       end.
   * - ``lzd_copier``
     - Command queue, 32-byte source window and the rotate and replicate
       network, write register, returned bytes.
   * - ``lzd_window``
     - Four window banks (``lzd_sram_256x128``), write-conflict register,
       output FIFO and the closing beat.

Copy command queue
~~~~~~~~~~~~~~~~~~

The sequencer issues one command per literal, per match and per record end
into a queue of four entries at the copier's input.

.. list-table::
   :header-rows: 1

   * - Signal
     - Dir (sequencer)
     - Description
   * - ``cq_valid``, ``cq_ready``
     - out, in
     - Handshake.
   * - ``cq_kind[1:0]``
     - out
     - 0 LITERAL, 1 COPY, 2 END.
   * - ``cq_literal[7:0]``
     - out
     - The literal byte (LITERAL).
   * - ``cq_length[8:0]``
     - out
     - Bytes to copy, 1 to 273 (COPY). Already cut at the record length.
   * - ``cq_rep0[13:0]``
     - out
     - Distance minus one, modulo 16,384 (COPY).
   * - ``cq_status[3:0]``
     - out
     - Status of the record (END).
   * - ``rt_valid``
     - in
     - One-cycle pulse for each COPY command, once its bytes are known.
   * - ``rt_prev_byte[7:0]``
     - in
     - The last byte that the command writes (source offset (L - 1) mod d).
   * - ``rt_match_byte[7:0]``
     - in
     - The byte at the command's distance behind the byte after it
       (source offset L mod d).

The returns come in command order. A literal whose state is 7 or more, or
which follows a COPY, waits for the return of the last COPY before the read of
its first probability is issued. A new record starts with ``blk_start`` (one
cycle) to the copier and the window, which sets the write position to zero.
END flushes the last partial word with ``out_last`` and its status, or marks
the last full word when no bytes are pending, or sends an empty closing beat
when the record wrote no byte. The window holds each completed word until the
next byte or the END arrives, so that the closing beat can be marked.

Decision loop
~~~~~~~~~~~~~

A decision takes two cycles. In cycle A the bound (range >> 11) * p is
formed, in carry-save form. In cycle B code is compared with the bound, range
and code are selected, one normalize step shifts in the next input byte when
range is below 2^24, and the resolved bit selects both the next probability
and the next read address. The two candidate addresses are the words that hold
the successors of each possible next node, formed in cycle A. Read data
arrives in the following cycle A and is registered as the successor word. The
updated probability of a node is written back on the edge that ends the next
cycle A, so reads (on edges that end a cycle B) and writes never meet on one
bank.

The write-back register keeps the newest copy of the word it last wrote. A
read of that word takes the register's copy, an update to the same word is
built on it, and each update is also forwarded into the successor word when
both hold the same bank word.

Direct bits use the same two cycles without a multiply: range is halved and
code compared with it.

Probability packing
~~~~~~~~~~~~~~~~~~~

A probability is 11 bits, stored in a 16-bit slot, eight slots to a 128-bit
word (slot s in bits 16s+10:16s, upper bits zero). Each bank has 256 words.
Banks 0 to 2 hold the literal tables of the eight literal contexts
(ctx = ((pos & (2^lp - 1)) << lc) + (prev_byte >> (8 - lc))), 256 slots per
context at slot ctx * 256 + i:

.. list-table::
   :header-rows: 1

   * - Bank
     - Contents
   * - 0
     - Plain literal tree, node i = 1 to 255 (LZMA index i).
   * - 1
     - Matched literal tree for match bit 0, node i = 1 to 255
       (LZMA index 0x100 + i).
   * - 2
     - Matched literal tree for match bit 1, node i = 1 to 255
       (LZMA index 0x200 + i).
   * - 3
     - All other probabilities but those kept in flip-flops, at the slots
       below.

.. list-table:: Bank 3 slots
   :header-rows: 1

   * - Slots
     - Probability
   * - st * 16 + ps
     - is_match[st][ps], ps not 0 or 8
   * - 256 + st * 16 + ps
     - is_rep0_long[st][ps]
   * - 512 + 8 ps + n
     - match length, low[ps] tree node n = 1 to 7
   * - 640 + 8 ps + n
     - match length, mid[ps] tree node n = 1 to 7
   * - 768 + n
     - match length, high tree node n = 2 to 255
   * - 1024 + 8 ps + n, 1152 + 8 ps + n, 1280 + n
     - rep length, the same three trees
   * - 1536 + 64 ls + n
     - pos_slot[ls] tree node n = 2 to 63
   * - 1920 - 2^(k+2) + (slot & 1) * 2^k + m
     - reverse tree of pos slot 6 to 13 with k = (slot >> 1) - 1 direct
       bits, node m = 2 to 2^k - 1
   * - 1920 + st
     - is_rep[st]
   * - 1936 + st
     - is_rep_g0[st]
   * - 1952 + st
     - is_rep_g2[st]
   * - 1968 + m
     - align tree node m = 1 to 15

Flip-flops hold the probabilities that follow several nodes, or whose pair
would straddle a word: is_match[st][0] and is_match[st][8] (24), is_rep_g1[st]
(12), choice, choice2 and the high tree's root node for both length decoders
(6), the root node of each pos_slot tree (4) and the root node of the reverse
tree of each pos slot 4 to 13 (10). That is 56 probabilities.

With this packing every decision's two successors come from one read: from one
word of one bank, from flip-flops, or from one word in each of two banks
(matched literals read bank 0 and bank 1 or 2 at the same word; a match
decision reads the literal root and is_rep). The packing script
``model/packing.py`` proves this for every decision kind and every pb from 0
to 4.

All slots are set to 1,024 in 256 cycles at the start of a record, one word
of each bank per cycle, while the range decoder takes its five first bytes.
