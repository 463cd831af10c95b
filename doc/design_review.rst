Aare-LZD design review
======================

The plan in ``doc/plan.rst`` was reviewed against the targets before design
work began, by working concrete cases through it. Findings R1 to R14 come from
that review. S1 to S3 come from a second review of the plan after the
early-end and reset changes. Every fix below is in the plan or in
``doc/interface.rst``. A covering run marked planned does not exist yet.

.. list-table::
   :header-rows: 1
   :widths: 5 35 10 30 20

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - An engine's root gate opened only while the engine held a record. At
       power-up, or on a core reset in mid-traffic, the gate is shut and the
       engine's synchronously reset registers see at most one edge, so stale
       beats leave after the reset and control outputs stay unknown in a
       four-state simulation.
     - Serious
     - Every root gate is held open while the core reset is asserted and for
       16 cycles after. Inferred gates open on reset because each register's
       reset comes ahead of its load enable. The dispatcher ignores an engine
       until ``sts_idle`` is high.
     - ``+test=core_reset`` (four engines busy, then a record on
       each). Four-state Icarus simulation (``make check-four-state``,
       RTL, and ``check-four-state-netlist`` on the routed netlists of runs
       15 and 17).
   * - R2
     - Nodes 1 to 7 of a literal tree share one word. Node 2's update was
       built on the successor copy read before node 1's update, so writing it
       back restored node 1's old value. The length coder's low and mid trees
       fail alike, and decoding diverges by the second literal of a context.
     - Serious
     - The write-back register keeps the newest copy of its word. Updates to
       that word are built on it, and every update is forwarded into the
       successor word and into reads.
     - ``tb/unit/decoder`` (long runs of one literal context; with any one
       forwarding path removed, 237 of its 252 records fail).
       ``+test=contexts``.
   * - R3
     - is_rep[st] is followed by choice or is_rep_g0[st], and choice is common
       to all 12 states, so 13 slots would need one 8-slot word. is_rep_g1,
       is_rep0_long and choice2 fail alike, and some is_match pairs straddle
       a word at pb 3 and 4.
     - Serious
     - The probabilities that follow many nodes, or would straddle a word,
       move to flip-flops (56 in all). The packing proof checks the one-read
       rule for every decision kind and every pb from 0 to 4.
     - packing proof (``model/packing.py``) in CI, including a broken
       packing that it must reject. ``+test=contexts``.
   * - R4
     - In "abcabcabcX" the literal X follows a match of length 6 at distance
       3. Its previous byte and match byte (positions 8 and 6) are written by
       the copier several cycles after the literal's first read must be
       started.
     - Serious
     - The copier returns both bytes for every COPY, and the literal waits
       for the return before its first read. The plan states the wait.
     - ``+test=copy_sweep`` (that stream and short distances followed
       by literals). ``+test=workload`` (cycles per literal).
   * - R5
     - A descriptor with lc = 4 and lp = 0 is rejected, but its 125 beats
       still arrive. Either ``s_axis_tready`` stays low for good, or its
       pages are never read and every later record is shifted by one.
     - Serious
     - A rejected descriptor is a discard entry in queue order. Its beats are
       dropped up to TLAST and one closing beat with status 1 goes out.
       Pages belong to the record, and ``s_axis_tready`` is low only while no
       page is free or nothing waits for beats.
     - ``+test=errors`` (rejected descriptors between good ones).
       ``+test=backpressure`` (page pool full while four engines
       run).
   * - R6
     - A stream with an end marker after the stated length leaves bytes
       unread, so its pages never return and the next record on that engine
       starts in leftover bytes. A truncated record waits on ``in_*`` forever.
     - Serious
     - ``in_*`` carries ``in_last`` and ``in_bytes``. A record ends at its
       length and its engine reads and drops the input up to ``in_last``.
       Exhausted input closes the record with status 2 (see S1).
     - ``+test=errors`` (with and without end marker, trailing bytes,
       truncated). ``+test=many_blocks`` (64 records in a row, no
       page leak).
   * - R7
     - ``rst_n`` falls between edges. The registered ``s_axis_tready`` still
       shows 1 at the next edge, the source counts a beat and the reset drops
       it. ``s_desc_ready`` and ``m_axis_tvalid`` behave alike.
     - Serious
     - The three outputs are ANDed with the core reset synchronizer's
       output, which asserts asynchronously, and the path from ``rst_n`` is
       bounded at 0.3 ns. The guarantee holds for a fall at least 0.8 ns
       before the edge (``doc/integration.rst``).
     - ``+test=core_reset`` (fall between edges, access in the first
       cycle after). Sign-off constrained check. The bounds follow each
       mode's output delay (``constraints/lzd_top.sdc``), and with them the
       shift mode's output_setup items pass on run 17's routed top
       (``signoff run --only slack,sdc,exceptions,constrained``).
   * - R8
     - The first ECO as a one-condition select copies wrong data. At distance
       20 the held register loads from a read that was never made. A match
       at distance 90 followed by one at 20 leaves the word being written in
       the window's conflict register, not the copier's write register.
     - Serious for the B stepping
     - The base feeds the network's write-register input from whichever
       register holds the word that the window writes in that cycle, and
       loads the held word from the network's selected source.
     - ``+test=copy_sweep`` (distances 1 to 64, then 90 followed by
       20) on both revisions. ``tb/unit/copier``.
   * - R9
     - At SS the top's 2,000 or so ungated registers take about 1.5 mW of
       clock power at idle, and leakage at the 25% SLVT cap is about 2.1 mW.
       Against a full load of about 10 mW plus leakage, idle comes to 15% to
       35%.
     - Serious
     - The top's registers are gated, SLVT is kept near 15%, and idle and
       full load are measured from the same netlist at SS and at the typical
       corner.
     - Idle-power script (``make check-idle-power-engine`` and
       ``check-idle-power-top``): 6.1% and 8.9% at SS on the placed netlists,
       from RTL activity with estimated parasitics; on the routed netlists of
       runs 21 and 22 with extracted parasitics, 4.2% (engine) and 12.6% (top
       with its engines) at SS, 0.3% and 8.6% at the typical corner. Vt-share
       script (``make check-vt-engine``): SLVT 0.5% of the engine's cells and
       4.7% of the top's, routed (runs 21 and 22).
   * - R10
     - At distance 20 every other copier read targets the word being
       written and stalls, so two words take three cycles (10.7 bytes a
       cycle).
     - Moderate
     - The previous write word is a fourth network source. Distances 16 to
       47 need no window read after the first word, and the stall can only
       fall on a copy's first word.
     - ``+test=copy_sweep`` (bytes per cycle for each distance band).
   * - R11
     - Two macro groups with 28 um channels beside the 18 um port strip left
       about 2 um of the 145 um width, so an outline slightly narrower than
       estimated could not hold them.
     - Moderate
     - The channels are at least 24 um and take the 9 um of slack. Their
       widths follow from the outline fixed at RTL freeze, and they reach
       24 um only if the cell area comes in more than half below the
       estimate.
     - Floorplan check in CI (``make check-floorplan``), with its test on
       spoiled inputs.
   * - R12
     - At ``COPY_BYTES`` = 8, a copy from byte 12 of a word needs two window
       words and lands across two write words, which a network with
       2 x ``COPY_BYTES`` inputs cannot form.
     - Moderate
     - The network always takes a 32-byte source window and places
       ``COPY_BYTES`` bytes into the 16-byte write word under a byte mask.
     - ``tb/unit/copier`` at ``COPY_BYTES`` 8 and 16.
   * - R13
     - Case analysis on ``scan_en`` does not cut the path from a chain's last
       flop to ``scan_out``, so mode ``func`` has unconstrained endpoints.
     - Moderate
     - In ``func`` the scan outputs carry a false path with its reason, and
       the scan inputs are cut by case analysis.
     - Sign-off constrained and exceptions checks in ``func``. Early
       sign-off run in CI (``make early``).
   * - R14
     - A 25 fF SRAM clock pin on a BUFx4 leaf that also drives flops gives
       about 94 ps of slew at the typical corner, against 60 ps.
     - Moderate
     - Each SRAM clock pin gets its own driver on the register tree.
     - ``flow/cts_post.tcl`` gives each bank a BUFx4 beside a register leaf.
       On the engine's tree (run 11) the worst bank clock pin has 50.1 ps of
       slew at the typical corner, and the banks are clocked 59 to 88 ps
       after the registers' mean at SS (``make check-clock-tree-engine``).
       Routed (runs 15 and 17, extracted): the engine's banks are clocked
       +16.7 to +59.9 ps from the registers' mean at SS, and their clock pins
       have at most 50.8 ps of slew at the typical corner. At the top, bank 3
       of the input buffer is +129.2 ps from the mean, behind a long-wire leaf
       (``check-clock-tree-top`` fails). The sign-off clocks check fails both
       levels on port skew, and the top also on one leaf's clock slew.
       Routed with the enable change (run 21): the engine's banks are clocked
       +8.9 to +86.0 ps from the registers' mean at SS, with 79.9 ps of clock
       slew at SS and 51.3 ps at the typical corner at their pins; the
       engine's port skew misses on 8 of 2,211 registers (58.6 ps against
       55.6 ps), and the top's port skew passes (run 22). With the ECO's
       leaf swaps (run 23) the engine's clocks check passes, port skew
       43.3 ps at SS; the top's fails on clock-pin slew at 13 register pins
       of the merger, up to 113.2 ps at the typical corner (run 24).
       Runs 33 and 34 (``make signoff``): the engine's clocks check passes
       (port skew 43.7 ps at SS, clock-pin slew 27.0 ps at TT), while bank
       ``g_bank[1]`` is clocked +86.5 ps from the registers' mean at SS
       (``check-clock-tree-engine`` fails); at the top, 2 of 4,092 clock
       pins are at 60.454 ps against 60 at TT (run 34); with the ECO's
       clock-buffer swap the top's clocks check passes, 57.461 ps (run 35).
   * - S1
     - The early-end path that the distance check relies on did not exist in
       the base. An input error fed zero bytes to the length instead of
       stopping.
     - Serious
     - On exhausted input the base stops decoding, lets the queued copies
       finish, closes the record with TLAST and status 2, and drops the input
       up to ``in_last``. The distance check only triggers this path.
     - ``+test=errors`` (truncated records).
   * - S2
     - An end marker before the stated length had no defined outcome and
       could hang the engine.
     - Serious
     - The record closes with status 3 (LENGTH_ERROR) and a closing beat, and
       the input is dropped, as in ``doc/interface.rst`` (Decoding).
     - ``+test=errors`` (end marker before the length).
   * - S3
     - APB writes could be accepted and lost while the APB registers are in
       reset, since only the core handshakes were gated.
     - Moderate
     - ``pready`` is ANDed with the APB reset synchronizer's output and held
       low for 2 ``pclk`` cycles after ``presetn`` rises.
     - ``+test=apb_reset`` (access in the first cycle after the
       reset).
