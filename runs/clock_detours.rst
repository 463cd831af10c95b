Routed detours: the engine's clock tree, its hold cells and its slow nets
========================================================================

Run 64 is ``make signoff`` of d6ce35f, resumed in the build of runs 62 and 63
(the engine of e8cbbbd and the top of a3d58eb, whose inputs are those of
d6ce35f), on 7 threads. The engine's sign-off failed on setup and slew, and
the top stopped in its second routed repair. The causes were read on run 62's
databases in sessions of our own (not by the sign-off command), and the
flow's changes were tried in runs 65 to 68, built stage by stage with make's
own stage targets from copies of run 62's placed engine and run 63's
synthesized top, not by ``make signoff``.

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

Run 65: the engine of e353275
-----------------------------

Run 62's placed engine through e353275's tree stage, global route, detailed
route, routed repair, ECO and finishing stage on 7 threads, then the level's
sign-off (``make signoff-engine``) and ``make check-clock-tree-engine`` on the
final database.

.. list-table::
   :header-rows: 1

   * - Stage
     - Run 62
     - Run 65
   * - Tree stage
     - no far clock pin buffered
     - one clock gate 68.3 um from ``clknet_4_13_0_clk``'s driver, buffered
   * - Global route: register arrivals at SS, min to max
     - 557.4 to 797.6 ps (final routes)
     - 560.3 to 681.6 ps, the same on the first and the final routes
   * - Global route: delay cells; setup and hold after the stage
     - 1,725; -368.51 and -68.41 ps
     - 623; -190.95 and -4.74 ps
   * - Detailed route's extraction: setup, hold, pins over the slew limit
     - -324.49 ps, -13.08 ps, not recorded
     - -145.41 ps, -33.27 ps, 715
   * - Routed repair
     - trim 123.8 to 101.5 ps (13 changes)
     - 21 nets with detour repeaters; 4 delay cells and 8 drivers made
       faster for setup; trim 101.4 to 96.4 ps (4 changes); 156 delay
       cells for hold
   * - ECO (its own session)
     - -184.59 to -71.21 ps setup, +8.05 ps hold
     - -79.38 to -0.99 ps setup, +11.37 ps hold
   * - Sign-off
     - run 64: ``SIGNOFF FAIL``, setup -59.3 ps, slew 24 pins (745.3 ps)
     - ``SIGNOFF FAIL``, 26 groups pass and ``electrical`` fails: slew 23
       pins over at every corner and mode, the worst ``_26865_/C`` at
       376.0 ps at SS. Setup +3.7 ps at SS (``out_ready`` to
       ``u_window/_5788_/ENA``), hold +11.4 ps at FF, DRC, LVS, mutants and
       IR drop pass.
   * - Own clock-tree check (6_final)
     - run 62 after its repair: 101.1 ps at SS
     - fails: register skew 90.2 ps at SS, 73.8 ps at FF; an SRAM pin
       -34.9 ps from the registers' mean at SS

The pins over the slew limit sit behind ``lzd_repeater_2124753``, the one
repeater put at a 286 um detour's turn, whose own output net still read
381 ps in the ECO. 712af29 puts one more repeater halfway along each leg of a
detour over 2.5 spacings of wire; on run 62's detailed route that gave three
repeaters to each of the nets of about 290 um (a session of our own, before
legalization and routing).

Run 66: the top on run 65's tree views
--------------------------------------

Run 63's synthesized top, placed, its tree built and routed with e353275's
flow on the views of run 65's engine tree, 4 threads. Setup after the tree's
repair +0.93 ps; at global route -44.76 ps on ``m_axis_tdata[46]`` from
``u_merger.last_grant[0]``, hold +11.99 ps with 773 delay cells; 0 violations
after the detailed route and after the routed repair's full reroute. Its
ECO on run 65's routed views, second repair and sign-off were running at this
record.

Run 68: the tree balanced again on the global routes
----------------------------------------------------

Run 65's tree stage (``4_cts.odb``) through 712af29's global route (without
its new reading of the SDC after the balance; the port reference register read
679.3 ps against 683.1 ps for the one at the new mean) and on, 4 and 6
threads.

.. list-table::
   :header-rows: 1

   * - Reading
     - Run 65
     - Run 68
   * - Global route, register arrivals at SS: min / 5% / 50% / 95% / max
     - 560.3 / 567.9 / 596.7 / 669.3 / 681.6 ps
     - 662.9 / 665.9 / 680.5 / 695.7 / 709.8 ps, after 116 chain cells in
       five passes (48, 46, 8, 3 and 2 nets)
   * - Global route: delay cells, setup and hold after the stage
     - 623, -190.95 and -4.74 ps
     - 392, -285.51 and +11.75 ps
   * - Detailed route's extraction: setup and hold
     - -145.41 and -33.27 ps
     - -291.51 and +1.77 ps
   * - Routed register skew by the trim's count, SS and FF, before and after
     - 101.4 and 78.6 ps; 96.4 and 76.0 ps
     - 68.5 and 35.0 ps; 44.9 and 34.5 ps (SRAM pins within 17.0 ps)

The balanced tree costs the input paths that the old tree clocked late at
their capture: the worst at global route runs from ``in_bytes[2]`` through
``u_range_decoder/_7478_`` (OR4x1, 111.9 ps) and ``_8670_`` (OR3x1,
123.0 ps) to ``u_range_decoder/in_ready``, -278.7 ps.
