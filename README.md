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

![lzd_top routed (run 38): four engines around the spine with the input buffer's banks](runs/top_routed.png)

## Status

No base revision for the two ECOs is named yet: no `make signoff` has yet
given SIGNOFF PASS at both levels with every own check passing.

- Engine: `make signoff` of 257ec73 (run 49, a clean checkout on a new
  machine) passes every sign-off group on the balanced tree: setup +8.00 ps,
  hold +10.63 ps, slew 313.2 ps at FF against 320 (run 47 had failed it by
  5.2 ps), DRC, LVS and mutants. Its first sign-off failed only on the
  pending row kept for that slew; run again in the same build without that
  row, it gives SIGNOFF PASS (27 groups). Its own checks pass (scan,
  Vt share 0.9%, utilization 45.90%, ECO whitespace, idle power 4.2% at SS)
  but for the clock tree: 145.4 ps of register skew at SS against the
  budget's 55.5 ps, 69.3 ps already at the tree stage
  (`runs/balanced_trees.rst`).
- Top: on the balanced tree the input buffer's free-page search and the
  read side's chain through the dispatcher's arbiter missed setup by up to
  80 ps (runs 48 to 52). 86913f7 takes the lowest free page one cycle
  ahead into a spare page register, registers the oldest entry's flags and
  the dispatcher's read choice, keeps `s_axis_tvalid` off the beat FIFO's
  clock-gate enables, and loads the root gates' enables every cycle (bench
  14 of 14, four-state, k-induction proofs and mutants pass; CI passed). A
  trial build of the top with it (run 58, flow of 1e2512e) read +3.66 ps
  after the tree's repair, -12.35 ps at global route and +6.67 ps setup,
  +2.06 ps hold on its routed extraction before the routed repair.
- Clock trees: the balance now steps its chains off the SRAMs and engines,
  holds its target from the second pass and pads at half a stage, and sets
  the engines' offset at the top in part stages (35bb1a9, 1e2512e). At the
  tree stage the trials read 38.7 ps of register skew in the engine (run
  56, against 69.3 ps on run 49) and 36.5 ps at the top (run 59), both
  passing the 55.5 ps budget. Routed, the engine's trial read 94.6 ps on its
  final database (run 56; run 49: 145.4 ps), which still fails, and a Vt trim
  of the late branches took the routed tree from 105.8 to 64.2 ps (run 60).
- Both ECOs are prepared as patch sets with their tests and sign-off
  configurations (`eco/`), and the functional ECO stage has been tried on
  run 37's engine (`runs/eco_flow_trial.rst`).

Full figures are in `runs/make_signoff.rst`, `runs/registered_enables.rst`
and `runs/results.rst`.

## Targets and results

Runs are numbered as in `runs/README.rst`.

| Target | Specification | Measured | Commit, run |
|---|---|---|---|
| Cycles per literal (locked goal) | at most 18.0 | 17.99 | 85af7e8, `signoff run signoff/lzd_top.toml --only lock,design,bench` |
| Copy rate, copier alone | COPY_BYTES (16) bytes per cycle | 15.17 | f23ea13, `tb/unit/copier/run.sh 16 1` |
| Copy rate, whole record with its decoding | not bound | 2.55 | 85af7e8, as above, `+test=copy_sweep` |
| Testbench on RTL | every run passes | 10 of 10 runs (top), 6 of 6 (engine) | 85af7e8, as above, both levels |
| Line and branch coverage | at least 90% | 99.3%, 99.1% | f983a38, `--only coverage` (top); in CI from 0bd1f4a |
| Registered enables equal the logic they replace | proven | pass, 2 k-induction proofs (`gate_open`; `page_free` and the oldest entry's flags) | 86913f7, `make check-invariants` (CI) |
| Mutants caught, engine | 85% of 30, 70% of 20 | 90% (27 of 30), 100% (20 of 20) | 257ec73, run 49 (`make signoff`); b4dca36 and runs 31 and 33 |
| Mutants caught, top | 85% of 30, 70% of 20 | 96.7% (29 of 30), 85% (17 of 20) on 86913f7, the same four survivors as on 5864506 and b4dca36 | 86913f7, `make signoff-mutants-top`; 5864506 and b4dca36 (`runs/registered_enables.rst`) |
| Engine cells at first synthesis | about 22,000 | 38,091 | run 1 in `runs/` |
| Top cells at first synthesis | about 15,000 | 15,193 | runs 4 to 8 |
| Engine setup slack | no negative slack | +8.00 ps at SS (run 49); +8.29 ps on run 47 | 257ec73, run 49, `make signoff` (`signoff run signoff/lzd_engine.toml -j 4 --record`) |
| Engine hold slack | no negative slack | +10.63 ps at FF (run 49) | 257ec73, run 49, as above |
| Engine slew and capacitance | Liberty's limits | pass, slew 313.2 ps at FF against 320 (run 49); 325.2 ps on run 47 | 257ec73, run 49, as above |
| Engine DRC, LVS, routing | clean | pass | 257ec73, run 49, as above |
| Engine clock tree | port skew within 5% of the period, clock-pin slew 60 ps (sign-off) | pass, port skew 38.1 ps | 257ec73, run 49, as above |
| Engine outline | at most 36,200 um2 (locked goal), 3:2 at 46% | 36,179 um2, 155.088 x 233.28 um, 45.90% routed (40,978 cells) | 257ec73, run 49, sign-off goals and `make check-util-engine` |
| Engine IR drop | 1% | 0.49% | 257ec73, run 49, as above |
| Engine power, sign-off workload | not bound | 47.64 mW at TT | 257ec73, run 49, as above |
| Top setup slack | no negative slack | fails, -14.9 ps at SS on 6 endpoints (run 48, balanced tree); +8.1 ps on run 41 (padded tree); trial of 86913f7: +6.67 ps on its routed extraction before the routed repair, not signed off (run 58) | aa1a214, run 48; 20ac61f, run 41, `make signoff`; run 58 outside make |
| Top hold slack | no negative slack | passes (run 48); -8.8 ps at FF on run 41 | aa1a214, run 48, `make signoff` (`signoff run signoff/lzd_top.toml -j 4 --record`) |
| Top slew | Liberty's limits | no pin over | 20ac61f, run 41, as above |
| Top clock-pin slew | at most 60 ps at TT | passes (run 48); 75.9 ps on run 41 | aa1a214, run 48, as above |
| Top DRC, LVS, routing | clean | pass | 20ac61f, run 41, as above |
| Top IR drop | 2% | 1.076% | 20ac61f, run 41, as above |
| IR drop over both levels | 3% | 1.619% on VDD | runs 47 and 48, `make check-ir-share` (in `make signoff`) |
| Top area | not bound | 81.00%, 3,371 um2 of cells (23,882 cells) | run 41, `make CHECK_STAGE=6_final check-util-top check-vt-top` (in `make signoff`) |
| Flat timing, both levels | no negative slack | fails at SS, setup -14.9 ps (the top's own miss); hold passes (+24.1 ps at SS, +9.8 ps at FF), engine boundaries pass | runs 47 and 48, `make check-flat-timing` (in `make signoff`) |
| Clock trees | (own check) register skew at most 55.5 ps, SRAM and engine offsets at most 27.8 ps (plan, Clock budget) | fails: engine 145.4 ps at SS and an SRAM pin -42.0 ps (run 49; 69.3 ps at its tree stage); top 63.6 ps at SS (run 48); trials of 1e2512e at the tree stage pass: engine 38.7 ps (run 56), top 36.5 ps (run 59); the engine's trial fails on its final database, 94.6 ps (run 56) | 257ec73, run 49, and aa1a214, run 48, `make check-clock-tree-engine check-clock-tree-top` (in `make signoff`) |
| ECO sites | room for 150 cells within 20 um of the logic | copier 44.97 um2 free (17.67 needed, 9.6 um away), sequencer passes (run 49); APB 45.01 um2, 18.9 um away (run 48) | runs 49 and 48, `make check-eco-whitespace-engine check-eco-whitespace-top` |
| Top outline and channels | at most 193,900 um2 (locked goal), channels at most 12 um | 190,879 um2, 398.736 x 478.71 um, channels 11.88 um | 20ac61f, run 41 floorplan |
| SLVT share | at most 25% per level | 0.9% (engine, run 49), 5.1% (top, run 48) | `make CHECK_STAGE=6_final check-vt-engine check-vt-top` |
| Idle power | at most 15% of full load | engine 4.2% at SS (run 49); top fails at SS, 15.1%, and passes at TT, 11.1% (run 48) | `make check-idle-power-engine check-idle-power-top` |

## Building and testing

`signoff` is the project's sign-off command and must be on the PATH, with
OpenROAD-flow-scripts in `$FLOW_HOME` (ASAP7), Yosys, OpenROAD, Verilator,
Icarus Verilog, KLayout, SymbiYosys with Yices, and Python 3.11 with pytest. Only its SIGNOFF PASS
counts as signed off. The test command, which CI runs through `.ci/run`:

    make ci

`make signoff` builds both levels from a clean checkout to GDS and signs them
off, which takes hours. Other targets are in `doc/build.rst`.

## Open items

- No `make signoff` has run on 86913f7 and the flow of 1e2512e: the top's
  setup, both clock trees, the top's idle power and flat timing stand on
  their last sign-off figures (runs 47 to 50) and on the trials of runs 56
  to 59 (`runs/registered_enables.rst`, `runs/balanced_trees.rst`).
- The top's worst endpoint at global route on run 58 is `buffer_tready`,
  from the `s_axis_tvalid` port through the beat count (-12.35 ps).
- The engine's global-route repair reads placement parasitics, since the
  installed OpenROAD stops with GRT-0183 on global-route parasitics with
  trees padded at half a stage (runs 53 and 56); slew misses that only
  the global routes show are left to the routed repair.
- The top's idle power at SS is 15.1% of full load against 15% (run 48).
- Flat timing fails at SS with the top's own setup miss (runs 47 and 48).
- `scripts/check_invariants.py` proves the registered enables and the input
  buffer's oldest-entry flags only; the spare page and the registered read
  choice change the design's cycles and are covered by the bench and the
  mutant run.
- The B stepping removes a stall that the integrated engine never takes, so
  it changes no cycle at the ports, and only the copier's unit bench reaches
  its new logic (`eco/b_stepping/README.rst`).
- The base's distance registers and status lanes were removed by synthesis,
  so the distance check reads the copier's tail position instead.
- Surviving mutants without a test: three in the engine, and at the top the
  four of the draw on 5864506's RTL, the same four on 86913f7
  (`runs/mutant_survivors.rst`).
- Output ports have no slew limit, and `prdata` read up to 711.9 ps before
  the routed repair (run 41).
- Sign-off's DRC samples windows only (77 of the engine's 384 on run 37).

Details of each item are in `runs/results.rst`.
