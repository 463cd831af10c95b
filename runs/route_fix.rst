Repair on the routed databases (runs 25 and 26)
===============================================

Runs 23 and 24 left three kinds of miss that the Vt swaps of the ECO could
not take, since each needs a changed outline, a new cell or new wires:

* the engine's two router markers on M4, between ``cw_read_data[167]`` and
  bank 1 of the window, from its detailed route::

      [INFO DRT-0199]   Number of violations = 2.

* the slew limit (320 ps) on 26 engine pins (worst 367.3 ps at
  ``u_prob_store/_17752_/A2``) and 32 top pins (worst 659.9 ps at
  ``place9398/A``) at SS. The nets read under the limit on the global
  routes, so neither slew repair at global route took them;
* the clock-pin slew limit of sign-off (60 ps at TT) on 13 top pins, worst
  113.2 ps at ``u_merger.fifo_data[6][33]$_DFF_P_/CLK``.

Diagnosis
---------

The slew misses were read on the routed databases with the extraction that the
ECO uses (``flow/eco_extract.tcl``):

* Top: 13 of the 32 pins are single loads of BUFx3 repeaters in the spine
  between the engines (x = 234 um), each driving 140 to 195 um of vertical
  wire. Sizing alone does not reach the limit: a BUFx24 at SLVT in place
  of ``place9399`` still read 568.2 ps (659.9 ps before), so the wire's own
  resistance dominates. Eight more pins are loads of engine output ports
  (``out_data[*]``, ``out_keep[*]``) 120 to 143 um from the engine's pin,
  whose driver is inside the engine.
* Engine: AO21x1 cells driving 28 to 44 um with four loads, two BUFx2/BUFx3
  repeaters and scan flops driving 78 um; all within 15% of the limit.
* Clock pins: two leaf nets of the top's tree hold a few registers far
  apart (``clknet_leaf_2_clk``: four registers over 241 um, 131.7 ps at SS
  here; ``clknet_4_10__leaf__13686_``: nine over 118 um, 124.1 ps), and two
  nets of the APB clock (pclk) that the placement's repair had buffered
  (87 to 95 ps at SS).

The resizer's ``repair_design`` is no help on a routed database: with the
SPEF read it reports

::

    [WARNING EST-0027] no estimated parasitics. Using wire load models.

and on the engine it inserted 7 buffers and left 14 of the 41 pins over the
limit (first try of run 25).

The step
--------

``flow/route_fix.sh`` runs three sessions on the router's database
(``5_route_drt.odb``, kept as the router wrote it):

1. ``flow/eco_extract.tcl`` extracts it (``route_fix.spef``).
2. ``flow/route_fix.tcl`` reads that SPEF and repairs slew by each driver
   (``flow/slew_fix.tcl``): faster Vts of its size first, then larger sizes
   of its family, until the net's worst pin is 10 ps under the limit with
   5 ps of hold kept at the driver; where no size reaches the limit, a
   repeater (BUFx6f at LVT) goes halfway between the driver and its loads.
   With ``LZD_CLOCK_SPLIT`` set (the top: 85 ps at SS), each clock net whose
   worst pin reads over it is split, and the half of its registers farther
   from the driver goes to a copy of the driver at their centroid. New and
   resized cells are legalized with all others locked; the changed nets are
   routed globally and their wires removed, with the nets of the router's
   markers.
3. ``flow/route_fix_route.tcl`` routes those nets again with the detailed
   router among the kept wires, fills the rows again and fails on any
   marker. When the router stops with DRT-1231 (a pin without access
   point), the pin is listed and the session starts again with that pin's
   net unrouted as well, up to six tries.

The ECO (``flow/eco.tcl``) then works on the rerouted database as before,
with two additions: a Vt swap for hold is undone when it takes its net over
the slew limit, and a last step swaps drivers still over the limit on its
extraction to a faster Vt (no new outlines), keeping the hold target.

Engine, run 25
--------------

From run 23's routed database (flow of 0abc4da up to the router), with the
step of da33603 and b2b7961, on 8 threads.

* Repair session: 41 pins over the limit at SS or FF on the flow's
  extraction (worst 367.3 ps). Ten drivers changed: seven to a faster Vt of
  their size (``u_prob_store/_17750_`` AO21x1 RVT to LVT, 367.3 to 303.4 ps;
  three AO21x1 in the window; two scan flops; the hold buffer
  ``u_window/hold11659``), three to a larger size (``place9191`` BUFx2 to
  BUFx3, ``place9560`` BUFx3 to BUFx5 at SLVT, ``place9738`` BUFx10 to
  BUFx24). None was left over the limit in the session. 33 nets changed, and
  the marked net ``cw_read_data[167]`` was taken too.
* Routing, try 1: stopped 15 minutes in, at 70% of the first pass::

      [ERROR DRT-1231] Pin u_range_decoder/fifo_data\[0\]\[87\]$_DFF_P_/SE does not have access point

  This is the pin at which the single-net attempt of run 23 had stopped.
* Routing, try 2, with that pin's net (``net9904``) unrouted as well: 662,
  386, 376, 30, 12, 12 and 0 markers over seven passes, in 1 h 20 min, at a
  peak of 19.7 GB (run 23's full route: 2 h 8 min, ending on 2 markers).
* ECO on its extraction: setup -113.0 ps, hold +8.6 ps, no pin over the
  slew limit; nine leaf clock buffers one Vt faster for port skew (latest
  port register +64.2 to +48.0 ps from the mean), 210 cells faster for
  setup, none for hold; +0.09 ps and +8.60 ps after it.
* Sign-off, full run (``signoff run signoff/lzd_engine.toml -j 6
  --record`` at af60ce5, with the engine's rows taken out of
  ``signoff/pending``)::

      PASS  electrical   13 of 13 items passed, 218 s
      PASS  slack        36 of 36 items passed, 223 s
      PASS  routing      6 of 6 items passed, 698 s
      PASS  drc          3 of 3 items passed, 1967 s
      SIGNOFF PASS lzd_engine: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

  Setup +0.09 ps at SS (``u_copier.ex_low_src[4]`` to
  ``cw_write_data[116]``), +116.2 ps at TT, +169.0 ps at FF; hold +4.8,
  +10.3 and +9.6 ps; slew at most 319.0 ps (``place9296/A``, SS) against
  320; port skew 43.7 ps against 55.6; clock-pin slew 27.0 ps against 60;
  IR 0.31% and 0.36%; 47.15 mW; mutants 27 of 30 and 20 of 20; DRC on 77 of
  the 384 windows, 21,547 markers in the 14 stock rules. A first start of
  this run, with the engine's rows still in ``signoff/pending``, was stopped
  after its electrical check failed with "nothing fails under the pending
  row lzd_engine:electrical:slew/*: remove the row".
* Own checks: utilization 45.19%, SLVT 0.5% (210 cells), both pass; the
  clock-tree check fails as on run 23 (register skew 94.0 ps at SS, bank
  pins up to +86.5 ps from the registers' mean).

Top, run 26
-----------

From run 24's routed database, with the step of da33603, on 4 threads for
the repair session and 6 for the first routing try.

* Repair session: 32 pins over the limit (worst 659.9 ps), all under it in
  the session. 23 repeaters: 14 for BUFx3 drivers in the spine and one for
  ``place8082`` (BUFx6f), which no size brought under the limit (a BUFx24 at
  SLVT in place of ``place9399`` read 568.2 ps in an earlier try of the
  session), and 8 on engine outputs;
  4 drivers larger or faster (``place9390`` BUFx3 to BUFx8 at SLVT,
  ``place9369`` BUFx3 to BUFx10, ``place9371`` BUFx3 to BUFx6f at SLVT,
  ``place9741`` BUFx3 to BUFx4) and 3 one Vt faster. Five clock nets split,
  each with a copy of its driver at the far registers' centroid:
  ``clknet_4_10__leaf__13686_`` (4 of 8 registers), ``clknet_4_2__leaf__13685_``
  (4 of 7), ``clknet_leaf_2_clk`` (2 of 4), and the APB clock's ``net10612``
  and ``net10615``. 49 nets changed and 28 were new.
* Routing, try 1 (incremental): 1,723 markers after the first pass (42
  minutes), 623 after the second, then in the third::

      [ERROR DRT-1231] Pin u_input_buffer.next_page\[20\]\[4\]$_DFF_P_/SI does not have access point

  The router had computed pin access for 4,175 pins only (those of the nets
  to route), and its search and repair had ripped up a net whose pin was not
  among them. Rather than a second incremental try of similar length with the
  same risk, the top's repair now routes every net again on the kept guides
  (``LZD_ROUTE_ALL``, af60ce5), which computes access for every pin.
* Routing, full, on 8 threads: every one of the 24,646 routed signal nets
  lost its wires and was laid again on the kept guides: 7,146, 1,015, 682,
  20 and 0 markers over five passes, in 1 h 17 min at a peak of 21.0 GB
  (run 24's full route: 1 h 44 min).
* ECO on its extraction, with the engine's views of run 25: setup
  -80.7 ps and hold -16.1 ps before it. The data swaps (96 cells) stopped at
  -19.6 ps on 15 endpoints, all into ``u_input_buffer.slot_page[*]`` from
  ``in_valid[3]``, whose every cell was already at SLVT; the launch clock of
  ``in_valid[3]`` passes ``lzd_leaf_split_2``, the copy made for the clock
  net ``net10612``, and arrives later than before the split. Hold stayed at
  -16.1 ps at ``u_merger.fifo_data[7][22]/SI``, whose capture clock passes
  the copy ``lzd_leaf_split_3`` (84 ps after the launch at FF) and whose
  path holds only an RVT hold buffer. One slew pin was left over the limit
  (``place9609/A``, 344.9 ps, its driver at SLVT). This database was
  finished and streamed (run 26's GDS) but not signed off in full.

Top, run 27
-----------

Run 26's routed database with the ECO of f376462, which adds a step after
the hold swaps: for each endpoint still under the setup margin, the leaf
clock buffer of its launching register goes one Vt faster, and for each one
still under the hold target, the leaf buffer of its capturing register; a
swap is kept only when the endpoints gain and the worst setup and hold slack
over the leaf's registers stay at the margin and the target, or at what they
were. Same data swaps as run 26 (96 cells), then 13 leaf swaps over eight
rounds (``clkbuf_leaf_26_clk_regs`` RVT to SLVT took the 15 endpoints from
-19.6 to -6.2 ps; ``lzd_leaf_split_3`` RVT to SLVT took the hold endpoint
from -16.1 to -6.6 ps), and the slew step's one swap. On its extraction:
setup -2.12 ps (TNS -2.28 ps), hold -6.60 ps, one slew pin (``place9609/A``,
344.9 ps). A sign-off of run 26's database for the clock, electrical and
levels checks alone (``--only clocks,electrical,levels``) read the slew pin
(344.9 ps at SS, 325.8 ps at TT), 6 clock pins over 60 ps at TT (worst
71.1 ps, 13 and 113.2 ps on run 24), port skew 54.7 ps at SS against
55.6 ps, and the levels check passing on run 25's engine.

* Sign-off, full run (``signoff run signoff/lzd_top.toml -j 12 --record``
  at 7f5a74f, with the pending rows of that commit). While it ran, its
  lines read: electrical open (the slew pin at SS and TT), slack open (setup
  -2.1 ps at SS in the func mode; hold -6.6 ps at FF in both modes), clocks
  open (6 clock pins over 60 ps at TT); crossings, grid, equiv, parasitics,
  corners, coverage, macros, bench, power, gatesim, constrained,
  exceptions, sdc, ir, routing, mutants, lvs and rtl passed. The run ended
  and wrote its figures to ``signoff.csv`` (setup -0.002123 ns, hold
  -0.006601 ns, 213.302 mW, 354,789 um of wire), but the machine was
  replaced before its DRC and levels lines and its verdict were read, and
  its log and output folder went with it. The power figure equals the top's
  own 24.67 mW of run 24 plus four times the engine's 47.15 mW of run 25.
* Own checks on run 27 (engine of run 25): utilization 81.09%, SLVT 4.7%
  (1,119 of 23,781 cells), both pass; the clock-tree check fails (register
  skew 195.9 ps at SS, clock-pin slew 71.1 ps at TT); flat timing at SS
  fails: setup -2.1 ps (2 endpoints), hold -11.2 ps from ``s_axis_tvalid``
  (port-budget reference: flat mean 892.6 ps, the top's own 922.2 ps),
  across the engine boundaries setup +12.7 ps and hold +3.2 ps. The FF run
  of the flat check was started and its result lost with the machine.

Diagnosis and next step: the top's setup and hold both passed on run 24, and
both misses of run 27 run through split copies (``lzd_leaf_split_2`` at the
launch, ``lzd_leaf_split_3`` at the capture). The copy stands at its far
registers' centroid, so its input wire from the leaf's parent is long, and
its registers are clocked later than before the split. A split that keeps
the arrival (the copy beside the driver, or a larger driver for the net) is
the next change to the step; it has not been tried.
