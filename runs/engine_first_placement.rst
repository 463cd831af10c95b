Engine outline and first placement
==================================

This run took ``lzd_engine`` from the RTL through synthesis, floorplan and global and
detailed placement for the first time, at the slow corner with scan flops, clock gates, 5%
derates and 30 ps of setup uncertainty. Clocks are ideal at this stage.

Outline
-------

The first synthesis came out larger than the plan's estimate:

.. list-table::
   :header-rows: 1

   * - Item
     - Plan
     - First synthesis
   * - Cells, SRAMs included
     - about 22,000
     - 38,091
   * - Cells without buffers
     -
     - 33,305 (4,786 buffers)
   * - Flip-flops
     - 2,400
     - 3,735
   * - Standard-cell area
     - 3,200 um2 (with 20% for tree and repair)
     - 4,347 um2 (before scan, tree and repair)

We sized the outline from these figures with the plan's own rule. Scan adds 0.073 um2 per
flop (SDFHx1 against DFFHQNx1), about 270 um2, and the tree and repair add 20%, so the cells
come to 5,540 um2. With 11,236 um2 of banks and 160 um2 of taps, 46% gives 36,800 um2 of
core. At 3:2 on the site, M5 and row grids this is 156.384 x 235.44 um (the first floorplan,
145 x 218 um, read 50% before placement). The widths then follow:

* each bank channel is 33.8 um, the east strip 18 um and the gap between the groups 3 um
* the north and south bands are 32.1 um high

Placement
---------

The placer put most of the logic into the window channel: the copier, the window control and
the sequencer (centroid 101, 164 um), with the probability store in its own channel and the
range decoder beside the input FIFO near the ``in_*`` pins (centroid 121, 188 um). The bands
stay mostly empty. Global routing on the placed database converged with no overflow (20.9% of
M2 to M5 used, 420 mm of wire). The placer's own routability estimate had been 1.09, which
was pessimistic.

The placed timing missed by 142 ps on 88 endpoints::

    wns max -142.23
    tns max -4494.32

The worst path starts at ``u_copier.copy_started`` and runs through 24 levels of the
copier's read control (820 ps) into the window bank address (``u_window/g_bank[3]...
addr_in[0]``). On its way an AND3x1 drives 11.3 fF of wire with 178 ps of slew (107 ps of
delay). The placement step repairs only slew and capacitance, so that weak driver stayed.
The other misses are the sequencer's candidate addresses and lengths behind the range
decoder's bound.

Fix
---

We added a setup repair after detailed placement (``flow/place_repair.tcl``) with its own
report. It resized 110 cells (9 up, 101 to a faster Vt) and removed one buffer.

.. list-table::
   :header-rows: 1

   * - Figure
     - Before
     - After
   * - WNS (ps)
     - -142.2
     - +0.6
   * - TNS (ps)
     - -4,494
     - 0
   * - Violating endpoints
     - 88
     - 0
   * - Utilization
     - 44.0%
     - 44.0%
   * - Cells RVT / LVT / SLVT
     - 35,294 / 7,469 / 183
     - not counted

The worst path after repair runs from ``u_range_decoder/bound_carry[14]`` to
``u_sequencer/end_status[1]`` with 0.6 ps to spare, so the decision loop has no margin for
the clock tree.

Found on the way
----------------

* ``scan_en`` drove all 3,735 SE pins unbuffered (30 ns of slew). Under case analysis its net
  is constant, so placement repair never buffered it. The flow's SDC now leaves ``scan_en``
  free, and every timing check still holds it low.
* Buffers added by placement had no supply connection until the flow's final report. The
  repair step now ends with ``global_connect``.
* With the core equal to the die, the rails reached the east edge and became 18 nm supply
  pins on M1 and M2. The core now stands eight sites in from the west and east edges.

Not checked here: hold (clocks are ideal), the shift mode, the fast corner, and routing
beyond global routing.
