Engine clock-gate enables from registered state
===============================================

Run 11's tree left the engine's clock-gate enables as its deepest paths. The
gates sit near the root of the tree, 180 to 220 ps ahead of the registers
that launch into them, and several enables came from unregistered ports or
from the copier's launch decision. A timing report on run 11's ``4_cts.odb``
(SS, placement parasitics, 40 worst endpoints) gave::

    -24.3   u_window/_5722_/ENA <- out_ready
    -22.0   u_window/_5723_/ENA <- out_ready
    -21.8   u_window/_5721_/ENA <- out_ready
    -13.4   u_range_decoder/_8792_/ENA <- in_last
     -7.2   u_range_decoder/_8793_/ENA <- in_last

The same database with global-route parasitics and no repair put the
probability store's slice gates and the copier's gates further behind::

    u_prob_store/_18103_/ENA -242.0
    _27951_/ENA              -116.5   (copier execute fields, enable = launch)
    _27956_/ENA              -114.4   (copier queue entry 1)
    _27957_/ENA              -100.4   (copier queue entry 2)

Each change below computes the enable from registers, or puts the late input
on the last select. None changes a port on any cycle.

.. list-table::
   :header-rows: 1

   * - Unit
     - Enable before
     - Enable now
   * - ``lzd_window`` output FIFO
     - ``out_ready`` through the subtract and compare of ``kept``
     - both cases from ``fifo_count`` and ``push``, selected by ``take``
       last; entry 3 loads on ``push`` with three or more entries
   * - ``lzd_window`` write-conflict register
     - ``write_conflict``, which holds the copier's launch
     - ``cw_write_valid`` (the data is read only under ``cw_pend_valid``)
   * - ``lzd_range_decoder`` input FIFO
     - ``store``, from ``in_last`` and ``in_bytes``
     - ``in_ready`` and the write pointer; ``store`` still moves the pointer
   * - ``lzd_copier`` command queue
     - ``push_index``, which holds ``pop``
     - every pop, or a push at that count; entry 3 on a push at count 3
   * - ``lzd_copier`` execute fields
     - ``launch``
     - ``plan_active`` (every reader checks its ``ex_*`` flag)
   * - ``lzd_sequencer`` phase B advance
     - ``may_complete``, an add and compare on ``bit_index``
     - ``may_complete_q``, registered every cycle
   * - ``lzd_prob_store`` update
     - ``prob ± (prob >> 5)`` after the decision bit
     - ``prob_zero_q`` and ``prob_one_q``, selected by the bit

The range decoder's FIFO entry is now written on every cycle that
``in_ready`` is high, so 133 flops are clocked on idle cycles with the FIFO
not full. The other changes add about 30 flops.

What was run on the changed RTL:

- the unit benches of the window, copier and range decoder, and the engine
  and top testbenches, with the same cycle counts as before (66,365 cycles,
  17.99 cycles per literal)
- ``signoff run`` with ``--only design,bench`` at both levels and
  ``--only coverage`` at the top (pass)
- a lockstep bench outside the repository that runs the old and the new
  engine side by side on the same stimulus and compares every output port on
  every cycle: 3.6 million cycles, no difference
- ``signoff run --only mutants`` at both levels: pass. The engine catches
  90% of 30 and 100% of 20, the top 86.7% of 30 and 85% of 20.

The mutants that survive are listed below. None of them changes a behaviour
that the specification makes visible at the ports, so no bench was added for
them (``runs/mutant_survivors.rst``).

.. list-table::
   :header-rows: 1

   * - Level
     - Mutant
   * - engine
     - an SRAM write-data bit of probability bank 1 inverted
   * - engine
     - ``low_prev`` stuck at 0 in the copier's held-word test
       (``lzd_copier.v:199``)
   * - engine
     - ``node_n[5]`` stuck at 0 in the sequencer's bank select
       (``lzd_sequencer.v:644``)
   * - top
     - a constant bit in the dispatcher's ``engine_count == 2`` test
       (``lzd_dispatcher.v:295``)
   * - top
     - ``skid_valid | up_valid`` stuck at 1 in the merger's main load
       (``lzd_merger.v:159``)
   * - top
     - ``ex_high_src[7]`` held at 0 on the new ``plan_active`` load
       (``lzd_copier.v:379``), a line that this change wrote
   * - top
     - ``chunk_last & match_outside`` stuck at 1 in the copier's
       ``need_high`` (``lzd_copier.v:192``)
   * - top, control
     - the literal-kind case in the sequencer (``lzd_sequencer.v:316``), the
       ``node[5]`` test (``lzd_sequencer.v:409``) and ``~read_hits_write``
       in the copier's bank-busy test (``lzd_copier.v:215``)

The timing that the change gives is measured by the first build from this
RTL (run 19).
