Routed detours: the engine's clock tree, its hold cells and its slow nets
========================================================================

Run 64 is ``make signoff`` of d6ce35f, resumed in the build of runs 62 and 63
(the engine of e8cbbbd and the top of a3d58eb, whose inputs are those of
d6ce35f), on 7 threads. The engine's sign-off failed on setup and slew, and
the top stopped in its second routed repair. The causes were read on run 62's
databases in sessions of our own (not by the sign-off command), and the
flow's changes were tried in runs 65 to 67, outside make's ``signoff``
target.

Run 64
------

.. list-table::
   :header-rows: 1

   * - Level
     - Result
   * - lzd_engine
     - ``SIGNOFF FAIL``: 25 checks passed; ``slack`` failed on
       ``setup/func/SS``, -59.3 ps from ``out_ready`` to the clock gate
       ``u_window/_5788_/ENA``, 42 of 8,684 endpoints, -408.7 ps in all;
       ``electrical`` failed on slew in both modes at every corner, 24 pins
       over, the worst ``u_window/_3985_/A1`` at 745.3 ps against 320 ps
       (SS). Hold +8.0 ps.
   * - lzd_top
     - not signed off: the second routed repair (``5_5_route``) stopped in
       ``flow/slew_fix.tcl`` (``TypeError in method 'sta_to_db_pin'``). The
       repeater step handed the timer its loads' names as one list, whose
       escapes came through doubled, and the top's port registers
       (``in_data\[439\]$_DFF_P_/D``) were not found. The own checks of
       ``make signoff`` did not run.

Causes on run 62's engine
-------------------------

**Clock arrivals.** The registers' clock arrivals at SS were read on
``5_1_grt.odb`` three ways: the placement estimate with clock wires on M5
(which the tree's balance reads), the global routes' parasitics, and the
extraction of the detailed route (``5_2_route_fix.spef``).

.. list-table::
   :header-rows: 1

   * - Parasitics
     - Min
     - 5%
     - 50%
     - 95%
     - Max
     - Correlation with the extraction
   * - Placement estimate
     - 539.6
     - 549
     - 560
     - 576
     - 581.8
     - 0.21
   * - Global routes
     - 557.4
     - 569
     - 602
     - 645
     - 797.6
     - 0.975
   * - Extraction
     - 524.3
     - 533
     - 560
     - 586
     - 681.3
     - 1

The global routes see what the extraction sees, about 1.5 times as wide; the
estimate does not. The worst wire delays agree: ``lzd_balance_net_124``
188.1 ps on the global routes, 118.4 ps extracted, 11.5 ps estimated.

**A far clock pin.** ``lzd_balance_net_124`` ran from a chain beside its
driver in the window channel (113, 106 um) to the clock gate
``u_window/_5791_`` in the port strip (144, 64 um), across the window's east
SRAM column. The global router keeps a clock net on M4 and M5 only while no
pin on it is a register's clock pin (a clock gate's counts); this one was
routed on the signal layers, 215 um for 73 um, 122 um of it on M2 and M3. It
was the only clock pin more than 25 um from its net's driver in the tree.

**Incremental routes.** The tree's nets that drive tree cells alone carried
222 um of M2 and M3 in the flow's final guides, and 61 um after a first
global route of the same tree alone (``lzd_balance_net_183``: 62.7 um against
4.0 um, 52.5 ps of wire extracted). The global-route stage's legalizations
move clock buffers beside the new cells, and their nets are routed again
incrementally.

**Hold cells.** The global-route stage's hold repair read the spread of the
global routes and put in 1,725 delay cells. On the routed engine after the
ECO, 137 HB4xp67 cells on failing setup paths had 27 to 160 ps of hold slack
to spare: the worst endpoint, ``u_window/_5788_/ENA``, had an HB4xp67 of
61.7 ps in front of it and 160.5 ps of hold slack at FF.

**Detours of signal nets.** The window's logic sits in the window channel
and its output FIFO in the port strip, across the same SRAM column. On the
detailed route, before the routed repair, 603 pins were over the slew limit;
``u_window/_0924_`` ran 42.7 um from its driver to its loads and was routed
286.4 um, by way of the gap between the groups and the south band. Its
driver, an AO21x2, has no larger size, and the repeater step judged the
straight distance, under half its 90 um spacing, so the net kept 52.8 fF of
wire and read 745.3 ps at sign-off.

Changes
-------

.. list-table::
   :header-rows: 1

   * - Change
     - File
     - Trial on run 62's databases (own sessions)
   * - A register or clock-gate clock pin more than 35 um from its net's
       driver gets a buffer beside it before the balance
     - ``flow/cts_register_balance.tcl``, ``flow/lzd_engine.cts_balance.tcl``
     - one pin on run 62's tree
   * - The tree's cells stand FIRM through the global-route stage's repairs
     - ``flow/grt_post.tcl``, ``flow/flow.mk``
     - see run 65
   * - The global-route stage's delay cells on failing setup paths take a
       smaller cell of their family where hold keeps the target; slow drivers
       on those paths a faster or larger cell
     - ``flow/route_fix.tcl``, ``flow/flow.mk`` (both levels)
     - on run 62's ECO database and extraction: 137 cells HB4xp67 to
       HB1xp67 and ``u_range_decoder/_7482_`` INVx1 to INVx6; setup -71.2 to
       -30.8 ps and TNS -1,042.1 to -45.4 ps, hold +8.05 ps before and after,
       read in a fresh session on the changed database
   * - A net whose routed wire is longer than half the repeater spacing gets
       a repeater at its detour's turn even where its loads are near
     - ``flow/slew_fix.tcl``
     - on run 62's detailed route: 603 pins over the limit, 0 after three
       rounds in the session (18 repeaters, 11 of them at detours, and the
       rest by sizes and Vts), before legalization and routing
   * - Load pins are looked up one name at a time
     - ``flow/slew_fix.tcl``
     - mends run 64's stop at the top

Inside the repair's session, after replace_cell on extracted nets, the
timer's design-wide worst slack read -1,405.9 ps where report_checks and a
fresh session read -30.8 ps; the step therefore judges each change by the
slack at the changed cell's output and at the drivers before it, not by the
design-wide figures.

Run 67 tried the balance on the global routes' parasitics (a global route
before each reading). Its first reading warned of missing routes to pins
(EST-0026), and the second global route stopped the tree stage with
GRT-0116 (congestion). That option was not kept.
