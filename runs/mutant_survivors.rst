Surviving mutants on the RTL of 94275db
=======================================

We ran ``signoff run --only design,bench,mutants`` at both levels on commit
c43d575, whose RTL and bench are those of 94275db. The scores are those of the
enable change (``runs/engine_enables.rst``), and the same ten mutants survive.

.. list-table::
   :header-rows: 1

   * - Level
     - All mutants
     - Control mutants
     - Mutant check
   * - ``lzd_engine``
     - 27 of 30 (90%)
     - 20 of 20 (100%)
     - 387 s
   * - ``lzd_top``
     - 26 of 30 (86.7%)
     - 17 of 20 (85%)
     - 1,504 s

How we judged them
------------------

We read each change against ``doc/interface.rst`` and ``doc/plan.rst``, and
compared the ports of the mutant with those of the unmutated design on every
``clk`` edge. The comparison used a copy of ``tb/lzd_top_tb.sv`` outside the
repository that prints every output port on each edge, built on the sign-off
command's mutant netlist of each level and run with all ten runs of the top's
bench. For ``need_high`` we also applied the change by hand to every engine
and ran ``+test=copy_sweep``, since the top's draw puts it in engine 1 alone,
which that run does not use.

.. list-table::
   :header-rows: 1

   * - Level, number
     - Change
     - Ports in the ten runs
     - Why no test
   * - engine 0
     - Bit 110 of the write data of probability bank 1 inverted
       (``lzd_sram_256x128.v:11``). It is bit 14 of slot 6, one of the five
       upper bits of a 16-bit slot.
     - Equal on every edge
     - Probabilities are read from bits 16s+10:16s only, so the bit reaches
       no decision. Only the SRAM contents change.
   * - engine 15
     - ``low_prev`` stuck at 0 in ``low_held`` (``lzd_copier.v:199``). A low
       source word two words behind takes the previous write word ORed with
       the held word when the held register holds the same word.
     - Equal on every edge
     - Both registers then hold the same completed window word, so the OR is
       that word. They can differ only for a match that reaches before the
       record start, whose bytes the interface leaves undefined.
   * - engine 19
     - ``node_n[5]`` stuck at 0 in ``high_bank_r`` of candidate 0
       (``lzd_sequencer.v:644``). After the last pos-slot bit the candidate
       reads bank 3 also where the next probabilities sit in flip-flops.
     - Equal on every edge
     - The word read is loaded into the successor register, but no location
       points at it. Only a bank read is added.
   * - top 4
     - ``engine_count == 2'd0`` instead of ``2'd2`` (``lzd_dispatcher.v:295``).
       ``cmd_valid`` rises one cycle after the engine's gate opens instead of
       three.
     - Every beat as before. Each record starts two cycles earlier, which
       moves beat times (two cycles a record in the serial copy_sweep run).
     - The engine's clock runs from the edge after the dispatcher's state for
       it leaves OFF, so the engine still sees ``cmd_valid`` and takes the
       command. The interface states no latency from a descriptor to its
       first beat, and the three cycles are a figure between the dispatcher
       and the engine.
   * - top 10
     - ``main_load`` on every cycle that the slice is free
       (``lzd_merger.v:159``). The slice loads the arbiter's idle output
       while ``m_axis_tvalid`` is low.
     - Differ only on edges with ``m_axis_tvalid`` low, where TKEEP, TID and
       TUSER show the arbiter's idle output
     - The interface defines the ``m_axis`` fields on beats only, as
       AXI4-Stream does. Beats and their order are unchanged.
   * - top 16
     - ``ex_high_src[7]`` of engine 0 clears instead of holding in cycles
       with ``plan_active`` low (``lzd_copier.v:379``).
     - Equal on every edge
     - Every reader of the execute fields is enabled by a flag that only a
       launch sets, and a launch needs ``plan_active``. The cleared value is
       never read.
   * - top 27
     - ``need_high`` of engine 1 also for a chunk that ends exactly on a
       source word boundary (``lzd_copier.v:192``). The copier fetches the
       next source word early and keeps it in the held register.
     - Every beat as before. Engine 1's beats move by a few cycles in the
       workload, contexts, errors and apb_reset runs. With the change in
       every engine, copy_sweep's distance-64 record falls one cycle behind at
       its first copy and regains it later.
     - The change adds or saves a cycle at the first word of some copies.
       The plan bounds a copy's rate once its first word is written (16 bytes
       a cycle), and that rate holds.
   * - top 99
     - ``prev_n`` of engine 1's candidate 0 takes the node bits at the last
       bit of the high length tree (``lzd_sequencer.v:316``).
     - Equal on every edge
     - Every path from a length decode ends in a COPY, an end marker or the
       record's end. A literal after a COPY waits for the copier's return,
       which replaces the previous byte before its first read.
   * - top 107
     - ``slot_n`` of engine 2's candidate 1 takes the partial tree index at
       every pos-slot bit (``lzd_sequencer.v:409``).
     - Equal on every edge
     - The slot register is read only by reverse-tree decisions, which come
       after the last slot bit has written the full index.
   * - top 110
     - ``~read_hits_write`` stuck at 1 in engine 2's ``read_bank_busy``
       (``lzd_copier.v:215``).
     - Equal on every edge
     - A read of the pending word is also a read of its bank, so the stall,
       the only use of ``read_bank_busy``, is unchanged. The proof did not
       finish at the top's size.

Result
------

None of the ten changes a behaviour that the specification makes visible at
the ports, so the bench is unchanged. Mutants 4 and 27 of the top move beats
in time only. A stated bound on the time from a descriptor to its first beat,
or on the first word of a copy, would let the bench judge them.
