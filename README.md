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

![lzd_top routed (run 38): four engines around the spine with the input buffer's banks](runs/top_routed.png)

**Status: both levels are signed off from one `make signoff` of 76252f1 on
a clean checkout: the engine (SIGNOFF PASS, run 37, 27 checks) and the top
(SIGNOFF PASS, run 38, 29 checks).** The RTL passes its testbench at both
levels, and RTL freeze is declared (below). The command built both levels to
GDS, with the top's two routed repairs and ECOs as make stages, in 2 h 40 min,
and then ran the sign-off at each level and our own checks
(`runs/make_signoff.rst`). It ends with status 2, because two of our checks
fail: flat timing misses hold at SS by 4.4 ps on three paths from an engine
output, and the clock-tree skew check fails at both levels. Since then the
top's SDC derates the engine's views early, so that the top's own timing
sees those hold paths, and the bench has two more checks (mutants 29 of 30
at the top). Neither has been through `make signoff` yet; the top with the
derate has been taken to its routed repair (run 39). See
[Open items](#open-items).

![lzd_engine routed (run 37): banks in four columns, logic in the channels between them](runs/engine_routed.png)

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
| Mutants caught, engine | 85% of 30, 70% of 20 | 90% (27 of 30), 100% (20 of 20); the three survivors changed no port in any run (`runs/mutant_survivors.rst`) | b4dca36 (RTL of 94275db), `signoff run signoff/lzd_engine.toml --only lock,design,bench,coverage,mutants -j 3 --out build/signoff/engine-mut`; the same on runs 31 and 33 |
| Mutants caught, top | 85% of 30, 70% of 20 | 96.7% (29 of 30), 85% (17 of 20), after the bench's m_axis hold check and timed pass of b4dca36 (86.7%, 26 of 30, before); the four survivors changed no port in any run (`runs/mutant_survivors.rst`) | b4dca36 (RTL of 94275db), `signoff run signoff/lzd_top.toml --only lock,design,bench,coverage,mutants -j 3 --out build/signoff/top-mut`; 86.7% on runs 24, 34 and 35 |
| Engine cells at first synthesis | about 22,000 | 38,091 (33,305 without buffers) | run 1 in `runs/` |
| Top cells at first synthesis | about 15,000 | 15,193 (14,044 without buffers) | runs 4 to 8 |
| Engine setup slack | no negative slack | +4.1 ps at SS, +120.7 ps at TT, +180.0 ps at FF, after the ECO's Vt swaps (215 cells; -192.69 ps at global route) | 76252f1, run 37, `make signoff` (`signoff run signoff/lzd_engine.toml -j 4`) |
| Engine hold slack | no negative slack | +3.2 ps at SS (`scan_in[0]` to `u_copier.held_word[9]/SI`), +9.7 ps at TT, +9.5 ps at FF, with the delay cells of global route | 76252f1, run 37, as above |
| Engine slew and capacitance | Liberty's limits | no pin over the 320 ps slew limit at any corner (worst 317.2 ps at `_23830_/C` at SS) after the routed repair; capacitance at most 11.69 fF against 23.04 | 76252f1, run 37, as above |
| Engine DRC, LVS, routing | clean | DRC (258 rules on 77 of the 384 windows that the command samples; 21,492 markers in the stock rules, which it does not judge), LVS and routing pass; the detailed route and the routed repair left no router marker | 76252f1, run 37, as above |
| Engine clock tree | port skew within 5% of the period (sign-off) | passes: 43.0 ps at SS against 55.55 ps, 36.1 ps at TT, 35.8 ps at FF; clock-pin slew 26.4 ps at TT against 60 | 76252f1, run 37, as above |
| Engine utilization and area | 3:2 at 46% | 156.384 x 235.44 um, 45.19% routed; 5,071.2 um2 of standard cells (41,784 cells), 11,236 um2 of macros (8 banks) | run 37, `make CHECK_STAGE=6_final check-util-engine` (in `make signoff`) |
| Engine IR drop | 1% | 0.31% on VDD, 0.36% on VSS (static, sign-off ir check) | 76252f1, run 37, as above |
| Engine power, sign-off workload | not bound | 47.15 mW at the typical corner (41.28 mW of it in the eight banks) | 76252f1, run 37, as above |
| Top setup slack | no negative slack | +4.3 ps at SS (`in_valid[3]` to `u_input_buffer.slot_page[3][4]`, which run 34 missed by 1.754 ps), +140.1 ps at TT, +186.5 ps at FF; shift mode +60.0 ps at SS; after two routed repairs and two ECOs (-83.31 ps routed) | 76252f1, run 38, `make signoff` (`signoff run signoff/lzd_top.toml -j 4`) |
| Top hold slack | no negative slack | +10.1 ps at SS (`u_engine1/out_keep[6]` to `u_merger.fifo_keep[2][6]`), +17.3 ps at TT, +8.0 ps at FF, with 13 delay cells at the registers that the routed repair moved to split clock copies. Timed on the engine's views, whose clock-to-output arcs are late only; see Open items | 76252f1, run 38, as above |
| Top slew | Liberty's limits | no pin over the 320 ps limit at any corner (worst 315.0 ps at `lzd_repeater_315331/A` at SS) after the second routed repair; capacitance at most 13.17 fF against 23.04; clock-pin slew 59.202 ps at TT against 60 (`u_merger.fifo_data[6][34]`) after the ECO's clock-buffer swaps | 76252f1, run 38, as above |
| Top DRC, LVS, routing | clean | DRC passes (258 rules on 402 of the die's 2,009 windows of 10 um, which the command samples; 156,979 markers in stock rules, which it does not judge; 3,898 s at -j 4), LVS, routing and levels (on run 37's engine) pass | 76252f1, run 38, as above |
| Top IR drop | 2% | 1.094% on VDD, 1.119% on VSS (static, fed over the top's 19 M9 pin shapes, with the engines' power from run 37) | 76252f1, run 38, as above |
| IR drop over both levels | 3% | 1.481% on VSS (the top's drop at each engine copy plus the engine's worst) | runs 37 and 38, `make check-ir-share` (in `make signoff`) |
| Top area | not bound | 3,369.0 um2 of standard cells (23,768 cells), 152,894 um2 of macros (four engines, four banks), 81.09% utilization; 213.3 mW at the typical corner on the sign-off workload with the four engines (24.7 mW without them) | run 38, sign-off run as above and `make CHECK_STAGE=6_final check-util-top` |
| Flat timing, both levels | no negative slack | Runs 37 and 38, SS, with the top's own port reference (the check of 1a3ddf1, `runs/engine_view_hold.rst`): setup +4.3 ps, hold -4.4 ps on 3 endpoints, all from an engine output into the merger (`u_engine1/u_window/out_keep[8]` to `u_merger.fifo_keep[2][8]`); across the boundaries setup +11.9 ps. FF: setup +186.5 ps, hold +7.8 ps, boundaries +383.2 ps and +10.4 ps. Fails at SS (the check of 76252f1 in `make signoff` read hold -14.9 ps from the old port reference) | runs 37 and 38, `make check-flat-timing` |
| Clock trees | (own check) skew at most 60 ps | engine: 95.7 ps register skew at SS, bank `u_prob_store/g_bank[1]` +86.6 ps from the registers' mean; top: 193.9 ps register skew at SS, bank `u_input_buffer.u_bank3` +66.5 ps. Fails at both levels; sign-off's port skew passes at both (top 54.2 ps against 55.55) | runs 37 and 38, `make check-clock-tree-engine check-clock-tree-top` (in `make signoff`) |
| Top outline and channels | channels at most 12 um | 401.3 x 483.0 um die, 11.88 um channels | run 10 |
| SLVT share | at most 25% per level | 0.5% engine (221 of 41,784 cells), 4.8% top (1,129 of 23,768), routed | runs 37 and 38, `make CHECK_STAGE=6_final check-vt-engine check-vt-top` (in `make signoff`) |
| Idle power | at most 15% of full load | engine 4.2% at SS and 0.3% at typical; top with its engines 12.7% at SS and 8.6% at typical; RTL activity on the routed netlists with extracted parasitics | runs 37 and 38, `make check-idle-power-engine check-idle-power-top` (`CHECK_POWER_JUDGE=typical` run after `make signoff`) |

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
netlist). It took 25 minutes on a 15-core machine (1,497 s, CI run of 3bb4a58).

Other targets:

| Target | What it does |
|---|---|
| `make cases` | regenerates `tests/cases/` from the reference model |
| `make engine-place`, `make top-place` | the flow through placement at each level |
| `make engine-cts`, `engine-grt`, `engine-route`, `engine-eco`, `engine-final` | the engine's clock tree, global route, detailed route with the repair on the routed database (`flow/route_fix.sh`: slew by driver size or a repeater, clock leaves split at the top, the router's marked nets, then those nets routed again), timing ECO (`flow/eco_extract.tcl` extracts, `flow/eco.tcl` swaps Vt for setup, hold and slew, and places no cell), and GDS with extraction |
| `make top-cts` to `make top-final` | the same stages at the top, which repairs slew once more on its ECO's routing (incremental route, stage `5_5_route`) and runs the ECO again (`5_6_eco`) |
| `make engine-views` | the engine's abstract LEF and one Liberty model per corner, each corner in a session of its own, from the routed engine (`ENGINE_VIEW_STAGE=3_place` in CI) |
| `make handoff` | GDS, LEF, Liberty per corner, netlist, SPEF and the SDC of each mode for both levels, in `build/handoff/` |
| `make signoff` | both levels from a clean checkout to GDS, `signoff run` at each level, then the project's own checks on the routed design; it takes hours and runs outside CI |
| `make check-scan-engine`, `make check-scan-top` | scan shift simulation through every chain |
| `make check-four-state-netlist` | four-state start-up on the netlists |
| `make check-flat-timing` | both routed netlists and each engine copy's SPEF timed as one design, at SS and FF |
| `make check-view-derate` | the early over late arrival at the engine's outputs, against the early derate of its views in the top's SDC |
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

## RTL freeze

RTL freeze is declared on the RTL of commit 94275db (`rtl/` unchanged since).
Later RTL changes need a reason from a report, a review or a failing test.
The areas measured on the routed levels (runs 21 and 22, `make
CHECK_STAGE=6_final check-util-engine check-util-top`), from which the
outlines are fixed:

| Level | Standard cells | Macros | Outline | Utilization |
|---|---|---|---|---|
| `lzd_engine` | 5,052 um2 (41,610 cells; 36,670 at synthesis) | 11,236 um2 (eight fakeram_256x128 banks) | 156.384 x 235.44 um | 45.14% |
| `lzd_top` | 3,306 um2 (23,184 cells) | 152,894 um2 (four engines, four banks) | 401.3 x 483.0 um | 81.05% |

## Open items

- The top's margins in run 38 are thin: setup +4.3 ps at SS, clock-pin
  slew 59.202 ps against 60, port skew 54.2 ps against 55.55, slew 315.0 ps
  against 320. A rebuild that moves the detailed route could miss one of
  them.
- The top's routed repair (`LZD_ROUTE_ALL`) puts one repeater halfway
  along a long net, and the second repair then halves the segments that
  stay over the limit. Repeaters every 80 to 100 um in the first repair
  have not been tried.
- `make signoff` of 76252f1 ran end to end in one command (runs 37 and 38):
  the engine reached GDS 1 h 35 min after the start and the top 2 h 40 min,
  on a machine that also ran other jobs. The engine's detailed route left
  no marker this time, so its routed repair did not meet the DRT-1231 of
  runs 23, 25 and 33. The command ends with status 2 while any of our
  checks fails, and the typical-corner idle power, which comes after the
  failing step, then does not run.
- The top's sign-off run of run 34 failed its levels check because it was
  started while the engine's own run was still writing its output folder; a
  run of the checks concerned (`--only slack,clocks,electrical,levels`)
  passes levels. Start the top's run after the engine's has ended.
- Output ports have no slew limit in the Liberty, and the routed repair
  now judges slew with a design limit of 290 ps: on run 34's extraction
  before the repair, `prdata[20]` read 515.7 ps and `prdata[19]` 500.7 ps
  with the SDC's port load. Sign-off does not judge ports' slew, and no
  requirement sets one; the figures are listed here.
- The engine's timing views give only late clock-to-output delays
  (OpenSTA's `write_timing_model`), which the top timed as early ones, so
  the top's hold from an engine output read up to 6% of the arc too high.
  Our flat timing of run 35's databases missed hold by 1.4 ps at SS on
  three such paths (run 36), where the top's sign-off passed. The top's
  SDC now derates the views early to 0.88 (`runs/engine_view_hold.rst`,
  `make check-view-derate`);
  on run 35's database sign-off then reads hold -24.1 ps at SS on 28
  endpoints and -5.5 ps at TT on 11 (run 36). Runs 37 and 38 were built
  without it, and our flat check misses hold on them by 4.4 ps at SS on
  three such paths. Run 39 took the top with the derate to its routed
  repair: the hold repair at the tree and at global route added 469 more
  delay cells and closed hold at 12 ps at global route. Its ECOs, GDS and
  sign-off have not been run.
- The flat check timed the ports from a register inside an engine copy
  (runs 33 to 38: hold -16.9 ps and -14.9 ps at `s_axis_tvalid`), because
  the SDC took the mean clock arrival over the copies' registers too. It now
  names the register that the top alone takes.
- Our clock-tree check fails at both levels against its own 60 ps: register
  skew 95.7 ps at SS in the engine, where bank `u_prob_store/g_bank[1]`
  sits 86.6 ps after the registers' mean, and 193.9 ps at the top (runs 37
  and 38). No change to the trees has been made for it; sign-off's port
  skew passes at both levels.
- The hold cells of `flow/hold_fix.tcl` are HB4xp67, one of the cells that
  the platform lists as don't-use to ease congestion; 163 of them went into
  the engine and 569 into the top, and both routed.
- The ECO's own report of the worst setup slack disagreed with a fresh session
  until the parasitics were read again (`runs/engine_vt_eco.rst`); the stage
  now reads them again before it reports, and sign-off judges the result.
- Detailed routing took 1.7 to 2.1 hours at each level on 8 threads on
  earlier machines (runs 21 to 29), and 31 to 43 minutes on this one (runs
  33 and 34), about 20 GB each when both run side by side; two at once fit
  in 47 GB with nothing else running. The engine's routed repair met
  DRT-1231 on `u_range_decoder/fifo_data[0][87]/SE` in its first routing
  session on runs 23, 25 and 33; the second, with that net's wires removed
  too, routed clean in 28 minutes on run 33. The detailed routes of runs 37
  and 38 took 43 and 35 minutes.
- DRC samples windows: the engine's run covers 77 of its 384 windows of
  10 um, the top's 402 of 2,009 (`--seed` draws others).
- The engine is 67% over its cell estimate at synthesis (36,670 against
  22,000); the top is on its estimate.
- Cells are placed in the top's 11.88 um channels and in the whitespace kept
  for later changes, because the channel blockages had to be soft.
- Synthesis does not infer clock gates on registers whose reset has priority
  over their enable, so fewer registers are gated than planned.
- The mutant analysis of a whole level needs several GB (6 GB at the top); CI
  caps it at 30 GB.
- Surviving mutants on the RTL of 94275db with the bench of b4dca36
  (`signoff run signoff/NAME.toml --only lock,design,bench,coverage,mutants -j 3`
  at both levels): engine, an SRAM write-data bit of probability bank 1, the
  copier's `low_prev` (line 199) and the sequencer's `node_n[5]` (line 644);
  top, the copier's `ex_high_src[7]` on the `plan_active` load (line 379),
  and control mutants in the sequencer (lines 316, 409) and the copier (line
  215). None of them changed a port in any run, and each could be judged
  only inside the design, where the sign-off does not let a bench reach, so
  none has a test (`runs/mutant_survivors.rst`). The dispatcher's constant (line 295),
  the merger's load (line 159) and the copier's `need_high` (line 192) no
  longer survive. The bench now checks that the m_axis fields hold while
  TVALID is low, and the errors run starts with a timed pass whose summed
  record latency is exact. Earlier survivors that the specification does
  not make visible are listed in the mutant reports: the clock-gate open
  count before a command, stale m_axis fields while TVALID is low, an extra
  window read for some distances, and an unused upper bit of a probability
  slot.
