Engine clock tree and global route
==================================

The engine's tree was built on the placement of run 9 with the SRAM clock
pins taken off the clock net (``flow/cts_pre.tcl``). The tree builder then
clocked 3,735 registers and 62 clock gates. Afterwards each bank got a BUFx4
beside a leaf of the register tree (``flow/cts_post.tcl``), the SDC was read
again with the tree built, and setup and hold were repaired. The run used
``cts_post.tcl`` as committed in e9657a5, in which a bank's buffer could take
the buffer of a neighbouring bank as its leaf. That happened once (bank 3 of
the probability store shares bank 2's leaf net ``clknet_4_6__leaf_clk_regs``).
The later commits skip the project's own buffers and clock-gate leaves, so a
rebuild can hang bank 3 one leaf further on.

Run 11 (tree, estimated parasitics)::

    cts_post: before repair
    worst slack max -179.01
    worst slack min -86.76
    [INFO RSZ-0094] Found 855 endpoints with setup violations.
    [INFO RSZ-0046] Found 3101 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 370 hold buffers.

Run 12 (global route, then the flow's repair on global-route parasitics)::

    [INFO RSZ-0094] Found 1424 endpoints with setup violations.
       0* | ... | -305.151 |   -14750.2 |   -90411.1 |   1424 | cw_write_data\[94\]$_DFF_P_/D
    final | ... |  -99.907 |    -3466.8 |   -19873.2 |    833 | u_window/_5724_/ENA
    [WARNING RSZ-0062] Unable to repair all setup violations.
    [INFO RSZ-0046] Found 3450 endpoints with hold violations.

.. list-table::
   :header-rows: 1

   * - Figure (slow corner unless noted)
     - Run 11, before repair
     - Run 11, after repair
     - Run 12, before repair
     - Run 12, after repair
   * - Setup WNS (ps)
     - -179.0
     - +1.95
     - -305.2
     - -99.9
   * - Setup TNS (ps)
     - -31,736
     - 0
     - -90,411
     - -19,873
   * - Setup endpoints failing
     - 855
     - 0
     - 1,424
     - 833
   * - Hold WNS, with 20 ps margin (ps)
     - -86.8
     - +18.7
     - -186.2
     - -109.7
   * - Overflow
     - not run
     - not run
     - 0
     - 0
   * - Area
     - 44% utilization
     - +2.2%
     - 
     - +3.2% in hold repair

The tree puts every clock gate near the root, so that gated and free
registers end up balanced. The gates are therefore clocked about 260 ps ahead
of the registers that compute their enables (``_27952_/CLK`` at 216.9 ps
against 505.5 ps at ``u_copier.ex_held_load``, run 11), and the enable paths
lose that much of the cycle. They lead both runs before repair, and one of
them (``u_window/_5724_/ENA``) is the worst endpoint left after run 12. The
register tree itself is deep: 375 to 478 ps of insertion at the slow corner,
103 ps of skew over the registers, with the banks 59 to 88 ps after the
registers' mean (``make check-clock-tree-engine`` on run 11).

Global-route parasitics cost 300 ps of setup and 200 ps of hold against the
tree's estimate. The hold misses are on scan inputs and on short paths
between registers of different branches, so skew rather than data paths
moved. Timing the tree of run 11 in a session of its own, once with the
placement estimate and once after a fresh global route (3 threads), shows
where::

    === placement estimate          === global route
    worst slack max -15.01          worst slack max -268.19
    worst slack min 19.13           worst slack min -94.22

    2    3.59   34.74  246.31  420.03 ^ clkbuf_leaf_13_clk/Y (BUFx8_ASAP7_75t_R)
    1    1.11   21.81   30.97  451.00 ^ _27952_/GCLK (ICGx1_ASAP7_75t_R)

The leaf buffer that clocks gate ``_27952_`` takes 246 ps into 3.6 fF on
global-route parasitics, so that gate's branch (``u_copier.held_word``) is
clocked at 600 ps, while the neighbouring branch of gate ``_27953_``
(``u_copier.prev_word``) is clocked at 400 ps. The chain from
``prev_word`` to ``held_word`` then misses hold by 94 ps. The clock gates hang
on a separate tree from the registers, and a few of its leaf nets run far, so
their delay depends on how they are routed and not only on their load. The
next tree should place each gate beside its own leaf buffer, or hang the
gates on the register tree the way the banks are hung, and the tree's own
check (``make check-clock-tree-engine``) should be run on global-route
parasitics before detailed routing.

The repair added about 5,600 cells (284 setup buffers, 241 for slew and the
hold buffers) and moved cells by 8% of the wire length in legalization. The
flow then routes only the changed nets again (``global_route
-end_incremental``), and that step had not finished after more than two hours
on one thread, in the router's maze stage::

    #1 grt::FastRouteCore::mazeRouteMSMD(...)
    #4 grt::GlobalRouter::updateDirtyRoutes(bool)
    #5 grt::GlobalRouter::endIncremental(bool)
    [WARNING GRT-0273] Disabled NDR (to reduce congestion) for net: clknet_0_u_range_decoder\/_4696_

So run 12 wrote no database, and its figures after repair come from the repair's
own log.

Run 14 took the tree of run 11 through global route without the repair
(``SKIP_INCREMENTAL_REPAIR=1``) and into detailed routing, to reach a routed
engine in this pass. Global route again needed its extra iterations and
ended without overflow (23% of the M2 to M5 resources used), with -342.6 ps
of setup and -147,566 ps of TNS left unrepaired::

    Design area 16454 um^2 45% utilization.
    [INFO FLW-0009] Clock clk slack -342.550

Detailed routing's first pass on 8 threads ended with 17,375 violations after
35 minutes::

    [INFO DRT-0199]   Number of violations = 17375.
    [INFO DRT-0267] cpu time = 03:34:04, elapsed time = 00:35:43, memory = 16098.77 (MB), peak = 17618.37 (MB)

The first repair iteration took 50 minutes and left 3,185 violations::

    [INFO DRT-0199]   Number of violations = 3185.
    [INFO DRT-0195] Start 2nd optimization iteration.

The run was in its second iteration when this record was written, so the
engine has no routed database, GDS or extraction yet. An
early sign-off run on run 14's global-route database passed its lock,
placement (taps), exceptions, constrained and sdc checks, with 17,582 timed
endpoints (``signoff run signoff/lzd_engine.toml --early``).

What failed or was not checked:

- Setup (-99.9 ps, 833 endpoints) and hold (-109.7 ps with the margin) are
  not met after global route, and run 14 carries the unrepaired tree
  (-342.6 ps of setup at global route) into detailed routing.
- The clock-gate enable paths need either an earlier enable in the RTL or a
  tree that clocks each gate closer to its registers. Neither is done yet.
- The repair at global route must not leave the incremental router this much
  work. Repairing with margin at the tree, so that global route needs little,
  and routing globally once more from scratch after the repair, which takes
  5 minutes here, are the next things to try.
- After the tree the engine's utilization is 45.1% and SLVT is 1.0% of 42,095
  cells (``make CHECK_STAGE=4_cts check-util-engine check-vt-engine``), and
  the four scan chains of 933 and 934 flops shift correctly
  (``check-scan-engine``).
