Design review findings across runs
==================================

The design review (``doc/design_review.rst``) keeps only the final covering
figure of each finding. This record keeps what each finding's coverage read
before that, as the review table held it after run 35, with the runs that
gave each figure. Runs are numbered as in ``README.rst``.

.. list-table::
   :header-rows: 1
   :widths: 8 92

   * - ID
     - Covered by, as recorded up to run 35
   * - R1
     - ``+test=core_reset`` (four engines busy, then a record on each).
       Four-state Icarus simulation (``make check-four-state``, RTL, and
       ``check-four-state-netlist`` on the routed netlists of runs 15 and 17).
   * - R2
     - ``tb/unit/decoder`` (long runs of one literal context; with any one
       forwarding path removed, 237 of its 252 records fail).
       ``+test=contexts``.
   * - R3
     - packing proof (``model/packing.py``) in CI, including a broken packing
       that it must reject. ``+test=contexts``.
   * - R4
     - ``+test=copy_sweep`` (that stream and short distances followed by
       literals). ``+test=workload`` (cycles per literal).
   * - R5
     - ``+test=errors`` (rejected descriptors between good ones).
       ``+test=backpressure`` (page pool full while four engines run).
   * - R6
     - ``+test=errors`` (with and without end marker, trailing bytes,
       truncated). ``+test=many_blocks`` (64 records in a row, no page leak).
   * - R7
     - ``+test=core_reset`` (fall between edges, access in the first cycle
       after). Sign-off constrained check. The bounds follow each mode's output
       delay (``constraints/lzd_top.sdc``), and with them the shift mode's
       output_setup items pass on run 17's routed top (``signoff run --only
       slack,sdc,exceptions,constrained``). Run 38: the constrained check
       passes, and ``core_reset_n`` to ``s_desc_ready`` has +60.0 ps of output
       setup slack at SS. That bound started at the synchronizer's flop, and
       the pin-to-flop segment was bounded at 1,111 ps on its own, until
       a3d58eb.
   * - R8
     - ``+test=copy_sweep`` (distances 1 to 64, then 90 followed by 20) on both
       revisions. ``tb/unit/copier``.
   * - R9
     - Idle-power script (``make check-idle-power-engine`` and
       ``check-idle-power-top``): 6.1% and 8.9% at SS on the placed netlists,
       from RTL activity with estimated parasitics; on the routed netlists of
       runs 21 and 22 with extracted parasitics, 4.2% (engine) and 12.6% (top
       with its engines) at SS, 0.3% and 8.6% at the typical corner. Vt-share
       script (``make check-vt-engine``): SLVT 0.5% of the engine's cells and
       4.7% of the top's, routed (runs 21 and 22).
   * - R10
     - ``+test=copy_sweep`` (bytes per cycle for each distance band).
   * - R11
     - Floorplan check in CI (``make check-floorplan``), with its test on
       spoiled inputs.
   * - R12
     - ``tb/unit/copier`` at ``COPY_BYTES`` 8 and 16.
   * - R13
     - Sign-off constrained and exceptions checks in ``func``. Early sign-off
       run in CI (``make early``).
   * - R14
     - ``flow/cts_post.tcl`` gives each bank a BUFx4 beside a register leaf. On
       the engine's tree (run 11) the worst bank clock pin has 50.1 ps of slew
       at the typical corner, and the banks are clocked 59 to 88 ps after the
       registers' mean at SS (``make check-clock-tree-engine``). Routed (runs
       15 and 17, extracted): the engine's banks are clocked +16.7 to +59.9 ps
       from the registers' mean at SS, and their clock pins have at most 50.8
       ps of slew at the typical corner. At the top, bank 3 of the input buffer
       is +129.2 ps from the mean, behind a long-wire leaf
       (``check-clock-tree-top`` fails). The sign-off clocks check fails both
       levels on port skew, and the top also on one leaf's clock slew. Routed
       with the enable change (run 21): the engine's banks are clocked +8.9 to
       +86.0 ps from the registers' mean at SS, with 79.9 ps of clock slew at
       SS and 51.3 ps at the typical corner at their pins; the engine's port
       skew misses on 8 of 2,211 registers (58.6 ps against 55.6 ps), and the
       top's port skew passes (run 22). With the ECO's leaf swaps (run 23) the
       engine's clocks check passes, port skew 43.3 ps at SS; the top's fails
       on clock-pin slew at 13 register pins of the merger, up to 113.2 ps at
       the typical corner (run 24). Runs 33 and 34 (``make signoff``): the
       engine's clocks check passes (port skew 43.7 ps at SS, clock-pin slew
       27.0 ps at TT), while bank ``g_bank[1]`` is clocked +86.5 ps from the
       registers' mean at SS (``check-clock-tree-engine`` fails); at the top, 2
       of 4,092 clock pins are at 60.454 ps against 60 at TT (run 34); with the
       ECO's clock-buffer swap the top's clocks check passes, 57.461 ps (run
       35).
   * - S1
     - ``+test=errors`` (truncated records).
   * - S2
     - ``+test=errors`` (end marker before the length).
   * - S3
     - ``+test=apb_reset`` (access in the first cycle after the reset).
