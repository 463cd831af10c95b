Copier stall, STATUS around resets, and the reset-to-output bounds
==================================================================

Three faults in the RTL and one constraint weaker than the interface were
mended together (5495693, 60b5975, a3d58eb), with a test for each RTL fault
in the top's bench (5fa8c89, 5a68c27), and laid out in trial builds outside
``make signoff``: the engine of e8cbbbd (run 62) and the top of a3d58eb
(run 63). With a fifth fault mended below, they were laid out by ``make
signoff`` of ede4ea7 (runs 69 and 70) and signed off as runs 71 and 72
(``setup_buffers.rst``).

The faults
----------

.. list-table::
   :header-rows: 1

   * - Fault
     - Cause
     - Mend
   * - A copy from 64 bytes or more back that ends on a word edge wrote its
       last full word two cycles after the one before, and its return and
       the next symbol came a cycle late.
     - The copy's last chunk also reads the source word above, only for the
       byte returned as ``rt_match_byte``. With both source words in the
       window's banks, the copier spent a cycle (``launch_bubble``) loading
       ``held_word``.
     - After a copy's first chunk, that high word is read in the same cycle
       from its own bank (``cw_read_pair``, ``cw_read_next``). Only the
       previous chunk's read can hold a word in the conflict register, and
       that is the word below the pair.
   * - The first ``STATUS`` read in a core reset returned ``0x10F``
       (``CORE_RESET`` with ``BUSY``).
     - ``CORE_RESET`` came from ``core_ready_apb`` and ``BUSY`` from
       ``status_busy``, which cleared one ``pclk`` edge later.
     - ``BUSY`` is masked by the same sample.
   * - A ``STATUS`` read starting in the first cycle after ``presetn`` rose
       returned ``0x100`` with the core running.
     - The core-ready synchronizer was reset by the APB reset and read 0 for
       two edges after ``pready``'s hold. ``status_busy`` was cleared by the
       APB reset too, so ``BUSY`` read 0 with engines busy.
     - The synchronizer has no reset, and ``status_busy`` clears on the core
       reset alone. The other APB-side values (the request synchronizer,
       ``req_taken``, the counts, ``ERR_STATUS``, ``irq``, ``CTRL.PAUSE``)
       take their reset values, which are what they would read without it.
   * - The constraints bounded ``rst_n`` and ``presetn`` only to the
       synchronizers' flops (1,111 ps) and the flops to the outputs, so a
       layout could pass with about 1.4 ns from ``rst_n`` to
       ``s_desc_ready`` against the interface's 0.3 ns.
     - The timer does not follow a flop's clear arc by default.
     - The SDC times the clear arcs and bounds each reset pin to its outputs
       (800 and 750 ps with the output delay in func, 6,000 ps from
       ``presetn``). The resets' zero input delay stands at the clock's
       port, since a bound that ignores clock latency still counts a
       reference pin's arrival.

Tests
-----

Each new check was run on the RTL before the mends (60b5975) and after
(5fa8c89), with ``signoff run signoff/lzd_top.toml --only lock,design,bench``.

.. list-table::
   :header-rows: 1

   * - Run
     - Added check
     - Before the mends
     - After
   * - ``+test=copy_sweep``
     - 23 records of one match each (``copy_edges``), 15 ending on a word
       edge at distances 48 to 1,024: one word a cycle after the first
     - 13 fails, every edge-ending copy at a multiple of 64, for example
       ``beat 35 left 2 cycles after beat 34``
     - pass
   * - ``+test=core_reset``
     - resets of 6, 60 and 600 cycles at three offsets, ``STATUS`` read back
       to back
     - 3 fails, ``STATUS reads 0000010f 18.9 ns after rst_n fell``
     - pass
   * - ``+test=apb_reset``
     - 27 APB resets of 1 to 5 ``pclk`` cycles at four phases, an access in
       the first cycle after each
     - 20 fails, every ``STATUS`` read: ``00000100``
     - pass

The copier's unit bench (``tb/unit/copier/run.sh 16 1``) counts no bubble
after a copy's first chunk now, against 64 before; at ``COPY_BYTES`` 8 it
runs cycle for cycle as before. The ECO patch sets were rebuilt on the
mends and keep them (``make eco-trees``, ``eco-copier-b_stepping``,
``eco-fault-b_stepping``).

Mutants: CI on 2f3d32c drew two survivors in the new logic, the pair term of
the window's ``write_conflict`` (engine 10, top 8). That term holds back a
write in the bank of the pair's second word, which the old bench never
reached. ``copy_sweep`` now sends four records of copies at distances 112,
176 and 240 (5a68c27), which catch both: engine 27 of 30 and 20 of 20, top
29 of 30 and 17 of 20 (``mutant_survivors.rst``).

STATUS.BUSY after an APB reset
------------------------------

A fifth fault, of the same family, was mended after those runs (9157479,
test ede4ea7). The status handshake stopped during an APB reset: the core side
cleared ``req``, ``sent_busy`` and ``sent_valid`` while ``apb_alive`` was low,
and ``u_req_sync`` and ``req_taken`` were reset by ``presetn``. After the
reset the first transfer came two ``pclk`` edges after the first access had
registered its read data, so that access read ``BUSY`` as it was before the
reset.

The handshake now runs through the APB reset. The core side clears only its
pending events while ``apb_alive`` is low, and the APB side's request
synchronizer and ``req_taken`` have no reset, like the core-ready
synchronizer. A capture during the reset updates ``status_busy``, while
``presetn`` holds the counts and ``ERR_STATUS`` at zero.

.. list-table::
   :header-rows: 1

   * - Run
     - Added check
     - Before the mend (bc06c5a)
     - After (ede4ea7)
   * - ``+test=apb_reset``
     - 12 APB resets of 20 to 410 ``pclk`` cycles at two phases, four
       engines starting or closing their records while ``presetn`` is low,
       ``STATUS`` read in the first cycle after the rise, the counts and
       ``ERR_STATUS`` read after it
     - 12 fails, for example ``STATUS reads 0000000f ... 199.1 ns after the
       last closing beat ... expected 00000000``; the count checks pass
     - pass, bench 14 of 14

Reset paths
-----------

The first top of run 62 was placed and its tree built with the bounds of
60b5975. After the tree, the resets' input delay, set at the registers' mean
arrival, put ``rst_n`` at 1,001 ps, and a bound that ignores clock latency
still counts that: the pin-to-pin bound read -979.8 ps and the pin-to-register
bound -132.1 ps after the tree's repair. a3d58eb sets the resets' zero delay
at the clock's port, and the top was built again from synthesis (run 63).

.. list-table:: Reset pin to output at SS, against 270 ps (core) and 1,970 ps (APB), the bounds less 30 ps of uncertainty and the output delay
   :header-rows: 1

   * - Database
     - ``rst_n`` to ``s_desc_ready``
     - ``rst_n`` to ``s_axis_tready``
     - ``rst_n`` to ``m_axis_tvalid``
     - ``presetn`` to the worst APB output
   * - Run 61, global route, built without the new bounds
     - 312.7 ps
     - 285.6 ps
     - 299.0 ps
     - 663.8 ps (``prdata[22]``)
   * - Run 62's first top, tree stage, timed with a3d58eb's constraints
     - 160.1 ps
     - 154.3 ps
     - 154.1 ps
     - 711.9 ps (``prdata[15]``)
   * - Run 63, detailed route, on the routed repair's extraction
     - 236.8 ps
     - 232.1 ps
     - 224.7 ps
     - 744.3 ps (``prdata[17]``)
   * - Run 72, final database, on its extraction (``6_final.spef``)
     - 244.0 ps
     - 226.3 ps
     - 223.6 ps
     - 869.2 ps (``prdata[0]``); ``pready`` 332.4 ps

The routed path to ``s_desc_ready``: ``rst_n`` 1.7 ps, input buffer 25.9 ps,
the synchronizer's clear arc to ``QN`` 106.0 ps, a repair buffer 28.5 ps, the
output NOR 27.2 ps and the output buffer 45.6 ps, 236.8 ps in all (+33.2 ps).
On run 72's final database the same path reads 244.0 ps (+26.0 ps), with
105.7 ps in the clear arc. These figures were read in a session of our own
(the top's routed database, the SS libraries, the engine's slow view and the
extraction, ``constraints/lzd_top.func.sdc``), not by the sign-off command.
