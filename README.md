# Aare-LZD

Aare-LZD is a four-engine LZMA decompression cluster for a storage and
data-center accelerator, in ASAP7 at 900 MHz. Each engine (`lzd_engine`)
decodes one raw LZMA record of up to 16 KB at a time: a range decoder that
resolves one binary decision every two cycles, a probability store in four
256 x 128 SRAM banks, a symbol sequencer, and a match copier that writes
`COPY_BYTES` bytes a cycle into a 16 KB window of four banks. The engine is
hardened once and placed four times under `lzd_top`, which holds the shared
16 KB compressed-input buffer, the descriptor dispatcher, the output merger and
the APB registers. Streams are 128-bit AXI4-Stream with the record's tag on
TID. The design has 36 SRAM macros (fakeram_256x128).

![lzd_top after placement: four engines around the spine with the input buffer's banks](runs/top_placed.png)

**Status: not signed off.** The RTL passes its testbench at both levels. Both
levels have a clock tree built by the project's own scripts, and the engine has
been carried through global routing into detailed routing. Setup and hold are
not met after global routing, no level has a GDS yet, and the full sign-off
run has not been made. See [Open items](#open-items).

## Targets and results

Each figure names the commit and the run that gave it. Run records are in
`runs/`, and `runs/README.rst` holds the table of runs. Runs are numbered as
in that table.

| Target | Specification | Measured | Commit, run |
|---|---|---|---|
| Cycles per literal (locked goal) | at most 18.0 | 17.99 | 85af7e8, `signoff run signoff/lzd_top.toml --only lock,design,bench` |
| Copy rate, copier alone | COPY_BYTES (16) bytes per cycle | 15.17 on 273-byte copies, every distance band | f23ea13, `tb/unit/copier/run.sh 16 1` |
| Copy rate, whole record with its decoding | not bound | 2.55 (distance bands 3.00, 2.92, 1.83) | 85af7e8, as above, `+test=copy_sweep` |
| Testbench on RTL | every run passes | 10 of 10 runs (top), 6 of 6 (engine) | 85af7e8, as above, both levels |
| Line and branch coverage | at least 90% | 99.3% and 99.1% | f983a38, `--only coverage` (top); in CI from 0bd1f4a |
| Mutants caught, engine | 85% of 30, 70% of 20 | 90%, 100% | 85af7e8, `--only mutants` |
| Mutants caught, top | 85% of 30, 70% of 20 | 90%, 85% | 85af7e8, `--only mutants` |
| Engine cells at first synthesis | about 22,000 | 38,091 (33,305 without buffers) | run 1 in `runs/` |
| Top cells at first synthesis | about 15,000 | 15,193 (14,044 without buffers) | runs 4 to 8 |
| Engine setup slack, slow corner | no negative slack | +1.95 ps after the tree (estimated wires), -99.9 ps after global routing and its repair (833 endpoints) | e9657a5, runs 11 and 12 |
| Engine hold slack, slow and fast corners | no negative slack | -109.7 ps after global routing and its repair, with a 20 ps margin | e9657a5, run 12 |
| Engine clock tree, slow corner | (own check) skew at most 60 ps | 375 to 478 ps insertion, 103 ps skew, banks 59 to 88 ps after the registers' mean | run 11, `make check-clock-tree-engine` (fails) |
| Top setup slack, slow corner | no negative slack | +0.9 ps after placed repair (run 10); tree attempts in run 13 | run 10, run 13 |
| Engine outline | 3:2 at 46% | 156.384 x 235.44 um, 44% at placement, 45.1% after the tree | runs 9 and 11, `make check-util-engine` (fails at placement, passes after the tree) |
| Top outline and channels | channels at most 12 um | 401.3 x 483.0 um die, 11.88 um channels | run 10 |
| SLVT share | at most 25% per level | 1.0% engine after the tree, 1.5% top (placed) | run 11 and run 8, `make check-vt-engine check-vt-top` |
| Idle power | at most 15% of full load | 6.1% engine, 8.9% top with its engines, at SS; estimate from RTL activity on the placed netlists | 1deae28, `make check-idle-power-engine check-idle-power-top` |
| Static IR drop | 1% engine, 2% top, 3% in sum | not measured yet | |
| Setup and hold, routed, all corners | no negative slack | not routed yet | |

`COPY_BYTES` is 16, as planned. The engine came out at 38,091 cells at its
first synthesis against the estimate of 22,000. A copier of 8 bytes would save
about 3,350 cells per engine (copier unit synthesis), which still leaves the engine far
above the estimate, and at 8 bytes the base revision's read-write stall, which
the first planned change replaces, did not occur in the copier's unit bench
(362 records; 11 stalls at 16 bytes). We therefore keep 16 and report the
difference rather than pad or cut the design.

## Building and testing

The project needs the machine's EDA tools on the PATH: `signoff` (the
project's sign-off command; only its SIGNOFF PASS counts as signed off),
OpenROAD-flow-scripts in `$FLOW_HOME` with the ASAP7 platform, Yosys,
OpenROAD, Verilator, Icarus Verilog and KLayout, and Python 3.11 with pytest.

The test command, which CI runs through `.ci/run`:

    make ci

It runs, in two halves side by side: the reference model's tests, the packing
proof, the project checks' own tests, the four-state start-up simulation, and
the sign-off command's lock, design, bench, coverage and mutant checks at both
levels; and the engine's flow through placement with its constraint checks
(no unconstrained endpoint, no constraint that matches nothing, legal macros,
every supply connected), the floorplan and scan check with its test on spoiled
inputs, and the early sign-off run at both levels (the top on its synthesized
netlist). It takes about 40 minutes.

Other targets:

| Target | What it does |
|---|---|
| `make cases` | regenerates `tests/cases/` from the reference model |
| `make engine-place`, `make top-place` | the flow through placement at each level |
| `make engine-cts`, `engine-grt`, `engine-route`, `engine-final` | the engine's clock tree, global route, detailed route, and GDS with extraction |
| `make top-cts` to `make top-final` | the same stages at the top |
| `make engine-views` | the engine's abstract LEF and one Liberty model per corner, each corner in a session of its own, from the routed engine (`ENGINE_VIEW_STAGE=3_place` in CI) |
| `make handoff` | GDS, LEF, Liberty per corner, netlist, SPEF and the SDC of each mode for both levels, in `build/handoff/` |
| `make signoff` | both levels from a clean checkout to GDS, `signoff run` at each level, then the project's own checks on the routed design; it takes hours and runs outside CI |
| `make check-scan-engine`, `make check-scan-top` | scan shift simulation through every chain |
| `make check-four-state-netlist` | four-state start-up on the netlists |
| `make check-flat-timing` | both routed netlists and each engine copy's SPEF timed as one design, at SS and FF |
| `make check-clock-tree-engine`, `make check-clock-tree-top` | insertion delay and skew at register and SRAM clock pins |
| `make check-ir-share` | the two levels' static drops from their sign-off runs, added, against 3% |
| `make check-vt-engine`, `make check-util-engine` | Vt share and utilization |
| `make check-idle-power-engine`, `make check-idle-power-top` | idle against full-load power (`CHECK_POWER_JUDGE=typical` for the typical corner) |
| `make engine-image`, `make top-image` | layout pictures, `IMAGE_STAGE=6_final` for the routed level (need Debian's xvfb and python3-pil) |

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | Verilog RTL, one module per file |
| `tb/` | top-level testbench, unit benches in `tb/unit/` |
| `model/` | reference decoder, packing proof, case generator |
| `tests/` | generated cases (`tests/cases/`), model tests, tests of the project checks |
| `scripts/` | the project's own checks (four-state, scan, Vt share, utilization, idle power) |
| `constraints/` | SDC by level and mode |
| `flow/` | flow configuration and Tcl hooks, floorplan check |
| `signoff/` | sign-off configurations and locked limits |
| `doc/` | plan, interface, design review, integration notes |
| `runs/` | run records and layout pictures |

## Open items

- Neither level is routed. The engine's detailed route (run 14) had 3,185
  violations after its first repair iteration and was in its second when this
  revision was written, so there is no GDS,
  extraction, full sign-off run, hand-off view or routed timing at either
  level. `make signoff`, `make handoff` and the checks on the routed design
  (flat timing, clock trees, IR share, idle power at SS and typical, scan and
  four-state on the final netlists) are written but have not run on a routed
  design. The engine's views for the top still come from its placement in CI
  and from its tree in run 13.
- After global routing the engine misses setup by 99.9 ps (833 endpoints) and
  hold by 109.7 ps with the 20 ps margin (run 12). The worst setup paths are
  clock-gate enables, whose gates are clocked about 260 ps ahead of the
  registers that compute the enable, and the copier's read control.
- The flow's incremental global route after the repair did not finish in two
  hours (run 12), and the top's repair after its tree stalled at -24.4 ps
  (run 13). Both need a change of method rather than more time.
- The clock trees are deep: 375 to 478 ps of insertion in the engine and
  about 0.9 ns from the top's port to the engines' registers, with eleven
  delay stages at the top's root to match them. The 5% derate on the parts
  that the two levels do not share costs boundary paths about 60 ps.
- The engine is 73% over its cell estimate (38,091 against 22,000); the top is
  on its estimate. The engine outline grew to 156.4 x 235.4 um and the top to
  401.3 x 483.0 um. The engine's utilization is 44% at placement (run 9) and
  45.1% after its tree (run 11), against 46% +/- 2.
- Cells are placed in the top's 11.88 um channels and in the whitespace kept
  for later changes, because the channel blockages had to be soft.
- Synthesis does not infer clock gates on registers whose reset has priority
  over their enable, so fewer registers are gated than planned.
- The mutant analysis of a whole level needs several GB (6 GB at the top); CI
  caps it at 30 GB.
- Surviving mutants that the specification does not make visible are listed
  in the mutant reports: the clock-gate open count before a command, stale
  m_axis fields while TVALID is low, an extra window read for some distances,
  and an unused upper bit of a probability slot.
- RTL freeze is not declared. The freeze waits for a routed database at both
  levels, and the clock-gate enable paths may still call for an RTL change.
