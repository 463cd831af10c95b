The top's clock tree on the engine's later views (runs 73 to 79)
=================================================================

Run 72's final top failed the project's clock-tree check (``make
check-clock-tree-top``) with 184.2 ps of register skew at SS, an SRAM pin
+39.1 ps and the engines' registers +39.8 to +53.3 ps from the top
registers' mean, against 55.5 ps and 27.8 ps. This record gives the causes
found, the changes of 8e11b3e and 96b6aa1, and the runs that measured them,
up to ``make signoff`` of 1e4f201 (runs 78 and 79).

Causes
------

Three causes were read off run 72's final database and the databases of runs
69 and 71 (the check's own logs, and views written from run 69's tree and
global-route databases in a session of each corner).

1. The engine's views moved after the top's tree was built. The top's tree
   stage balanced the engines on the views of the engine's tree stage; the
   engine's second balance at global route then delayed its registers, and
   its routed trim moved them again. The mean of the views' two clock tree
   paths:

   .. list-table::
      :header-rows: 1

      * - Views written from
        - SS
        - FF
        - TT
      * - the engine's tree stage (run 69)
        - 511.0 ps
        - 294.0 ps
        - 374.9 ps
      * - the engine's global route (run 69)
        - 570.8 ps
        - 329.1 ps
        - 419.8 ps
      * - the routed engine (run 71)
        - 558.2 ps
        - 317.1 ps
        - 402.8 ps

   Views before the routed stage read placement parasitics. On run 72's own
   tree stage, read with the routed views, the engines' registers already
   stood +35.9 to +41.9 ps from the top's mean at SS; routing moved them
   4 to 11 ps further.

2. The register balance skipped the engine root gates by a name prefix,
   ``u_engine[0-9]_gate``, which also matched the gates' enable registers
   (``u_engineN_gate.enable``). These four registers were never padded and
   stood 140 to 153 ps ahead of the top's mean at SS, on the tree stage and
   routed alike. Without them run 72's final top reads 75.5 ps of register
   skew at SS (912.1 to 987.6 ps), and 43.2 ps at its tree stage.

3. The rest of the spread comes from the routing of the top's tree, which
   the tree stage's placement estimate does not see. Between run 72's tree
   stage and its final database the registers' offsets from the mean
   correlate 0.44 at SS; the merger's FIFO branches moved most, entry 1's
   tag and user registers 35 ps earlier and entry 2's data registers 42 ps
   later. The earliest register at SS, ``u_merger.fifo_tag[1][10]``, read
   -9.6 ps from the mean at the tree stage and -44.3 ps routed.

Changes
-------

- 8e11b3e: ``make signoff`` places the top on the views of the engine's
  tree stage while the engine is routed globally, then writes the engine's
  views from its global route and builds and routes the top's tree on those.
  The register balance matches the root gates by their own names. The top's
  second routed repair trims its tree as the engine's does, judging the
  engines' registers on the routed views and keeping them within 20 ps of
  the top registers' mean by moving the top's tree delay chain.
- 96b6aa1: the top's trim takes the sinks one per leaf, refuses a change
  that raises the registers' excess by more than 2%, tries up to three sizes
  or Vts of a cell, and takes every cell again twice once no change helps.

Run 73: the top's tree on the global-route views
------------------------------------------------

Run 70's placement of the top (the same synthesis and placement as ``make
signoff`` gives) through the tree stage of 8e11b3e's balance on the views of
run 69's global route, 6 threads, then global route and detailed route on
4 threads. The detailed route was stopped by the kernel's out-of-memory
killer beside the two detailed routes of runs 75 and 76, which repeat its
tree and global route figure for figure.

.. list-table:: Top, tree stage at SS and FF (placement estimate)
   :header-rows: 1

   * - Figure
     - Run 72's tree, routed views
     - Run 73, global-route views
     - Run 73, routed views
   * - Register skew at SS
     - 170.6 ps
     - 43.2 ps
     - 43.2 ps
   * - Engines' registers from the mean, SS
     - +35.9 to +41.9 ps
     - -15.2 to -9.3 ps
     - -28.4 to -22.4 ps
   * - Engines' registers from the mean, FF
     - +34.2 to +38.6 ps
     - +13.4 to +17.8 ps
     - +1.1 to +5.4 ps
   * - SRAM pins from the mean, SS
     - +3.4 to +6.8 ps
     - +4.0 to +7.4 ps
     - +4.0 to +7.4 ps

The balance kept ten stages between the spine and the top's tree, three of
them in SLVT (run 72: eight). The top's registers are clocked at a mean of
1,004.2 ps at SS. At global route setup read -27.58 ps and hold +11.48 ps.

Run 74: the trim on run 72's routed top
---------------------------------------

Run 72's ECO database through the second routed repair of 8e11b3e on run
71's views, 6 threads. The trim's session moved the engines' registers from
+48.9 to +13.5 ps at SS and from +48.6 to +38.3 ps at FF in 7 changes (the
first three slowed the tree delay chain), and left 196.7 ps of register
skew, since that tree still had the unbalanced enable registers. The run was
stopped in its detailed route to free memory for runs 75 and 76.

Runs 75 and 76: ``make signoff`` of 8e11b3e
-------------------------------------------

``make FLOW_CORES=8 signoff`` was started at 13:32 on a clean clone of
8e11b3e with an empty build folder, and ran start to end without a change to
the clone. The engine is run 75, the top run 76.

Engine, run 75
~~~~~~~~~~~~~~

The engine's flow is unchanged by 8e11b3e, and run 75 repeats run 71 figure
for figure: ``signoff run signoff/lzd_engine.toml`` ends ``SIGNOFF PASS
lzd_engine: 27 passed``, setup +8.49 ps at SS, hold +10.1 ps at FF, clock
skew 49.4 ps, port skew 24.5 ps, worst slew 315.4 ps at SS against 320 ps,
IR drop 0.41%, 47.82 mW at TT, 40,588 cells at 45.83%. The engine's tree
stage was written at 13:48, its global route at 13:59, its final GDS at
15:35.

Top, run 76
~~~~~~~~~~~

The top's tree stage and global route repeat run 73's (ten stages, setup
-27.58 ps and hold +11.48 ps at global route). The first routed repair read
-51.55 ps of setup and -11.43 ps of hold on the detailed route's
extraction; the first ECO, on run 75's views, +13.59 and -38.76 ps in its
session. The second repair's trim of 8e11b3e made 9 changes on that
extraction and left 78.4 ps of register skew at SS (below); its detailed
route stopped three times on DRT-1231 and routed on the fourth try. The
second ECO read +8.79 ps of setup and +4.52 ps of hold in its session.

``signoff run signoff/lzd_top.toml`` (``-j 4 --record``) ends ``SIGNOFF
PASS lzd_top: 28 passed`` after 3,974 s. The project's checks
(``signoff-checks``) all pass but the top's clock tree, so ``make signoff``
exits with an error::

    check_clock_tree: FAIL register skew 78.7 ps at slow; SRAM pin u_input_buffer.u_bank2.u_ram/clk +36.1 ps from the registers' mean at slow

The engines' registers pass, at -14.5 to -3.3 ps from the mean at SS and
+7.4 to +16.5 ps at FF (run 72: +39.8 to +53.3 and +37.0 to +45.5 ps).
The run took 5 h 10 min, from 13:32 to the last check at 18:42.

The trim on run 76's ECO database
---------------------------------

The second repair's session (``flow/route_fix.tcl`` alone, 4 threads) was
run four times on run 76's first ECO database and its extraction, each time
with one more change to the trim (the switches of 96b6aa1). Figures are the
trim's own, at SS and FF, before the reroute.

.. list-table::
   :header-rows: 1

   * - Trim
     - Changes
     - Register skew SS, FF
     - SRAM pins SS, FF
     - Engines SS, FF
   * - none (start)
     - 0
     - 78.0, 37.7 ps
     - +37.1, +26.0 ps
     - -32.8, +12.0 ps
   * - 8e11b3e (run 76)
     - 9
     - 78.4, 37.7 ps
     - +31.3, +22.2 ps
     - -19.6, +19.7 ps
   * - one sink per leaf
     - 108
     - 86.7, 39.1 ps
     - +12.5, +16.4 ps
     - -9.1, +22.7 ps
   * - and the 2% guard
     - 23
     - 61.9, 33.3 ps
     - +8.3, +18.0 ps
     - -15.5, +19.9 ps
   * - and three passes
     - 27
     - 58.7, 36.1 ps
     - +10.5, +19.7 ps
     - -18.7, +19.8 ps
   * - and three steps a cell (96b6aa1)
     - 50
     - 44.0, 31.7 ps
     - +9.1, +18.5 ps
     - -19.6, +21.4 ps

Without the guard the trim took an SRAM pin nearer the mean by making
``clkbuf_1_1_0_clk``, above half the top's registers, faster, and the
registers' excess over the window doubled (5,134 to 10,967 ps). The
earliest leaf, under ``u_merger.fifo_tag[1]``, is fed by a BUFx8 that drives
it alone, and one size smaller was no slower there.

Run 77: the top of run 76 through 96b6aa1's second repair
----------------------------------------------------------

Run 76's build was copied before its second repair ended, make's dates were
set with ``make -t`` up to the top's first ECO database (no engine input
and no stage before the top's second repair differ between 8e11b3e and
96b6aa1), and ``make -k FLOW_CORES=8 signoff-top signoff-checks`` ran the
rest. The trim repeated its session figures (50 changes, 44.0 ps at SS);
the detailed route of the changed nets stopped four times on DRT-1231 and
routed on the fifth try. The second ECO read +10.76 ps of setup and
+12.53 ps of hold in its session.

``signoff run signoff/lzd_top.toml`` ends ``SIGNOFF PASS lzd_top: 28
passed`` after 3,552 s.

.. list-table:: Top at sign-off, runs 76 and 77
   :header-rows: 1

   * - Item
     - Run 76 (8e11b3e)
     - Run 77 (96b6aa1)
   * - Setup at SS
     - +1.9 ps, ``s_axis_tvalid`` to ``buffer_tready``
     - +11.6 ps, ``s_axis_tvalid`` to ``buffer_tready``
   * - Hold at FF
     - +8.7 ps, ``s_axis_tvalid`` to ``u_input_buffer.beat_is_last[0]``
     - +9.9 ps, ``m_axis_tready`` to ``m_axis_tuser[2]``
   * - Slew
     - no pin over, worst 288.5 ps at SS
     - no pin over, worst 288.5 ps at SS
   * - Clock-pin slew at TT; port skew of ``clk`` at SS
     - 47.1 ps; 32.8 ps
     - 47.1 ps; 23.6 ps
   * - IR drop, power at TT
     - 1.09%, 217.06 mW
     - 1.09%, 217.02 mW
   * - Cells, utilization
     - 23,888, 81.00%
     - 23,885, 81.00%

.. list-table:: The top's clock-tree check on the final databases
   :header-rows: 1

   * - Figure
     - Run 72
     - Run 76
     - Run 77
   * - Register skew, SS / FF / TT
     - 184.2 / 98.7 / 129.5 ps
     - 78.7 / 37.9 / 52.4 ps
     - 47.1 / 31.8 / 36.4 ps
   * - SRAM pins from the mean at SS
     - +31.2 to +39.1 ps
     - +31.1 to +36.1 ps
     - +10.0 to +15.1 ps
   * - Engines' registers from the mean, SS and FF
     - +39.8 to +53.3 ps, +37.0 to +45.5 ps
     - -14.5 to -3.3 ps, +7.4 to +16.5 ps
     - -12.1 to -0.8 ps, +9.7 to +18.8 ps
   * - Mean register insertion at SS
     - 956.2 ps
     - 1,006.9 ps
     - 1,004.5 ps

On both final databases the reset pins reach their outputs within their
bounds at SS, read in a session of our own on the final netlist and SPEF:
``rst_n`` to ``s_desc_ready`` 245.6 ps against 270 ps, ``presetn`` to
``prdata[14]`` 843.2 ps against 1,970 ps.

Runs 78 and 79: ``make signoff`` of 1e4f201
-------------------------------------------

``make FLOW_CORES=8 signoff`` was started at 20:13 on a clean clone of
1e4f201 (the flow of 96b6aa1) with an empty build folder, and ran start to
end without a change to the clone; make exited 0 at 01:03 (4 h 50 min). The
engine is run 78, the top run 79.

- Engine, run 78: ``SIGNOFF PASS lzd_engine: 27 passed``, every figure that
  ``--record`` writes equal to run 75's (setup +8.49 ps at SS, hold
  +10.1 ps at FF, 47.82 mW, 40,588 cells). Its final GDS was written at
  21:59.
- Top, run 79: the stages up to the first ECO read as in run 76 (-27.58 ps
  of setup at global route, -51.55 ps on the detailed route's extraction,
  +13.59 and -38.76 ps in the first ECO's session). The second repair's
  detailed route stopped four times on DRT-1231 and routed on the fifth
  try; the first three stops were on run 77's pins, the fourth on
  ``u_input_buffer.next_page[16][3]/D`` where run 77 stopped on
  ``next_page[8][3]/D``. The second ECO read +10.76 ps of setup and
  +12.53 ps of hold in its session, as in run 77. ``signoff run
  signoff/lzd_top.toml`` ends ``SIGNOFF PASS lzd_top: 28 passed``, and
  every figure that ``--record`` writes equals run 77's: setup +11.6 ps at
  SS, hold +9.9 ps at FF, 217.02 mW, 23,885 cells.
- Every one of the project's checks passes (``signoff-checks``). The
  top's clock tree reads as on run 77::

      check_clock_tree: PASS worst register skew 47.1 ps at slow (limits: skew 55.5 ps, SRAM offset 27.8 ps, block offset 27.8 ps)

  with SRAM pins +10.0 to +15.1 ps and the engines' registers -12.1 to
  -0.8 ps from the mean at SS (+9.7 to +18.8 ps at FF), and the engine's
  reads 49.4 ps. Flat timing reads setup +8.5 ps and hold +25.0 ps at SS,
  setup +145.8 ps and hold +7.9 ps at FF; IR drop over both levels
  1.465%; idle power 13.9% at SS and 10.4% at TT at the top, 4.3% in the
  engine; ECO room 44.25 um2 at the copier and 36.94 um2 at the APB block.
- The reset pins on run 79's final netlist and SPEF, in a session of our
  own at SS: ``rst_n`` to ``s_desc_ready`` 245.6 ps against 270 ps,
  ``presetn`` to ``prdata[14]`` 843.2 ps against 1,970 ps.

Open
----

The top's second repair needed five tries of its detailed route in runs 77
and 79, of the six that ``flow/route_fix.sh`` allows (DRT-1231 on flop pins
that the repair did not touch), and the fourth stop fell on different pins
in the two runs.
