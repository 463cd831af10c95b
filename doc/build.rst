Aare-LZD build and checks
=========================

Tools
-----

The project needs the machine's EDA tools on the PATH:

- ``signoff``, the project's sign-off command. Only its SIGNOFF PASS counts
  as signed off.
- OpenROAD-flow-scripts in ``$FLOW_HOME`` with the ASAP7 platform.
- Yosys, OpenROAD, Verilator, Icarus Verilog and KLayout.
- Python 3.11 with pytest.

CI
--

CI runs ``make ci`` through ``.ci/run`` under ``make -j4``.

- The function checks are the reference model's tests, the packing proof, the
  project checks' own tests, the four-state start-up simulation, and the
  sign-off command's lock, design, bench, coverage and mutant checks at both
  levels.
- The flow takes the engine through placement with its constraint checks
  (no unconstrained endpoint, no constraint that matches nothing, legal
  macros, every supply connected), runs the floorplan and scan check with its
  test on spoiled inputs, and makes the early sign-off run at both levels (the
  top on its synthesized netlist).

The flow and the top's mutant analysis take about ten minutes each and start
first. The other function checks share the remaining two slots. After
placement, the engine's checks run beside the top's views and synthesis. The
flow and the function and mutant runs of the sign-off command take four
threads each, and OpenMP threads wait passively instead of spinning, because
other jobs share the machine. The engine's databases through placement are
the same with either setting as without it.

The times below are from ``.ci/run`` on a clean clone of each commit, on a
15-core machine that other jobs shared. The load is the mean one-minute load
average during the run, CI's own jobs included.

.. list-table::
   :header-rows: 1

   * - Commit
     - CI
     - Load
     - Time
   * - e3b377d
     - two halves, ``make -j2``
     - 14.4
     - 1,004 s
   * - a18296c
     - long chains first, ``make -j4``
     - 16.7
     - 654 s
   * - e3b377d
     - two halves, ``make -j2``
     - 24.6
     - 1,508 s
   * - 69984e5
     - long chains first, ``make -j4``, flow on eight threads
     - 23.9
     - 812 s

Other targets
-------------

.. list-table::
   :header-rows: 1

   * - Target
     - What it does
   * - ``make cases``
     - regenerates ``tests/cases/`` from the reference model
   * - ``make engine-place``, ``make top-place``
     - the flow through placement at each level
   * - ``make engine-cts``, ``engine-grt``, ``engine-route``, ``engine-eco``,
       ``engine-final``
     - the engine's clock tree, global route, detailed route with the repair on
       the routed database (``flow/route_fix.sh``: slew by driver size or a
       repeater, clock leaves split at the top, the global route's delay cells
       and slow drivers on failing setup paths made faster where hold allows,
       the router's marked nets, then those nets routed again), timing ECO (``flow/eco_extract.tcl`` extracts,
       ``flow/eco.tcl`` swaps Vt for setup, hold and slew, and places no cell),
       and GDS with extraction
   * - ``make top-cts`` to ``make top-final``
     - the same stages at the top, which repairs slew once more on its ECO's
       routing (incremental route, stage ``5_5_route``) and runs the ECO again
       (``5_6_eco``)
   * - ``make engine-views``
     - the engine's abstract LEF and one Liberty model per corner, each corner
       in a session of its own, from the routed engine
       (``ENGINE_VIEW_STAGE=3_place`` in CI)
   * - ``make handoff``
     - GDS, LEF, Liberty per corner, netlist, SPEF and the SDC of each mode for
       both levels, in ``build/handoff/``
   * - ``make signoff``
     - both levels from a clean checkout to GDS, ``signoff run`` at each level,
       then the project's own checks on the routed design; the top is placed
       on the views of the engine's tree stage, its own tree is built and
       routed on those of the engine's global route, and it is re-timed,
       trimmed and finished on the routed engine's; it takes hours and runs
       outside CI
   * - ``make check-scan-engine``, ``make check-scan-top``
     - scan shift simulation through every chain
   * - ``make check-four-state-netlist``
     - four-state start-up on the netlists
   * - ``make check-flat-timing``
     - both routed netlists and each engine copy's SPEF timed as one design, at
       SS and FF
   * - ``make check-view-derate``
     - the early over late arrival at the engine's outputs, against the early
       derate of its views in the top's SDC
   * - ``make check-clock-tree-engine``, ``make check-clock-tree-top``
     - insertion delay and skew at register and SRAM clock pins
   * - ``make check-ir-share``
     - the two levels' static drops from their sign-off runs, added, against 3%
   * - ``make check-vt-engine``, ``make check-util-engine``
     - Vt share and utilization
   * - ``make check-idle-power-engine``, ``make check-idle-power-top``
     - idle against full-load power (``CHECK_POWER_JUDGE=typical`` for the
       typical corner)
   * - ``make engine-image``, ``make top-image``
     - layout pictures, ``IMAGE_STAGE=6_final`` for the routed level (need
       Debian's xvfb and python3-pil)
   * - ``python3 scripts/unit_cells.py --engine build/lzd_engine --top
       build/lzd_top``
     - the table of standard cells by unit in the plan's Cell count section,
       from the synthesized netlists and the placed and routed databases

Repository
----------

.. list-table::
   :header-rows: 1

   * - Folder
     - Contents
   * - ``rtl/``
     - Verilog RTL, one module per file
   * - ``tb/``
     - top-level testbench, unit benches in ``tb/unit/``
   * - ``model/``
     - reference decoder, packing proof, case generator
   * - ``tests/``
     - generated cases (``tests/cases/``), model tests, tests of the project
       checks
   * - ``scripts/``
     - the project's own checks (four-state, scan, Vt share, utilization, idle
       power)
   * - ``constraints/``
     - SDC by level and mode
   * - ``flow/``
     - flow configuration and Tcl hooks, floorplan check
   * - ``signoff/``
     - sign-off configurations and locked limits
   * - ``doc/``
     - plan, interface, design review, integration notes
   * - ``runs/``
     - run records and layout pictures
