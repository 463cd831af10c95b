# Aare-LZD

Aare-LZD is a four-engine LZMA decompression cluster for a storage and
data-center accelerator, in ASAP7 at 900 MHz. Each engine (`lzd_engine`)
decodes one raw LZMA record of up to 16 KB at a time, with a range decoder
that resolves a binary decision every two cycles, a probability store in four
256 x 128 SRAM banks, a symbol sequencer, and a match copier that writes
`COPY_BYTES` (16) bytes a cycle into a 16 KB window of four banks. The engine
is hardened once and placed four times under `lzd_top`, which holds the shared
16 KB compressed-input buffer, the descriptor dispatcher, the output merger and
the APB registers. Streams are 128-bit AXI4-Stream with the record's tag on
TID. The design has 36 SRAM macros (fakeram_256x128). The ports and registers
are in `doc/interface.rst`, the design in `doc/plan.rst`.

![lzd_top routed (run 79): four engines around the spine with the input buffer's banks](runs/top_routed.png)

![lzd_engine routed (run 71, repeated by runs 75 and 78): the probability store's and the window's SRAM columns with the logic channels between them](runs/engine_routed.png)

## Status

Both levels are signed off. One `make signoff` of 1e4f201 from a clean
checkout, start to end (runs 78 and 79, 8 threads, 4 h 50 min), gives
SIGNOFF PASS for `lzd_engine` and `lzd_top`, and every one of the
project's own checks passes on its final databases. The two ECOs take
1e4f201 as their base revision.

- Engine, run 78: setup +8.5 ps at SS, hold +10.1 ps at FF, clock skew
  49.4 ps, IR drop 0.41%, 47.82 mW at TT, 40,588 cells; register skew
  49.4 ps at SS against the plan's 55.5 ps.
- Top, run 79: setup +11.6 ps at SS (`s_axis_tvalid` to `buffer_tready`),
  hold +9.9 ps at FF; register skew 47.1 ps at SS, SRAM pins +10.0 to
  +15.1 ps and the engines' registers -12.1 to -0.8 ps at SS (+9.7 to
  +18.8 ps at FF) from the top registers' mean, against 55.5 and 27.8 ps
  (`runs/top_clock_views.rst`). The reset pins reach their outputs in
  245.6 ps (`rst_n`, bound 270 ps) and 843.2 ps (`presetn`, bound
  1,970 ps).
- The top's tree is built and routed on the engine's views of its global
  route, written after the engine's second balance there; the register
  balance includes the engine root gates' enable registers; the top's
  second routed repair trims its tree on its routed extraction and the
  routed engine's views, and keeps the engines' registers within 20 ps of
  the top registers' mean (`doc/plan.rst`, Clock budget).
- RTL and constraints of runs 78 and 79 that the top of run 48 did not
  have: a copy's words
  after its first leave one a cycle when the copy ends on a word edge
  (5495693); `STATUS` shows `BUSY` 0 whenever it shows `CORE_RESET` and reads
  the core's state in the first cycle after an APB reset (5495693), and its
  `BUSY` is current in that access, the status handshake running through the
  APB reset (9157479); the top's constraints bound each reset pin to its
  outputs through the synchronizer's clear arc (60b5975, a3d58eb). The bench
  has a test for each RTL fault, which fails before the mend (5fa8c89,
  5a68c27, ede4ea7), and all pass (`runs/reset_and_copy_mends.rst`).
- Both ECOs are prepared as patch sets with their tests and sign-off
  configurations (`eco/`), rebuilt on the mends, and the functional ECO
  stage has been tried on run 37's engine (`runs/eco_flow_trial.rst`).

Full figures are in `runs/top_clock_views.rst`, `runs/setup_buffers.rst`, `runs/clock_detours.rst`,
`runs/make_signoff.rst`, `runs/reset_and_copy_mends.rst`,
`runs/balanced_trees.rst` and `runs/results.rst`.

## Targets and results

Runs are numbered as in `runs/README.rst`.

| Target | Specification | Measured | Commit, run |
|---|---|---|---|
| Cycles per literal (locked goal) | at most 18.0 | 17.99 | 85af7e8, `signoff run signoff/lzd_top.toml --only lock,design,bench` |
| Copy rate, copier alone | COPY_BYTES (16) bytes per cycle | 15.17 | f23ea13, `tb/unit/copier/run.sh 16 1` |
| Copy rate, whole record with its decoding | not bound | 2.55 | 85af7e8, as above, `+test=copy_sweep` |
| Testbench on RTL | every run passes | 10 of 10 runs (top), 6 of 6 (engine); the command's bench group 14 of 14 and 9 of 9 items | ede4ea7, `signoff run --only lock,design,bench` (top); 7a8c5d2, run 71 (engine) |
| Line and branch coverage | at least 90% | 99.3%, 99.1% | f983a38, `--only coverage` (top); in CI from 0bd1f4a |
| Registered enables equal the logic they replace | proven | pass, 2 k-induction proofs (`gate_open`; `page_free` and the oldest entry's flags) | 86913f7, `make check-invariants` (CI) |
| Mutants caught, engine | 85% of 30, 70% of 20 | 90% (27 of 30), 100% (20 of 20) | 5a68c27, `signoff run signoff/lzd_engine.toml --only mutants` (`runs/mutant_survivors.rst`) |
| Mutants caught, top | 85% of 30, 70% of 20 | 96.7% (29 of 30), 85% (17 of 20) | 5a68c27, `signoff run signoff/lzd_top.toml --only mutants` (`runs/mutant_survivors.rst`) |
| Engine cells at first synthesis | about 22,000 | 38,091 | run 1 in `runs/` |
| Top cells at first synthesis | about 15,000 | 15,193 | runs 4 to 8 |
| Engine setup slack | no negative slack | +8.5 ps at SS (run 78, SIGNOFF PASS; runs 71 and 75 the same) | 1e4f201, run 78, `make signoff` from a clean checkout (`signoff run signoff/lzd_engine.toml -j 4 --record`) |
| Engine hold slack | no negative slack | +10.1 ps at FF (run 78) | 1e4f201, run 78, as above |
| Engine slew and capacitance | Liberty's limits | pass, no pin over, worst slew 315.4 ps at SS against 320 (run 78) | 1e4f201, run 78, as above |
| Engine DRC, LVS, routing | clean | pass | 1e4f201, run 78, as above |
| Engine clock tree | port skew within 5% of the period, clock-pin slew 60 ps (sign-off) | pass, port skew 24.5 ps, clock skew 49.4 ps, clock-pin slew 26.9 ps (run 78) | 1e4f201, run 78, as above |
| Engine outline | at most 36,200 um2 (locked goal), 3:2 at 46% | 36,179 um2, 155.088 x 233.28 um, 45.83% routed (40,588 cells) | 1e4f201, run 78, sign-off goals and `make check-util-engine` |
| Engine IR drop | 1% | 0.41% (run 78) | 1e4f201, run 78, as above |
| Engine power, sign-off workload | not bound | 47.82 mW at TT (run 78) | 1e4f201, run 78, as above |
| Top setup slack | no negative slack | +11.6 ps at SS (run 79, SIGNOFF PASS), `s_axis_tvalid` to `buffer_tready` | 1e4f201, run 79, `make signoff` from a clean checkout (`signoff run signoff/lzd_top.toml -j 4 --record`) |
| Top hold slack | no negative slack | +9.9 ps at FF (run 79), `m_axis_tready` to `m_axis_tuser[2]` | 1e4f201, run 79, as above |
| Top slew | Liberty's limits | no pin over, worst 288.5 ps at SS against 320 (run 79) | 1e4f201, run 79, as above |
| Top clock-pin slew | at most 60 ps at TT | passes, 47.1 ps; port skew of `clk` 23.6 ps at SS against 55.6 (run 79) | 1e4f201, run 79, as above |
| Top DRC, LVS, routing | clean | pass (run 79) | 1e4f201, run 79, as above |
| Top IR drop | 2% | 1.09% (run 79) | 1e4f201, run 79, as above |
| IR drop over both levels | 3% | 1.465% on VDD (runs 78 and 79) | 1e4f201, runs 78 and 79, `make check-ir-share` (in `make signoff`) |
| Top area | not bound | 81.00%, 3,355 um2 of cells (23,885 cells, run 79) | 1e4f201, run 79, `make CHECK_STAGE=6_final check-util-top check-vt-top` (in `make signoff`) |
| Flat timing, both levels | no negative slack | passes: setup +8.5 ps and hold +25.0 ps at SS, setup +145.8 ps and hold +7.9 ps at FF; across the engines' boundaries hold +32.9 ps at FF (runs 78 and 79) | 1e4f201, runs 78 and 79, `make check-flat-timing` (in `make signoff`) |
| Clock trees | (own check) register skew at most 55.5 ps, SRAM and engine offsets at most 27.8 ps (plan, Clock budget) | both pass: engine 49.4 ps at SS (run 78); top 47.1 ps at SS, SRAM pins +10.0 to +15.1 ps, engines' registers -12.1 to -0.8 ps at SS and +9.7 to +18.8 ps at FF (run 79) | 1e4f201, runs 78 and 79, `make CHECK_STAGE=6_final CHECK_TREE_STAGE=6_final check-clock-tree-engine check-clock-tree-top` (in `make signoff`) |
| ECO sites | room for 150 cells within 20 um of the logic | copier 44.25 um2 free (17.73 needed), sequencer 12.1 um away (run 78); APB 36.94 um2 (16.89 needed), 16.8 um away (run 79) | 1e4f201, runs 78 and 79, `make check-eco-whitespace-engine check-eco-whitespace-top` (in `make signoff`) |
| Top outline and channels | at most 193,900 um2 (locked goal), channels at most 12 um | 190,879 um2, 398.736 x 478.71 um, channels 11.88 um | 20ac61f, run 41 floorplan |
| SLVT share | at most 25% per level | 1.1% (engine, run 78), 0.7% (top, run 79) | 1e4f201, runs 78 and 79, `make CHECK_STAGE=6_final check-vt-engine check-vt-top` (in `make signoff`) |
| Idle power | at most 15% of full load | engine 4.3% at SS, top 13.9% at SS and 10.4% at TT (runs 78 and 79) | 1e4f201, runs 78 and 79, `make check-idle-power-engine check-idle-power-top` (in `make signoff`) |

## Building and testing

`signoff` is the project's sign-off command and must be on the PATH, with
OpenROAD-flow-scripts in `$FLOW_HOME` (ASAP7), Yosys, OpenROAD, Verilator,
Icarus Verilog, KLayout, SymbiYosys with Yices, and Python 3.11 with pytest
(Xvfb and Pillow for the layout pictures). Only its SIGNOFF PASS
counts as signed off. The test command, which CI runs through `.ci/run`:

    make ci

`make signoff` builds both levels from a clean checkout to GDS and signs them
off, which takes hours. Other targets are in `doc/build.rst`.

## Open items

- The top's second repair routes the trim's resized buffers and its hold
  cells again, and its router stopped on DRT-1231 four times in run 79 and
  routed on the fifth of the six tries that `flow/route_fix.sh` allows, on
  flop pins that the repair did not touch. The fourth stop was on another
  pin than in run 77, so these tries do not repeat exactly; a build that
  needs a seventh stops `make signoff` there.
- The top's registers are clocked about 1 ns after the port at SS (run 79:
  mean 1,004.5 ps), behind ten stages that wait for the engines' own trees;
  the derates on that depth are closed by repair and ECO.
- The engine's second balance costs setup on the range decoder's input
  paths, which the routed repair's buffers and the ECO recover (run 78:
  +8.5 ps at SS).
- The window's output FIFO stands in the port strip and its logic in the
  window channel, across an SRAM column: on run 62's detailed route 603
  pins were over the slew limit before the routed repair, on nets routed
  up to 296 um for 30 to 45 um.
- The engine's global-route repair reads placement parasitics, since the
  installed OpenROAD stops with GRT-0183 on global-route parasitics with
  trees padded at half a stage (runs 53 and 56); slew misses that only
  the global routes show are left to the routed repair.
- `scripts/check_invariants.py` proves the registered enables and the input
  buffer's oldest-entry flags only; the spare page and the registered read
  choice change the design's cycles and are covered by the bench and the
  mutant run.
- The B stepping removes a stall that the integrated engine never takes, so
  it changes no cycle at the ports, and only the copier's unit bench reaches
  its new logic (`eco/b_stepping/README.rst`).
- The base's distance registers and status lanes were removed by synthesis,
  so the distance check reads the copier's tail position instead.
- Surviving mutants without a test: three in the engine and four at the top
  (`runs/mutant_survivors.rst`).
- Output ports have no slew limit, and `prdata` read up to 711.9 ps before
  the routed repair (run 41).
- Sign-off's DRC samples windows only (77 of the engine's 384 on run 37).

Details of each item are in `runs/results.rst`.
