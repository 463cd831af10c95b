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

Checks added in b4dca36
-----------------------

Three of the ten do reach the ports, in ways the bench did not judge. The
merger's mutant changes the ``m_axis`` fields between beats, which the
interface leaves open but the design holds, and mutants 4 and 27 of the top
move beats in time. We added two checks to ``tb/lzd_top_tb.sv``, which the
benches of both levels run.

- The ``m_axis`` fields (TDATA, TKEEP, TID, TUSER and TLAST) must not change
  on an edge where ``m_axis_tvalid`` is low, from the second edge after
  ``rst_n`` rises. The merger's slice loads only with a beat, so between
  beats the bus keeps the last beat and does not toggle.
- The errors run begins with a timed pass of its set, straight after reset,
  with ``m_axis_tready`` high and no input gaps. Such a pass draws no random
  number, so each record's latency from its descriptor handshake to its
  closing beat is fixed by the RTL. The sum over the 19 records is 206,589
  cycles (``ERRORS_LATENCY``) and is checked exactly. It moves with the three
  cycles between an engine's gate opening and ``cmd_valid``
  (``doc/plan.rst``) and with every word fetch of the copiers, so a
  deliberate change to either must come with a new figure.

The sum was the same in all ten runs with Verilator seeds 1, 2, 3 and 7, and
with variables and memories started at zeros, ones and random values
(``--x-initial unique``). In our own builds the errors run took 0.69 s
instead of 0.40 s. In the sign-off's bench check below it took 0.98 s, the
top's ten runs 4.28 s together and the engine's six 3.04 s.

Each mutant was applied by hand to a copy of the RTL outside the
repository, an engine's mutant in a renamed copy of its module that only
that engine uses, and the bench was built on it and run with all ten runs.

.. list-table::
   :header-rows: 1

   * - Mutant
     - Change applied
     - Failing runs
     - Bench output
   * - top 4
     - ``2'd0`` in the compare at ``lzd_dispatcher.v:295``, for each engine
       in turn and for all four
     - errors
     - summed latency 206,583 cycles (engines 0, 1 and 3), 206,563
       (engine 2), 206,545 (all four), expected 206,589
   * - top 10
     - ``main_load = main_free`` (``lzd_merger.v:159``)
     - all ten
     - ``m_axis fields changed while m_axis_tvalid was low (tid 1001 to
       0000, keep ffff to 0000)``, at 721 ns in workload
   * - top 27
     - ``need_high`` without ``chunk_last & match_outside`` in engine 1
       (``lzd_copier.v:192``)
     - errors
     - summed latency 206,592 cycles, expected 206,589

The other seven, applied the same way, pass every run.

We then ran the mutant check at both levels on b4dca36, one level after the
other, with ``ulimit -v 30000000``:

.. code-block:: text

   signoff run signoff/lzd_engine.toml --only lock,design,bench,coverage,mutants -j 3 --out build/signoff/engine-mut
   signoff run signoff/lzd_top.toml --only lock,design,bench,coverage,mutants -j 3 --out build/signoff/top-mut

Both ended SIGNOFF PARTIAL with design, bench, coverage and mutants passing.
Lock read N/A, as there is no lock file to compare with. The top's report:

.. code-block:: text

   PASS  mutants      2 of 2 items passed, 747 s
   96.667 % (at least 85), 29 of 30 caught (1 others proved equivalent, 1 set aside)
   85 % (at least 70), 17 of 20 caught (1 others proved equivalent)

In ``mutants/mutants.csv`` mutants 4 and 27 are caught by the errors run and
mutant 10 by core_reset.

.. list-table::
   :header-rows: 1

   * - Level
     - All mutants, before
     - All mutants, after
     - Control, before
     - Control, after
     - Mutant check
     - Whole run
   * - ``lzd_engine``
     - 27 of 30
     - 27 of 30 (90%)
     - 20 of 20
     - 20 of 20 (100%)
     - 159 s
     - 161 s
   * - ``lzd_top``
     - 26 of 30
     - 29 of 30 (96.7%)
     - 17 of 20
     - 17 of 20 (85%)
     - 747 s
     - 748 s

The machine was busy with another job during both runs (load average 13
to 18 on 15 cores). The sign-off's log of top mutant 4 shows a summed
latency of 206,583 cycles, as our copy gave for a single engine.

Seven survivors remain, engine 0, 15 and 19 and top 16, 99, 107 and 110, for
the reasons in the table above. None of them changed the top's ports on any
edge of the ten runs. Each could be judged only through the hierarchy (the
upper bits of a probability slot, a bank read, a field register that nothing
reads), and the sign-off does not let a bench reach inside ``dut``. Its
mutant and gate-level benches are also built on a flattened netlist, where
those names do not exist.

The gate-level check (``gatesim``) was not run on the new bench, and it
will see the longer errors run on both netlists. No other check was run.

CI run of aa1a214
-----------------

``make ci`` in a clean clone of aa1a214 (the engine's reset registered at its
port) passed both mutant groups: the engine's survivors are 0, 15 and 19 as
before; at the top, 99, 107 and 110 survive, and 14 and 16 were "set aside
by rule, without proof, and redrawn" by the sign-off command, which says of
them that each changes only a RAM's idle pins, unused reads or order of
words, or scan mode. Top 16 is therefore no longer drawn, and six survivors
remain.

The draw on the RTL of 5864506
------------------------------

``signoff run signoff/lzd_top.toml --only design,mutants -j 3`` on the RTL
of 5864506 (registered enables, ``registered_enables.rst``) passed: all
mutants 96.7% (29 of 30), control mutants 85% (17 of 20), 14 set aside by
the command's rule and drawn again. The survivors are top 16, 99, 107 and
110, each judged above; none is in the changed logic.

The draw on the RTL of 86913f7
------------------------------

``make signoff-mutants-top`` (``signoff run signoff/lzd_top.toml --only
mutants -j 4``) on 86913f7 (spare free page, registered read choice) passed
both groups: all mutants 96.7% (29 of 30), control mutants 85% (17 of 20).
The survivors are again top 16, 99, 107 and 110, all in the engines' RTL,
which the change does not touch; none is in the changed logic.

The draw on the RTL of 5495693
------------------------------

The CI run of 2f3d32c drew its mutants on the RTL of 5495693 (the copier
reads a copy's last source word and the word after it in one cycle). It
passed both groups at both levels. Two survivors are in the new term of the
window's ``write_conflict``, which holds back a write to the bank of the
pair's second word.

.. list-table::
   :header-rows: 1

   * - Level
     - All mutants
     - Control mutants
   * - ``lzd_engine``
     - 26 of 30 (86.7%)
     - 20 of 20 (100%)
   * - ``lzd_top``
     - 28 of 30 (93.3%)
     - 17 of 20 (85%)

.. list-table::
   :header-rows: 1

   * - Level, number
     - Change (``lzd_window.v:42``)
   * - engine 10
     - ``cw_read_next[1]`` inverted in ``cw_write_word[1:0] ==
       cw_read_next[1:0]``. The term then looks at the bank two away from
       the pair's second word.
   * - top 8
     - ``cw_read_pair`` of engine 2 stuck at 0 in the term, which removes it.

When the term holds
~~~~~~~~~~~~~~~~~~~

After a copy's first chunk, each chunk fills a whole write word. If the
distance is not a multiple of 16, each chunk spans two source words and keeps
the upper one in ``held_word``, where the next chunk finds its low word. At a
distance of 16k bytes each chunk reads one whole source word, so the next
chunk reads its low word from a bank. A last chunk that ends on a word edge
also reads the word after it for the returned match byte. For k of 4 or more
that pair is words P - k and P - k + 1 from the banks, where P is the write
word. With the chunks back to back, the window writes word P - 2 in that
cycle, from the chunk two cycles earlier. For k mod 4 = 3 (distances 112,
176, 240 and so on) that write falls in the bank of word P - k + 1, and only
the new term holds it back.

The comment in ``lzd_copier.v`` is about the word already in the conflict
register, and it holds. No pair read met that word's bank in any run below.
The write of the same cycle is a different case, and the term is needed
for it.

Without the term the bank takes the write, and the pair's read returns the
old contents of the written row. ``held_word`` loads that word too. The
returned match byte and any later byte copied from that word are wrong.

We counted the cycles in a copy of ``lzd_window.v`` outside the repository,
in the top's bench (seed 1) and in the copier's unit bench at ``COPY_BYTES``
16 (seeds 1 to 3).

.. list-table::
   :header-rows: 1

   * - Bench
     - Pair reads
     - Term true
     - Write in mutant 10's bank
   * - Top, the ten runs of the bench before this change
     - 15 (14 in copy_sweep, 1 in contexts, engine 0 only)
     - 0
     - 0
   * - Unit bench, seed 1
     - 61
     - 14
     - 15
   * - Unit bench, seed 2
     - 66
     - 16
     - 14
   * - Unit bench, seed 3
     - 66
     - 15
     - 13
   * - Top, copy_sweep with ``copy_pairs``
     - 78 (30 in engine 0, 16 in each other engine)
     - 64 (16 in each engine)
     - 0

In the unit bench, 12 of each seed's cases come from the directed far copies
at distance 112, up to 2 from the random records and 2 from the rate
measurements. In the top's ten runs the term never held, so neither mutant
changed anything there.

The mutants applied by hand to ``lzd_window.v`` make the unit bench fail,
with 175 errors (top 8) and 174 errors (engine 10) at seed 1, first on the
returned match bytes of the far copies at distance 112.

Test added
~~~~~~~~~~

- ``model/gen_cases.py`` writes a new case set, ``copy_pairs``. It has four
  records, each with 16 matches at distances 112, 176 and 240 between random
  literals. Every match ends on a word edge two or three words after the
  word it starts in and is followed by a literal. Each match copies literals
  that no other match copies, so liblzma codes it at its own distance. The
  generator requires all 16 matches of each record to come out so.
- ``+test=copy_sweep`` of ``tb/lzd_top_tb.sv`` ends with the four records at
  once. The dispatcher gives each to its own engine, since the lowest free
  engine takes the next record. The run is 404 us of simulated time instead
  of 374 us.
- The ``BUILDERS`` lines of both ECO sets' ``model_gen_cases.patch`` carry
  the new set. Both trees build (``eco/make_tree.sh``), and copy_sweep passes
  on each tree's RTL.

Each mutant was applied by hand to a copy of the RTL outside the repository,
in a renamed copy of the window that only its engine uses, and also in all
four engines. The bench was built on each and run with all ten runs.

.. list-table::
   :header-rows: 1

   * - Mutant
     - Failing runs
     - Bench output
   * - top 8, engine 2
     - copy_sweep
     - record 2 (tag 2202), beat 19 of 127, which starts with the literal
       after the record's first match
   * - engine 10, engine 0
     - copy_sweep
     - record 0 (tag 2200), beat 19 of 131, in the same place
   * - top 8, all engines
     - copy_sweep
     - all four records, at beats 19 to 24
   * - engine 10, all engines
     - copy_sweep
     - as for top 8 in all engines

The unmutated design passed all ten runs. We also ran copy_sweep with seeds
2, 3 and 7 on the unmutated design and on the two single-engine mutants, with
the same results.

Mutant check after the test
~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. code-block:: text

   signoff run signoff/lzd_engine.toml --only mutants -j 4 --out build/mut_engine
   signoff run signoff/lzd_top.toml --only mutants -j 4 --out build/mut_top

We ran both on e8cbbbd, whose RTL is that of 5495693, with the changes
above, with ``ulimit -v 30000000`` and one after the other. They drew the
same mutants as CI, and both passed.

.. list-table::
   :header-rows: 1

   * - Level
     - All mutants
     - Control mutants
     - Mutant check
   * - ``lzd_engine``
     - 27 of 30 (90%)
     - 20 of 20 (100%)
     - 149 s
   * - ``lzd_top``
     - 29 of 30 (96.7%)
     - 17 of 20 (85%)
     - 694 s

Engine mutant 10 and top mutant 8 are caught by copy_sweep. The older
survivors are the same changes as before.

.. list-table::
   :header-rows: 1

   * - Now
     - Judged above as
     - Note
   * - engine 0
     - engine 0
     - Same place and change
   * - engine 16
     - engine 15
     - ``low_prev`` in ``low_held``, now ``lzd_copier.v:202``
   * - engine 20
     - engine 19
     - Same place and change
   * - top 16
     - top 16
     - The hold input of the ``plan_active`` mux (pin A) stuck at 0, so
       the bit clears while ``plan_active`` is low, now at
       ``lzd_copier.v:389``
   * - top 99, 107
     - top 99, 107
     - Same places and changes
   * - top 110
     - top 110
     - Now ``lzd_copier.v:223``

Top 14 was again set aside by the command's rule and drawn again. The pair
read does not change the judgement of engine 16, since ``low_read``, which
the pair needs, is low whenever ``low_prev`` is high.

We also ran ``signoff run --only lock,design,bench,coverage -j 4`` at both
levels on the new bench. Design, bench and coverage passed, and lock read
N/A. The figures are those of CI's run (literal cycles 17.99, copy rate
2.55), and line and branch coverage did not move. The ten runs of the top
took 7.9 s of simulation together, against 7.8 s in CI, on a machine that
other jobs shared.

No proof and no gate-level run were made on the new bench, and the ECO sets'
sign-off benches were not run.
