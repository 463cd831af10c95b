Aare-LZD design review
======================

The plan was reviewed against the targets before design work began, by working
concrete cases through it. R1 to R14 come from that review, and S1 to S3 from
a second review after the early-end and reset changes. Every fix is in
``doc/plan.rst`` or ``doc/interface.rst``. The last column gives the test or
run that covers each finding and its final figure. The runs are numbered as in
``runs/README.rst``, and the earlier figures of each finding are kept in
``runs/review_coverage.rst``.

.. list-table::
   :header-rows: 1
   :widths: 5 30 10 27 28

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by, final figure
   * - R1
     - A shut root gate at power-up or at a core reset leaves the engine's
       synchronously reset registers without edges, so stale beats leave and
       control outputs stay unknown.
     - Serious
     - Root gates open during the core reset and 16 cycles after it.
       Inferred gates see the reset, which comes ahead of the load enable.
       The dispatcher waits for ``sts_idle``. Each engine registers
       ``rst_n`` at its port and leaves reset one edge after the top's
       units, inside those 16 cycles.
     - ``+test=core_reset`` passes. Four-state start-up on the routed
       netlists of runs 37 and 38 shows 0 unknown control samples in 1,744
       cycles, and on the RTL with the engine's registered reset (37fe2b1)
       the same. With the root gates' enables registered (``gate_open``,
       reset open; 5864506) four-state again reads 0 unknown samples, and
       ``make check-invariants`` proves ``gate_open`` equal to the state
       decode it replaced; both again on 86913f7, where ``gate_open`` loads
       every cycle from the engine's next state.
   * - R2
     - Updates to nodes sharing one word were built on stale copies, so a
       literal tree diverged by the second literal of a context.
     - Serious
     - The write-back register keeps the newest word and forwards every
       update into the successor word and into reads.
     - ``tb/unit/decoder`` passes all 252 records at 6b12395, and 237 of them
       fail with any one forwarding path removed. ``+test=contexts`` passes.
   * - R3
     - is_rep[st] is followed by choice or is_rep_g0[st], and choice is common
       to all 12 states, so 13 slots would need one 8-slot word. Some is_match
       pairs straddle a word at pb 3 and 4.
     - Serious
     - The 56 probabilities that follow many nodes, or would straddle a word,
       move to flip-flops.
     - The packing proof passes in CI for every decision kind and pb 0 to 4
       and rejects the broken packings.
   * - R4
     - In "abcabcabcX" the copier writes X's previous and match bytes after
       X's first read must start.
     - Serious
     - The copier returns both bytes for every COPY, and the literal waits
       for the return.
     - ``+test=copy_sweep`` passes. ``+test=workload`` gives 17.99 cycles
       per literal (85af7e8).
   * - R5
     - A descriptor with lc = 4 and lp = 0 is rejected, but its 125 beats
       still arrive. ``s_axis_tready`` stays low for good, or every later
       record is shifted by one.
     - Serious
     - A rejected descriptor becomes a discard entry whose beats are dropped
       up to TLAST, with one closing beat of status 1.
     - ``+test=errors`` and ``+test=backpressure`` pass.
   * - R6
     - An end marker after the length leaves pages unread, and a truncated
       record waits forever.
     - Serious
     - ``in_*`` carries ``in_last`` and ``in_bytes``, and the engine drops
       its input up to ``in_last``.
     - ``+test=errors`` and ``+test=many_blocks`` (64 records, no page leak)
       pass.
   * - R7
     - ``rst_n`` falls between edges, and the registered ``s_axis_tready``
       still shows 1 at the next edge, so the source counts a beat that the
       reset drops. ``s_desc_ready`` and ``m_axis_tvalid`` behave alike.
     - Serious
     - The three outputs are ANDed with the core reset synchronizer's output,
       and the path from ``rst_n`` is bounded at 0.3 ns. The guarantee holds
       for a fall at least 0.8 ns before the edge (``doc/integration.rst``).
     - ``+test=core_reset`` passes. The constraints bound ``rst_n`` to each
       output pin to pin through the synchronizer's clear arc (a3d58eb). On
       run 79's final top (SIGNOFF PASS), ``rst_n`` to ``s_desc_ready`` reads
       245.6 ps against 270 ps at SS.
   * - R8
     - A one-condition select for the first ECO copies wrong data at
       distance 20, and after a match at 90 followed by one at 20.
     - Serious for the B stepping
     - The base feeds the network's write-register input from whichever
       register holds the word being written.
     - ``+test=copy_sweep`` (distances 1 to 64, then 90 and 20) and
       ``tb/unit/copier`` pass on the base. The B stepping has no run yet.
   * - R9
     - At SS the top's 2,000 or so ungated registers take about 1.5 mW of
       clock power at idle, and leakage at the 25% SLVT cap about 2.1 mW, so
       idle comes to 15% to 35% of full load.
     - Serious
     - The top's registers are gated and SLVT is kept near 15%.
     - Runs 37 and 38: idle 4.2% (engine) and 12.7% (top) at SS, 0.3% and
       8.6% at TT. SLVT 0.5% and 4.8%.
   * - R10
     - At distance 20 every other copier read stalls, giving 10.7 bytes a
       cycle.
     - Moderate
     - The previous write word is a fourth network source, so a stall can
       fall only on a copy's first word.
     - ``tb/unit/copier/run.sh 16 1`` at 6b12395 copies 15.17 bytes a cycle
       at distances 1 to 47 and 15.14 at 48 and above, steady.
   * - R11
     - Two macro groups and the port strip left 2 um of the 145 um width.
     - Moderate
     - Channels of at least 24 um take the slack and follow the outline.
     - The floorplan check passes in CI, with its test on spoiled inputs.
       Channels are 33.8 um at the outline in use.
   * - R12
     - At ``COPY_BYTES`` = 8 a copy can need two window words and land across
       two write words.
     - Moderate
     - The network takes a 32-byte source window and writes under a byte
       mask.
     - ``tb/unit/copier`` passes at ``COPY_BYTES`` 8 and 16 (362 records
       each, 6b12395).
   * - R13
     - Case analysis on ``scan_en`` does not cut the path from a chain's last
       flop to ``scan_out``, so ``func`` has unconstrained endpoints.
     - Moderate
     - In ``func`` the scan outputs carry a false path with its reason, and
       the scan inputs are cut by case analysis.
     - Runs 37 and 38: 0 unconstrained endpoints and every exception matched
       and reasoned. The early run in CI checks the same.
   * - R14
     - A 25 fF SRAM clock pin on a BUFx4 leaf with flops gives about 94 ps of
       slew at TT, against 60 ps.
     - Moderate
     - Each SRAM clock pin gets its own BUFx4 on the register tree.
     - Runs 37 and 38: bank clock pins at most 51.0 ps (engine) and 50.2 ps
       (top) at TT, and sign-off's clocks check passes at both levels. The
       banks' offsets from the registers' mean are within the clock budget's
       27.8 ps at SS: -13.0 to +19.9 ps in the engine (run 78) and +10.0 to
       +15.1 ps at the top (run 79), where our clock-tree checks pass.
   * - S1
     - The early-end path that the distance check needs was missing, and an
       input error fed zero bytes to the length.
     - Serious
     - Exhausted input stops decoding, closes the record with status 2 and
       drops the input up to ``in_last``.
     - ``+test=errors`` (truncated records) passes.
   * - S2
     - An end marker before the stated length had no defined outcome.
     - Serious
     - The record closes with status 3 (LENGTH_ERROR) and the input is
       dropped.
     - ``+test=errors`` (end marker before the length) passes.
   * - S3
     - APB writes could be accepted and lost during the APB reset.
     - Moderate
     - ``pready`` is ANDed with the APB reset synchronizer's output and held
       low for 2 ``pclk`` cycles after ``presetn`` rises.
     - ``+test=apb_reset`` passes.
