Balanced clock trees at both levels (runs 42 to 44)
===================================================

Runs 40 and 41 failed the clock-tree check on the tree builder's latency
padding (engine register skew 139.0 ps, top 171.7 ps, against the budget's
55.5 ps), and the engine missed setup by 52.8 ps on ``rst_n``'s resets into
``u_prob_store``, whose registers the padding clocked 70 ps before sign-off's
port reference. These runs try the trees without the padding, balanced on the
timer's arrivals (``flow/cts_register_balance.tcl``), on the placements of
runs 40 and 41. Each ran the flow's tree stage and global route (ORFS
``do-cts`` and ``do-grt`` at 4 threads) on a copy of the placed database, not
under make. Figures are at SS unless named; the clock-tree figures are those
of ``make check-clock-tree-*`` (``CHECK_TREE_STAGE`` as given), on estimated
parasitics with M5 clock wires.

Run 42: the engine, flow of 33b9d62, on run 40's placement
-----------------------------------------------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 40 (padded tree)
     - Run 42
   * - Register skew at global route, SS / FF / TT
     - 139.0 ps at sign-off
     - 61.0 / 39.2 / 43.3 ps
   * - SRAM clock pins from the registers' mean, SS
     - +46.1 ps at sign-off
     - -6.4 to +7.4 ps
   * - Clock gate branches, register means at SS
     - not measured
     - 522.7 to 556.5 ps
   * - Setup and hold after the tree's repair
     - not recorded
     - +5.57 ps, +17.86 ps
   * - Setup and hold at global route, after its hold step
     - -116.32 ps, +10.62 ps
     - -124.57 ps, -30.76 ps
   * - Delay cells of global route's hold step
     - 688
     - 1,141, and 999 more tried and taken out again for setup

The balance step padded 32 nets with 117 stages in its first pass and 26 to
41 nets in each of four more. Global route's hold step left 18 endpoints
without setup room for a cell. A session on the global-route database
(placement parasitics) named the worst setup paths: ``out_ready`` and
``rst_n`` into ``u_window/out_keep`` and ``u_window/closed``, whose path
carried three HB4xp67 cells (about 330 ps) that the hold step had put there
for ``rst_n``'s paths of zero minimum input delay. That reading used the
platform's clock-wire resistance, not the tree's M5, and is not a sign-off
figure. The engine's reset is now registered at its port (37fe2b1), which
takes ``rst_n``'s fanout out of the port budget and those hold paths with it;
no run has measured that change yet.

With the SRAM buffers padded to the registers' mean (aa1a214), the tree stage
alone on the same placement read register skew 59.4 ps at SS, 42.1 ps at FF
and 48.9 ps at TT, SRAM pins -15.9 to +11.8 ps at SS, and setup +2.00 ps and
hold +17.28 ps after the tree's repair.

Run 43: the top, flow of 33b9d62, on run 41's placement
-------------------------------------------------------

The top's tree scripts without padding were merged after 20ac61f, so run 41
did not use them. Run 43 ran them on run 41's placement with run 40's
engine views.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 41 (padded tree)
     - Run 43
   * - Register skew at global route, SS / FF / TT
     - 171.7 ps at sign-off (SS)
     - 46.0 / 55.9 / 45.1 ps
   * - SRAM clock pins from the registers' mean, SS
     - +85.4 ps at sign-off
     - +18.2 to +30.6 ps
   * - Engine registers from the registers' mean, SS and FF
     - up to +43.5 ps (FF) at sign-off
     - -13.0 to -3.6 ps, +18.9 to +25.8 ps
   * - Setup and hold at global route, after its hold step
     - -42.96 ps, +9.90 ps
     - -38.14 ps, +11.47 ps

So the balanced top costs no setup on run 41's placement, where the trial on
run 38's (``doc/plan.rst``, Tree skew) read -103.35 ps. It fails the check by
0.4 ps of skew at FF and 2.8 ps on ``u_input_buffer.u_bank1``'s SRAM pin.

Tree-stage trials of the SRAM buffers' feed, on run 41's placement (the tree
stage alone, 2 to 4 threads):

.. list-table::
   :header-rows: 1

   * - Flow
     - Register skew SS / FF / TT
     - SRAM pins from the mean
     - Engine registers, FF
   * - aa1a214: SRAM buffers one level up, padded to the mean
     - 64.4 / 75.0 / 68.3 ps
     - +20.5 to +33.4 ps (SS)
     - +20.0 to +26.1 ps
   * - Two levels up (``LZD_SRAM_CLIMB = 2``), a wire repeater counted as a level
     - 48.8 / 44.9 / 40.5 ps
     - -8.5 to +30.0 ps (FF and TT)
     - +22.2 to +28.3 ps
   * - 9a57bbd: two levels up, wire repeaters not counted
     - 47.6 / 49.9 / 40.4 ps
     - +15.0 to +16.5 ps (SS), -3.7 to +12.2 ps (FF)
     - +19.3 to +25.4 ps

With one level up the SRAM buffers were already later than the mean before any
padding, so padding to the mean changed nothing. Two levels up brought banks 0
and 1 near the mean; banks 2 and 3 climbed through a wire repeater of the tree
builder, which counted as a level, and stayed late. The flow now skips wire
repeaters when it climbs, and with that the top's tree stage passes the
clock-tree check at every corner (9a57bbd, ``make check-clock-tree-top
CHECK_TREE_STAGE=4_cts``); setup and hold after the tree's repair read
+4.95 ps and -82.09 ps, the hold left for global route's step. It has not
been taken further.

Run 44: the top with a flatter free-page search (not adopted)
-------------------------------------------------------------

Run 41's worst top paths end at ``u_input_buffer.slot_page``. A restructured
``lzd_input_buffer`` searched the lowest free bit of all eight groups beside
the group search and then selected one. Yosys's ``equiv_make``,
``equiv_simple -seq 2`` and ``equiv_induct -seq 2`` proved it equal to the
committed RTL (2,073 equivalence cells proven), and a copy with the selected
bit inverted left 2 unproven. The top built from synthesis to global route
on it (4 threads, run 40's engine views) read -83.48 ps of setup at global
route before its hold step, against -39.11 ps on run 43, with the worst path
from ``in_valid[3]`` into ``slot_page[5][4]`` rather than from ``free_map``.
A new placement moves such figures by tens of picoseconds, so the run does
not show the change to be worse, but it shows no gain; the change was not
committed.

The engine's routed register skew (run 49)
------------------------------------------

The engine's clock-tree check reads the tree stage with clock wires estimated
on M5 and the final database with the flow's extraction. On run 49 (``make
signoff`` of 257ec73) the check's script, run on copies of the databases:

.. list-table:: The engine's register skew, run 49
   :header-rows: 1

   * - Stage
     - SS
     - FF
     - TT
     - SRAM pins from the registers' mean, SS
   * - Tree (``4_cts``, estimated)
     - 69.3 ps
     - 37.1 ps
     - 48.0 ps
     - -11.7 to +14.2 ps
   * - Final (``6_final.spef``)
     - 145.4 ps
     - 94.2 ps
     - 113.2 ps
     - -42.0 to +2.2 ps

The tree stage already misses the 55.5 ps budget at SS. The check takes the
mean of each pin's early and late arrival; the late arrivals alone spread
from 526.5 to 601.4 ps, the 1st to 99th percentile over 72 ps and the 5th to
95th over 37 ps, so the miss is not a few outliers: the balance pads a branch only in
whole 33 ps stages, and once it is three quarters of a stage early, so each
branch keeps up to about 25 ps of error, and a leaf's own spread (up to half
a stage before it is split) adds to it.

Routing then adds most of the rest on a few nets. We compared, on the late arrivals, each tree
cell's input wire delay at the tree stage with the same delay on the final
extraction: over the 402 clock nets with more than 1 ps of estimated wire
delay the routed delay is a median 1.17 times the estimate (90th percentile
1.85), and the wires from the tree's last stages to the registers grew by at
most 2.7 ps. A few nets grew by 20 to 35 ps each, and their drivers by
another 10 to 28 ps from the added load. The latest register,
``u_sequencer/remaining[4]`` (late arrival 680.2 ps, against 593.2 ps at the
tree stage), hangs below such nets: chain buffer
``lzd_balance_buf_9`` at x = 117.1 um feeds ``lzd_balance_buf_190`` and
``lzd_balance_buf_117`` at x = 138.9 um, which feed leaf
``clkbuf_leaf_157_clk`` back at x = 112.2 um. The balance put the chain's
cells 2 um apart beside their driver, and the placement's legalization moved
them about 20 um. On the final extraction ``lzd_balance_net_117`` has 20 fF
and 2,542 ohm of resistance summed over its segments, where M5's rate in the
estimate gives about 520 ohm for the 27 um between its cells; its wire delay
reads 27.4 ps against 4.5 ps at the tree stage.

Two changes follow, neither made yet: balance in finer steps than one BUFx4
stage, and keep the chain's cells where the balance puts them, or balance on
the global route's parasitics, where such nets show.

Runs 53 and 54: the engine's balance in finer steps (tree stage)
----------------------------------------------------------------

``flow/cts_register_balance.tcl`` takes three settings from the environment,
each defaulting to what the flow has used so far: ``LZD_BALANCE_ROUND``
(0.25; a branch is padded once it is 1 - round of a stage early),
``LZD_BALANCE_DELAY_CELL`` (BUFx4) and ``LZD_BALANCE_STAGE_PS`` (33 ps).
Runs 53 and 54 built the engine's tree stage again from copies of run 49's
placed database, at 3 threads, outside make, and ``make
check-clock-tree-engine`` read each tree stage.

- Run 53, ``LZD_BALANCE_ROUND=0.5`` (padded once half a stage early): the
  five passes padded 36 to 54 nets each and raised the latest register from
  566.3 to 626.2 ps (run 49: 591.7 ps). Register skew 43.7 ps at SS, 29.3 ps
  at FF and 32.5 ps at TT, SRAM pins -13.5 to +10.8 ps from the registers'
  mean: the check passes at the tree stage, where run 49 read 69.3 ps. The
  mean register insertion at SS is 569.1 ps against 535.7 ps. The tree's
  repair ended at setup +0.50 ps, with 252 hold buffers and hold +6.90 ps
  (run 49: 2,689 and +20.0 ps).
- Run 54, BUFx2 delay cells at an assumed 22 ps a stage: each pass overshot
  its target, and the latest register climbed from 566.3 to 777.8 ps in five
  passes. It was stopped before the tree's repair.

Run 53 then went on to global route at 4 threads. On the global routes,
before their repair, it read setup -307.23 ps and hold -142.35 ps (run 49 at
the same point: -319.76 and -137.72 ps). The global router then stopped with
GRT-0183 (heap underflow during 3D maze routing, net
``u_range_decoder/net14043``) after 11 min, in the incremental route of
``flow/grt_post.tcl``'s repair; it was not started again. The flow's
default stays at 0.25 until a routed build shows what half-stage padding
does to the routed skew, setup and hold.

Run 57: the balance target held from the second pass (engine, tree stage)
-------------------------------------------------------------------------

Run 53's passes kept padding: each pass measured the 95th percentile of
the arrivals again, and each pass's overshoot (a branch is padded in whole
stages, up to half a stage past the target) raised the next target. Run 57
built the engine's tree stage again from run 49's placement outside make
(ORFS's tree step, then ``flow/cts_post.tcl`` up to the balance, without
the tree's repair), 2 threads, and ``scripts/check_clock_tree.py`` read
each result with the same settings as ``make check-clock-tree-engine``.
All three variants pad at half a stage, and place the chains off the SRAMs
(35bb1a9): none of their chain cells was legalized more than 10 um from its
driver.

.. list-table:: The engine's tree stage on run 49's placement, run 57
   :header-rows: 1

   * - Variant
     - Targets of passes 2 to 5
     - Chain cells
     - Register skew, SS / FF / TT
     - Mean register insertion, SS
   * - A: 5 passes, target measured in each
     - 571.2, 583.3, 601.8, 614.3 ps
     - 314
     - 56.5 / 35.5 / 40.1 ps (fails)
     - 576.9 ps
   * - B: 10 passes, target measured in each
     - rising to 662.3 ps in pass 8
     - not finished
     - stopped after pass 8
     - not measured
   * - C: 5 passes, target held from pass 2
     - 571.2 ps in each; pass 5 padded nothing
     - 250
     - 36.3 / 29.1 / 30.5 ps (passes)
     - 536.9 ps

Variant C is the flow's setting from 35bb1a9 (``LZD_BALANCE_HOLD_TARGET``
defaults to 1).

Run 59: the top's tree stage on run 58's placement
--------------------------------------------------

The same procedure on the top, on run 58's placement and its engine views
(run 58's engine tree stage, below), 2 threads, read with the settings of
``make check-clock-tree-top``:

- A, padded once three quarters of a stage early, target held: 275 chain
  cells; register skew 68.6 ps at SS (fails), 37.0 ps at FF; engines'
  registers -28.6 to +14.1 ps from the top's registers' mean (fails at SS).
- B, padded once half a stage early: 291 chain cells; register skew
  36.5 ps at SS, 30.1 ps at FF; the engines' registers -32.4 ps at SS
  (fails). The step that sets the engines' offset had judged -20.8 ps: the
  chain between the spine and the top's tree, placed in fixed 2 um steps
  and legalized only after the step, clocked the top's registers 11.3 ps
  later than the step had judged.
- C, as B with the chain placed off the blocks and legalized before the
  new part-stage step (1e2512e): nine stages with three in SLVT; register
  skew 36.5 ps at SS, 30.1 ps at FF, 31.2 ps at TT; SRAM pins -2.8 to
  +17.4 ps and the engines' registers -15.5 to +17.6 ps from the mean. The
  check passes at the tree stage, and the step's own figures (-15.3 to
  +17.7 ps) match the check's.

Run 56: the engine on the flow of 1e2512e, from run 49's placement
------------------------------------------------------------------

A trial outside ``make signoff``: a copy of run 53's build (run 49's placed
engine), with the flow of 1e2512e from the tree stage on, 6 threads.

- Tree stage: the balance padded 36, 44, 55 and 21 nets in its first four
  passes and none in the fifth (target held at 571.2 ps), 250 chain cells,
  none legalized more than 10 um from its driver. The tree's repair ended
  at setup -0.56 ps and hold +17.81 ps. ``make check-clock-tree-engine``
  at the tree stage: register skew 38.7 ps at SS, 28.1 ps at FF, 29.1 ps
  at TT; SRAM pins -12.6 to +4.6 ps from the registers' mean. PASS.
- Global route, first try (flow of 35bb1a9): ``repair_design`` on the
  global routes' parasitics stopped after 129 buffers with GRT-0183 (heap
  underflow in 3D maze routing, net ``u_range_decoder/net13441``), as run
  53's had. OpenROAD's issue tracker holds the same error from incremental
  routing (issues 3494 and 10273), and a later change there recovers from
  it instead of stopping (pull request 11404); the installed OpenROAD
  (26Q2) stops. The resizer routes each new buffer at once, before it is
  legalized.
- Global route, second try (1e2512e, ``repair_design`` on placement
  parasitics): completed. Setup -236.48 ps and hold +8.80 ps on the global
  routes (run 49: -203.45 and +11.82 ps), 982 delay cells for hold, 199 of
  them taken out again for setup (run 49: 732 and 53). One slew miss that
  only the global routes show stays for the routed repair
  (``u_window/_3958_/A1``, 836.5 ps on the global routes).
- Detailed route: 1 h 59 min beside run 58's, 0 violations after its
  sixth iteration (peak 18.5 GB).
- Routed repair: setup -218.40 ps and hold -2.33 ps on the extraction
  before it (run 49: -189.18 ps); 86 cells resized, 108 delay cells for
  hold, 543 nets changed and 119 new, routed again.

Run 56's routed register skew, and run 60: a Vt trim on the routed tree
-----------------------------------------------------------------------

``scripts/check_clock_tree.py`` on run 56's detailed route
(``5_route_drt.odb``) with the routed repair's extraction
(``5_2_route_fix.spef``), before that repair: register skew 105.8 ps at
SS, 89.5 ps at FF, 98.1 ps at TT (38.7, 28.1 and 29.1 ps at the tree
stage); SRAM pins -42.3 to -3.0 ps from the registers' mean at SS. Run 49
read 145.4 ps at SS on its final database. The latest register,
``u_window/out_data[77]`` (615.8 ps at SS, 584.8 ps at the tree stage),
hangs below chain net ``lzd_balance_net_172``: its driver stands at
(92.1, 102.5) um and its three leaves at (147.1, 62.2), (112.1, 56.6) and
(103.8, 86.8) um, and its wire delay reads 56.8 ps routed against 18.0 ps
estimated, with 25.6 ps more in the leaf it drives from the added load.
The growth is again on a few long nets in the window channel (the largest
ten stages grew by 11 to 39 ps of wire each; the median stage by 0.0 ps).
The earliest register, ``u_window/cw_pend_word[1]``, is 10.5 ps earlier
than at the tree stage.

Run 60 tried a trim on that routed database, without new cells or wires
(``flow/clock_skew_trim.tcl``, not a stage of the flow): at SS, the
latest register's highest buffer whose registers would all stay at least
12 ps after the earliest register goes one Vt faster, and this repeats.
After 49 swaps it stopped, since no buffer above the then latest register
(``cw_end_data[48]``) could go faster without passing the earliest.
``check_clock_tree.py`` on the trimmed database and the same extraction:

.. list-table:: Run 56's routed engine, before and after the trim (run 60)
   :header-rows: 1

   * - Corner
     - Register skew, routed
     - After 49 Vt swaps
   * - SS
     - 105.8 ps
     - 64.2 ps
   * - FF
     - 89.5 ps
     - 75.6 ps
   * - TT
     - 98.1 ps
     - 72.4 ps

The trim takes the late side in (latest register 615.8 to 574.1 ps at SS)
but cannot move the early side, since the tree's buffers are already in
the slowest Vt (RVT); the SRAM pins stay 36.8 ps early at SS. A routed
skew repair therefore needs delay on the early branches too (cells, and
the changed nets routed again, as the routed repair does for hold), or a
tree built in a middle Vt so that a trim can go both ways. Neither is in
the flow yet.

Run 56 to its final database
----------------------------

The routed repair's routing took about an hour beside run 58's (0
violations), and the ECO (``flow/eco.tcl``) went from -118.13 ps of setup
and +9.86 ps of hold to +8.26 ps of setup in its session, with 191 Vt
swaps, one leaf made faster for port skew, and every routed net keeping its
wires. ``make check-clock-tree-engine CHECK_TREE_STAGE=6_final`` on the
final database and its SPEF: register skew 94.6 ps at SS, 84.4 ps at FF,
90.6 ps at TT (run 49: 145.4, 94.2 and 113.2 ps); SRAM pins -50.2 to
-1.3 ps from the registers' mean at SS. The check fails. Sign-off was not
run on this trial.

Run 61: the routed tree's long nets, and a trim at SS and FF
------------------------------------------------------------

A trial build of ae4b1db outside ``make signoff`` (engine and top from
synthesis, 6 threads each) read the engine's register skew at 38.7 ps at
SS at its tree stage, as run 56 did, and 104.0 ps at SS and 88.9 ps at FF on
its detailed route (``check_clock_tree.py`` on ``5_route_drt.odb`` and the
routed repair's extraction). The late registers sit behind a few long tree
nets. The estimate below is the tree stage's (placement, clock wires at
M5's resistance), taken on the routed database:

.. list-table:: Run 61's engine, the tree nets with the most wire delay at SS
   :header-rows: 1

   * - Net
     - Wire delay, routed
     - Estimated as at the tree stage
     - Routed length
     - Half-perimeter
   * - ``lzd_balance_net_172``
     - 57.7 ps (175 ps slew at the far pin)
     - 18.0 ps
     - 161 um, 95 um of it on M2 and M3
     - 101 um
   * - ``lzd_balance_net_79``
     - 54.2 ps
     - 19.7 ps
     - 168 um
     - 106 um
   * - ``lzd_balance_net_180``
     - 35.0 ps
     - 7.1 ps
     - 136 um
     - 57 um
   * - ``lzd_balance_net_134``
     - 18.6 ps
     - 24.8 ps
     - 128 um, on M4 and M5
     - 124 um

The tree's layer range (M4 and M5) is in the database, yet the global
router's guides for ``lzd_balance_net_172`` already hold 13 boxes on M2
and 14 on M3, and a global route of the tree database in a session of its
own gives ``lzd_balance_net_79`` 15 boxes on each. Nets routed straight
on M4 and M5 read as estimated or better (``lzd_balance_net_134``).

The routed repair now trims the tree on its extraction
(``flow/clock_skew_fix.tcl``, from e8cbbbd). A Vt swap keeps the cell's
outline and pins, so its nets keep their wires, but it moves a cell's delay
about half as much at FF as at SS, while a long net's excess stays, so a
trim judged at SS alone overshoots at FF. On run 61's routed engine and
extraction, in a session of its own (libraries and the SPEF of both
corners, as in the routed repair):

.. list-table:: Trims of run 61's routed engine (``check_clock_tree.py``, register skew)
   :header-rows: 1

   * - Trim
     - SS
     - FF
     - TT
     - SRAM pins at SS
   * - none (routed)
     - 104.0 ps
     - 88.9 ps
     - not run
     - -41.2 ps
   * - SS alone, 14 Vt swaps
     - 43.6 ps
     - 63.6 ps
     - 55.2 ps
     - -22.9 ps
   * - SS and FF, summed excess as the measure, 68 changes
     - 59.9 ps (trim's count)
     - 59.2 ps (trim's count)
     - not run
     - -22.7 ps (trim's count)
   * - SS and FF, spread first and summed excess for ties, 40 Vt swaps (the flow's)
     - 49.1 ps
     - 48.0 ps
     - 38.9 ps
     - -9.2 ps

The last passes the check (55.5 ps of skew, SRAM pins within 27.8 ps;
23.1 ps at FF). A variant that could also put delay cells in front of early
branches reached 67.0 and 64.1 ps by the trim's count and is not kept. The
trim runs in the engine's routed repair only: at the top it would move the
registers' mean that the engines' offset is judged against. The long nets
themselves, and their guides on M2 and M3, stay open.

Run 62: the trim in the flow, on a tree with a longer detour
------------------------------------------------------------

Run 62 (the engine of e8cbbbd, with the copier's read pair of 5495693) read
36.6 ps of register skew at SS at its tree stage. Its detailed route left
one chain net far longer than on run 61: ``lzd_balance_net_124``, a
two-pin net of 73 um half-perimeter, is routed 215 um, 122 um of it on M2
and M3, and reads 118.4 ps of wire delay and 355 ps of slew at its load.
``lzd_balance_net_183`` reads 52.5 ps (136 um routed for 70 um).

.. list-table:: Run 62's routed engine, register skew (the trim's count, SS and FF)
   :header-rows: 1

   * - Session
     - Before the trim
     - After
   * - The routed repair of the flow (after its slew step), 13 changes
     - 123.8 ps SS, 87.5 ps FF
     - 101.5 ps SS, 76.7 ps FF
   * - Own session on ``5_route_drt.odb``, the flow's trim, 70 changes
     - 144.5 ps SS, 118.1 ps FF
     - 109.1 ps SS, 83.9 ps FF
   * - Own session, 400 tries a step in place of 40, 89 changes
     - 144.5 ps SS, 118.1 ps FF
     - 66.8 ps SS, 81.1 ps FF

After the repair's routing, ``check_clock_tree.py`` on ``5_route_pre_eco.odb``
and its extraction reads 101.1 ps at SS, 76.5 ps at FF and 86.2 ps at TT,
SRAM pins within 23.5 ps: the check fails.

No trim of Vts and sizes brings a single 118 ps wire into a 55.5 ps budget
at both corners. The trim stays in the flow, since it takes part of the
excess out, but the cause is the routing of the tree's long nets: they
need to stay on M4 and M5 without detours, or be cut into short nets, ahead
of the detailed route. That is the next change to the tree.
