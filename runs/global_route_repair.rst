Hold and slew repair at global route (runs 23 and 24)
=====================================================

Runs 21 and 22 left hold unmet at both levels, and the ECO on the routed
database can only swap Vt. The engine was already at -19.7 ps at global
route and ended at -20.5 ps at sign-off's FF. The top ended at -102.7 ps at
SS, because the tree's hold repair had stopped at -106.6 ps::

    [WARNING RSZ-0064] Unable to repair all hold checks within margin.
    [INFO RSZ-0032] Inserted 4118 hold buffers.

The worst endpoint it left, ``discard_tag[10]$_DFF_P_/SI``, had 1,040 ps of
setup slack. The resizer's hold repair undoes a buffer whenever the design's
worst setup slack falls while it is negative, or when the driver's slew
rises. With setup at -27 ps elsewhere on the top, it could not add a second
buffer in front of that scan input.

We therefore repair hold at global route with our own step,
``flow/hold_fix.tcl``, called from ``flow/grt_post.tcl`` before the guides
are written. A delay cell (HB4xp67, 67 ps at SS and 34 ps at FF at its
smallest load) goes in at one input pin with ``insert_buffer -load_pins``,
so no other load of that net sees it. Cells go in one at a time, first at the
endpoint and then at each input back along its hold path, until the endpoint
reaches 12 ps at the slow and fast corners. A cell that leaves its input
with less than 20 ps of setup slack is taken out again. The target of 12 ps
allows for the 1 ps between global route and sign-off's extraction seen on
run 21, and for the typical corner, which the flow does not load.

Tries
-----

Runs 23 (engine) and 24 (top) started from the tree databases of runs 21
and 22, on 8 threads.

.. list-table::
   :header-rows: 1

   * - Try, flow
     - Engine at global route
     - Top at global route
   * - 1, 053c77b: slew repair with a 20% margin and hold cells at the
       endpoints, rerouted in one incremental route
     - stopped: ``[ERROR GRT-0183] Net u_prob_store/net7127: heap underflow
       during 3D maze routing.``
     - hold -109.1 to +10.3 ps with 603 cells, setup -71.3 to -65.5 ps
   * - 2, c43d575: each step rerouted before the next; the top's APB clock
       leaves moved to their registers
     - setup -192.7 to -246.0 ps from the slew margin alone; hold -20.5 ps
       at FF with 172 cells, 23 endpoints without setup room at the pin
     - hold +12.1 ps with 591 cells, setup -67.7 ps; 3 APB leaf buffers
       moved 80 to 140 um
   * - 3, fbd9e96: cells one at a time along the hold path; no slew margin
     - setup -192.7 ps (as run 21), hold +12.1 ps with 163 cells, 30 taken
       out again; but ``u_window/_3956_/A1`` still at 790 ps against 320
     - not run
   * - 4, 0abc4da: a second slew repair on the final global routes
     - setup -192.7 ps, hold +12.1 ps with 163 cells (30 taken out again);
       the second repair buffered the 6 nets still over the slew limit
     - setup -71.5 ps, hold +9.3 ps with 569 cells (8 taken out again); 3
       APB leaves moved; 3 pins still over the slew limit (``_13864_/Y`` at
       334.9 ps and two output buffers at 327.9 and 321.4 ps)

The slew margin of try 2 bought nothing on the routed misses of run 21. Their
nets read under the limit at global route before the repair, and the engine's
worst one was left at 790 ps after the reroutes that followed the repair.
Try 4 repairs slew a second time on the final global routes. Tries 1 to 3
were stopped before or during the detailed route.

On the tree database of run 21 (placement parasitics), an earlier form of
the step, which put the whole chain at the endpoint with a fixed delay per
cell, left a macro address pin at 190 ps behind one cell and the setup of
that path at -64 ps. Each cell is now judged on the timing after it goes in.

Detailed route and ECO
----------------------

Both detailed routes of try 4 ran side by side on 8 threads each.

.. list-table::
   :header-rows: 1

   * - Stage
     - Engine (run 23)
     - Top (run 24)
   * - Detailed route
     - 2 markers left after 2 h 08 min (20.9 GB peak), 382,567 um
     - 0 markers after 1 h 44 min (21.9 GB peak), 354,524 um
   * - Routed and extracted, before the ECO
     - setup -114.18 ps, hold +9.44 ps (slow and fast corners)
     - setup -81.88 ps, hold +3.41 ps
   * - ECO
     - 9 leaf clock buffers one Vt faster for port skew (latest port
       register from +63.9 to +47.7 ps over the mean), 224 cells faster for
       setup, none slower for hold: setup +0.03 ps, hold +9.44 ps
     - see the top's sign-off run below

The engine's ECO ran by hand on 4 threads instead of the flow's 8, and its
database and logs were taken as the stage's own without a second run at 8. Run 21's routed engine had setup -113.3 ps and hold -20.5 ps at the
same point, so the 163 hold cells cost 0.9 ps of setup after extraction.

The engine's router ended with two markers at one bank pin::

    violation type: Metal Spacing
        srcs: net:cw_read_data\[167\] net:VDD
        bbox = (121.4400, 43.8720) - (121.4650, 43.9200) on Layer M4
    violation type: Short
        srcs: net:cw_read_data\[167\] inst:u_window/g_bank\[1\].u_bank/u_ram

A session that removed that net's wires and ran the detailed router again on
the routed engine stopped after 12 minutes, on a pin that it had not been
asked to route::

    [ERROR DRT-1231] Pin u_range_decoder/fifo_data\[0\]\[87\]$_DFF_P_/SE does not have access point

That step is not in the flow. The two markers stand on run 23's engine.

Sign-off
--------

The engine's full run (``signoff run signoff/lzd_engine.toml -j 8
--record``, on a5cc5fc) ends::

    SIGNOFF OPEN lzd_engine (not signed off): 25 passed; open: routing, electrical

.. list-table::
   :header-rows: 1

   * - Check
     - Run 21
     - Run 23
   * - Setup (SS / TT / FF)
     - +1.0 / +116.4 / +173.4 ps
     - +0.8 / +114.4 / +166.9 ps
   * - Hold (SS / TT / FF)
     - +4.3 / -6.1 / -20.5 ps
     - +4.0 / +8.6 / +8.2 ps
   * - Port skew at SS
     - 58.6 ps, 8 of 2,211 registers over 55.6 ps
     - 43.3 ps, passes
   * - Slew over 320 ps (SS / TT / FF)
     - 49 / 24 / 24 pins, worst 648 ps
     - 26 / 0 / 15 pins, worst 367.3 ps
   * - Routing
     - passes
     - two markers at window bank 1's pin
   * - DRC, LVS, IR, power
     - pass; 0.31% / 0.36%; 47.1 mW
     - pass; 0.31% / 0.36%; 47.2 mW
   * - Mutants
     - 27 of 30, 20 of 20
     - 27 of 30, 20 of 20

The top's run (``signoff run signoff/lzd_top.toml -j 7 --record --only``
with every check but DRC, on a5cc5fc, run 23's engine in its GDS and views)
ends::

    SIGNOFF PARTIAL lzd_top (not signed off): 25 passed; open: clocks, electrical, levels; not applicable: frozen, antenna, rebuilt, faults, record; not run: drc

.. list-table::
   :header-rows: 1

   * - Check
     - Run 22
     - Run 24
   * - Setup (SS / TT / FF)
     - -7.3 ps at SS on 3 endpoints
     - +0.2 / +191.1 / +274.5 ps
   * - Hold (SS / TT / FF)
     - -102.7 / -75.0 / -62.3 ps
     - +20.6 / +13.2 / +3.4 ps
   * - Clock-pin slew at TT
     - 34 pins over 60 ps, worst 127.8 ps (APB registers)
     - 13 pins, worst 113.2 ps at ``u_merger.fifo_data[6][33]``
   * - Slew over 320 ps (SS / TT / FF)
     - 32 / 21 / 18 pins, worst 660 ps
     - the same pins and figures
   * - Routing, LVS, IR
     - pass; 0.72% / 0.63%
     - pass; 0.72% / 0.63%

The top's slew misses did not move: their nets, such as the one into
``place9398/A``, read under the limit on the global routes, so neither
repair there takes them. The clock slew left is on register leaves of the
merger, not of the APB clock. Our flat timing of both routed levels
(``make check-flat-timing``) gives setup +0.2 ps and hold -10.6 ps at SS,
the hold on 6 endpoints from the input ``s_axis_tvalid`` into the input
buffer, where the top's sign-off run reads no hold miss. That difference is
not explained yet.
