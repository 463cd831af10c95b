make signoff from a clean checkout (runs 28 to 32)
===================================================

``make signoff`` was started on a clean clone of 3a6edb4 with an empty build
folder, on 8 threads (``FLOW_CORES``), on a machine whose earlier build
folder was gone. Its first step (the engine to its tree and the tree's views,
``make ENGINE_VIEW_STAGE=4_cts engine-views``) was started as a command of
its own a few minutes before, at 7f5a74f, whose engine inputs are the same
files; ``make signoff`` then found that step done.

Times are the stage logs' elapsed times, while other runs shared the machine
(15 cores).

Engine, run 28
--------------

* Synthesis 2 min 56 s, floorplan 1 min 7 s, global placement 7 min,
  clock tree with its repair 4 min 51 s: the tree database and its views
  were written 33 minutes after the start.
* Global route 16 min 56 s: -429.1 ps before its repair, -194.4 ps after it,
  hold +12.2 ps after the delay cells (``flow/hold_fix.tcl``).
* Detailed route: 16,874 markers after the first pass, 0 after 22 passes,
  1 h 32 min at a peak of 20.5 GB.
* Routed repair (``flow/route_fix.sh``): 21 pins over the slew limit on the
  flow's extraction (worst 368.7 ps at ``_27851_/A``); seven drivers one Vt
  faster and two larger (``place10011`` BUFx5 to BUFx8, ``place7109`` BUFx3
  to BUFx4), none left over the limit; 27 nets routed again in 36 minutes
  (590, 383, 381, 5 and 0 markers).
* ECO (flow of 3a6edb4): setup -126.7 ps before it; 68 leaf buffers faster
  for port skew, 267 cells faster for setup, 10 slower for hold, 4 leaf
  buffers faster; -5.35 ps and hold +6.44 ps after it, the worst endpoint
  ``u_range_decoder/fifo_count[1]`` from the input ``in_last``, with no cell
  left to swap on its path.
* GDS 3 h 17 min after the start, at 45% utilization.
* Sign-off, full (``signoff run signoff/lzd_engine.toml -j 4`` from
  ``make signoff``)::

      FAIL  slack        35 of 36 items passed, 841 s
              fail setup/func/SS: -0.008376 ns (at least 0), in_last to u_range_decoder/fifo_count[1]$_SDFF_PP0_/D; 1 of 8682 endpoints miss, by 0.008376 ns in all
      PASS  drc          3 of 3 items passed, 2173 s
      SIGNOFF FAIL lzd_engine (not signed off): 26 passed; failed: slack; not applicable: lock, frozen, antenna, rebuilt, levels, goals, faults

  The path: the input budget puts the data at 1.0115 ns (the reference
  register's clock at 456.5 ps plus the budget); the input buffer
  (BUFx2 at LVT) and the hold buffer ``u_range_decoder/hold12383`` (BUFx2 at
  RVT) are the only cells not at SLVT, and the capturing register is
  clocked at 376.4 ps, 80 ps before the reference. The flow's extraction
  read this path 3.0 ps better than sign-off's (-5.35 against -8.38 ps).

Top, run 29
-----------

* Placed and routed on the engine's tree views, as ``make signoff`` now does.
  Synthesis 39 s, global placement 11 min 29 s, clock tree with its repair
  31 min 41 s (setup -28.3 ps after the repair; the hold repair stopped at
  -106.6 ps on ``discard_tag[10]/SI`` after 4,118 buffers, RSZ-0064),
  global route 11 min 49 s (-71.5 ps, hold +11.6 ps after the delay cells),
  detailed route 1 h 1 min (7,198 markers, then 0 after seven passes, peak
  21.5 GB). Global route reads -71.5 ps as in run 24, which started from
  run 22's tree.
* The step then stopped::

      [ERROR ORD-0007] build/flow/results/asap7/lzd_top/base/5_2_route.odb does not exist.
      make[3]: *** [/opt/orfs/flow/Makefile:555: do-5_3_fillcell] Error 1

  ``make signoff`` runs the engine and the top side by side under
  ``make -j2``, and the flow's one invocation for ``do-5_2_route
  do-5_3_fillcell do-5_route do-5_route.sdc`` inherited the job slots, so
  the fill step started an hour before the router had written its
  database. The engine's same invocation had run in order, since no slot
  was free at the time. The flow's invocations now run with ``-j1``
  (d2f234c). The three steps after the router were run by hand in order,
  with the same command, on the router's database, and the routed repair
  then by ``make ENGINE_VIEW_STAGE=4_cts top-route``. The top's stages took
  2 h 6 min to the end of the detailed route (09:10 to 11:17 by the logs)
  and 1 h 11 min for the steps after it and the routed repair.
* Routed repair: 28 pins over the slew limit (21 repeaters, six drivers
  larger or faster), none left over it in the session; five clock nets split
  as in run 26 (``clknet_4_10__leaf__13686_``, ``net10615``, ``net10612``,
  ``clknet_4_2__leaf__13685_``, ``clknet_leaf_2_clk``); 45 nets changed and
  26 new; every net routed again on the kept guides.

Top, run 30: clock tree with a bounded macro cluster (not adopted)
------------------------------------------------------------------

The widest clock nets of run 29's tree (``4_cts``, read by a script of this
run) are the leaf ``clknet_leaf_2_clk``, which clocks three of the top's
clock gates at y = 155 and 396 um from a buffer at y = 290 um (279 um of
half-perimeter), and gated leaves such as ``clknet_4_10__leaf__13686_``,
whose eight registers stand within 10 um of each other and a ninth
(``u_merger.fifo_data[6][33]``) 110 um away. The tree builder clusters the
clock gates and other non-register sinks of ``clk`` "in groups of up to 4
and with maximum cluster diameter of 470.9 um" (CTS-0029). The tree step
was run again on run 29's placement with ``-macro_clustering_max_diameter
50 -macro_clustering_size 4`` (4 threads): the gate leaf fell to 91 um, but
another gate leaf rose to 154 um, the gated register leaves did not change
(their clusters follow the buffers' load), and setup after the tree's
repair read -87.7 ps against -28.3 ps. Not adopted: the split of far clock
leaves stays in the routed repair.

Engine, run 31: the ECO of e0a67b0 on run 28's routed repair
------------------------------------------------------------

Run 28's databases, with the ECO and finishing stages of e0a67b0
(``make engine-final engine-views`` in a checkout of that commit, on a copy
of run 28's build, which make found up to date through the routed repair).
The ECO gained two things: a last step that swaps the register of an
endpoint still under the setup target one Vt faster (its setup time is
shorter), kept only when its own pins' setup and hold stay at their targets;
and a setup target of 4 ps at the engine (``LZD_ECO_SETUP_MARGIN``), since
this extraction read run 28's failing path 3.0 ps better than sign-off. A
first try of the step crashed in the timer (``Signal 6``, an index out of
range in ``sta::TableBlock<sta::Edge>``) on its second endpoint, since it
held path objects across a swap; it now reads the endpoints off by name
first, as the setup step does.

* ECO: 68 leaf buffers faster for port skew, 329 cells faster for setup, 10
  slower for hold, 4 leaf buffers faster, then two endpoint registers::

      eco: register u_range_decoder/fifo_count\[1\]$_SDFF_PP0_ SDFHx1_ASAP7_75t_R to SDFHx1_ASAP7_75t_L: endpoint -5.4 to 5.7 ps; its pins' setup -5.4 to 5.7 ps, hold 24.8 to 21.7 ps
      eco: register u_range_decoder/in_ready$_SDFF_PN0_ SDFHx1_ASAP7_75t_R to SDFHx1_ASAP7_75t_L: endpoint 3.5 to 10.7 ps; its pins' setup 3.5 to 10.7 ps, hold 24.0 to 14.8 ps

  +4.13 ps of setup on its extraction after it (360 cells swapped in all).
* Sign-off, full (``signoff run signoff/lzd_engine.toml -j 6 --record``)::

      PASS  slack        36 of 36 items passed, 401 s
      PASS  drc          3 of 3 items passed, 1890 s
      SIGNOFF PASS lzd_engine: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

  Setup +1.5 ps at SS, +103.4 ps at TT, +152.9 ps at FF; hold +19.0, +17.1
  and +8.4 ps; slew at most 318.8 ps against 320; port skew 55.37 ps at SS
  against 55.55 ps, from the earliest port register
  (``u_range_decoder/bound_carry[12]``, 55.4 ps before the mean), which the
  ECO's port-skew step does not move, since it takes only late leaves; clock
  pin slew 26.3 ps; IR 0.31% and 0.36%; 47.15 mW; mutants 27 of 30 and 20
  of 20; 21,553 markers in the stock rules, none judged.
* Own checks: utilization 45.21% and SLVT 0.7% (302 cells) pass; the clock
  tree check fails (register skew 105.1 ps at SS, bank ``g_bank[1]`` of the
  probability store +75.4 ps from the registers' mean); the scan check
  passes (4 chains of 938 to 940 flops).

Top, run 32: the ECO of e0a67b0 on run 29's routed repair, with run 31's views
-------------------------------------------------------------------------------

``make top-final`` at e0a67b0 on a copy of run 29's build, with run 31's
engine views (the routed engine's LEF equals the tree's, so the top's
placement stood). ECO: 11 leaf buffers faster (``lzd_leaf_split_3`` to
SLVT took the hold endpoint from -18.8 to -9.0 ps), one endpoint register
faster (``u_input_buffer.slot_page[3][4]``, -1.8 to +9.7 ps); setup
+1.17 ps and hold -8.99 ps on its extraction, three slew pins left.

* Sign-off, full (``signoff run signoff/lzd_top.toml -j 10 --record``)::

      SIGNOFF OPEN lzd_top (not signed off): 26 passed; open: slack, clocks, electrical; not applicable: frozen, antenna, rebuilt, faults, record

  Open, each under its row in ``signoff/pending``: hold -9.0 ps at FF in
  both modes (``u_merger.fifo_data[6][28]`` to
  ``u_merger.fifo_data[7][22]/SI``), slew at three pins at SS and one at TT
  (``place9609/A`` 344.7 ps), clock-pin slew at 6 pins (66.8 ps at TT).
  Setup passes; DRC (3,563 s), LVS, routing, IR, mutants and levels (on run
  31's passing engine) pass.
* Own checks on runs 31 and 32: idle power 4.4% (engine) and 12.9% (top
  with its engines) at SS, 0.4% and 8.6% at typical, pass; scan (20 chains at
  the top) and four-state on the netlists pass; flat timing fails (SS hold
  -6.3 ps across an engine boundary, FF hold -9.0 ps); the clock-tree check
  fails (194.7 ps register skew at SS at the top).
