Top floorplan and first placements
==================================

``lzd_top`` was placed against the views of the placed engine (abstract LEF and one Liberty
model per corner, written without drivers), at the slow corner with scan flops, clock gates,
5% derates and 30 ps of setup uncertainty, clocks ideal. The first synthesis gave 15,193
cells with the four SRAMs and the four engines (1,149 buffers, 14,044 without them), 4,092
flip-flops and 116 clock gates, close to the plan's 15,000.

The engine grew to 156.384 x 235.44 um at its first synthesis, so the outline follows:
two engines and two 12.1 um channels on each side of a 63.9 um spine, and a 10.8 um channel
between the engine rows, 401.76 x 483.03 um in all. The spine's west column of buffer banks
stands 14 um in from its edge, which leaves a strip with tapped rows for the APB block.

Attempts
--------

Each attempt stopped on a fault of the floorplan scripts, fixed before the next.

.. list-table::
   :header-rows: 1

   * - Attempt
     - Stopped at
     - Tool's lines
     - Fix
   * - 1
     - pin placement
     - ``[ERROR PPL-0107] Invalid pin placement``, after 229 ``PPL-0102`` (the 229 stream
       and descriptor pins as one ordered group)
     - Regions only, no ordered groups, at the top.
   * - 2
     - detailed placement
     - ``[ERROR DPL-0036] Detailed placement failed`` on 39 cells: the APB port buffers,
       the repeaters of the APB nets and the APB reset synchronizer
     - The channel that carries the APB nets 157 um from the west edge became a soft
       blockage.
   * - 3
     - detailed placement
     - ``[WARNING DPL-0004] Placed in rows check failed (4839)``: taps and end caps under the
       hard blockages of the other channels, whose rows run on from the spine
     - All channel blockages soft.
   * - 4
     - timing repair, stopped by hand
     - ``-135.6 ps`` at ``u_engine3/scan_en`` after 1,444 iterations: the flow's free
       ``scan_en`` with a 500 ps input budget into the engine model's setup
     - In the flow only, the test controls get nine clk cycles (they settle before a 10 ns
       shift cycle).
   * - 5
     - placed, then the placed check
     - ``[ERROR PSM-0069] Check connectivity failed on VSS`` (the bottom rail on the die
       edge) and ``There are 2 input ports missing set_input_delay`` (``rst_n``, ``presetn``)
     - The core stands two rows in from the north and south edges, and both resets get an
       input delay of zero under their bounds.

The fifth attempt also replaced the bound on the reset drop. Timing does not follow a flop's
clear arc, so ``set_max_delay -from rst_n`` to the handshake outputs matched no path. The
bound now runs from the synchronizer flops to those outputs.

Result
------

.. list-table::
   :header-rows: 1

   * - Figure
     - Before the placed repair
     - After
   * - WNS (ps)
     - -263.4
     - +0.1
   * - TNS (ps)
     - -35,805
     - 0
   * - Violating endpoints
     - 267
     - 0
   * - Cells resized / buffers added
     -
     - 358 (281 Vt) / 24
   * - Slew misses (worst, ps over 320)
     -
     - 9 (24)
   * - Utilization, engines and banks included
     - 81%
     - 81%

The worst path before repair runs in the input buffer's page allocation, from
``u_input_buffer.fill_word[2]`` through 20 levels to ``u_input_buffer.slot_page[1][3]``. Its
first stage is a scan flop driving 8.5 fF (129 ps). Global routing on the placed database
converged with no overflow (5.9% of M2 to M7 used, 374 mm of wire).

Scan chains 16 to 18 hold 1,325, 1,325 and 1,323 flops of the clk domain and chain 19 the
115 flops of the pclk domain.

Open points
-----------

* The soft blockages let the legalizer fill part of the channels: 12 cells in the west
  channel, 259 in the east one, 119 in the channel between the engine rows, and 24 in the
  whitespace kept beside the APB block. Hard channels need their rows cut before the taps.
* The engine views come from the placed engine with ideal clocks, so the top's timing of
  engine ports carries no insertion delay yet.
* Hold, the fast corner, the shift mode and the crossings were not timed.
