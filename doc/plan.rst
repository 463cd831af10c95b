Aare-LZD plan
=============

Aare-LZD is a four-engine LZMA decompression cluster in ASAP7 at 900 MHz
(1.111 ns). One engine, ``lzd_engine``, is hardened once and placed four times
under ``lzd_top``, which holds the common compressed-input buffer, the
dispatcher, the output merger and the APB registers. The ports and registers
are specified in ``doc/interface.rst``.

The design holds about 191,000 routed cells (about 41,800 in each engine and
23,800 at the top, runs 37 and 38, against a first estimate of 103,000, see
`Cell count`_) and 36 SRAM macros (``fakeram_256x128``), eight in each engine and
four in the input buffer. Sizes, delays and powers in this document are
estimates from the plan unless they are read from the kit's LEF or Liberty
files, in which case the file is named. Measured figures are kept with the
runs in ``runs/``.

Data flow
---------

A record arrives as a descriptor on ``s_desc`` and a run of compressed beats
on ``s_axis``.

- The dispatcher checks each descriptor and queues it. A descriptor with a
  field out of range becomes a discard entry.
- The input buffer writes the beats into 256-byte pages in descriptor order,
  whether or not the record has an engine yet.
- When the oldest queued record can start, the dispatcher hands it to the
  lowest-numbered idle engine and streams its words from the buffer into that
  engine's ``in_*`` port.
- The engine decodes into its 16 KB window. Each completed 16-byte word leaves
  on ``out_*``, so the window drains as it fills.
- The merger takes one beat a cycle from the four engines and the discard
  path, adds the record's tag and status, and drives ``m_axis``.
- Each closing beat taken on ``m_axis`` is counted in the APB registers, which
  run on ``pclk``.

.. list-table::
   :header-rows: 1

   * - Unit
     - Clock
     - Contents
   * - ``lzd_engine`` (``u_engine0`` to ``u_engine3``)
     - ``clk``, gated at the root
     - Range decoder, probability store, sequencer, copier and window, with
       eight SRAM banks
   * - ``lzd_input_buffer``
     - ``clk``
     - Four SRAM banks of 64 pages, free-page mask, page links
   * - ``lzd_dispatcher``
     - ``clk``
     - Descriptor checks and queue, engine assignment, reads into the four
       ``in_*`` ports, root clock gate control
   * - ``lzd_merger``
     - ``clk``
     - Round-robin beat arbiter, tags, ``m_axis`` register slice
   * - ``lzd_apb_regs``
     - ``pclk``
     - APB slave, register map, clock-domain crossings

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

The sequencer sends one command per literal, per match and per record end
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

The returns come in command order. Every symbol that follows a COPY waits for
that COPY's return before the read of its first probability is started,
because its first decision may begin a literal whose context depends on the
returned bytes. A new record starts with ``blk_start`` (one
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

Rates
~~~~~

The rates hold at ``COPY_BYTES`` = 16 while ``out_*`` is not back-pressured
and ``in_*`` keeps up.

.. list-table::
   :header-rows: 1

   * - Step
     - Cycles
   * - Binary decision or direct bit
     - 2
   * - Literal, plain or matched (one match decision and eight literal
       decisions)
     - 18
   * - Probability reset at the start of a record
     - 256, while the range decoder takes its first five bytes
   * - Copy, for each aligned 16-byte output word that it touches
     - 1 (up to 2 at ``COPY_BYTES`` = 8)
   * - Stall when a copier read targets the window word being written in that
       cycle (base revision)
     - 1, at the first word of a copy only

A copy fills one aligned write word a cycle, so a copy that starts or ends
inside a word spends a whole cycle on each partial word. A 273-byte match that
starts on a word boundary takes 18 cycles.

.. list-table:: Copy sources by distance
   :header-rows: 1

   * - Distance
     - Source of each output word
     - Window reads after the first word
   * - 1 to 15
     - The last bytes written, from the write-register input and the previous
       write word, replicated across the word
     - None
   * - 16 to 47
     - The write-register input and the previous write word
     - None
   * - 48 and above
     - The held window word and one new window read
     - One per output word. A copy's last word can take two, from two banks
       in one cycle, when its returned match byte lies in the next source
       word

Every band runs at 16 bytes a cycle once the first word is written. The
one-cycle stall of the base revision can only fall on that first word, and
the B stepping removes it (see `Changes after freeze`_).

Every symbol that follows a COPY starts its first read in the cycle after the
copier's return for that COPY (``rt_valid``). The copier returns the two bytes
once it has read the source words that hold them. When the distance is longer
than the match these are the last source words of the copy, so the symbol
waits for about the whole copy plus the copier's pipeline of about four cycles
(estimate). The workload run measures the cycles per literal.

Top units
---------

lzd_input_buffer
~~~~~~~~~~~~~~~~

The buffer holds 1,024 words of 16 bytes in four ``lzd_sram_256x128`` banks,
with word w in bank w mod 4. Page p is words 16p to 16p + 15.

- Free pages are kept in a 64-bit mask, and the lowest free page is taken
  first, one cycle ahead: a spare page register (``spare_page``, with
  ``spare_valid``) holds a page that is neither free nor in use. A beat that
  starts a page takes the spare, and the mask's lowest free page refills the
  spare in the same cycle, so the lowest-free-page search feeds only the mask
  and the spare, and never ``slot_page``, the page links or the SRAM address.
  A page freed into an empty pool reaches the writer one cycle later than a
  direct search would give it.
- Whether any page is in the mask is a register of its own (``page_free``),
  updated with the mask: taking the spare leaves a page free if two were, and
  a page freed in the same cycle is free. It replaces the mask's 64-bit OR on
  the paths into the write side's clock-gate enables.
- The oldest entry's flags (``fill_active``, ``fill_slot``,
  ``fill_discard``) are registers loaded with the entry order's next state,
  so the write side's enables start at registers and not at the entry
  order's read mux.
- Beats pass a two-entry FIFO at the port, so ``s_axis_tready`` comes from a
  register at full rate. The FIFO entry at the write pointer is empty while
  ``s_axis_tready`` is high, so it takes the port's data in every such cycle;
  ``s_axis_tvalid``, which arrives late, only counts the beat and stays off
  the data registers' clock-gate enables.
- One beat is written a cycle, into the current page of the record that
  receives beats. A beat that starts a page takes a free page and links it to
  the record. Beats of a discard entry are taken and dropped without a page.
- ``s_axis_tready`` is high when the FIFO has room and a record or a discard
  entry still waits for a beat that the FIFO does not already hold, and the
  core is out of reset and past its 16-cycle hold. A beat leaves the FIFO
  when its page has room or a spare page is ready.
- One word is read a cycle at most, for the dispatcher. The dispatcher's
  choice is registered, and the buffer reads in the next cycle
  (``read_valid`` and ``read_slot`` come from registers), so the choice, which
  reads every record's stored-word count, and the buffer's read-side updates
  (``slot_page`` and the page links, the word counts, the free mask) sit in
  different cycles. A read takes its bank first, and a beat whose word falls
  in that bank waits a cycle. An engine stays pending from its choice until
  its word is loaded. On the bench's timed pass this adds 5 cycles to the
  summed latency of the errors set's 19 records (206,594 against 206,589).
- A page returns to the free mask in the cycle after its last word, or the
  record's last word, is read.
- Each record keeps the position of its TLAST beat and the number of ones in
  that beat's TKEEP, which go out as ``in_last`` and ``in_bytes``.

An engine reads and drops a record's input up to ``in_last`` even after the
record has ended, so every page of every record comes back through the normal
read path. There is no separate flush.

lzd_dispatcher
~~~~~~~~~~~~~~

- Each descriptor is checked against the ranges in ``doc/interface.rst`` and
  becomes a record entry or a discard entry. ``s_desc_ready`` is low while
  four entries wait, while the core is in reset and during the 16-cycle hold
  after it.
- A record entry waits until it starts on an engine. A discard entry waits
  until its TLAST beat has been dropped and its closing beat (its tag, TKEEP
  all zero, status 1) has been handed to the merger's discard path. Neither
  ``PAUSE`` nor the record order holds a discard entry back.
- Eight record slots cover the four waiting entries and the four records on
  the engines. A record's page links and word counts belong to its slot, so a
  record that starts before all its beats have arrived keeps receiving them.
  Beats always go to the oldest entry, started or not, whose TLAST has not
  been taken.
- Records start in arrival order. The oldest waiting record starts when
  ``CTRL.PAUSE`` is clear and an engine is free, on the lowest-numbered free
  engine. Its root clock gate opens, ``cmd_valid`` rises three cycles later,
  and its tag is stored for the merger.
- Each engine's ``in_*`` port is driven from a one-word register. The read
  arbiter serves the engines round robin, and reads a word for an engine
  whose register is empty, that has no read under way, and whose record has
  a word stored. Its choice goes to the buffer from registers in the next
  cycle, and the word is loaded a cycle after that.
- An engine is ignored after reset until the 16-cycle hold has ended and its
  ``sts_idle`` is high. ``STATUS.BUSY`` is set from the cycle an engine is
  picked until its ``sts_idle`` returns, so it stays set after the closing
  beat until the record's input has been read up to TLAST.

lzd_merger
~~~~~~~~~~

- Each engine's beats enter a two-entry FIFO, so ``out_ready`` comes from a
  register at full rate. The record's tag is stored with each beat, because
  the engine can take its next record while its closing beat still waits.
- The five sources are the four FIFOs and the discard path. The arbiter grants
  one beat a cycle, round robin by beat, into a two-entry register slice at
  ``m_axis``, so ``m_axis_tready`` only steers the slice's loads.
- TUSER carries ``sts_code`` on the closing beat and zero on other beats.
- ``m_axis_tvalid`` is ANDed with the core reset synchronizer's output. It
  stays low during the 16-cycle hold, since no record can have started.
- When a closing beat is taken, its status and engine number are passed to the
  crossing into the APB domain.

lzd_apb_regs
~~~~~~~~~~~~

The APB slave answers every transfer with one wait state and holds the
register map of ``doc/interface.rst``. Status crosses the clock domains as
follows.

.. list-table::
   :header-rows: 1

   * - Signal
     - Direction
     - Scheme
     - Delay
   * - Closing-beat events and ``BUSY[3:0]``
     - ``clk`` to ``pclk``
     - The core side counts closing beats and error beats and collects status
       bits in pending registers. When events are pending or ``BUSY`` has
       changed, it loads a transfer word and raises a request. The request
       and its acknowledge each pass an ``lzd_sync`` (four-phase handshake),
       and the APB side takes the held word one cycle after it sees the
       request.
     - 8 ``pclk`` cycles at most
   * - Core ready (``STATUS.CORE_RESET``)
     - ``clk`` to ``pclk``
     - ``lzd_sync``
     - 3 ``pclk`` cycles
   * - ``CTRL.PAUSE``
     - ``pclk`` to ``clk``
     - ``lzd_sync``
     - 3 ``clk`` cycles
   * - APB reset
     - ``pclk`` to ``clk``
     - The APB reset synchronizer's output through ``lzd_sync``. While it is
       low the core side drops its events. The handshake goes on carrying
       ``BUSY``, so that ``STATUS`` is current when the reset ends.
     - 3 ``clk`` cycles

A four-phase round trip passes four synchronizers, two on each clock, and
takes at most about 49 ns. An event taken just after a request has left waits
for that round trip and then for its own request, about 30 ns more, so it
reaches the registers about 8 ``pclk`` cycles after its beat. That is at the
specification's limit, with almost no margin. At most one
closing beat is taken a cycle, so a round trip gathers about 45 events, and
the 10-bit pending counts cannot overflow. After a core reset the core side
raises no request for 32 cycles, so that a request cut short by the reset is
never seen with a changing word.

Two weaknesses follow from the pending registers and are accepted:

- A closing beat taken in the last round trip before ``rst_n`` falls can be
  lost from the counts, because the pending registers reset with the core.
- A closing beat taken within a few cycles of either edge of ``presetn`` may
  or may not be counted, because the core side sees the APB reset through a
  synchronizer. A transfer in flight when ``presetn`` falls, which can carry
  beats taken just before the fall or just after it, is counted only if the
  APB side's reset synchronizer releases before the transfer is taken, that
  is after a very short reset (Interface, APB reset, gives the bounds).

``irq`` is the OR of ``ERR_STATUS`` bits 2:0 ANDed with ``IRQ_MASK`` bits 2:0,
registered on ``pclk``.

Clocking
--------

.. list-table::
   :header-rows: 1

   * - Clock
     - Mode ``func``
     - Mode ``shift``
     - Registers
   * - ``clk``
     - 1.111 ns
     - 10 ns
     - Engines, input buffer, dispatcher, merger, core side of the crossings
   * - ``pclk``
     - 10 ns, asynchronous to ``clk``
     - 10 ns
     - APB registers

The core clock enters on the south edge and runs up the spine to its centre,
where one root gate (``lzd_clock_gate``) for each engine drives that engine's
clock pin. The engine's clock pin sits at the middle of its east edge, so the
four gates drive equal wires. A root gate opens when the dispatcher picks its
engine, three cycles before ``cmd_valid``, and closes once ``sts_idle`` has
been high for two cycles with no command pending. Its enable is a register of
the dispatcher (``gate_open``), loaded in every cycle from the engine's next
state, with no logic after it and no hold feedback on its output net: the gate is clocked at the spine's end, about 860 ps before
the top's registers at SS (the engine's own tree is that much later), so a
path into its enable has about 190 ps. Decoded from the state register, the
enable missed that by 68 ps after the tree's repair (run 49). It is also held open while
the core reset is asserted and for 16 cycles after it is released, because
every engine register resets synchronously and needs clock edges to do so.

Registers at both levels are gated by synthesis. Yosys's ``clockgate`` pass
turns each group of at least four registers that share a load enable into an
ICGx1 and plain flops. This matters most at the top, whose registers keep
their clock while the engines' roots are shut. Port registers and slices load
on valid, and the descriptor slots, page links and merger FIFOs on their
enables. Two rules come with it:

- Every register is written with its synchronous reset ahead of its load
  enable. The reset then becomes part of the inferred enable, so a gated
  register still sees its reset edges.
- The pass ties the SE pin of each gate low. The scan step connects SE of
  every gate, inferred or instantiated, to ``test_mode``.

SRAM clock pins are connected after CTS, each on its own driver from the
register tree, at both levels. A 25 fF SRAM clock pin
(``fakeram_256x128.lib``) on a leaf that also drives flops would push the
clock slew past the 60 ps that the clock check allows in ASAP7.

The top's tree is balanced against each engine's insertion delay, taken from
the engine's timing view (its Liberty model), so the engine's port registers
and the top's registers across the channel are clocked together.

As built, the tree is made in three steps at each level
(``flow/cts_pre.tcl``, ``flow/cts_post.tcl``):

- Before CTS the SRAM clock pins are disconnected, and at the top also the
  four root gates' clock pins. The tree builder then clocks registers and
  clock gates only. Clock wires are estimated on M5.
- After CTS each SRAM gets a BUFx4 whose input joins the net that feeds the
  nearest leaf buffer of the register tree, so the SRAM is clocked one buffer
  below the level of that leaf.
- At the top (``flow/lzd_top.cts_balance.tcl``) a chain of BUFx12f, at most
  50 um apart, carries the clock from the port up the spine to the root gates,
  and another chain from each gate to its engine's pin. The top's own tree
  hangs on the end of the spine chain beside the gates and is balanced
  (below). BUFx4 stages then go in between the spine and the top's tree for as
  long as they bring the engines' registers nearer to the top's mean, at the
  worse of the slow and fast corners. The engine's register arrival is the
  pin's arrival plus the mean of the view's minimum and maximum clock tree
  paths.

At the top the tree builder runs without its own latency padding
(``-no_insertion_delay``, set in ``flow/lzd_top.cts_pre.tcl``). That padding
put chains of delay buffers on the tree of the 112 clock gates, by the
builder's own estimate of each gate's branch. On run 38 it gave the gates'
clock pins 0 to 6 such buffers, and the register means of the gates' branches
ranged from 852.7 to 1,038.2 ps at SS at the tree stage. The earliest register
(``u_merger.fifo_keep[1][15]``) sits below gate ``_24767_`` with one delay
buffer above it, the latest (``u_input_buffer.read_bank_q[0]``) below gate
``_24793_`` behind six. The register skew was 193.9 ps at SS, the same at the
tree stage and routed, with the same two registers at its ends, so neither the
clock-leaf split of the routed repair nor the stages at the root added to it.
The balance step pads on the timer's arrivals instead:

- The top's tree is moved from the clock port to the end of the spine chain,
  and the tree builder's repeaters between the port and the tree's root
  buffer are taken out. A path across an engine's boundary then shares the
  spine, where its derates cancel.
- A leaf whose registers are more than half a stage apart in arrival is
  split: its later half moves to a copy of the leaf buffer at their centre,
  fed from the same net. Otherwise the far register sets the leaf's latest
  arrival and the rest of the leaf cannot be padded.
- Each SRAM buffer is moved one level up, to the input net of the buffer that
  fed it, because a BUFx4 into the 25 fF pin from a leaf's input net came out
  later than the leaf beside it.
- From the root down, every branch whose latest sink is at least half a
  stage early is padded (three quarters before: in the engine that took the
  tree stage's register skew from 69.3 to 43.7 ps at SS on run 49's
  placement, run 53, and at the top from 68.6 to 36.5 ps on run 58's, run
  59). Each padded net gets one chain beside its driver,
  as long as its earliest branch needs, and each branch is tapped off the
  chain after its own number of stages. The taps have the driver's size.
  Sinks that share a net with a clock gate move behind a tap together.
- A chain runs in 2 um steps to whichever side of its driver keeps it off
  the SRAMs and engines (4 um of margin). On run 49 six chain cells stepped
  onto an SRAM beside their driver, the legalizer moved them about 22 um to
  its far side, and their clock nets, held to M4 and M5, went round the SRAM:
  ``lzd_balance_net_117`` had about 100 um of wire for 27 um between its
  cells, and its registers were clocked 20 to 60 ps late.
- The first pass pads to the latest register. Four more passes bring what is
  still early up to the 95th percentile of the arrivals as the second pass
  measures it, since each pass loads the nets above it and a tap's delay
  grows with its load. The target is held from the second pass on: measured
  again in every pass, it rose with each pass's overshoot (on run 49's
  placement, from 571.2 to 614.3 ps over five passes in the engine, every
  pass still padding 39 to 54 nets). Held, the engine's fifth pass padded
  nothing, and the tree stage read 36.3 ps of register skew at SS against
  56.5 ps, at a mean insertion 40 ps lower (run 57).

The SDC is read again once the tree is built, so the port budgets count from
the mean register arrival, and setup and hold are repaired on propagated
clocks. At the top that repair is bounded to 400 iterations, because it
otherwise cycles on the last few picoseconds. Global route repairs slew,
capacitance and fanout, and pads hold to 12 ps (``flow/grt_post.tcl``). Setup
is not repaired there, because the incremental route after such a repair took
more than two hours on the engine, so what the tree's repair leaves is closed
on the routed database.

That closing is a stage of its own (``flow/eco.tcl``), run on the detailed
router's database at each level. The level is extracted with the platform's
RCX rules and the cut resistances that sign-off uses. Only Vt swaps are made,
since each keeps its cell's outline and pins and so leaves the routing as it
is: setup by the resizer's Vt swaps, then hold by moving cells on each failing
hold path one Vt slower (SLVT to LVT, LVT to RVT), each swap undone where the
cell's output would keep less than 5 ps of setup slack. The stage aims for
6 ps of hold slack on the engine, which reads a few picoseconds worse inside
the flat top, and 2 ps at the top. Registers, clock gates and the clock
network are not touched, and the stage stops if any change alters a cell's
outline or pin shapes. Sizing, buffering and hold buffers on the routed
database were tried and dropped: the detailed router, asked to route the
changed nets again, laid new wires over the kept ones (``runs/engine_eco.rst``).
What a Vt swap cannot close is left for the stages before routing.

The top is placed on the views of the engine's tree stage, and its own tree
is built and routed on the views of the engine's global route, written after
the engine's second balance there. The abstract LEF is the same at every
stage, so the top's placement stands when later views arrive. The top's ECOs
and its second routed repair time it on the routed engine's views, and that
repair trims the top's tree against them (see `Clock budget`_).

``pclk`` enters on the west edge with the APB pins and clocks only the APB
block, about 300 registers (estimate). It has no root gate.

Tree skew
~~~~~~~~~

We tried the balance step on run 38's placement: the top's tree stage
(``do-cts``, 4 threads) and global route (``do-grt``), with the engine's tree
views written from run 37's tree database and the top's constraints of
run 38.

.. list-table:: The top's tree at SS, against run 38
   :header-rows: 1

   * - Figure
     - Run 38
     - Trial
   * - Register skew at the tree stage
     - 193.9 ps
     - 43.7 ps
   * - Register skew at global route
     - 194.5 ps
     - 41.3 ps
   * - Register insertion, mean, at the tree stage
     - 918.4 ps
     - 896.5 ps
   * - Register means of the clock gates' branches
     - 852.7 to 1,038.2 ps
     - 884.7 to 914.5 ps
   * - SRAM clock pins from the registers' mean
     - +79.9 to +103.9 ps
     - -4.0 to +0.4 ps
   * - Engine registers from the registers' mean, at SS and at FF
     - -11.4 to -3.0 ps, +37.0 to +43.1 ps
     - -28.1 to -19.7 ps, +22.6 to +28.7 ps
   * - Register clock-pin slew at TT, tree stage
     - 119.7 ps
     - 39.3 ps
   * - Clock buffers of the balance step, stages at the root
     - none, 12
     - 358 and 3 leaf copies, 4
   * - Worst setup and hold after the tree's repair
     - -27.06 ps, -107.71 ps
     - -55.62 ps, -68.23 ps
   * - Hold buffers of the tree's repair
     - 4,118
     - 4,333
   * - Worst setup and hold at global route
     - -71.46 ps, +11.48 ps
     - -103.35 ps, +11.69 ps
   * - Delay cells of global route's hold step
     - 513
     - 603

The trial meets the register skew and SRAM figures at every corner. It
fails the top's clock-tree check on the engines' registers alone, by 0.3 ps
at SS and 0.9 ps at FF. No number of stages between the spine and the tree
brings them within the band at both corners, because the engine's view slows
less from FF to SS than the top's tree and the engines' pins lie 9 ps apart.

The balance step now takes part of a stage: after the number of whole BUFx4
stages that brings the engines nearest the top's mean, the chain is legalized
and one more stage is tried with the chain's stages made faster one at a
time, each first in LVT and then in SLVT, which takes back more at SS than at
FF. On run 58's placement (run 59) nine stages with three in SLVT left the
engines' registers -15.5 to +17.6 ps from the top's mean at SS and FF,
against -19.2 to +23.3 ps with eight whole stages. The chain steps away from
the engines and SRAMs: placed at fixed 2 um steps, one trial's stages were
legalized away from the tree's root and clocked the top's registers 11.3 ps
later than the step had judged.

The balanced tree costs setup on the top's worst path, from the input
buffer's ``free_map`` registers to its ``slot_page`` registers through about
1.0 ns of logic at SS, more than the flop-to-flop budget. On run 38 the
``slot_page`` registers sat in the late branches of the builder's padding, at
a mean of 1,000.5 ps against 913.8 ps for ``free_map`` at the tree stage, so
these paths gained about 87 ps by accident. In the trial the two means are
896.5 and 911.8 ps, and the worst setup at global route is -103.35 ps
(``free_map[25]`` to ``slot_page[1][5]``) against -71.46 ps on run 38. The
extra hold cells go mostly to the merger's FIFO registers, which capture from
the engines: at the tree stage 102 of their endpoints had less than 12 ps of
hold at FF, against 18 on run 38, since their branches were the earliest
there. Two earlier trials, with the top's tree on the clock port and without
the split of wide leaves, read 61.0 ps of register skew at the tree stage and
needed 1,000 and 673 delay cells at global route. The trial was not routed
in detail.

The engine's tree had the same cause: on run 37 the latest registers
(``u_prob_store/succ_low``) sat below gate ``u_prob_store/_18214_`` behind two
of the builder's delay buffers, and the earliest
(``u_range_decoder/bound_carry[12]``) on the ungated tree; run 40 read 139.0 ps.
The engine is now built the same way as the top, without the builder's
padding and with the same balance step (``flow/lzd_engine.cts_pre.tcl``,
``flow/lzd_engine.cts_balance.tcl``, ``flow/cts_register_balance.tcl``). On
run 40's placement (tree stage and global route at 4 threads) it read 61.0 ps
of register skew at global route, SRAM pins -6.4 to +7.4 ps from the
registers' mean, and setup -124.57 ps and hold -30.76 ps at global route
against -116.32 and +10.62 ps on run 40.

At both levels an SRAM's own buffer is padded to the registers' mean rather
than to the balance target (the 95th percentile of the registers' arrivals),
since the budget measures an SRAM's offset from that mean: padded to the target,
the top's SRAM pins stood 18.2 to 30.6 ps after the mean at global route
(trial on run 41's placement), against 27.8 ps.

The balance reads the placement estimate, which does not see how the tree's
nets are routed. On run 62's engine the registers' clock arrivals from that
estimate correlated 0.21 with the routed extraction's, and those from the
global routes 0.975: the nets that cross an SRAM column go round it, and a
net that reaches a register's or a clock gate's clock pin is routed on the
signal layers (M2 to M5), where only nets that drive tree cells alone keep to
M4 and M5. Two steps keep the routing close to what the balance assumed
(``runs/clock_detours.rst``). At the tree stage, a register or clock-gate
clock pin more than 35 um from its net's driver gets a buffer beside it, so
that the long part of the net drives a buffer (``LZD_FAR_LEAF_UM``). At global
route, the tree's cells stand FIRM through the repairs' legalizations, so
that the tree's nets keep their first route and are not routed again
incrementally, which on run 62 put 222 um of the tree's nets that drive tree
cells alone on M2 and M3 against 61 um in a first route (``LZD_GRT_FIRM_CLOCK``).

Resets
------

.. list-table::
   :header-rows: 1

   * - Reset
     - Synchronizer
     - Place
     - Acts on
   * - ``rst_n``
     - ``lzd_reset_sync`` on ``clk``
     - South end of the spine
     - Engines, input buffer, dispatcher, merger, core side of the crossings
   * - ``presetn``
     - ``lzd_reset_sync`` on ``pclk``
     - APB block
     - APB registers except ``STATUS``. The status handshake, the core-ready
       synchronizer and ``STATUS.BUSY`` follow the core

Each synchronizer asserts asynchronously and releases on the second edge of
its clock. Its two flops are the only asynchronous flops in the design. Every
other register that has a reset resets synchronously, because the ASAP7 scan
flop has no reset pin. The core synchronizer's output reaches each top unit and each engine
through one register per unit, so they all leave reset on the same edge. Each
engine registers ``rst_n`` once more at its port (``rst_q``) and resets its
units on that register, so the engines leave reset one edge after the top's
units, inside the 16 cycles below. The engine's port budget then covers one
flop, where on run 40 it had to carry the reset's fanout of about 3,000
registers and missed setup by 52.8 ps.

After ``rst_n`` is released, a 16-cycle counter holds the engines' root gates
open and keeps ``s_axis_tready``, ``s_desc_ready`` and ``m_axis_tvalid`` low.
Those three outputs are also ANDed with the core synchronizer's output, and
``pready``, ``pslverr``, ``prdata`` and ``irq`` with the APB synchronizer's
output, so each falls without waiting for a clock edge when its reset is
asserted. ``pready`` stays low for two ``pclk`` cycles after ``presetn``
rises, because the synchronizer releases on its second edge.

Every path from ``rst_n`` and ``presetn`` is bounded with ``set_max_delay``
(the reasons are written in the constraints). The synchronizers' clear arcs
are timed, so the bounds to the outputs run from the reset pin to the output
pin, through the clear arc and the AND. Each counts the port's output delay
and the clock uncertainty, which leaves 270 ps on chip for the core outputs
at 900 MHz.

.. list-table::
   :header-rows: 1

   * - From
     - To
     - Bound
   * - ``rst_n``
     - ``s_axis_tready``, ``s_desc_ready``, ``m_axis_tvalid``
     - 0.3 ns
   * - ``presetn``
     - ``pready``, ``pslverr``, ``prdata``, ``irq``
     - 2.0 ns
   * - ``rst_n``, ``presetn``
     - Registers behind the synchronizer
     - One period of its clock

A register that misses the first edge after the synchronizer's output falls
is reset on the next one, since that output stays low for at least two
cycles. The bound to the outputs sets how early a reset must be asserted for
the next edge to see them low, which is given in ``doc/integration.rst``.

Test
----

The design has full scan. The project's own scan script works on the
database, because the kit's scan replacement fails on ASAP7. It replaces every
DFFHQNx1 with SDFHx1, which inverts like the flop it replaces, and stitches
the chains by location after the first placement, with each clock domain cut
into chains of equal length.

.. list-table::
   :header-rows: 1

   * - Chains
     - Registers
     - Length (estimate)
   * - 0 to 15
     - Engine e holds chains 4e to 4e + 3, through its ``scan_in[3:0]`` and
       ``scan_out[3:0]``
     - About 600 (2,400 flops per engine)
   * - 16 to 18
     - The top's ``clk`` registers
     - About 600
   * - 19
     - The top's ``pclk`` registers
     - About 300

No chain crosses between ``clk`` and ``pclk``, so no lockup latch is needed.
The flops of ``lzd_reset_sync`` (DFFASRHQN) have no scan twin and stay out of
the chains. The flops of ``lzd_sync`` are scanned, but no chain ends on a
synchronizer's first stage, so that stage is never observed at a scan output.
A shift of the longest chain takes about 7 us at 100 MHz.

Every clock gate has SE on ``test_mode``, so every gate is open while
``test_mode`` is high.

.. list-table:: Timing modes
   :header-rows: 1

   * - Mode
     - ``test_mode``
     - ``scan_en``
     - Clocks
     - Notes
   * - ``func``
     - 0
     - 0
     - ``clk`` 1.111 ns, ``pclk`` 10 ns
     - Scan inputs cut by case analysis on ``scan_en``. Scan outputs carry a
       false path, since they are observed only in shift.
   * - ``shift``
     - 1
     - 1
     - ``clk`` and ``pclk`` 10 ns
     - Every port has 4.0 ns in and out.

Three timing exceptions inside ``clk`` concern the test ports. Each rests on
the structure that the scan check (``make check-scan-engine``,
``check-scan-top``) traces, in which every ``scan_in`` pin reaches only the
SI pin of its chain's first flop.

- In ``func`` the top has a false path from ``scan_in``. An SI pin is
  selected only while ``scan_en`` is 1, and ``func`` holds it at 0, so no
  functional path starts at a scan input. The engines' timing views keep their
  scan input arcs, which the top's case analysis cannot reach, and ``shift``
  times those paths.
- The flow leaves ``test_mode`` and ``scan_en`` free, so that their nets are
  buffered and the shift paths get hold repair. Their paths get nine ``clk``
  cycles, because both change only between modes, and the tester then runs
  the clocks at the 10 ns shift period. Their paths into ``pclk`` registers
  get a 10 ns bound for the same reason.
- In the flow the scan inputs also get nine cycles, because they feed only
  shift paths, which run at 10 ns.

Capture runs at the shift clock with ``test_mode`` high. It is not a timing
mode of its own, because ``func`` at 1.111 ns is the harder setup case and
hold does not depend on the period.

Floorplan
---------

Utilization is the area of standard cells, taps and macros over the core
area, as OpenROAD reports it. Macro sizes come from ``fakeram_256x128.lef``
(16.72 x 84 um, all pins on one long edge in M4, address and control pins
within 6 um of one end).

Engine outline
~~~~~~~~~~~~~~

We size the engine from its cell count and its eight macros.

#. Scan flops: 2,400 SDFHx1 of 1.35 x 0.27 um take 875 um2.
#. Other cells: 19,600 at about 0.09 um2 each (about six poly pitches in a
   0.27 um row) take about 1,760 um2.
#. Clock tree, hold and repair buffers add 20%, so the standard cells come to
   1.2 x 2,640, about 3,200 um2.
#. Taps and end caps at 25 um spacing, at every row end and at every macro
   edge, come to about 5,500 cells of 0.029 um2, about 160 um2.
#. The macros take 8 x 16.72 x 84 = 11,236 um2.
#. The sum is 3,200 + 160 + 11,236 = 14,596 um2, which at 46% needs about
   31,700 um2.
#. A 3:2 outline with the long edge vertical is then sqrt(31,700 / 1.5) = 145
   um wide and 218 um high. On the placement grid it is 145.152 x 217.62 um,
   which is 31,588 um2 at 46.2%.

The outline is fixed at RTL freeze from the synthesized cell area, and the
channel widths below follow from it.

The first synthesis gave 38,091 cells and 4,347 um2 of standard cells, above
the estimate, and the first outline (156.384 x 235.44 um) was sized from a
prediction of 5,540 um2 of cells after scan, tree and repair. At RTL freeze
the cells, taps and macros measured 16,452 um2 (runs 21 and 22), and the
engine routed at about 5,070 um2 of cells, so the outline was refitted to that
figure:

#. At 46%, 16,452 um2 needs 35,765 um2 of core.
#. The core stands 0.432 um in from the west and east edges and 0.54 um from
   the north and south edges, so the die is 0.864 um wider and 1.08 um taller.
#. The width is a multiple of 0.432 um (eight sites, and the M5 strap grid),
   the height a multiple of 0.54 um (two rows) and of 0.048 um (M4 tracks).
#. At 3:2, 359 x 0.432 = 155.088 um by 432 x 0.54 = 233.28 um gives
   154.224 x 232.2 = 35,811 um2 of core, 45.94% at freeze, and a die of
   36,179 um2 against the specification's 36,200. The next size down, 431 rows,
   gives 46.05%.

The channels are then (154.224 - 4 x 16.72 - 18 - 3) / 2 = 33.17 um wide and
the bands (232.2 - 2 x 84 - 2.16) / 2 = 31.02 um high, against 33.82 and
32.1 um in the first outline. The sections below keep the plan's figures,
which the present outline exceeds everywhere.

Engine arrangement
~~~~~~~~~~~~~~~~~~

The engine is drawn as the west copy, with every port on its east edge. The
macros stand upright as R0 or MY, so their pins face a channel.

- The west group holds the probability banks P0 to P3 as a 2 x 2 block
  around a vertical channel at least 24 um wide. The range decoder and the
  probability store's datapath sit in that channel, next to every bank's
  pins.
- The east group holds the window banks W0 to W3 the same way, with the
  copier's network and the window control in its channel. About 1,000 data
  wires (512 read and 512 write) meet in this channel, which makes it the
  first to widen if congestion appears.
- Bands about 24 um high along the north and south edges hold the sequencer
  and the copy command queue and carry every route between the groups, since
  only M5 crosses a macro.
- A strip 18 um wide along the east edge holds the port registers and the
  input and output FIFOs.

.. list-table:: Width budget (west to east)
   :header-rows: 1

   * - Item
     - Width (um)
   * - Four macro columns, 4 x 16.72
     - 66.88
   * - Two channels at their minimum, 2 x 24
     - 48
   * - Gap between the groups, covered by both groups' 2 um halos
     - 3
   * - Port strip
     - 18
   * - Slack
     - 9.1
   * - Total
     - 145

The floorplan script gives each channel half of the width left after the
macros, the gap and the strip, so the channels take the slack and are
33.17 um wide at the present outline. Their widths follow from the outline
fixed at RTL freeze. The channels reach their 24 um minimum at a width of
135.9 um, where a 3:2 outline at 46% holds only about 1,340 um2 of standard
cells, so the arrangement holds unless the cell area comes in more than half
below the estimate.

.. list-table:: Height budget (south to north)
   :header-rows: 1

   * - Item
     - Height (um)
   * - South band
     - 23.7
   * - Lower macro row
     - 84
   * - Gap between the rows
     - 2.2
   * - Upper macro row
     - 84
   * - North band
     - 23.7
   * - Total
     - 217.6

The bands take what the macro rows leave.

The address pins of the two rows in a group are about 86 um apart, so the
address net from the select in the channel spans that height and crosses the
channel, about 110 um of wire.

The engine's 324 ports sit on its east edge in M4, in groups. From the
south they are the output stream (4% to 44% of the height), the status, the
clock and test controls at mid-height (48% to 53%), the command, and the
input stream (62% to 96%), which runs over the north band to the range
decoder. The output stream comes first because the merger is at the south end
of the spine. The supply pins are the M5 straps. The engine routes M1 to M5.

Top outline
~~~~~~~~~~~

Two engines stand on each side of a central spine 60 um wide, with a plain
channel of 12 um between each engine and the spine and between the two
engines of a side.

- Width: 145 + 12 + 60 + 12 + 145 = 374 um.
- Height: 218 + 12 + 218 = 448 um, with a 2 um margin at the north and south
  edges, so 452 um.
- Area: 374 x 452 = 169,048 um2. The engines take 126,440 um2 and the buffer
  banks 5,618 um2, which leaves about 37,000 um2 of spine and channels for the
  top's 15,000 cells (about 2,200 um2 at the engine's average). The top is
  sized by its routes, not by its cell area.

With the engine at 155.088 x 233.28 um, the top in use has channels of
11.88 um on each side of a 63.9 um spine and a 10.8 um channel between the
engine rows, 397.9 x 477.4 um of core and a die of 398.736 x 478.71 um
(190,879 um2, against the specification's 193,900).

``u_engine0`` (south-west) and ``u_engine2`` (north-west) are placed R0.
``u_engine1`` (south-east) and ``u_engine3`` (north-east) are placed MY, so
every engine's ports face the spine across its channel.

The spine contains:

- the four buffer banks as a 2 x 2 block at mid-height (33.4 x 170 um, from
  141 to 311 um), placed against the spine's east side, with their pins facing
  a channel of about 14 um between the columns
- the root clock gates at the centre of that channel
- the APB block in the strip of about 12 um left on the spine's west side, at
  the spine end of the channel between ``u_engine0`` and ``u_engine2``, whose
  mouth on the west edge takes the APB pins
- the dispatcher, the merger, the stream port registers and the core reset
  synchronizer at the south end

A path across an engine boundary runs from a register in the engine's port
strip, across the 12 um channel, to a register in the spine. The longest are
the north engines' output streams to the merger, about 300 um, which route on
M6 and M7 with repeaters within the top's half of the cycle (see `Port
budgets`_).

.. list-table:: Top pins
   :header-rows: 1

   * - Edge
     - Ports
     - Count
     - Layers
   * - South
     - ``s_axis_*``, ``s_desc_*``, ``m_axis_*``, ``clk``, ``rst_n``
     - 398
     - M5 within the spine and channels, M7 anywhere
   * - West, at the mouth of the channel between ``u_engine0`` and
       ``u_engine2``
     - APB ports, ``pclk``, ``presetn``, test ports
     - 126
     - M4 within the channel, M6 anywhere

The top routes signals on M1 to M7 and uses M6 and M7 over the engines. M8 and
M9 carry power only.

Cell count
~~~~~~~~~~

The plan sized the design at about 103,000 placed cells, 22,000 in each
engine and 15,000 at the top. The build of runs 37 and 38 holds about
191,000 after routing (4 x 41,784 engine cells and 23,768 top cells). The
table below compares each unit's standard cells at synthesis with the plan and
follows them through placement and routing. The plan gives an estimate per
level and a register count, but none per unit. Macros and the engine blocks
are not counted, and neither are taps, end caps and fill.

Each cell is given a unit as follows:

- The engine's netlist keeps the range decoder, the probability store, the
  sequencer and the window as modules. The copier has no module of its own,
  and its cells lie in ``lzd_engine``'s module with the command port. There a
  register is given the unit of the RTL file in its ``src`` attribute.
- The top's netlist is flat. A register carries its unit in its name
  (``u_merger.fifo_data[3][14]``) or in its ``src`` attribute, while logic
  cells have only numbered names (``_24795_``).
- A cell with neither takes the unit of the nearest register or macro that it
  feeds, or, if it feeds none, of the nearest one that feeds it. On the
  engine's four kept modules, with only their registers and macros known, this
  rule puts 18,973 of the other 19,055 cells in their own module (99.6%).
- In the placed and routed databases a cell keeps its synthesized name. The
  engine's cells added inside a kept module also carry its prefix
  (``u_range_decoder/hold12383``). The copier and the command port have no
  prefix, so their rows hold only synthesized cells. The remaining added cells
  are counted by kind.

.. list-table:: Standard cells by unit in runs 37 and 38, written by ``python3 scripts/unit_cells.py --engine build/lzd_engine --top build/lzd_top`` from synth.v, placed.odb and final.odb of the make signoff build at 76252f1
   :header-rows: 1

   * - Unit
     - Plan
     - Synthesis
     - Registers and clock gates
     - Placed
     - Routed
   * - ``lzd_range_decoder``
     - none
     - 4,737
     - 675
     - 4,538
     - 4,552
   * - ``lzd_prob_store``
     - none
     - 9,769
     - 1,148
     - 8,884
     - 9,992
   * - ``lzd_sequencer``
     - none
     - 3,711
     - 313
     - 3,398
     - 3,411
   * - ``lzd_copier``
     - none
     - 14,676
     - 960
     - 12,802
     - 12,802
   * - ``lzd_window``
     - none
     - 3,645
     - 707
     - 3,706
     - 4,291
   * - ``lzd_engine`` own logic
     - none
     - 124
     - 17
     - 90
     - 90
   * - Added, clock tree
     -
     -
     -
     - 0
     - 1,044
   * - Added, hold buffers and delay cells
     -
     -
     -
     - 0
     - 3,227
   * - Added, port buffers
     -
     -
     -
     - 322
     - 322
   * - Added, repair buffers
     -
     -
     -
     - 1,869
     - 2,023
   * - Added, tie cells
     -
     -
     -
     - 30
     - 30
   * - **lzd_engine**
     - 22,000 (2,400 registers)
     - **36,662**
     - **3,820**
     - **35,639**
     - **41,784**
   * - ``lzd_input_buffer``
     - none
     - 4,587
     - 1,118
     - 4,262
     - 4,262
   * - ``lzd_dispatcher``
     - none
     - 4,843
     - 1,186
     - 4,397
     - 4,397
   * - ``lzd_merger``
     - none
     - 4,895
     - 1,711
     - 4,575
     - 4,575
   * - ``lzd_apb_regs``
     - none (about 300 registers)
     - 833
     - 184
     - 780
     - 780
   * - ``lzd_top`` own logic
     - none
     - 27
     - 9
     - 20
     - 20
   * - Added, clock tree
     -
     -
     -
     - 0
     - 1,149
   * - Added, hold buffers and delay cells
     -
     -
     -
     - 0
     - 4,644
   * - Added, port buffers
     -
     -
     -
     - 450
     - 450
   * - Added, repair buffers
     -
     -
     -
     - 3,245
     - 3,369
   * - Added, tie cells
     -
     -
     -
     - 122
     - 122
   * - **lzd_top**
     - 15,000 (about 2,000 registers)
     - **15,185**
     - **4,208**
     - **17,851**
     - **23,768**

The engine is 67% over its estimate at synthesis (36,662 against 22,000),
while the top is on its estimate. The causes lie in the RTL, not in the
synthesis settings:

- Storage kept in flip-flops. The engine has 3,758 flops and 62 clock gates
  against the 2,400 flops planned. Beyond the 56 probabilities (616 flops)
  that the plan already keeps in flops, the range decoder's input FIFO takes
  512, the window's output FIFO 384 and its pending word 128, the copier's
  held, previous, write and closing words 512 and its four-entry command
  queue 140, and the probability store's successor and write-back words 384.
- Wide selects in ``lzd_copier`` (14,676 cells, 40% of the engine). Each of
  the 16 output bytes is picked from a 32-byte window that two 8-way selects
  of 128 bits form. 7,280 cells feed the write and closing words and 2,536
  the held word, which reloads from either half of the window. The lane
  selects, with a modulo by the distance for distances below 16, take 968
  cells, and the two returned bytes 870.
- Selects and updates in ``lzd_prob_store`` (9,769 cells). Choosing the next
  probability from two bank words and the flop probabilities takes 2,696
  cells, the update of the 56 flop probabilities 2,292, and the successor
  words with their write-back forwarding 2,336.
- Arithmetic in ``lzd_range_decoder`` (4,737 cells). The carry-save multiply
  takes about 1,900 cells and the compare, select and normalize into
  ``code`` 1,773.
- Bank ports in ``lzd_window`` (3,645 cells). The data, address and enables
  of the four banks take 1,340 cells and the output FIFO 1,127.

The cell counts per register group come from the same connection rule. The
synthesis settings move the engine by at most 3%. We synthesized the engine's
RTL again with ``make BUILD=build/NAME FLOW_CORES=1 engine-synth`` and the
settings below changed on the command line. The first row gave a netlist
equal to run 37's, and the counts include the eight macros.

.. list-table:: Engine synthesis with other settings
   :header-rows: 1

   * - Setting
     - Cells
     - Change
   * - As built (``SYNTH_HIERARCHICAL=1``, ``SYNTH_ARGS=-noabc``, ABC speed
       script)
     - 36,670
     - none
   * - ``ABC_AREA=1``
     - 36,582
     - -88
   * - ``SYNTH_HIERARCHICAL=0``
     - 37,165
     - +495
   * - ``SYNTH_HIERARCHICAL=0 ABC_AREA=1``
     - 36,291
     - -379
   * - ``SYNTH_ARGS=`` (without ``-noabc``)
     - 35,683
     - -987

The top has 4,092 flops and 116 clock gates against about 2,000 registers in
the plan, mostly in the merger's FIFOs (1,280 flops), the dispatcher's
``in_*`` registers (512) and the buffer's page links (384). Its logic came in
below the plan, so the total lands on the estimate. Placement and routing
then add 57% at the top (hold repair 4,644 cells, repair buffers for the
spine and channel nets 3,369, clock tree 1,149) and 14% in the engine, where
hold repair adds 3,227 cells outside the units and 1,655 inside them, mostly
on the bank paths of the probability store and the window.

We report the difference and keep the design as it is, with nothing cut or
padded. The planned size becomes:

.. list-table:: Planned size from the measured cells
   :header-rows: 1

   * - Figure
     - Plan
     - Now
   * - Placed cells, whole design
     - about 103,000
     - about 191,000 (190,904 routed in runs 37 and 38)
   * - Engine cells, routed
     - about 22,000
     - 41,784 (36,662 at synthesis)
   * - Engine standard-cell area
     - about 3,200 um2
     - 5,071 um2
   * - Top cells, routed
     - about 15,000
     - 23,768 (15,185 at synthesis)
   * - Top standard-cell area
     - about 2,200 um2
     - 3,369 um2
   * - Engine scan chains
     - 4 of about 600
     - 4 of 938 to 940
   * - Top scan chains
     - 3 of about 600 on ``clk``, 1 of about 300 on ``pclk``
     - 3 of 1,323 to 1,325 on ``clk``, 1 of 115 on ``pclk``
   * - Shift of the longest chain at 100 MHz
     - about 7 us
     - about 13.3 us

The engine's outline was already set from its first synthesis (see `Engine
outline`_), and the areas above are those of runs 37 and 38.

Timing budget
-------------

Every budget is taken at the SS corner with 30 ps of setup uncertainty and a
5% derate. The scan flop's clock-to-Q is about 95 ps and its setup about
36 ps. The SRAM's clock-to-Q is 218 ps and its setup and hold 50 ps in
``fakeram_256x128.lib``, which has only a typical view, so we take 240 ps and
55 ps with the 10% derate that such a view gets. Every path through an SRAM is
therefore an estimate until a real SRAM model replaces it. Inside a level the
derate on the clock paths is left out, since the common part of the tree
cancels and the rest is short. Across an engine's boundary it does not cancel
(see `Clock budget`_).

.. list-table::
   :header-rows: 1

   * - Path
     - Arithmetic
     - Left for logic and wire
   * - Flop to flop
     - (1.111 - 0.030 - 0.036) / 1.05 - 0.095
     - 0.90 ns
   * - Flop to SRAM pin
     - (1.111 - 0.030 - 0.055) / 1.05 - 0.095
     - 0.88 ns
   * - SRAM to flop
     - (1.111 - 0.030 - 0.240 - 0.036) / 1.05
     - 0.77 ns

.. list-table:: Critical paths
   :header-rows: 1

   * - Path
     - Contents
     - Budget
   * - Cycle A
     - p register to the bound register: 21 x 11 multiply, carry-save out
     - 0.90 ns
   * - Cycle B
     - Bound and code to the range and code registers and the address pins:
       three-input compare with the subtracts in parallel, select, normalize,
       2:1 address select, about 110 um of wire
     - 0.88 ns
   * - Probability read
     - SRAM read to the successor register: forwarding merge, register
     - 0.77 ns
   * - Window read
     - SRAM read through the network to the write register: bank select,
       rotate over the 32-byte window in five levels, byte mask, register
     - 0.77 ns

Cycle B is the tightest path. The resolved bit fans out to 64 select bits of
range and code, to the probability update and to the address select. We plan
it as about 0.35 ns for the compare, 0.25 ns for the fan-out and the selects
and 0.15 ns for the address wire and its buffers, which leaves about 0.13 ns
(estimates). The normalize test is made on both candidates before the select,
so the resolved bit drives only two levels of select. In the probability read
the write-back register's address compare is made a cycle ahead, so only a
2:1 select per bit follows the SRAM.

At FF the SRAM's 50 ps of hold and the 10 ps hold uncertainty must be
covered by the launching flop's clock-to-Q and wire, plus any early arrival of
the SRAM's separately driven clock pin. Hold repair pads what remains.

Port budgets
~~~~~~~~~~~~

Port budgets count from the mean clock arrival at the port registers, and
drivers are BUFx4_ASAP7_75t_R with 5 fF loads. Every core port is registered
next to its pin, and the pins sit within about 30 um of their registers at the
south end of the spine (estimate).

.. list-table::
   :header-rows: 1

   * - Interface
     - Outside, in and out
     - Left inside for an input
     - Left inside for an output
   * - ``s_axis``, ``s_desc``
     - 0.5 ns
     - 1.111 - 0.5 - 0.030 - 0.036 = 0.545 ns
     - 1.111 - 0.5 - 0.030 - 0.095 = 0.486 ns
   * - ``m_axis``
     - 0.45 ns
     - 0.595 ns
     - 0.536 ns
   * - APB (``pclk``)
     - 4.0 ns
     - 5.93 ns
     - 5.88 ns
   * - Test ports (``shift``)
     - 4.0 ns
     - 5.93 ns
     - 5.88 ns

The engine's ports split the cycle evenly, 0.555 ns outside in and out,
because each is registered in the engine's port strip and again in the spine.
Inside the engine that leaves 1.111 - 0.555 - 0.030 - 0.036 = 0.490 ns from
an input pin to its register, and 1.111 - 0.555 - 0.030 - 0.095 = 0.431 ns
from a register to an output pin, for the port strip. On the top's side the
same paths have 0.555 - 0.095 = 0.460 ns into an engine and
0.555 - 0.036 = 0.519 ns out of it, for the 12 um channel and up to about
300 um of spine. Since the top's tree is balanced against the engine's
insertion delay, the two halves add up to one period.

Repair targets
~~~~~~~~~~~~~~

The flow repairs to targets inside the specification's limits, so that a
rebuild whose detailed route comes out a little different still meets them.
The limits themselves are unchanged. Runs 37 and 38 signed off with setup
+4.1 and +4.3 ps at SS, engine hold +3.2 ps, top slew 315.0 ps, clock-pin slew
59.2 ps and port skew 54.2 ps, each a few picoseconds from its limit.

.. list-table::
   :header-rows: 1

   * - Figure
     - Limit
     - Repair target
     - Reason
   * - Setup, SS, at the routed ECO
     - 0 ps
     - 8 ps at both levels
     - The ECO's extraction read within 3 ps of sign-off on runs 31 to 38.
   * - Hold, at the routed ECO
     - 0 ps
     - 8 ps engine, 12 ps top
     - The engine's hold reads a few picoseconds worse inside the flat top,
       and the top's paths from an engine output rest on a derated view.
   * - Hold, at the tree and global route
     - 0 ps
     - 20 ps
     - The tree's repair at 20 ps left 12.1 and 11.5 ps at global route on
       runs 37 and 38, ahead of routing and the routed repairs.
   * - Slew, routed repair
     - 320 ps
     - 280 ps
     - Repairs are judged 30 ps under the limit and mended to 10 ps below
       that. Sign-off reads each corner on its own extraction: on run 47 a
       net that read 301.8 ps at SS read 325.2 ps at FF.
   * - Hold, routed repair that routes only its changed nets
     - 0 ps
     - 10 ps engine, 14 ps top, with 15 ps of setup kept at the cell's pin
     - Delay cells on every endpoint under the target, on the extraction,
       since the ECO's Vt swaps cannot mend a scan link; runs 45 and 46 then
       passed sign-off's hold at both levels.
   * - Clock-pin slew
     - 60 ps at TT
     - 60 ps at SS, and top leaves split from 60 ps at SS
     - Run 38 read 59.2 ps at TT with a 65 ps target at SS. A leaf whose far
       register's wire sets the slew gains nothing from a larger driver: run
       46 read 77.1 ps at TT on a leaf that the session read at 58.2 ps.
   * - Engine port skew
     - 55.6 ps
     - 48 ps at SS
     - A leaf that clocks port registers late goes one Vt faster.

The top has no port-skew step, because its ECO takes one mean over the port
registers of ``clk`` and ``pclk`` together, and is left at the tree's figure.
A net whose driver no size or Vt brings under the slew target gets a chain of
repeaters at most 90 um apart on the line to its loads, so that no segment of
a 300 um net between an engine and the spine is longer than that.

Hold delay cells
~~~~~~~~~~~~~~~~

Hold that the tree's repair leaves is closed at global route by
``flow/hold_fix.tcl``, which puts HB4xp67_ASAP7_75t_R delay cells in front of
failing inputs. One such cell gives about 67 ps at SS and 34 ps at FF at a
small load, where a BUFx2 hold buffer of the resizer gives 12 to 15 ps at FF
in the sign-off hold reports. The reasons for the step are in
``runs/global_route_repair.rst``. The
flow's ``DONT_USE_CELLS`` holds ``*xp*``, as the platform sets it, so every
fractional-drive cell is barred. The step lifts the bar for HB4xp67 alone and
sets it again before it returns, so no other step adds one. The ECO's Vt
swaps may still move a placed delay cell to another Vt.

The platform's configuration gives the reason for the bar as easing
congestion, and the flow's variable reference says that the list eases pin
access in detailed routing. The concern is therefore routability, not the
cell's function or its timing models, which cover every corner and Vt. We
take it as met when the routed levels show no routing fault, and they do:

.. list-table:: HB4xp67 in the routed levels
   :header-rows: 1

   * - Item
     - ``lzd_engine``, run 37
     - ``lzd_top``, run 38
   * - Cells placed by ``hold_fix.tcl``
     - 162 at global route (30 more taken out for setup)
     - 513 at global route and 13 at the routed repair
   * - Cells in ``final.odb``
     - 162, RVT
     - 526 (524 RVT, and one each at LVT and SLVT from the ECO's swaps)
   * - Share of the level's cells
     - 0.4%
     - 2.2%
   * - Detailed router
     - no marker after the route or the repair's route
     - no marker after the full reroute or the incremental route
   * - Sign-off ``routing``
     - 0 violations, 0 shorts, 0 of 42,623 nets open
     - 0 violations, 0 shorts, 0 of 24,893 nets open
   * - Sign-off ``drc``
     - pass, no marker in the 258 judged rules (77 of 384 windows)
     - pass, no marker in the 258 judged rules (402 of 2,009 windows)
   * - Sign-off ``lvs``
     - pass, 0 shorts, 0 of 42,625 nets open
     - pass, 0 shorts, 0 of 24,895 nets open
   * - Sign-off slew and capacitance
     - 0 pins over at every corner in both modes, no HB4xp67 pin listed
     - 0 pins over at every corner in both modes, no HB4xp67 pin listed
   * - Sign-off hold reports
     - no HB4xp67 pin in any listed path
     - one HB4xp67 (41.1 ps) in a met path at FF, into
       ``engine_tag[20]``'s SI pin with +9.7 ps

The counts were read with ``scripts/read_db_cells.tcl`` on each
``final.odb``, and the sign-off figures come from the runs' reports under
``build/signoff``. Note that the command's DRC samples windows, so the delay
cells outside the sampled windows were judged only by the router, the
routing check and LVS.

Clock budget
~~~~~~~~~~~~

The budgets above take every register of a level as clocked at the same time.
The clock tree gets a share of the cycle of its own, and the clock-tree checks
(``make check-clock-tree-engine``, ``make check-clock-tree-top``) judge each
level against it. An arrival is the midpoint of the early and late arrival of
the rising clock, which takes out the SDC's symmetric derates. The figures are
set at SS, which binds, and the checks apply them at every corner.

.. list-table::
   :header-rows: 1

   * - Item
     - Level
     - Limit
     - Arithmetic
   * - Register skew, earliest to latest register
     - engine, top
     - 55.5 ps
     - 0.05 x 1,111 ps
   * - SRAM clock pin from the registers' mean
     - engine, top
     - 27.8 ps either way
     - 55.5 / 2
   * - Engine registers from the top registers' mean
     - top
     - 27.8 ps either way
     - 55.5 / 2

Skew between a launching and a capturing register costs setup at SS when the
capture is early, and hold at FF when it is late. We give the tree 5% of the
period between the earliest and the latest register of a level, the figure
that sign-off's port-skew rule uses for the port registers.

- Setup. The skew comes off the logic. Cycle B then has
  (1.111 - 0.030 - 0.0555 - 0.055) / 1.05 - 0.095 = 0.83 ns instead of
  0.88 ns, which still holds the 0.75 ns planned for it. The same holds at
  both levels, since the top's own paths have the engine's flop-to-flop
  budget and no tighter plan.
- Hold. The shortest path is a scan link, one register's output straight to
  the next one's SI. At FF the scan flop's clock-to-Q is about 35 ps (33 ps
  with the 0.95 early derate) against at most 6 ps of SI hold
  (``asap7sc7p5t_SEQ_RVT_FF``) and the 10 ps hold uncertainty, so a link
  covers 33 - 6 - 10 = 17 ps of late capture. The tree's delays at FF are
  about 0.54 of those at SS (mean register insertion 465.6 of 865.9 ps at the
  top, run 38, and 225.2 of 414.4 ps in the engine, run 37), so the 55.5 ps
  band is about 30 ps at FF. A link across the whole band then needs about
  13 ps of delay cells. The flow's 20 ps hold margin pads every link anyway,
  so the skew sets how long the hold cells are, not whether they go in.

Each SRAM clock pin has a driver of its own (see `Clocking`_), so the SRAM
can be clocked apart from the registers. A late SRAM clock helps setup into
the SRAM (cycle B's address, 0.88 ns) and costs setup out of it (the
probability and window reads, 0.77 ns, the smallest budget above). It also
costs hold at each of a bank's 138 input pins (8 address, 128 data, ``ce_in``
and ``we_in``), where the SRAM's 50 ps hold and the 10 ps uncertainty already
exceed the launching flop's clock-to-Q. An early SRAM clock does the opposite.
We schedule neither, so the SRAM pins are held to the registers' band: each is
within half of it from the registers' mean. The late offsets measured so far
are not scheduled. They come from the BUFx4 that drives the 25 fF pin from
the level of a leaf's input, which is slower than the leaf buffer beside it.

The port budgets split the cycle between an engine and the top and take the
engine's port registers and the top's registers as clocked together. If the
engine's registers are late by d, the engine's outputs lose d of setup on the
top's side and its inputs lose d of hold. An early engine costs the other two.
The split leaves no room for d, so the engines' registers are held to the
same half band. They are clocked at the engine's pin arrival plus the mean of
its view's two clock tree paths.

Insertion delay has no limit of its own. The top's registers follow the
engines', which are clocked by the engine's own tree (397 ps at SS, the mean
of the routed view's clock tree paths, run 37) behind the spine and channel
chains (the engines' pins at 431.5 to 454.9 ps at SS, run 38). Two effects
come with that depth:

- A path across an engine's boundary shares the clock only as far as the top's
  tree and the engines' chains part, and the 5% early and late derates apply
  to the rest of the insertion delay at both ends. On run 38 they parted at
  the clock port, so the pessimism was 0.10 x 0.87 = 87 ps at SS on every
  boundary path. The top's tree now hangs on the end of the spine chain, which
  the trial reached at 216 ps, so it is 0.10 x (0.897 - 0.216) = 68 ps. The
  0.555 ns halves above carry neither, and those paths are closed by repair
  and ECO instead.
- The top is balanced at the tree stage against the views of the engine's
  global route and signed off on the routed views, which the engine's routed
  repair moves (mean clock tree path 570.8 against 558.2 ps at SS, runs 69
  and 71), and the top's own tree nets read differently once routed. The
  top's second routed repair therefore trims its tree on its extraction and
  the routed views (``flow/clock_skew_fix.tcl``): late branches go one Vt
  faster, early ones one Vt slower or a size smaller, and where the engines'
  registers stand more than 20 ps from the top registers' mean, the tree
  delay chain above every top register moves the other way.

.. list-table:: Routed levels against the budget at SS
   :header-rows: 1

   * - Figure
     - Limit
     - Engine, run 78
     - Top, run 79
   * - Register skew
     - 55.5 ps
     - 49.4 ps
     - 47.1 ps
   * - SRAM clock pins from the registers' mean
     - 27.8 ps
     - -13.0 to +19.9 ps
     - +10.0 to +15.1 ps
   * - Engine registers from the registers' mean
     - 27.8 ps
     - none
     - -12.1 to -0.8 ps (FF: +9.7 to +18.8 ps)

Both levels meet the budget at every corner on their final databases (runs
78 and 79, ``make signoff`` of 1e4f201; ``runs/top_clock_views.rst``).

Power and IR
------------

Each engine's grid has M1 and M2 rails and M5 straps, which also run over
the banks and meet their M4 supply bars. The straps are the engine's supply
pins. The top's grid runs on M8 and M9 and reaches the engines' M5 straps
through M6 and M7. The top's own rows get the same rails and straps in the
spine and channels.

The 3% static drop is split into 1% inside an engine and 2% at the top,
because the drops of the two levels add. At 0.63 V these are 6.3 mV and
12.6 mV. Each SRAM is taken at 3 mW at full activity, since its model carries
no realistic power.

.. list-table:: Current at full load (estimates)
   :header-rows: 1

   * - Level
     - Power
     - Current at 0.63 V
     - Grid resistance allowed
   * - Engine
     - 8 x 3 mW SRAM + about 2.5 mW cells = 26.5 mW
     - 42 mA
     - 6.3 mV / 42 mA = 0.15 ohm
   * - Top
     - 4 engines + 4 x 3 mW SRAM + about 2 mW cells = 120 mW
     - 190 mA
     - 12.6 mV / 190 mA = 0.066 ohm

The SRAMs draw most of the current at both levels, so straps run over every
macro column.

Idle power
~~~~~~~~~~

Idle power is the standard-cell power with clocks running and nothing queued.
It must be at most 15% of the full-load standard-cell power. The reasoning
behind the plan is:

- At idle the four root gates are shut. What remains is leakage, the clock
  trunk up to the gates and the registers that stay clocked.
- Leakage does not fall at idle and is largest at SS (100 C), so the target is
  judged there. Full load at SS is about 12 mW of standard-cell power
  (estimate), which allows about 1.8 mW at idle.
- At SS an SLVT cell leaks about 45 times as much as an RVT cell. At the 25%
  SLVT cap, leakage is near 2 mW (estimate), which with the clock trunk puts
  idle near 18%.
- We keep SLVT near 15%. Leakage then falls in the ratio (0.15 x 45 + 0.85) /
  (0.25 x 45 + 0.75) = 7.6 / 12, to about 1.3 mW.
- The top's roughly 2,000 registers would take about 1.5 mW of clock power
  if they were clocked at idle, so they are gated. A few hundred stay clocked
  (the APB block, the gate control and the reset counter), about 0.2 mW at
  0.75 uW each, plus the trunk.

Idle then comes to about 1.6 mW against an allowance of about 1.7 mW (with
the lower leakage the full load also falls a little). The margin is thin, so
idle and full load are measured from the same netlist, at SS and at the
typical corner, on the placed and on the routed design. If idle misses, the
next steps are fewer SLVT cells off the critical paths and finer gating of
the top's registers.

Verification plan
-----------------

The specification (``doc/interface.rst``) and the reference model come before
the RTL. The top-level testbench is self-checking and is written from the
specification alone, independently of the RTL.

Reference model
~~~~~~~~~~~~~~~

``model/lzd_model.py`` decodes a raw LZMA record with its lc, lp, pb and
``unc_len`` and returns the bytes and the status code, with the normal end,
exhausted input and early end marker handled as the specification states. It
is the reference for every byte and status that the testbench checks. Test
streams are made with Python's ``lzma`` module in raw LZMA1 form, so on every
valid stream the model's bytes are also compared with the data that was
compressed. The model's own tests are in ``tests/model``.

``model/packing.py`` builds the probability packing of this document and
proves the one-read rule for every decision kind and every pb from 0 to 4. It
also holds a set of deliberately broken packings (``--broken``), on which it
must fail, so the proof is known to catch a broken table. CI runs both.

Testbench runs
~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Run
     - Shows
   * - ``+test=workload``
     - Sustained traffic on all four engines, every byte and status checked.
       Measures cycles per literal and copy bytes per cycle, and writes the
       activity used for full-load power.
   * - ``+test=copy_sweep``
     - Distances 1 to 64 with long matches, a match at distance 90 followed
       by one at 20, and short-distance matches followed by literals
       ("abcabcabcX"). Reports bytes per cycle for each distance band. Runs on
       the base and on the ECO revision. Then the ``copy_edges`` records, one
       match each at distances 1 to 1,024, most ending on a word edge: every
       word that the match writes alone after its first leaves ``m_axis`` one
       cycle after the word before, except the last word it fills, which waits
       for the next byte. Last, the four ``copy_pairs`` records at once, one
       on each engine, with matches at distances 112, 176 and 240 that end on
       a word edge. Each match's last word reads its two source words in the
       cycle that the window writes a word to the bank of the second, so that
       write goes through the conflict register.
   * - ``+test=contexts``
     - Every allowed lc, lp and pb, long runs in one literal context, and
       matches and reps at each pb.
   * - ``+test=errors``
     - Rejected descriptors (each field out of range) between good ones,
       truncated records (status 2), end markers before the length (status 3),
       end markers after the length and trailing bytes (status 0), last beats
       of 0 bytes, and records that end before their first byte.
   * - ``+test=many_blocks``
     - At least 64 records in a row, error records among them, which would
       use up the 64 pages if any record leaked one. Also fills the
       descriptor queue.
   * - ``+test=backpressure``
     - Random and long stalls on ``m_axis_tready``, gaps on ``s_axis``, the
       page pool full while four engines run, and beats held stable while
       ``m_axis_tready`` is low.
   * - ``+test=core_reset``
     - ``rst_n`` falling between edges in mid-traffic with all four engines
       busy. No transfer completes after it falls, the handshake outputs stay
       low for 16 cycles after it rises, ``STATUS.CORE_RESET`` reads 1, a
       descriptor offered in the first cycle after the hold is taken, and a
       record then decodes correctly on each engine. Then resets of 6, 60 and
       600 cycles with four engines held busy, ``STATUS`` read back to back
       across each: ``BUSY`` reads 0 in every read with ``CORE_RESET``, which
       is set from 4 ``pclk`` cycles after the fall until the hold ends and
       clears after it.
   * - ``+test=apb_reset``
     - ``presetn`` in mid-traffic. The core keeps decoding, ``pready`` is low
       during the reset and for 2 ``pclk`` cycles after, an access in the first
       cycle after the reset completes correctly, ``CTRL.PAUSE`` reads 0. Then,
       with the core idle, resets of 1 to 5 ``pclk`` cycles at four phases of
       ``pclk`` against ``clk``, each followed by an access in its first cycle,
       ``STATUS`` most often.
   * - ``+test=apb``
     - Every register and field, RO, RW and RW1C access, ``pslverr`` outside
       the map, the wait state, ``PAUSE`` timing, counters, ``irq`` and its
       mask, and a write of 1 that meets a setting event.
   * - ``+test=copy_queue``
     - Matches queued behind a literal that waits for an output credit, under
       bursts of ``m_axis_tready`` low, so that COPY commands pass through every
       slot of the copier's command queue.

Unit benches
~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Bench
     - Covers
   * - ``tb/unit/decoder``
     - Range decoder, probability store and sequencer against the model's
       decision trace, slot by slot, with three decisions in a row on one
       word and the write-back forwarding.
   * - ``tb/unit/copier``
     - Copier and window at ``COPY_BYTES`` 8 and 16. Every distance band, the
       returned bytes, the first-word stall and the closing-beat rules.
   * - ``tb/unit/top``
     - Input buffer, dispatcher, merger and APB registers, with the engines'
       ports driven by the bench.

Sign-off
~~~~~~~~

``signoff`` runs on ``lzd_engine`` and ``lzd_top``, and on each level of the
ECO revision with its own configuration.

.. list-table::
   :header-rows: 1

   * - Group
     - Checks
   * - Function
     - bench, gatesim, coverage, mutants
   * - Logic
     - size, equiv, rtl, structure, crossings, frozen (ECO revision)
   * - Timing
     - corners, parasitics, slack, clocks, electrical, sdc, constrained,
       exceptions
   * - Layout
     - placement, macros, grid, routing, antenna, power, ir
   * - Decks
     - drc, lvs
   * - Project
     - lock, levels, goals, faults, rebuilt, record

Own scripts
~~~~~~~~~~~

The project's own scripts cover what the command does not measure:

- a scan shift simulation of the final netlist through every chain, at both
  levels
- a four-state Icarus simulation of the final netlist, in which no control
  output is unknown after reset
- flat timing across the hierarchy in OpenSTA, with each level's netlist and
  parasitics, since sign-off times the top through the engine's Liberty
  model
- utilization of each level against the floorplan
- the SLVT share of each level
- idle power against full load, from the same netlist at SS and at the
  typical corner; a part whose power at a corner is not a figure between 0
  and 1,000 mW fails it, as broken activity or parasitics
- the IR drop of each level against its share, and their sum against 3%
- k-induction proofs (SymbiYosys, ``formal/invariants.sby``) that each
  registered enable equals the logic that it replaced: ``gate_open`` and
  ``engine_state != ENGINE_OFF``, ``page_free`` and the free mask's OR, and
  the input buffer's oldest-entry flags and the entry order at its read
  pointer
- a floorplan check in CI that holds the placed design and the flow settings
  to utilization, keep-outs, pin sides, macro orientation, scan chains and
  routing layers.

CI runs the model's tests, the packing proof, the lock, design and bench
checks (with mutants once the testbench passes), the flow through global
placement of ``lzd_engine``, an early sign-off run on each level and the
floorplan check.

Changes after freeze
--------------------

Two ECOs are planned. Each is a script on the routed databases that adds at
most 150 cells and moves or resizes at most 300 existing cells at each level.
New flops join existing clock leaves and scan chains, and whitespace for them
is left near the copier, the sequencer and the APB block.

B stepping
~~~~~~~~~~

A copier read that targets the window word being written in that cycle takes
the network's write-register input instead of stalling for one cycle. The base
already feeds that input from whichever register holds the word that the
window writes in the cycle, including a write held back by a bank conflict,
and loads the held word from the network's selected source. The ECO changes
only the source select and removes the stall, in ``lzd_copier``.

Distance check
~~~~~~~~~~~~~~

A match, rep or not, whose distance exceeds the bytes decoded before it stops
the record. The stop takes the base's early-end path, the same one that an
end marker before the length takes:

- decoding stops, and the copies already queued finish
- the record closes with TLAST and status 4 (DISTANCE_ERROR), with an empty
  closing beat only if no byte was written
- the engine drops its input up to ``in_last``.

The engine's bit in ``ERR_STATUS`` bits 11:8 is set, and ``irq`` is raised
when ``IRQ_MASK`` bit 8 is set. ``BLOCK_COUNT`` and ``ERROR_COUNT`` count the
record like any other.

The base prepares for it. The sequencer keeps the distance of the current
match and the count of bytes decoded in registers, with the distance held
wide enough to tell any value above 16,384. Status code 4, the four
``ERR_STATUS`` bits, the ``IRQ_MASK`` bit and their lanes in the status
crossing are reserved and read as zero.

