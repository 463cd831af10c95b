B stepping
==========

The B stepping removes the copier's one-cycle stall on a read of the window
word that the window writes from its conflict register in that cycle. The
frozen RTL stays as it is. The change is a set of patches that
``make eco-tree-b_stepping`` applies to a copy of the tree in
``build/eco/b_stepping/tree``.

Change
------

The stall can only fall on the first chunk of a copy that starts on a word
boundary right behind a copy that wrote its last two words in the two cycles
before. The word in the conflict register is then the copy's low source word,
three words behind the write position, and the copy's distance is 33 to 48.
In the planning cycle that word is still in ``prev_word``, but by the execute
cycle ``prev_word`` has moved on, and no register of the network holds it.
A select alone is therefore not enough, and the patch does the following:

- ``low_pending`` marks the case in the plan stage.
- ``held_word`` loads ``prev_word`` in that cycle and ``held_index`` takes the
  word's index. This load wins over the load of the item in execute, whose word
  no later item reads.
- The item takes its low word from ``held_word``, and no bank read is issued.
- The stall on ``read_hits_write`` stays for a high source word, which the
  same timing cannot produce.

No flop is added, so the clock tree and scan chains are unchanged. Each of the
128 D inputs of ``held_word`` gains a third source.

A select without the load fails. ``faults/no_capture.patch`` leaves out the
load of ``prev_word``, and the copier's unit bench then fails with 813 byte
errors (``make eco-fault-b_stepping``).

Patches
-------

Each patch changes one file, and ``eco/make_tree.sh`` applies them with
``patch -p1 --fuzz=0``, so a hunk that does not apply stops the build. The
before tree (``make eco-before-b_stepping``) leaves out the patches of
``rtl/``, so the new tests also run on the base copier. Both trees write their
case sets again from their own model.

.. list-table::
   :header-rows: 1

   * - Patch
     - File
     - Change
   * - ``rtl_lzd_copier.patch``
     - ``rtl/lzd_copier.v``
     - ``low_pending``, the held word's load from ``prev_word`` and the low
       source select
   * - ``model_encoder.patch``
     - ``model/encoder.py`` (new)
     - Raw LZMA encoder for a chosen list of literals and matches
   * - ``model_gen_cases.patch``
     - ``model/gen_cases.py``
     - Case set ``copy_conflict``, coded by the encoder
   * - ``tb_unit_copier.patch``
     - ``tb/unit/copier/tb_copier.sv``
     - Directed copies at distances 1 to 64 behind a far copy, with FIGURE lines
   * - ``tb_lzd_top_tb.patch``
     - ``tb/lzd_top_tb.sv``
     - ``+test=copy_conflict``
   * - ``tests_model_encoder.patch``
     - ``tests/model/test_encoder.py`` (new)
     - Encoder round trips through the reference model

The reference model's decoder is unchanged, so every expected byte is the
base's. Its cycle estimate in ``gen_cases.py`` already counts no stall.

In ``copy_conflict`` each record holds 112 random literals and two pairs of
copies. The far copy has a distance of 97 to 111, which puts each of its reads
in the bank of the word being written, so every far word passes the conflict
register. The near copy follows on the word boundary where the far copy ends,
at each distance from 1 to 64. Two more records hold a far copy at distance 90
or 100 followed by one at 20 (design review R8).

Results
-------

The figures come from ``make eco-test-b_stepping`` on the trees of this
folder. The unit bench runs at ``COPY_BYTES`` 16, seed 1. Its rates are the
near copies' bytes per cycle, from return to return. The top runs give bytes
per cycle from a record's first to its last beat.

.. list-table::
   :header-rows: 1

   * - Figure
     - Base copier
     - B stepping
   * - Unit bench, directed, distances 1 to 15
     - 13.33 bytes per cycle
     - 13.33
   * - Unit bench, directed, distances 16 to 47
     - 11.77
     - 13.33
   * - Unit bench, directed, distances 48 to 64
     - 10.20
     - 10.39
   * - Unit bench, directed, stalls on the pending word
     - 16 (distances 33 to 48)
     - 0
   * - Unit bench, whole run, stalls on the pending word
     - 47
     - 0
   * - Unit bench at ``COPY_BYTES`` 8, stalls
     - 0
     - 0
   * - Top, ``+test=copy_conflict``, cycles
     - 131,033
     - 131,033
   * - Top, ``copy_conflict``, cycles with a word in a conflict register
     - 1,820
     - 1,820
   * - Top, reads of the pending word and stalls
     - 0 and 0
     - 0 and 0
   * - Top, shortest gap from a copy's last chunk to the next copy's first
     - 14 cycles (``copy_sweep``), 42 in ``copy_conflict``
     - the same

The top counts come from ``copier_probe.sv``, which is bound into the copier
for the ``copy_conflict``, ``copy_sweep``, ``copy_queue`` and ``workload`` runs
of ``eco/b_stepping/top_bench.sh`` only. The sign-off bench does not reach
inside the design.

Note that at the engine's ports the B stepping changes no cycle. The sequencer
waits for a copy's return before it decodes the next symbol, and the copier
returns with the copy's last chunk. The next copy therefore starts at least
14 cycles after the last chunk of the one before, and the case needs a gap of
one cycle. The stall of the base occurs only where commands arrive back to
back, as in the copier's unit bench. Every run of the top bench gives the same
figures on both copiers, and its ``copy_conflict`` and ``copy_sweep`` runs also
pass with ``faults/no_capture.patch``. Only the unit bench judges the new
logic.

Sign-off
--------

``signoff/lzd_engine_b_stepping.toml`` and ``signoff/lzd_top_b_stepping.toml``
include the base's limits. Their designs (``designs/*_b_stepping.json``) take
the engine's RTL, the bench and the case sets from the tree, and the top's own
RTL from the base. Each bench run names the tree's cases with ``+cases``.

.. list-table::
   :header-rows: 1

   * - Run
     - Result
   * - Engine, ``--only lock,design,bench``
     - design and bench pass, 7 runs
   * - Top, ``--only lock,design,bench``
     - design and bench pass, 11 runs, figures equal to the base's
   * - Engine, ``--only lock,design,bench,coverage,mutants -j 2``
     - lines 99.08%, branches 98.91%, mutants 27 of 30 and 20 of 20, with
       the base's three survivors

Lock is not applicable in the working copy, which has no locked files beside
it. Coverage leaves lines 333 and 334 and lines 464 and 465 of the patched
copier unreached, which are the held word's load from ``prev_word``.

Each configuration has a ``[frozen]`` table against the base's routed
database and goals of at most 150 added cells and at most 300 moved or resized
cells. The following are not built yet:

- the ECO's netlist and routed database at each level
  (``build/eco/b_stepping/LEVEL/``), which its flow step writes
- the base's routed databases, ``build/lzd_engine/final.odb`` and
  ``build/lzd_top/final.odb``, which ``make signoff`` writes
- the B stepping engine's views, on which the top is timed

The frozen check and the goals were run on a copy of the base's routed engine
(run 37) with one ``NAND2x1_ASAP7_75t_R`` swapped to LVT: frozen passed its
five items and the goals read 0 added and 1 resized cell. The top's frozen
check stops on the missing engine views.

A stand-alone synthesis of the copier (``copier_cells.sh``) gives 12,234 cells
on the base and 12,527 with the patch, with the same 934 flops and 26 clock
gates. The ECO itself needs the third source on 128 ``held_word`` inputs and
about 20 cells of control. It fits the limits if each of those inputs becomes
a larger cell in place, and comes to the 150-cell limit if each gets a new
cell. The path from the plan stage to those 128 selects has not been timed.
