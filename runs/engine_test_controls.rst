Engine placement with free test controls
========================================

After the first placement the slew report showed ``scan_en`` driving all 3,735 SE pins
unbuffered::

    u_prob_store/flop_prob[147]$_SDFFE_PP0P_/SE  320.00 30146.05 -29826.05 (VIOLATED)

Under ``set_case_analysis 0`` the net is constant, so the placer's repair never looks at it,
and the shift mode would have timed a 30 ns slew. We let the flow read the SDC with
``scan_en`` free (``LZD_FLOW_SCAN_FREE``), which also gives the shift paths hold repair after
the tree. Sign-off, the early run and ``flow/check/placed.tcl`` still read it held low.

The next placement buffered ``scan_en``, but the same report then showed the 62 clock gates'
SE pins at 720 ps on the ``test_mode`` net::

    u_prob_store/_18087_/SE               320.00  719.60 -399.60 (VIOLATED)

So the flow now leaves both test controls free (``LZD_FLOW_TEST_FREE``). The third placement
ran on the RTL of that hour, with 36,512 cells at synthesis (4,535 buffers) and 62 clock
gates.

.. list-table::
   :header-rows: 1

   * - Figure
     - Second placement
     - Third placement
   * - Test controls free in the flow
     - ``scan_en``
     - ``scan_en``, ``test_mode``
   * - WNS before the placed repair (ps)
     - -94.4
     - -60.5
   * - TNS before the placed repair (ps)
     - -31,734
     - -24,954
   * - Violating endpoints before repair
     - 710
     - 766
   * - Cells resized by the repair
     - 80 (77 Vt)
     - 52 (49 Vt)
   * - WNS after repair (ps)
     - +0.5
     - +0.3
   * - Worst slew (ps, limit 320)
     - 720 (``test_mode``)
     - 320.1
   * - Utilization
     - 44%
     - 43.7%
   * - Cells RVT / LVT / SLVT
     -
     - 29,093 / 6,867 / 72

The worst path after repair runs from ``u_range_decoder/bound_sum[20]`` (cycle A's carry-save
bound) to ``u_prob_store/flop_prob[493]``, the update of a probability kept in flip-flops,
with 0.3 ps to spare. More endpoints miss before repair than in the first placement, because
the timing-driven placer now also sees the SE and gate-enable nets. The repair closes them
with Vt swaps alone.

Global routing on the third placement converged with no overflow (21.4% of M2 to M5 used,
427 mm of wire). Three slew misses of 0.1 ps stay for the repair after the tree.

The engine was placed before the top showed that a free ``scan_en`` with a functional input
budget also loads the timing (see the top's record). The flow now gives the test controls
nine clk cycles, so this placement ran under the tighter constraint. Hold, the fast corner and
the shift mode were not timed.
