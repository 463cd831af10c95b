make signoff of ede4ea7 and the engine's setup buffers (runs 69 to 72)
=====================================================================

``make FLOW_CORES=8 signoff`` was started on a clean clone of bc06c5a with an
empty build folder. The clone was brought to 9157479 (the STATUS mend) before
the top's synthesis started, and to ede4ea7 (its test) and 271c2c1 (the
pending rows) before either level's sign-off. None of these commits changes an
input of the engine's stages. The engine is run 69 and the top run 70.

Engine, run 69
--------------

The flow of 712af29 balanced the tree a second time on the global routes, as
on run 68, and gave the same figures to the detailed route: register arrivals
spread 46.9 ps at global route, setup -280.85 ps there and -295.62 ps on the
detailed route's extraction. The routed repair and the ECO brought setup to
-9.49 ps in the ECO's session, on ``u_range_decoder/in_ready`` alone.

Sign-off failed on two items::

    FAIL  electrical   13 of 14 items passed, 622 s
            fail pending/slew/*: nothing fails under the pending row lzd_engine:electrical:slew/*: remove the row
    FAIL  slack        35 of 36 items passed, 623 s
            fail setup/func/SS: -0.01089 ns (at least 0), in_last to u_range_decoder/in_ready$_SDFF_PN0_/D; 1 of 8684 endpoints miss, by 0.01089 ns in all

Slew passes at every corner, so the repeaters that 712af29 puts along routed
detours mend run 65's 23 pins. The slew row was removed (271c2c1). Hold read
+8.6 ps at FF, the clock skew 47.5 ps and the port skew 22.7 ps, and every
other check passed (DRC, LVS, mutants, IR drop 0.41%, 47.82 mW).

The missing path runs from ``in_bytes`` and ``in_last`` through the range
decoder's input-FIFO logic to ``in_ready``. Its last two gates had no larger
size left after the routed repair: ``_7478_`` (OR4x2 at SLVT) drove seven
loads and ``_8675_`` (AOI21x1 at SLVT, the largest AOI21) drove 21.7 fF of wire
to the register at 341 ps. The second balance had taken away the late clock
that this register had before (run 65 passed it at +3.7 ps).

Engine, run 71: a buffer on such drivers
----------------------------------------

7a8c5d2 lets the engine's routed repair put a BUFx6f beside a driver on a
failing setup path when no size or Vt brings its output under 120 ps of slew,
and keep the buffer only where the setup slack at its loads rises and their
hold keeps the target. Run 71 took run 69's detailed route through the
routed repair, the ECO, the finishing stage and sign-off of that commit
(``make signoff-engine`` in a copy of run 69's build).

::

    route_fix: buffer lzd_setup_buffer_013389 on u_range_decoder/_0744_, setup at its loads -193.3 to -158.4 ps, hold 85.5 to 65.5 ps, kept
    route_fix: buffer u_range_decoder/lzd_setup_buffer_113390 on u_range_decoder/_3342_, setup at its loads -101.7 to -62.6 ps, hold 42.4 to 48.0 ps, kept
    route_fix: 0 delay cells made faster, 24 slow drivers changed and 9 buffered for setup

The repair's figures are read on its own extraction before routing, so they
are far below the ECO's. Three buffers were taken out again because setup
did not rise.

.. list-table:: Engine, routed repair and ECO (in-session figures at SS and FF)
   :header-rows: 1

   * - Figure
     - Run 69
     - Run 71
   * - Setup before the ECO
     - -128.65 ps
     - -104.18 ps
   * - Setup after the ECO
     - -9.49 ps (``in_ready``)
     - +8.49 ps
   * - Hold after the ECO
     - +8.62 ps
     - +10.12 ps
   * - Sign-off setup at SS
     - -10.89 ps, 1 endpoint
     - +8.49 ps (``u_copier.ex_rt_prev_sel[4]``)

``signoff run signoff/lzd_engine.toml`` on run 71 (with the pending rows of
271c2c1) ends ``SIGNOFF PASS lzd_engine: 27 passed``. Hold reads +10.1 ps at
FF and +22.7 ps at SS, the worst slew 315.4 ps at SS against 320 ps, the
clock skew 49.4 ps, the port skew 24.5 ps, IR drop 0.41%, power 47.82 mW at
TT, with 40,588 cells at 45.83%. The project's checks on the final database
pass: register skew 49.4 ps at SS (budget 55.5 ps; run 65: 90.2 ps), SLVT
1.1%, utilization 45.83%, idle power 4.3% at SS, ECO room 44.25 um2 at the
copier.

A trial of the global route without the second balance (the flow of
e353275's global-route stage on run 69's tree) was stopped in its hold repair,
with 378 endpoints left without setup room for a delay cell, to free the
machine for run 71.

Top, runs 70 and 72
-------------------

Run 70 placed and routed the top on the views of run 69's tree, as ``make
signoff`` does, and its ECO read +10.31 ps of setup and +1.35 ps of hold in
its session on run 69's routed views. It was stopped in its second routed
repair once run 71 had replaced run 69's engine. Run 72 took run 70's routed
repair through the ECO, the second repair, the finishing stage, sign-off and
the project's checks of 7a8c5d2 on run 71's views (``make -k signoff-top
signoff-checks`` in the same copy). The top's stages up to its first routed
repair are those of 7a8c5d2, whose change the top does not switch on.

The second ECO read +11.04 ps of setup and +13.44 ps of hold in its session.
``signoff run signoff/lzd_top.toml`` (``-j 4 --record``, the pending rows of
271c2c1) ends ``SIGNOFF PASS lzd_top: 28 passed`` after 4,541 s, most of it
in DRC (384 windows).

.. list-table:: Top, run 72, at sign-off
   :header-rows: 1

   * - Item
     - Figure
   * - Setup at SS
     - +11.0 ps, ``u_merger.fifo_count[2][1]`` to ``m_axis_tdata[82]``
   * - Hold at FF
     - +13.3 ps, ``m_axis_tready`` to ``merger_tvalid``
   * - Slew
     - no pin over, worst 286.7 ps at SS
   * - Clock-pin slew at TT, port skew at SS
     - 47.0 ps, 31.4 ps
   * - IR drop, power at TT
     - 1.09%, 217.03 mW
   * - Cells, utilization
     - 22,922, 80.96%

The project's checks on the final databases (``make signoff-checks``' list,
run beside the sign-off in the same copy, and ``check-ir-share`` after it):
four-state start-up on the RTL and on the netlists, scan through 4 and 20
chains, SLVT 0.8%, utilization 80.96%, idle power 13.9% at SS and 10.4% at TT,
flat timing (setup +8.5 ps and hold +30.4 ps at SS, setup +147.0 ps and hold
+10.1 ps at FF, +11.0 ps of hold across the engines' boundaries at FF), the
views' derate, ECO room at the APB block (36.88 um2) and IR drop over both
levels (1.465% on VDD) pass.

The top's clock-tree check fails::

    check_clock_tree: slow: 3993 registers, insertion 803.4 to 987.6 ps, mean 956.2 ps, skew 184.2 ps (u_engine3_gate.enable$_DFF_P_/CLK to m_axis_tkeep[13]$_SDFFE_PN0P_/CLK)
    check_clock_tree: slow: 4 lzd_engine clk pins, top arrival 437.9 to 451.4 ps; view clock tree paths 524.9 and 591.4 ps; block registers +39.8 to +53.3 ps from the registers' mean

The top's tree stage balanced the engines against the views of run 69's tree
(``cts_balance: fine step kept, 8 stages ... engine registers within
15.7 ps``). The engine's second balance at global route then moved its
register arrivals from a median of 596.7 ps to 680.5 ps, so on the routed
views the engines' registers come 40 to 53 ps after the top's mean. The
spread of the top's own registers, from the root gate's enable register of
engine 3 to port registers behind five balance buffers, has not been read
further. Sign-off's own clock items pass (port skew 31.4 ps at SS against
55.6 ps). The miss stands in ``signoff/pending``.

Times are the stage logs' elapsed times on 8 threads, with other runs
beside them: the engine's global route 9 minutes, its detailed route
45 minutes, the top's detailed route 32 minutes.
