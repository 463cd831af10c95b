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

![lzd_top routed (run 27): four engines around the spine with the input buffer's banks](runs/top_routed.png)

**Status: the engine is signed off (SIGNOFF PASS, run 31); the top is
not.** The RTL passes its testbench at both levels, and RTL freeze is declared
(below). `make signoff` built both levels from a clean checkout (runs 28 and
29, `runs/make_signoff.rst`): the engine to GDS in 3 h 17 min, whose sign-off
missed setup by 8.4 ps on one input path, and the top, placed and routed on
the engine's tree views, through its routed repair. The ECO of e0a67b0 (an
endpoint register one Vt faster where no path cell is left, and a 4 ps
setup target at the engine) then took the engine to a full sign-off run
that passes every check (run 31, 27 passed), and the top was re-timed and
finished on that engine's views (run 32). The top's misses are hold at FF
(9.0 ps on the flow's extraction, behind a clock net that the routed repair
split), three slew pins and the clock-pin slew behind the split nets. Each
miss is listed in `signoff/pending`. See [Open items](#open-items).

![lzd_engine routed (run 25): banks in four columns, logic in the channels between them](runs/engine_routed.png)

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
| Mutants caught, engine | 85% of 30, 70% of 20 | 90% (27 of 30), 100% (20 of 20); the three survivors change nothing that the specification makes visible (`runs/mutant_survivors.rst`) | e0a67b0 (RTL of 94275db), run 31, `signoff run signoff/lzd_engine.toml -j 6 --record` |
| Mutants caught, top | 85% of 30, 70% of 20 | 86.7% (26 of 30), 85% (17 of 20); the survivors change nothing that the specification makes visible (`runs/mutant_survivors.rst`) | a5cc5fc (RTL of 94275db), run 24, `signoff run signoff/lzd_top.toml` (DRC left out) |
| Engine cells at first synthesis | about 22,000 | 38,091 (33,305 without buffers) | run 1 in `runs/` |
| Top cells at first synthesis | about 15,000 | 15,193 (14,044 without buffers) | runs 4 to 8 |
| Engine setup slack | no negative slack | +1.5 ps at SS, +103.4 ps at TT, +152.9 ps at FF, after the ECO's Vt swaps (329 cells, 72 leaf buffers, 2 endpoint registers; -126.7 ps routed before it); the same build with the ECO of 3a6edb4 missed by 8.4 ps (run 28) | e0a67b0, run 31, `signoff run signoff/lzd_engine.toml -j 6 --record` (SIGNOFF PASS) |
| Engine hold slack | no negative slack | +19.0 ps at SS, +17.1 ps at TT, +8.4 ps at FF, with the delay cells of global route | e0a67b0, run 31, as above |
| Engine slew and capacitance | Liberty's limits | no pin over the 320 ps slew limit at any corner (worst 318.8 ps at `u_range_decoder/_6292_/A` at FF, 318.5 ps at `_21879_/A1` at SS) after the routed repair (21 pins and 368.7 ps on the flow's extraction before it); capacitance passes | e0a67b0, run 31, as above |
| Engine DRC, LVS, routing | clean | DRC (258 rules on the windows that the command samples; 21,553 markers in the stock rules, which it does not judge), LVS and routing pass; the router left no marker | e0a67b0, run 31, as above |
| Engine clock tree | port skew within 5% of the period (sign-off) | passes: 55.37 ps at SS against 55.55 ps (the earliest port register, `u_range_decoder/bound_carry[12]`, 55.4 ps before the mean; the ECO moves only late ones), 43.4 ps at TT, 36.5 ps at FF; clock-pin slew 26.3 ps at TT against 60 | e0a67b0, run 31, as above |
| Engine utilization and area | 3:2 at 46% | 156.384 x 235.44 um, 45.21% routed; 5,077 um2 of standard cells (41,850 cells), 11,236 um2 of macros (8 banks) | run 31, `make CHECK_STAGE=6_final check-util-engine` |
| Engine IR drop | 1% | 0.31% on VDD, 0.36% on VSS (static, sign-off ir check) | e0a67b0, run 31, `signoff run signoff/lzd_engine.toml -j 6 --record` |
| Engine power, sign-off workload | not bound | 47.1 mW at the typical corner (41.3 mW of it in the eight banks) | e0a67b0, run 31, as above |
| Top setup slack | no negative slack | -2.1 ps at SS (2 endpoints) after the ECO's 96 data and 13 leaf-clock Vt swaps (-80.7 ps routed before it; run 24, before the routed repair: +0.2 ps) | 7f5a74f, run 27, `signoff run signoff/lzd_top.toml -j 12 --record` (figures in `runs/signoff.csv`) |
| Top hold slack | no negative slack | -6.6 ps at FF at `u_merger.fifo_data[7][22]/SI`, in both modes, whose capture clock passes a split copy of its leaf (run 24, before the split: +3.4 ps at FF) | 7f5a74f, run 27, as above |
| Top slew | Liberty's limits | 1 pin over the 320 ps limit, `place9609/A` at 344.9 ps (SS) and 325.8 ps (TT), after the routed repair (run 24: 32 pins, worst 659.9 ps); clock-pin slew: 6 of 4,092 pins over 60 ps at TT, worst 71.1 ps (run 24: 13 pins, 113.2 ps) | 7f5a74f, run 27, as above |
| Top DRC, LVS, routing | clean | LVS and routing pass on run 27 (run 27's DRC line was not read: the run's log was lost with the machine); on run 24, DRC passes (258 rules on 402 of the die's 2,009 windows of 10 um, which the command samples; 156,939 markers lie in the 20 rules that stock blocks break too, which it does not judge; 4,779 s on 7 cores) | 7f5a74f, run 27 (LVS, routing); DRC: 0abc4da, run 24, `signoff run signoff/lzd_top.toml --only drc -j 7` |
| Top IR drop | 2% | 0.72% on VDD, 0.63% on VSS (static, fed over the top's 19 M9 pin shapes, with the band of M6 and M8 pairs across each engine from 95cb268) | a5cc5fc, run 24, `signoff run signoff/lzd_top.toml` (DRC left out) |
| IR drop over both levels | 3% | 1.035% on VDD (the top's drop at each engine copy plus the engine's worst) | runs 23 and 24, `make check-ir-share` |
| Top area | not bound | 3,364 um2 of standard cells (23,753 cells), 152,894 um2 of macros (four engines, four banks), 81.08% utilization; 24.7 mW at the typical corner on the sign-off workload (run 24). Run 27: 3,369 um2, 81.09%; its record gives 213.3 mW, which equals the top's 24.7 mW and four times the engine's 47.15 mW of run 25 | run 24, `make CHECK_STAGE=6_final check-util-top`, and its sign-off run; run 27, the same check and `runs/signoff.csv` |
| Flat timing, both levels | no negative slack | Runs 31 and 32, SS: setup +1.2 ps, hold -6.3 ps across an engine boundary (`u_engine1/u_window/out_keep[6]` to `u_merger.fifo_keep[2][6]`, which the top's ECO read at +2.9 ps on the engine's views); FF: setup +186.2 ps, hold -9.0 ps (`u_merger.fifo_data[7][22]`, the top's own miss), across the boundaries +371.3 ps and +7.9 ps (both fail). Runs 25 and 27, SS: setup -2.1 ps, hold -11.2 ps from `s_axis_tvalid` | runs 31 and 32, `make CHECK_STAGE=6_final check-flat-timing` (both corners); runs 25 and 27, the slow corner |
| Clock trees | (own check) skew at most 60 ps | engine: 105.1 ps register skew at SS, bank `u_prob_store/g_bank[1]` +75.4 ps from the registers' mean (run 31; 94.0 ps on run 25); top: 194.7 ps register skew at SS, bank `u_input_buffer.u_bank1` +70.9 ps (run 32; 195.9 ps on runs 24 and 27) (both fail) | runs 31 and 32, `make CHECK_TREE_STAGE=6_final check-clock-tree-engine check-clock-tree-top` |
| Top outline and channels | channels at most 12 um | 401.3 x 483.0 um die, 11.88 um channels | run 10 |
| SLVT share | at most 25% per level | 0.7% engine (302 of 41,850 cells, run 31), 4.7% top (1,114 of 23,747, run 32), routed | runs 31 and 32, `make CHECK_STAGE=6_final check-vt-engine check-vt-top` |
| Idle power | at most 15% of full load | engine 4.1% at SS and 0.3% at typical (run 25); top with its engines 12.6% at SS and 8.6% at typical (run 22); RTL activity on the routed netlists with extracted parasitics | run 25, `make CHECK_STAGE=6_final CHECK_ENGINE_SPEF=build/flow/results/asap7/lzd_engine/base/6_final.spef check-idle-power-engine` (and `CHECK_POWER_JUDGE=typical`); run 22, `make CHECK_STAGE=6_final check-idle-power-top` with its SPEF |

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

- The top is not signed off. Its full sign-off run of run 32 (the top of
  `make signoff`, re-timed on run 31's engine) misses hold by 9.0 ps at FF
  at `u_merger.fifo_data[7][22]/SI` (both modes), the slew limit at three
  pins at SS (`place9609/A` 344.7 ps, behind a BUFx3 already at SLVT;
  `place9710/A` 321.1 ps; `place9657/A`; one at TT) and the clock-pin slew
  at 6 of 4,092 pins (66.8 ps at TT at `u_merger.fifo_data[6][33]`); setup
  passes. The hold miss and the clock-pin slew both come from the five far
  clock nets that the routed repair splits (`TOP_CLOCK_SPLIT`): each gets a
  copy of its leaf buffer at the far registers' centroid, fed from the
  leaf's input net, and the copy clocks its registers later than the rest
  (the miss's capture clock passes `lzd_leaf_split_3`, already at SLVT, and
  its path holds only RVT cells). Before the splits (run 24) setup and hold
  passed and 13 clock pins were over the limit. Not yet tried: a split that
  keeps the arrival (the copy beside its driver, or only the far outlier
  registers moved), an ECO step that takes the leaf's parent buffer one Vt
  faster, and a hold buffer with an incremental route. The widest leaves
  already stand at the tree (run 30): a gated leaf with one register 110 um
  from its eight others, and a leaf of three clock gates 240 um apart.
- The top's run 27 (before this machine's rebuild) wrote its figures to
  `runs/signoff.csv`, but its log was lost with the machine before its DRC
  and levels lines were read.
- Our flat timing of both routed levels (runs 23 and 24) misses hold by
  10.6 ps at SS on 6 endpoints from the input `s_axis_tvalid` into the input
  buffer, where the top's sign-off run reads +20.6 ps. The difference is the
  port budgets' reference: the SDC times the ports from the register nearest
  the mean clock arrival of the registers in the session. In the flat session
  those are all 19,043 (mean 891.9 ps at SS, reference
  `u_engine0/u_range_decoder/last_taken`), while the top's sign-off sees the
  top's own 3,979 (mean 922.3 ps, 30.4 ps later), since a hardened block is no
  register to it. The check keeps failing on these endpoints; register paths
  and the paths across the engines' boundaries pass.
- The hold cells of `flow/hold_fix.tcl` are HB4xp67, one of the cells that
  the platform lists as don't-use to ease congestion; 163 of them went into
  the engine and 569 into the top, and both routed.
- The ECO's own report of the worst setup slack disagreed with a fresh session
  until the parasitics were read again (`runs/engine_vt_eco.rst`); the stage
  now reads them again before it reports, and sign-off judges the result.
- `make signoff` has been run once from a clean checkout (3a6edb4, runs 28
  and 29). It stopped at the top's fill step, which under its `make -j2`
  started before the top's router had written (fixed in d2f234c: the flow's
  invocations run with `-j1`); the top's steps after the router and its
  routed repair were then run by hand with the same commands. The ECO and
  finishing stages of both levels were then run at e0a67b0 on that build
  (runs 31 and 32). It has not yet run end to end in one command. The engine
  took 3 h 17 min to GDS; the top, started on the engine's tree views 33
  minutes in, took 2 h 6 min to the end of its detailed route and 1 h 11 min
  for the steps after it and its routed repair (log times, 8 threads, other
  runs on the machine). A full sign-off run takes 30 to 70 minutes at each
  level.
- Detailed routing takes 1.7 to 2.1 hours at each level on 8 threads and
  about 21 GB when both run side by side; two at once fit in 47 GB with
  nothing else running. The engine's incremental route in the routed repair
  took 1 h 20 min after a first try that stopped on DRT-1231 after 15
  minutes (run 25).
- DRC samples windows: the engine's run covers 77 of its 384 windows of
  10 um, the top's 402 of 2,009 (`--seed` draws others). The top's DRC
  passes on run 24's GDS (4,779 s on 7 cores); run 27's DRC result was
  lost with the machine before it was read.
- The engine is 67% over its cell estimate at synthesis (36,670 against
  22,000); the top is on its estimate.
- Cells are placed in the top's 11.88 um channels and in the whitespace kept
  for later changes, because the channel blockages had to be soft.
- Synthesis does not infer clock gates on registers whose reset has priority
  over their enable, so fewer registers are gated than planned.
- The mutant analysis of a whole level needs several GB (6 GB at the top); CI
  caps it at 30 GB.
- Surviving mutants on the RTL of 94275db: engine, an SRAM write-data bit of
  probability bank 1, the copier's `low_prev` (line 199) and the sequencer's
  `node_n[5]` (line 644); top, a constant bit in the dispatcher (line 295),
  the merger (line 159), the copier's `ex_high_src[7]` on the `plan_active`
  load (line 379) and its `need_high` (line 192), and control mutants in the
  sequencer (lines 316, 409) and the copier (line 215). None of them changes
  a behaviour that the specification makes visible at the ports, so none has
  a test (`runs/mutant_survivors.rst`). Two of them move beats in time only.
  The dispatcher's constant starts each record two cycles earlier, and
  `need_high` adds or saves a cycle at the first word of some copies. The
  specification bounds neither. Earlier survivors that the specification does
  not make visible are listed in the mutant reports: the clock-gate open
  count before a command, stale m_axis fields while TVALID is low, an extra
  window read for some distances, and an unused upper bit of a probability
  slot.
