make signoff from a clean checkout (runs 28 to 35)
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

make signoff of e6fe3a4 on a new machine (runs 33 and 34)
---------------------------------------------------------

The machine had been replaced again and its build folder was gone.
``make FLOW_CORES=8 signoff`` was started at 17:27 on a clean clone of
e6fe3a4 with an empty build folder, with nothing else on the machine (15
cores). Two commits were pulled into that clone while it ran, each before
the step that reads it: 11467f1 (the top's routed repair, below) at 18:30,
before the top's repair began (18:40) and as the engine's began, whose own
session had already read the earlier ``flow/route_fix.tcl``; the engine's
path through that file is the same in both, since what changed acts only
with ``LZD_ROUTE_ALL`` or ``LZD_CLOCK_SPLIT``, which the engine does not
set. 3b81d4b (``flow/route_fix.sh``) at 19:05. Times are the stage logs'.

* Engine: synthesis 1 min 13 s, the tree and its views 12 minutes after the
  start; global route 6 min 21 s (-473.4 ps before its repair, -192.7 ps
  after it, hold +12.1 ps after the delay cells); detailed route 43 min 21 s
  (17,120 markers after the first pass, 2 left at the end, on
  ``cw_read_data[167]``, peak 20.0 GB). The routed repair read 41 pins over
  the slew limit (worst 367.3 ps), changed 10 drivers (3 larger) and took
  33 nets and the marked one out. Its routing session then stopped::

      [ERROR DRT-1231] Pin u_range_decoder/fifo_data\[0\]\[87\]$_DFF_P_/SE does not have access point

  as on run 23, and ``flow/route_fix.sh`` ended there instead of listing the
  pin and starting the session again: its ``set -e`` ended the script at the
  failing command, before the loop read the log. ``make signoff`` went on
  with the top (``make -k``) and then stopped after its second step. Fixed
  in 3b81d4b.
* Top, run 34, on the engine's tree views: synthesis 26 s, global placement
  4 min 14 s, the tree with its repair 14 min 49 s (4,118 hold buffers, and
  RSZ-0064 as before), global route 5 min 43 s (-71.5 ps, hold +11.6 ps),
  detailed route 30 min 56 s (7,198 markers after the first pass, 0 after
  the last, peak 21.2 GB). These are run 29's figures: the top repeated its
  run to the end of the detailed route.

The rest was started at 19:22 in the same clone, at 3b81d4b, with
make's own targets: ``make -k -j2 FLOW_CORES=8 signoff-engine top-final``,
then the top's sign-off run (``signoff run signoff/lzd_top.toml -j 10
--record``, as for run 32) and ``make -k signoff-checks``.

Engine, run 33
~~~~~~~~~~~~~~

* Routed repair again, same figures; the routing session stopped on the same
  pin, and the script listed it and started again: 662, 386, 376, 30, 12, 12
  and 0 markers, 28 min 9 s, peak 20.0 GB.
* ECO (e0a67b0's, with the engine's targets of flow.mk): setup -113.0 ps
  before it; 9 leaf buffers faster for port skew (latest port register
  +64.2 ps to +48.0 ps from the mean), 247 cells faster for setup; +4.04 ps
  of setup and +8.60 ps of hold after it, no hold swap, no register swap.
* GDS and views at 20:07, 2 h 40 min after the start.
* Sign-off, full (``signoff run signoff/lzd_engine.toml -j 4`` from
  ``make signoff-engine``)::

      PASS  slack        36 of 36 items passed, 508 s
      PASS  drc          3 of 3 items passed, 1267 s
      SIGNOFF PASS lzd_engine: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, goals, faults

  Setup +4.1 ps at SS, +115.8 ps at TT, +168.6 ps at FF; hold +4.8, +10.3
  and +9.6 ps; slew at most 319.0 ps (``place9296/A``, SS) against 320;
  port skew 43.7 ps at SS against 55.55 ps; clock-pin slew 27.0 ps; IR
  0.36%; 47.15 mW; mutants 27 of 30 and 20 of 20; 41,785 cells, 5,071.5 um2,
  45.19%; 21,547 markers in the stock rules, none judged.

Top, run 34
~~~~~~~~~~~

The routed repair of 11467f1. Run 32 had missed hold by 9.0 ps at FF into
a register that a split clock copy clocked later, kept three pins over the
slew limit that the repair had left under it before its full reroute, and
six clock pins over 60 ps behind a split made at the median. With
``LZD_ROUTE_ALL`` (the top only) the repair now judges slew 30 ps under the
limit, splits each far clock net at the widest gap between its registers,
and puts delay cells for hold only at the registers that a split moved, on
its own global routes, where a cell keeps 250 ps of setup at its pin.

* Routed repair (18:40): 28 pins over 320 ps on the extraction of the
  detailed route (worst ``place9398/A`` 659.9 ps), 69 over 290 ps: 9 drivers
  faster or larger, 49 repeaters, and 7 output ports (``prdata[*]`` up to
  515.7 ps, ``scan_out[11]``) left, since the step changes only cells and
  the Liberty sets no limit at a port. Five nets split::

      route_fix: clock net clknet_4_10__leaf__13686_ split at a gap of 109.9 um, 1 of 8 registers to lzd_leaf_split_0 (BUFx8_ASAP7_75t_R) at 177.6 204.7 um
      route_fix: clock net net10615 split at a gap of 1.4 um, 6 of 7 registers to lzd_leaf_split_1 (BUFx12f_ASAP7_75t_SL) at 173.0 218.8 um
      route_fix: clock net net10612 split at a gap of 61.0 um, 1 of 6 registers to lzd_leaf_split_2 (BUFx16f_ASAP7_75t_SL) at 179.0 301.1 um
      route_fix: clock net clknet_4_2__leaf__13685_ split at a gap of 54.5 um, 3 of 7 registers to lzd_leaf_split_3 (BUFx8_ASAP7_75t_R) at 178.1 205.1 um
      route_fix: clock net clknet_leaf_2_clk split at a gap of 143.9 um, 2 of 4 registers to lzd_leaf_split_4 (BUFx8_ASAP7_75t_R) at 202.1 396.0 um

  Hold on the session's global routes: 4 endpoints under 10 ps at SS and 15
  at FF on the moved registers; 13 delay cells, 2 endpoints without the
  setup room. The session's global routes read the rest of the design
  differently from the global-route stage (worst hold -69.1 ps at an SRAM's
  write data, which the stage had repaired), as the smoke test of this step
  on the engine had shown; those endpoints are left. Full reroute: 7,037,
  958, 516, 14, 2, 2 and 0 markers, 28 min 53 s, peak 20.8 GB.
* ECO (at the engine's routed views, 20:08): setup -81.1 ps and hold
  +3.05 ps before it; 123 cells faster for setup, one slower for hold, 16
  leaf buffers faster (``clkbuf_leaf_26_clk_regs`` to SLVT took its
  endpoints from -33.6 to -17.6 ps), 13 endpoint registers faster (the
  ``u_input_buffer.slot_page`` registers from ``in_valid[3]``); -1.75 ps and
  hold +10.15 ps after it. Four pins stayed over the slew limit: the
  drivers ``wire3109``, ``wire3111``, ``wire3104`` (BUFx16f) and
  ``place9610`` (BUFx3) were already at SLVT.
* GDS at 20:15, 2 h 48 min after the start.
* Sign-off, full (``signoff run signoff/lzd_top.toml -j 10 --record``,
  started 20:22)::

      OPEN  electrical   7 of 13 items passed, 58 s
      OPEN  slack        41 of 42 items passed, 59 s
      OPEN  clocks       14 of 16 items passed, 341 s
      PASS  drc          3 of 3 items passed, 1692 s
      FAIL  levels       0 of 1 items passed, 0 s
              fail lzd_engine: no run of its own has judged this GDS; see 'signoff help levels'
      SIGNOFF FAIL lzd_top (not signed off): 24 passed; failed: levels; open: slack, clocks, electrical; not applicable: lock, frozen, antenna, rebuilt, faults, record

  Hold passes: +11.6 ps at SS, +16.7 ps at TT, +10.2 ps at FF (run 32:
  -9.0 ps at FF). Setup misses by 1.754 ps at SS in the func mode at one
  endpoint (``in_valid[3]`` to ``u_input_buffer.slot_page[3][4]/D``; +63.8
  ps in the shift mode). Clock-pin slew: 2 of 4,092 pins over 60 ps at TT,
  60.454 ps at ``u_merger.fifo_data[6][34]`` (run 32: 6 pins, 66.8 ps).
  Slew: 4 pins at every corner, 445.5 ps at SS at ``lzd_repeater_715359/A``.
  Port skew 54.3 ps at SS against 55.55 ps. DRC (402 of 2,009 windows, 156,847
  markers in stock rules, none judged), LVS, routing, IR (0.72%), mutants
  and the rest pass; 24.70 mW; 23,788 cells, 3,370.8 um2, 81.09%. The
  levels check failed because this run was started at 20:22, while the
  engine's own run (``make signoff-engine``, ended 20:29) was still writing
  its output folder. The same run wrote ``signoff.csv``, whose power figure
  (24.70 mW) is the top's own; run 32's record (213.3 mW) had counted the
  engines' runs too.
* The checks concerned again, on the same database and with the pending
  rows of this commit (``signoff run signoff/lzd_top.toml --only
  slack,clocks,electrical,levels -j 4``)::

      OPEN  slack        41 of 42 items passed, 92 s
      OPEN  electrical   7 of 13 items passed, 92 s
      OPEN  clocks       14 of 16 items passed, 354 s
      PASS  levels       1 of 1 items passed, 0 s

* Own checks (``make -k signoff-checks``): four-state (RTL and netlists),
  scan (4 chains of 938 to 940 flops in the engine, 20 of 115 to 1,325 at
  the top), utilization (45.19%, 81.09%), SLVT share (0.5%, 4.8%), idle
  power (engine 4.2% at SS and 0.3% at typical, top with its engines 12.7%
  and 8.6%) and the IR share (1.035%) pass. Flat timing fails at SS: setup
  -1.8 ps (the sign-off endpoint), hold -8.8 ps from ``s_axis_tvalid`` (the
  port budgets' reference), across the engines' boundaries +21.8 ps and
  -1.9 ps (run 32: -6.3 ps, before the top's ECO took a hold target of
  10 ps); FF passes (+187.3 ps, +10.2 ps). The clock-tree check fails at
  both levels: register skew 94.0 ps at SS in the engine (bank
  ``u_prob_store/g_bank[1]`` +86.5 ps), 195.4 ps at the top.

Diagnosis and next step: the top's three open checks come from its
routed repair. The four slew pins sit on long nets (three of about 360 um
from BUFx16f drivers at the die's bottom edge, each with one repeater
halfway, and one of 173 um from a BUFx3), which one repeater a net does
not bring under the limit, and which the full reroute made longer than
the repair's extraction showed. The setup endpoint's launch register
``in_valid[3]`` is clocked through the copy made for ``net10612``. The
next changes are repeaters every 80 to 100 um along a long net, a second
repair judged on the extraction after the full reroute, and an ECO step
that takes a launching register one Vt faster; none has been run.

Top, run 35: a second routed repair and ECO on run 34's database
----------------------------------------------------------------

Run 34's ECO database (``5_4_eco.odb``), copied into a work folder of its
own, with the scripts of 3b81d4b and the ECO of e2dd3aa, run with the
flow's own commands outside make, on 8 threads:

* Second routed repair (``flow/route_fix.sh`` without ``LZD_ROUTE_ALL``:
  no split, no hold step, slew judged at the limit) on the ECO's
  extraction: the 4 pins of run 34 (445.5, 386.1, 360.1 and 338.2 ps at
  SS); a repeater halfway along each of the three nets from ``wire3109``,
  ``wire3111`` and ``wire3104`` (now about 90 um a segment), and
  ``place9610`` BUFx3 to BUFx24 at SLVT (360.1 to 307.8 ps on the
  estimate); 5 nets changed and 3 new, routed incrementally: 736, 603, 602,
  9, 2, 2 and 0 markers, 27 min 29 s, peak 21.0 GB, with no DRT-1231.
* ECO with two new steps: a clock buffer whose register clock pins read
  over 65 ps at SS goes one Vt faster, and an endpoint that its own register
  leaves under the margin takes its launching register one Vt faster::

      eco: clock pin slew: clkbuf_4_2__f__13686_ BUFx8_ASAP7_75t_R to BUFx8_ASAP7_75t_L, 71.5 to 65.2 ps; its registers' setup 527.1 to 539.3 ps, hold 16.9 to 13.6 ps
      eco: register in_valid\[3\]$_SDFFE_PN0P_ SDFHx1_ASAP7_75t_R to SDFHx1_ASAP7_75t_L: endpoint u_input_buffer.slot_page[3][4]$_DFF_P_/D -2.5 to 3.0 ps; its pins' setup -2.5 to 28.9 ps, hold 31.5 to 22.3 ps

  with one leaf buffer for hold (``clkbuf_4_5_0__13696_``); setup -2.52 ps
  before and +0.62 ps after, hold +9.94 and +10.67 ps, no pin over the slew
  limit. A first try of the step stopped with ``eco: new cell _13712_``: the
  clock-slew step had reused the name of the session's record of every
  cell's master; it now keeps its own names.
* Finishing stage and GDS (engine of run 33).

* Sign-off, full (``signoff run signoff/lzd_top.toml -j 10 --record``, in
  a clone of e2dd3aa whose build folder held this database, run 33's engine
  and its sign-off output, and no pending row)::

      PASS  electrical   13 of 13 items passed, 79 s
      PASS  slack        42 of 42 items passed, 79 s
      PASS  clocks       16 of 16 items passed, 512 s
      PASS  drc          3 of 3 items passed, 1937 s
      PASS  levels       1 of 1 items passed, 0 s
      SIGNOFF PASS lzd_top: 28 passed; not applicable: lock, frozen, antenna, rebuilt, faults, record

  Setup +0.6 ps at SS (``u_input_buffer.entry_order_discard[3]`` to
  ``slot_page[0][3]``), +142.0 ps at TT, +187.3 ps at FF; hold +11.8, +15.8
  and +10.6 ps; slew at most 319.5 ps (``_13864_/Y``, SS); clock-pin slew
  57.461 ps at TT; port skew 54.3 ps at SS against 55.55 ps; IR 1.09% and
  1.12%, with the engines' power (213.3 mW in all; run 34's run, whose levels
  check had not found the engine's run, had read 0.72% and 24.7 mW); DRC
  over 402 of 2,009 windows, 156,883 markers in stock rules, none judged;
  23,791 cells, 3,371.6 um2, 81.09%.
* Own checks on runs 33 and 35: four-state on the netlists, scan (20
  chains), SLVT 4.8%, utilization 81.09%, idle power 12.7% at SS and 8.6% at
  typical, IR share 1.483% (VSS) pass; flat timing fails at SS (setup
  +0.6 ps; hold -16.9 ps from ``s_axis_tvalid`` on 10 endpoints, the port
  budgets' reference; boundaries +21.4 and -1.4 ps) and passes at FF; the
  clock-tree check fails (195.4 ps register skew at SS).

The committed flow (flow/flow.mk) now makes these the top's stages
``5_5_route`` and ``5_6_eco`` after its first ECO, with the same scripts
and settings; the first ECO then has the two new steps as well, which run
34's did not, so a rebuild from a clean checkout is not run 35 to the bit.

make signoff of 76252f1 in one command (runs 37 and 38)
-------------------------------------------------------

``make FLOW_CORES=8 signoff`` was started at 22:59 on a clean clone of
76252f1 with an empty build folder, and ran to its end in one command for
the first time. Nothing was pulled into the clone. For most of the run the
machine also ran the mutant analysis of a bench change (3 threads), the
project's CI (at a lower priority) and the top of run 39 (4 and then 6
threads at a lower priority), so the load average stood at 15 to 28 on 15
cores between 23:30 and 01:00. Times are the stage logs' and the database
files'.

Engine, run 37
~~~~~~~~~~~~~~

* Synthesis 1 min 11 s, global route 7 min 26 s (-192.69 ps and hold
  +12.07 ps after its repair, 162 delay cells), as on run 33.
* Detailed route 43 min 8 s: 16,852 markers after the first pass and none
  at the end, where run 33 had kept two (on ``cw_read_data[167]``). The
  routed repair therefore took no marked net: 3 drivers resized, 36 nets
  routed again (746, 360, 355, 5 and 0 markers), with no DRT-1231 this
  time.
* ECO: 215 cells to another Vt; setup +4.08 ps and hold +9.49 ps after it.
* GDS at 00:34, 1 h 35 min after the start.
* Sign-off (``signoff run signoff/lzd_engine.toml -j 4``, from ``make
  signoff-engine``)::

      PASS  slack        36 of 36 items passed, 580 s
      PASS  drc          3 of 3 items passed, 1318 s
      SIGNOFF PASS lzd_engine: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, goals, faults

  Setup +4.1 ps at SS (``u_copier.plan_left[4]`` to the address of
  ``u_window/g_bank[2]``), +120.7 ps at TT, +180.0 ps at FF; hold +3.2 ps at
  SS (``scan_in[0]`` to ``u_copier.held_word[9]/SI``), +9.7 ps at TT,
  +9.5 ps at FF; slew at most 317.2 ps (``_23830_/C``, SS) against 320;
  port skew 43.0 ps at SS against 55.55 ps; clock-pin slew 26.4 ps; IR
  0.36%; 47.15 mW; mutants 27 of 30 and 20 of 20; 41,784 cells,
  5,071.2 um2, 45.19%; 21,492 markers in the stock rules, none judged.

Top, run 38
~~~~~~~~~~~

* Placed, given its tree and globally routed on the engine's tree views as
  run 34 was, with the same figures: 4,118 hold buffers at the tree, global
  route -71.46 ps and hold +11.48 ps after 513 delay cells, detailed route
  34 min 36 s (7,161 markers after the first pass, none at the end).
* First routed repair as on run 34: 71 pins over 290 ps (the ``prdata``
  ports left, up to 633.4 ps), 5 drivers resized, 5 clock nets split at
  the same gaps, 13 delay cells on the moved registers; full reroute 7,170,
  968, 633, 20, 7, 7 and 0 markers.
* First ECO, now with the clock-pin and launching-register steps of e2dd3aa
  (run 34's had neither): -83.31 ps and hold +2.39 ps before it; 105 cells
  faster for setup, 2 slower for hold, 16 leaf clock buffers faster,
  ``clkbuf_4_2__f__13686_`` one Vt faster for clock-pin slew (74.1 to 68.0 ps
  at SS) and ``u_input_buffer.slot_page[3][4]`` one Vt faster (-7.5 to
  +4.0 ps); +3.70 ps and hold +9.74 ps after it.
* Second routed repair: 4 pins over 290 ps, 3 repeaters
  (``wire3109``, ``wire3107`` and ``u_engine3``'s ``out_keep[54]``) and
  ``place9610`` from BUFx3 to BUFx8 (343.1 to 306.3 ps); incremental route
  of 5 nets, 6 markers and then 0, 33 minutes.
* Second ECO: ``clkbuf_4_2__f__13686_`` one Vt faster again (68.3 to
  64.7 ps); +4.27 ps and hold +9.70 ps after it.
* GDS at 01:39, 2 h 40 min after the start.
* Sign-off (``signoff run signoff/lzd_top.toml -j 4``, from ``make
  signoff-top``, started after the engine's run had ended)::

      PASS  slack        42 of 42 items passed, 309 s
      PASS  clocks       16 of 16 items passed, 710 s
      PASS  drc          3 of 3 items passed, 3898 s
      PASS  levels       1 of 1 items passed, 0 s
      SIGNOFF PASS lzd_top: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults

  Setup +4.3 ps at SS (``in_valid[3]`` to ``u_input_buffer.slot_page[3][4]``,
  the endpoint that run 34 missed by 1.754 ps), +140.1 ps at TT, +186.5 ps at
  FF; hold +10.1 ps at SS (``u_engine1/out_keep[6]`` to
  ``u_merger.fifo_keep[2][6]``), +17.3 ps at TT, +8.0 ps at FF
  (``m_axis_tready`` to ``merger_tvalid``); slew at most 315.0 ps
  (``lzd_repeater_315331/A``, SS) against 320; clock-pin slew 59.202 ps at
  TT (``u_merger.fifo_data[6][34]``) against 60; port skew 54.2 ps at SS
  against 55.55 ps; IR 1.094% on VDD and 1.119% on VSS, with the engines'
  power (213.3 mW); mutants 26 of 30 and 17 of 20 (the bench of 76252f1);
  DRC over 402 of 2,009 windows, 156,979 markers in stock rules, none
  judged; 23,768 cells, 3,369.0 um2, 81.09%.

The sign-off runs were not made with ``--record``, so ``signoff.csv`` still
holds runs 31 and 35.

Own checks (``make -k signoff-checks``, the checks of 76252f1): four-state
on the RTL and on the netlists, scan (4 chains of 938 to 940 flops in the
engine, 20 of 115 to 1,325 at the top), SLVT share (0.5%, 4.8%),
utilization (45.19%, 81.09%), idle power at SS (engine 4.2%, top with its
engines 12.7%) and the IR share (1.481% on VSS) pass. Flat timing fails at
SS (setup +4.3 ps, hold -14.9 ps from the port budgets' reference, and
-4.4 ps across the engines' boundaries) and passes at FF. The clock-tree
check fails at both levels (register skew 95.7 ps at SS in the engine, with
bank ``u_prob_store/g_bank[1]`` +86.6 ps from the registers' mean; 193.9 ps
at the top). ``make signoff`` therefore ended with status 2 at 03:04, after
its last step, and the typical-corner idle power that follows the failing
step in ``signoff-checks`` did not run. We ran it afterwards with the same
command line (``make -k CHECK_STAGE=6_final CHECK_POWER_JUDGE=typical
... check-idle-power-engine check-idle-power-top``): 0.3% and 8.6%, pass.

The checks of 0f5ca33 on the same databases: the flat check with the top's
own port reference fails at SS only on the engines' boundaries (hold
-4.4 ps on 3 endpoints, ``u_engine1/u_window/out_keep[8]`` to
``u_merger.fifo_keep[2][8]``; setup +4.3 ps) and passes at FF (setup
+186.5 ps, hold +7.8 ps, boundaries +383.2 ps and +10.4 ps). ``make
check-view-derate`` passes on run 37's engine: the lowest early-over-late
ratio is 0.9364 at ``out_valid`` (SS), so the views may take at most 0.8896
against the SDC's 0.88. These boundary paths are the ones that the derate
is for (``engine_view_hold.rst``); runs 37 and 38 were built without it.

make signoff of 20ac61f (runs 40 and 41)
----------------------------------------

20ac61f carries the refitted engine outline (``engine_refit.rst``), the repair
targets and repeater chains of 17c35b8, the ECO sites of the top beside the
APB registers, and the ECO whitespace checks. ``make FLOW_CORES=8 signoff``
started at 05:03 in a clean clone under ``/var/cache``, while other jobs
used the machine's cores and memory.

- At 05:50 the kernel's OOM killer stopped the engine's detailed router at
  19 GB, with the top's tree step and other jobs running. ``make signoff``
  was started again in the same build at 05:56 and resumed at the engine's
  detailed route and the top's global route.
- At 07:32 the outer ``make`` was stopped after its second line had started,
  and its last line (``make -k -j2 signoff-top signoff-checks``) was started
  by hand at 08:10, as soon as the engine's routed views were written. The
  top's ECOs then ran beside the engine's sign-off run instead of after it.
  Every step ran from the files of 20ac61f.

Engine, run 40
~~~~~~~~~~~~~~

The first detailed route of the resumed run took 65 minutes (17,272
markers to 0). The routed repair resized one cell and put one repeater on
each of three nets. Its first routing try stopped on DRT-1231 at
``u_copier.held_word[32]``'s SE pin, and the second routed the changed nets
clean. The ECO started at -94.92 ps of setup and -14.72 ps of hold and ended
at -16.03 and -1.85 ps in its own extraction, after 32 leaf swaps for port
skew and 535 Vt swaps in all.

``signoff run signoff/lzd_engine.toml -j 4 --record`` gave SIGNOFF FAIL on
slack alone:

.. code-block:: text

   FAIL  slack        33 of 36 items passed, 229 s
   slack  max  setup  -0.052773  u_prob_store/flop_prob[371]$_SDFFE_PP0P_/D  rst_n

Setup misses by 52.8 ps at SS on 318 endpoints, 315 of them synchronous
resets from ``rst_n`` into the probability store and three from ``in_last``.
The reset's input budget counts from the port registers' mean clock
arrival, which sign-off takes at ``u_prob_store/flop_prob[473]`` (448 ps),
while ``flop_prob[371]`` is clocked at 378 ps, 70 ps earlier. The engine's
register skew is the tree builder's latency padding (``doc/plan.rst``, Tree
skew), which the engine's tree scripts do not yet remove. On run 37 the same
paths met by 10.4 ps. Hold misses by 1.8 ps at FF on one endpoint.

Top, run 41
~~~~~~~~~~~

The tree's repair inserted 729 hold buffers, and global route read -42.96 ps
of setup and +9.90 ps of hold after 902 delay cells. The first detailed route
took 53 minutes. The first routed repair split 4 clock leaves, resized 24
drivers and put repeater chains on 24 nets (55 repeaters, at most 90 um
apart; a 369 um net from ``wire3186`` took four), and found no hold endpoint
to mend. Its full reroute took 45 minutes (7,742 markers to 0).

.. list-table::
   :header-rows: 1

   * - Stage, own extraction
     - Setup (ps)
     - Hold (ps)
   * - Routed repair, before the first ECO
     - -33.24
     - -13.30
   * - First ECO (191 Vt swaps)
     - +8.37
     - -8.81
   * - Second routed repair (2 resized, 3 repeaters), second ECO
     - +8.12
     - -8.81

``signoff run signoff/lzd_top.toml -j 4 --record`` read setup +8.1 ps at
SS, +128.1 ps at TT and +178.6 ps at FF, and failed hold at FF by 8.8 ps on
four endpoints and at TT by 3.8 ps on one. Each is a scan link, a register's
QN straight into the next register's SI, such as
``u_input_buffer.next_page[9][3]`` to ``next_page[34][4]``. The ECO mends
hold by Vt swaps on a path's cells, and such a link has none, while the first
routed repair's hold step, at its 10 ps target, found nothing to mend before
the full reroute.

The rest of the top's sign-off passed, DRC included (3,819 s at -j 4), with
two more failures. Clock-pin slew read 75.9 ps at TT on 3 of 4,092 pins
(``u_merger.fifo_data[7][70]``), where the ECO had undone a faster Vt on
``clkbuf_4_10__f__13686_`` because it took hold from 14.6 to 9.9 ps, under the
12 ps target. Levels failed only because the engine's run had failed. IR
drop read 1.076%, power 213.2 mW, port skew 49.9 ps. ``make check-ir-share``,
run after the sign-off, read 1.467% over both levels (PASS).

.. code-block:: text

   SIGNOFF FAIL lzd_top (not signed off): 25 passed; failed: slack, clocks, levels

make signoff of aa1a214 (runs 47 and 48)
----------------------------------------

aa1a214 carries the balanced engine tree, the engine's reset registered at
its port, the routed repair's hold step on every endpoint and its clock-pin
slew step, and the SRAM buffers padded to the registers' mean. ``make
FLOW_CORES=8 signoff`` started at 13:52 in a clean clone under
``/var/cache``, with other jobs on the machine (trials, CI) until about 15:45.

At 15:24 the clone was fast-forwarded by mistake to a later commit of the
main line, whose flow files differ, and at about 15:27 it was reset to
2297a58, which differs from aa1a214 only in ``signoff/pending`` (the hold rows
of both levels and the engine's setup row taken out), with the three flow
files that had changed given back their earlier dates so that make would not
rebuild from them. Every stage of the engine had run by then on aa1a214's
files; the top was in its first full reroute, whose make had already read its
settings. The engine's sign-off run started at 15:23, on aa1a214's files and
the pending rows of 6e49fa5 (aa1a214 with the hold rows taken out); the top's
sign-off reads 2297a58.

The engine's sign-off failed, and ``make -k -j2 signoff-engine
top-route-on-tree`` then exited with an error once the top's first reroute
had ended (15:57), which ended ``make signoff``'s recipe before its last
line. That line, ``make -k signoff-top signoff-checks``, was started by hand
in the same build at 15:59, as on run 41; the Makefile now runs it whatever
the line before returns.

Engine, run 47
~~~~~~~~~~~~~~

- Tree stage 5 min 30 s (the balance step padded 31 nets with 114 stages in
  its first pass and 19 to 34 in each of four more); setup +3.28 ps and hold
  +17.66 ps after the tree's repair.
- Global route 8 min 17 s: 825 delay cells (140 more tried and taken out);
  setup -246.87 ps and hold +9.64 ps on the global routes.
- Detailed route 34 min 11 s at a peak of 19.9 GB, 0 markers.
- Routed repair: no clock buffer over 60 ps, 75 delay cells (50 more tried
  and taken out), 137 changed and 75 new nets, routed on the first try.
- ECO: from -209.10 ps of setup and +9.79 ps of hold to +8.29 and +9.79 ps on
  its extraction, after 463 swaps for setup, 10 leaf clock buffers for the
  endpoints left and 1 register (421 cells changed Vt).

``signoff run signoff/lzd_engine.toml -j 4 --record`` passed every group but
one, slack, clocks, DRC, LVS, IR, power, goals and mutants among them:
setup +8.29 ps and hold +9.79 ps (the figures' worst over the corners),
power 47.65 mW. It failed electrical: slew at FF 325.2 ps against 320 on 11
pins of one net, ``net8731``, a BUFx24 at SLVT with 51 loads, which reads
301.8 ps at SS. The routed repair had judged slew 15 ps under the limit on
its one extraction; the flow now judges it 30 ps under (5c37b0b).

.. code-block:: text

   SIGNOFF FAIL lzd_engine (not signed off): 26 passed; failed: electrical

The project's checks on run 47's engine, run beside the top's flow from
another clone of the same checks (``CHECK_RESULTS`` on this build):

- clock tree: FAIL, register skew 152.6 ps at SS, 100.4 ps at FF and
  120.6 ps at TT, SRAM pins -44.7 to +6.5 ps from the registers' mean at SS.
  The tree stage had read 59.4 ps on run 40's placement. The latest register,
  ``u_copier.tail_pos[5]``, is clocked at 651.6 ps through stages of 81 ps
  (``lzd_balance_buf_190``) and 89 ps (``clkbuf_leaf_157_clk``) on the
  routed wires; the cause has not been traced further.
- Vt share: PASS, SLVT 1.0% of 41,144 cells.
- Utilization: PASS, 45.95%.
- Scan: PASS, 4 chains of 939 to 940 flops.
- ECO whitespace: PASS, least free 44.97 um2 (copier) against 17.68 um2,
  9.6 um from its logic.

Top, run 48
~~~~~~~~~~~

Placed and routed on the engine's tree views while the engine routed:

- Tree stage 23 min 43 s: the balance put 8 stages between the spine and the
  top's tree (engine registers within 31.6 ps of the top's mean on the tree
  views), and the tree's repair left setup -44.41 ps and hold -82.54 ps.
- Global route 5 min 29 s: 443 delay cells; setup -63.05 ps and hold
  +11.65 ps on the global routes (run 41: -42.96 and +9.90).
- Detailed route 36 min 13 s at a peak of 21.2 GB, 0 markers.
- First routed repair: 16 cells resized, no clock leaf over 85 ps split;
  it read -65.47 ps of setup and -6.78 ps of hold before it. The full
  reroute took 33 minutes.
- First ECO, on the routed engine's views: from -65.39 ps of setup and
  -21.59 ps of hold to -28.01 and -5.22 ps, after 489 cells changed Vt
  (160 leaf clock buffers among them). The worst setup endpoints are the
  engines' root clock gates (``u_engine1_gate.u_icg``, -28.01 ps, from
  ``u_dispatcher.engine_state``), a clock gate's enable from ``free_map``
  (-18.42 ps) and ``u_input_buffer.slot_page`` (-13.04 ps). Run 41's first
  ECO ended at +8.37 ps on the padded tree.
- Second routed repair: one clock buffer changed for clock-pin slew
  (``wire10207``, 60.2 to 58.8 ps), 3 drivers given a faster Vt or a larger
  size and 7 repeaters on 4 long nets, and 257 delay cells on 257 endpoints, after which the session
  read hold +14.01 ps at FF. Its routing stopped twice on DRT-1231
  (``in_data[441]``'s SE pin, then ``u_merger.fifo_data[0][121]``'s D pin)
  and was started a third time with both nets' wires removed.
- The third try routed the changed nets in 25 minutes. The second ECO went
  from -27.57 ps of setup and +13.45 ps of hold to -14.91 and +12.38 ps (42
  cells changed Vt).

``signoff run signoff/lzd_top.toml -j 4 --record`` (started 17:29, read at
17:41, before its DRC group had ended):

- slack: FAIL, setup -14.9 ps at SS on 6 of 9,482 endpoints, the worst from
  ``u_input_buffer.free_map[19]`` to clock gate ``_24785_``'s enable; hold
  passes at every corner.
- clocks: clock-pin slew passes, so sign-off failed the group on the pending
  row kept for it (run 41's 75.9 ps), which has since left
  ``signoff/pending``; every other clocks item passes.
- electrical, LVS, equiv, power, crossings, corners and the rest read by
  then: PASS.

The top's setup misses are the paths that the padded tree had helped by a
late capture: the root gates' and clock gates' enables and ``slot_page``
(``doc/plan.rst``, Tree skew). They are the top's open item.

The top's sign-off ended at 18:41: DRC passes (4,209 s), and the verdict is

.. code-block:: text

   SIGNOFF FAIL lzd_top (not signed off): 25 passed; failed: slack, clocks; open: levels

The project's checks on runs 47 and 48 (``make signoff-checks``, same build):

- PASS: four-state (RTL and netlists, 0 unknown control samples in 1,744
  cycles), scan (engine 4 chains of 939 to 940 flops; top 20 chains of 115 to
  1,325), Vt share (1.0% and 5.1% SLVT), utilization (45.95% and 81.02%), IR
  share (1.619% on VDD over both levels), view derate, ECO whitespace
  (copier 44.97 um2 free, APB 45.01 um2, 18.9 um from its logic), idle power
  of the engine (4.3% at SS, 0.4% at TT) and of the top at TT (11.1%).
- FAIL: idle power of the top at SS, 15.1% against 15% (12.8% on run 41);
  flat timing at SS, setup -14.9 ps (the top's own miss; hold +24.1 ps, and
  across the engines' boundaries setup +144.5 ps and hold +45.5 ps), while
  FF passes (hold +9.8 ps, boundaries +30.9 ps); clock tree, engine 152.6 ps
  of register skew at SS, top 63.6 ps at SS (its SRAM and engine offsets
  pass).

make signoff of 257ec73 (runs 49 and 50)
----------------------------------------

257ec73 adds to aa1a214 the SRAM buffers fed two tree levels up past wire
repeaters (``LZD_SRAM_CLIMB``), the engine's routed repair without its
clock-slew step, the top's clock leaves split from 60 ps, and the routed
repairs judging slew 30 ps under the limit (9a57bbd, 5c37b0b). ``make
FLOW_CORES=8 signoff`` started at 20:16 in a clean clone under
``/var/cache`` on a new machine, with the pending rows of 257ec73. Trial
builds ran beside it (``registered_enables.rst``), so most stages took
longer than on run 47: the engine's detailed route 1 h 24 min, the top's
tree stage 59 min and its detailed route 1 h 13 min. Two of the trials'
detailed routes were killed by the kernel for memory; the run's own
processes were not touched.

Engine, run 49
~~~~~~~~~~~~~~

- Tree stage 12 min 56 s: no wide leaf split; the balance padded 31 nets
  with 114 stages in its first pass and 19 to 37 in each of four more. The
  tree's repair ended at setup +0.98 ps and hold +20.0 ps.
- Global route 18 min 39 s: setup -203.45 ps and hold +11.82 ps (732 delay
  cells, 53 taken out again for setup).
- Detailed route 1 h 24 min at a peak of 19.5 GB, 0 markers.
- Routed repair: 6 cells resized, 6 delay cells for hold, 119 changed and 6
  new nets, routed on the first try.
- ECO: from -189.18 ps of setup and +10.63 ps of hold to +8.00 and
  +10.63 ps, after 388 swaps for setup (349 cells changed Vt in all).

``signoff run signoff/lzd_engine.toml -j 4 --record`` (started about 23:55,
ended 00:49) passed 26 groups and failed electrical on the pending row kept
for run 47's slew alone: every slew and capacitance item passes, the worst
slew 313.2 ps at FF against 320 (``_18291_/A2``) and 296.4 ps at SS.

.. code-block:: text

   SIGNOFF FAIL lzd_engine (not signed off): 26 passed; failed: electrical; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

A commit on a side branch from 257ec73 (ae920f7) took out that row and the
top's levels row, which would fail the same way once the engine passes, and
changed nothing else. With it the clone ran the engine's sign-off again by
hand in the same build, with the same command and ``--out``, from 00:50 to
01:44, while the top's stages went on:

.. code-block:: text

   SIGNOFF PASS lzd_engine: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

Setup +8.00 ps at SS, hold +10.63 ps at FF (+22.9 ps at SS), port skew
38.1 ps, IR drop 0.49%, power 47.64 mW at TT, 45.90% utilization, DRC and
LVS clean, mutants 90% and 100%. The sign-off's clock skew figure reads
145.4 ps, which it does not judge against a limit. ``runs/signoff.csv`` holds
this run.

Engine, own checks on run 49 (the make targets of 257ec73 run by hand on the
build's final database and SPEF, since ``make signoff`` reaches them only
after the top's sign-off):

- PASS: scan (4 chains of 939 to 940 flops), Vt share (0.9% SLVT),
  utilization (45.90%), ECO whitespace (copier 44.97 um2 free against
  17.67 um2, 9.6 um from its logic), idle power (4.2% of full load at SS).
- FAIL: clock tree, 145.4 ps of register skew at SS (94.2 ps at FF, 113.2 ps
  at TT) and an SRAM clock pin 42.0 ps before the registers' mean; 69.3 ps
  at the tree stage (``balanced_trees.rst``).

Top, run 50
~~~~~~~~~~~

- Tree stage 59 min 5 s: 8 stages between the spine and the top's tree
  (engine registers within 34.1 ps of the top's mean); the balance padded 60
  nets with 202 stages in its first pass. The tree's repair stopped at its
  400 iterations with setup -70.67 ps on ``u_engine1_gate.u_icg/ENA`` (the
  root gates' enables, ``registered_enables.rst``) and hold -70.04 ps, left
  for global route.
- Global route 16 min 20 s: 476 delay cells; setup -80.81 ps and hold
  +12.03 ps (run 48: -63.05 and +11.65).
- Detailed route 1 h 13 min at a peak of 21.8 GB, 0 markers.
- First routed repair: 11 cells resized, 6 clock leaves over 60 ps split,
  1 delay cell; its full reroute took about 1 h 15 min, 0 markers.
- First ECO, on the routed engine's views: from -88.64 ps of setup and
  -7.53 ps of hold, 203 cells swapped to a faster Vt for setup and 135 to a
  slower one for hold. The ECO ended at -27.55 ps of setup and +2.75 ps of hold on its
  extraction (run 48: -28.01 and -5.22).

- Second routed repair, on the first ECO's extraction: 5 cells resized, no
  clock buffer over 60 ps, 130 delay cells for hold (target 14 ps), 141
  changed and 132 new nets. Its routing stopped on DRT-1231
  (``in_data[396]``'s D pin, as on run 48) and was started again by the
  flow with that net's wires removed; at 02:45 that second try was still
  routing.

The top's second ECO, GDS and sign-off, and the project's checks of ``make
signoff``, could not end before the session did; run 50 has no sign-off
verdict.
