Top channels under 12 um and reset bounds at 0.3 ns
====================================================

The first top floorplan (runs 4 to 8) left 12.096 um between each engine and
the spine, above the 12 um limit for a plain channel. The floorplan check did
not see it, because it measured the gap to the nearest placed cell, and the
legalizer had put cells into the channel. The bounds on the reset drop were
also looser than the interface states: 611 ps and 6 ns on chip, against
0.3 ns for the core handshakes and 2.0 ns for the APB outputs.

We set the channels to 11.88 um (220 sites), made the floorplan check hold
``LZD_CHANNEL`` and ``LZD_ROW_CHANNEL`` to 12 um, and tightened the bounds from
the reset synchronizers to 800 ps (``s_axis_tready``, ``s_desc_ready``),
750 ps (``m_axis_tvalid``) and 6000 ps (APB outputs), each counting the port's
output delay and ignoring clock latency. The engine was placed again first,
because its scripts had changed since run 3 (run 9), and its views were
written from that placement.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 9, lzd_engine
     - Run 10, lzd_top
   * - WNS before the placed repair (ps)
     - -65.3
     - -116.7
   * - TNS before the placed repair (ps)
     - -23,516
     - -14,481
   * - Violating endpoints before repair
     - 634
     - 184
   * - WNS after repair (ps)
     - +1.1
     - +0.9
   * - Utilization
     - 44% (15,919 um2)
     - 81% (engines and banks included)
   * - Outline
     - 156.384 x 235.44 um
     - 401.328 x 483.03 um die, 11.88 um channels

The top's worst paths before repair ran from the input buffer's page table
into bank 3's chip enable and address::

       0* |  0 |  0 | 0 | 0 | 0 | +0.0% | -116.749 | -143171.0 | -14480.7 | 184 | u_input_buffer.u_bank3.u_ram/ce_in
    final |  0 | 120 | 7 | 1 | 7 | +0.0% |    0.930 | -134499.9 |      0.0 |   0 | m_axis_tdata\[113\]$_DFF_P_/D

The repair resized 120 cells and added 7 buffers. Five slew misses of up to
3.4 ps over the 320 ps limit stay on placement buffers of the ``scan_en`` tree
for the repair after the clock tree. The floorplan check passed, with cells
2.16 um from ``u_engine1`` and ``u_engine3``, which shows that the soft channel
blockages still let the legalizer use the channels. The placed check
(constraints, macros, supplies) passed. Global routing, hold and the fast
corner were not run.
