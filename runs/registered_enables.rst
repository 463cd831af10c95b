Registered enables at the top (runs 50 to 52)
=============================================

Run 48 failed the top's setup by 14.9 ps at SS on paths into clock-gate
enables and ``slot_page``. Run 50 (``make signoff`` of 257ec73, see
``make_signoff.rst``) showed the cause on its tree stage. This record covers
the RTL change of 5864506 and the two trial builds that tested it, runs 51
and 52. Both trials ran outside make, at 4 and 3 threads, on copies of run
49's placed engine, its tree views and the top's constraints, while runs 49
and 50 ran beside them.

The root gates' enables (run 50)
--------------------------------

After the tree's repair (``4_cts``), the worst top endpoints at SS on run 50
were the four root gates' enables, -35.5 to -68.2 ps, then ``slot_page``
(-34.6 ps) and clock gate ``_24785_``'s enable (-13.6 ps), which gates
``slot_page[3]``. The tree's repair had stopped at -70.67 ps on
``u_engine1_gate.u_icg/ENA``. The worst path, timed again on the saved
database with placement parasitics:

.. code-block:: text

   u_dispatcher.engine_state[1][4] clock arrival   1061.6 ps
   clock-to-QN, a buffer, two AND3, a BUFx12f, an inverter   254.2 ps
   arrival at u_engine1_gate.u_icg/ENA             1315.8 ps
   the gate's clock arrival (next edge)            1311.7 ps  (200.7 + 1111.0)
   uncertainty -30.0, reconvergence +31.1, setup -65.1
   required                                        1247.6 ps
   slack                                            -68.2 ps

The root gate is clocked at the end of the spine, 200.7 ps from the port,
while the top's registers are clocked at about 1,060 ps, behind as much tree
as the engine's own (``doc/plan.rst``, Clocking). A path into the gate's
enable thus has about 190 ps for its launching register's clock-to-output,
its logic and its wire. The padded tree of run 41 had met it by chance.

The change (5864506)
--------------------

- ``lzd_dispatcher``: each root gate's enable is a register, ``gate_open``,
  set and cleared in the same branches as ``engine_state`` enters and leaves
  ``ENGINE_OFF``.
- ``lzd_input_buffer``: whether any page is free is a register,
  ``page_free``, updated with the free mask (after an allocation a page is
  free if two were, or if one is freed in the same cycle), in place of the
  mask's 64-bit OR on the write side's enables.
- ``make check-invariants`` proves by k-induction (SymbiYosys, depth 3) that
  ``gate_open`` equals ``engine_state != ENGINE_OFF`` and ``page_free``
  equals ``|free_map`` in every cycle after the first reset. Both proofs
  pass; ``tests/checks/test_invariants.py`` breaks one branch of each and
  sees both proofs fail.
- The top's bench passed on the trial's RTL (``signoff run --only bench``,
  14 of 14 items, 66,365 cycles), ``make check-four-state`` passed on
  5864506, and ``signoff run --only design,mutants`` on the trial's RTL
  passed (all mutants 96.7%, control mutants 85%, 4 survivors, 14 set aside
  by the command's rule).

The trial's RTL was 5864506's, before two of its comments were reworded.

Run 51: the top of 5864506's RTL to global route
------------------------------------------------

Synthesis to global route of the top at 4 threads, on run 49's tree views,
with the flow of 257ec73.

.. list-table:: The top at SS, run 50 against run 51
   :header-rows: 1

   * - Figure
     - Run 50 (257ec73)
     - Run 51 (RTL of 5864506)
   * - Setup after the tree's repair
     - -70.67 ps (``u_engine1_gate.u_icg/ENA``)
     - +1.95 ps
   * - Tree stage, with other builds beside it
     - 59 min 5 s at 8 threads
     - 38 min 30 s at 4 threads
   * - Stages between the spine and the top's tree
     - 8 (engine registers within 34.1 ps)
     - 6 (engine registers within 35.8 ps)
   * - Setup and hold at global route
     - -80.81 ps, +12.03 ps
     - -28.93 ps, +12.00 ps
   * - Delay cells of global route's hold step
     - 476
     - 546

With placement parasitics on run 51's global-route database the root gates'
enables kept +9.9 to +15.0 ps. The rest of their path is now a wire: the
``gate_open`` register of engine 2 (``u_engine2_gate.enable``) drove an
inverter and a BUFx2 into 20.4 fF, so the enable arrived with 151.5 ps of
slew and the gate's setup grew from 65.1 to 84.5 ps. The placer had put the
register between the dispatcher's logic and the gate at the spine's centre.

Run 51's detailed route was stopped twice by the machine's memory, which runs
49 and 50 held, and was not taken further.

Run 52: the enable registers placed beside their gates
-------------------------------------------------------

``flow/lzd_top.gates.tcl`` fixes each root gate at the spine's centre after
the taps. Run 52 adds the cells that drive the gate's enable, the register
and its inverter, found by walking back from the ``ENA`` pin, fixed beside
the gate in its row. The script stops with an error if anything other than
an inverter or a buffer stands between the register and the gate.

The first try hung for 53 minutes in ``flow/scan_stitch.tcl``, and was
stopped. That script places the design once when no scan flop has a
location, which it judged by any placed flop, so the four fixed registers
turned that placement off, every other flop stayed at the origin, and the
loop that keeps a synchronizer's first stage off a chain's end swapped two
such stages for ever. The script now counts only flops that are not fixed,
and the loop moves the chain's last flop that is not a first stage to its
end, which is the same order whenever the old loop ended. The engine placed
with the changed script gives the same database as run 49's (the flow's
SHA-1 of ``3_5_place_dp.odb``, b4f3dd57be7eefb622fc, on both).

Run 52 from the floorplan at 3 threads, with the RTL of run 51 and the flow
of d041c4d. The floorplan log shows each register and inverter fixed beside
its gate (``gates: u_engine0_gate.enable$_SDFFE_PN1P_ (SDFHx1_ASAP7_75t_R)
beside u_engine0_gate.u_icg``).

- The tree's repair ended at -32.57 ps of setup, on
  ``u_input_buffer.slot_page[5][1]``, with 7 stages between the spine and
  the top's tree (engine registers within 34.2 ps). Run 51 had ended at
  +1.95 ps on its own placement.
- Timed again with placement parasitics, the root gates' enables read +10.2
  and +10.4 ps: the register drives its gate through an inverter and a
  BUFx2 (18.9 fF), because the same net also goes back about 90 um to the
  dispatcher, into the AO221 that holds the register's value when it is not
  loaded (``_23265_``, synthesis's feedback of a register with an enable).
  The register's scan output feeds the next enable register's scan input,
  beside it. A register loaded in every cycle from the state's next value
  would leave its output to the gate alone; that is not tried yet. The
  worst endpoints are ``slot_page`` (-30.9 ps) and the enable of clock gate
  ``_24132_`` (-31.2 ps), from ``free_map`` through the lowest-free-page
  search: with the root gates met, that search is the top's longest logic.

- Global route: 624 delay cells; setup -70.38 ps and hold +12.03 ps on
  the global routes (run 51: -28.93 and +12.00). With placement parasitics
  the worst endpoints are again ``_24132_``'s enable (-33.4 ps) and
  ``slot_page`` (-32.4 ps).

Runs 51 and 52 differ in placement as much as in the change: the paths from
``free_map`` through the search into ``slot_page`` and the page links' gate
enables moved from met to -33 ps between them. Fixing the enable registers
beside their gates took the root gates off the worst list on run 52, but
the top's setup now rests on that search, which a placement can lose by
tens of picoseconds. Run 52 was not taken further. A search that does not
sit on those paths (for example a free page taken one cycle ahead into a
register of its own) is the next change to try; run 44 tried a flatter
search and gained nothing (``balanced_trees.rst``).

Runs 55 and 58: a spare free page and a registered read choice
---------------------------------------------------------------

Both are trials outside make, at 6 threads, in copies of run 52's build
(its engine placement, the same as run 49's), from the top's synthesis.

Run 55 took the lowest-free-page search off ``slot_page``, the page links
and the SRAM address: a spare page register (``spare_page``) is refilled
from the pool one cycle ahead, and the oldest entry's flags
(``fill_active``, ``fill_slot``, ``fill_discard``) became registers. The
beat FIFO's data registers load on ``s_axis_tready`` alone, which took
the late ``s_axis_tvalid`` off run 52's worst clock gate (``_24132_``), and
``gate_open`` loads every cycle from the engine's next state. Placement's
repair still started from -142 ps and ended at +0.01 ps, on
``slot_page``; the path now ran from ``slot_stored`` through the stored-word
check, the dispatcher's read arbiter and ``read_slot`` into the page-link
mux and ``slot_page`` (26 cells, 1,050 ps with ideal clocks), and after
the tree's balance the tree's repair started from -179.2 ps (run 52:
-165.3 ps). Run 55 was stopped at the tree stage.

Run 58 (86913f7) registers the dispatcher's read choice as well, so the
buffer reads in the cycle after it: the arbiter's chain ends at the choice
registers, and the read side's updates start from registers. A beat whose
word falls in the bank being read waits a cycle. With ideal clocks the
placement needed no setup repair (``repair_timing`` found no violation);
its worst flop-to-flop slack is +104.0 ps (``buffer_tready``), where run 55
read +0.70 ps after its repair. The bench passes 14 of 14 on 86913f7 with
the timed pass 5 cycles longer (206,594 against 206,589 summed over the
errors set's 19 records), four-state reads 0 unknown control samples,
``make check-invariants`` passes, and the top's mutants read 96.7% and 85%
(the same four survivors as before, all in the engines).

Run 58 also rebuilt the engine's tree stage from run 49's placement for
the views that the top reads, with 35bb1a9's ``cts_register_balance.tcl``
(chains off the SRAMs, target held) but with the engine's padding still at
three quarters of a stage: its copy of ``lzd_engine.cts_balance.tcl``
predates 35bb1a9. The balance added 226 chain cells (run 56: 250).

Run 58 went on from the tree stage with the flow of 1e2512e (the top's
registers padded at half a stage, the engines' offset set in part
stages; ``balanced_trees.rst``, run 59), 6 threads:

- Tree stage: nine stages between the spine and the top's tree, three of
  them in SLVT, with the engines' registers within 17.7 ps of the top's
  mean at SS and FF. The tree's repair started from -76.48 ps (run 55:
  -179.2 ps) and ended at setup +3.66 ps, TNS 0, and hold -84.30 ps, left
  to global route.
- Global route: setup -12.35 ps on one endpoint (TNS -12.35 ps) and hold
  +11.69 ps, with 545 delay cells (run 52: -70.38 ps and +12.03 ps). The
  endpoint is ``buffer_tready``, from the ``s_axis_tvalid`` port (500 ps of
  input delay) through the beat count; the register is clocked 136 ps
  before the port's reference on placement parasitics.
- Detailed route: 1 h 29 min beside run 56's, 0 violations (peak 22.0 GB).
- On the routed repair's extraction, before the repair: worst setup
  +6.67 ps and worst hold +2.06 ps over the slow and fast corners (run 50
  read -80.81 ps at global route and -27.55 ps after its first ECO).
