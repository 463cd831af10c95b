Top clock tree against the engines' insertion delay
===================================================

The top was placed again (run 13) with the engine's views written from its
tree (run 11), since the routed engine did not exist yet. The abstract LEF is
the same as the placed engine's, byte for byte apart from its header, so only
the placed repair saw the newer Liberty. The tree was then built four times on
that placement. Each attempt stopped on a fault that the paths before repair
showed, and the next one carried its fix.

.. list-table::
   :header-rows: 1

   * - Attempt
     - Worst path before repair
     - Cause
     - Fix
   * - 13a
     - -1,038 ps, then stuck at -875 ps on ``regs_pslverr/SE``
     - The tree builder skips each root gate's output, which has one sink
       (``CTS-0041 Net "u_engine0_gate.gclk" has 1 sinks. Skipping...``), so
       170 um of wire to each engine pin stayed unbuffered. ``scan_en`` into
       the ``pclk`` registers took the one-period bound of the crossing,
       which outranks the flow's multicycle path.
     - Chains of BUFx12f to the engine pins and from the port to the gates
       (``flow/lzd_top.cts_balance.tcl``). A 10 ns bound for the test
       controls into ``pclk`` registers in the flow.
   * - 13b
     - -569.7 ps, ``scan_in[19]`` to ``u_apb_regs.block_count[16]/SI``
     - ``scan_in[19]`` feeds the ``pclk`` chain but had its input delay on
       ``clk`` at the registers' mean arrival (966 ps), which the crossing
       bound of 1,111 ps then counted.
     - ``scan_in[19]`` and ``scan_out[19]`` count from ``pclk`` in ``func``.
   * - 13c
     - -207.7 ps, ``in_valid[3]`` to the address of input buffer bank 1
     - The bank's buffer joined a leaf of the clock gates' tree, which is
       clocked about 280 ps ahead of the registers.
     - Bank buffers join only leaves that drive flops.
   * - 13d
     - -196.3 ps on a clock gate's enable; repair then stuck at -43.7 ps on
       ``u_engine2/scan_in[3]``
     - The scan input passes straight through to the engine, and the engine's
       view keeps that arc, so ``func`` timed it against both halves of the
       cycle.
     - A false path from the scan inputs in ``func`` at sign-off, and nine
       cycles in the flow, where they stay free (reasons in the plan).

With all four fixes (attempt 13e) the worst path before repair is a clock
gate's enable from ``in_valid[3]`` (-196.3 ps), the same fault as in the
engine: the gate is clocked near the root of its branch, about 180 ps ahead
of the registers. Hold before repair is -129.5 ps. The repair then stalled at
-24.4 ps on the input buffer's slot and page registers (244 endpoints), and
after more than an hour it had not written its database. A second run with
the repair held to 5% of the failing endpoints (``TNS_END_PERCENT=5``)
stalled at the same place. The top has therefore no tree database in this
pass.

The balance step measured, at the slow corner with estimated parasitics:

::

    cts_balance: lzd_root_clk has 6 buffers over 251.7 um
    cts_balance: lzd_engine_clk_0 has 5 buffers over 177.6 um
    cts_balance: 0 stages, top registers 520.0 ps, engine registers 892.6 ps
    cts_balance: 11 stages, top registers 907.2 ps, engine registers 890.5 ps

The engines' registers sit 423 ps below their pins (the mean of the view's
352 ps and 493 ps clock tree paths), and the pins 470 ps from the port,
behind 251.7 um of spine and about 170 um to each pin. The top's own tree
took 520 ps, so eleven BUFx4 stages at its root bring the top's registers to
907 ps. The whole tree is therefore near 0.9 ns deep, and the 5% derate on
the parts that the engines and the top do not share costs boundary paths
about 60 ps at the slow corner.
