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
given SIGNOFF PASS at both levels with every own check passing, and none
has run on the current RTL and constraints.

- Engine: `make signoff` of 257ec73 (run 49) gives SIGNOFF PASS at the
  engine (27 groups: setup +8.00 ps, hold +10.63 ps, slew 313.2 ps at FF
  against 320, DRC, LVS, mutants) once the pending row kept for run 47's
  slew is taken out. Its own checks pass but for the clock tree, 145.4 ps of
  register skew at SS against the budget's 55.5 ps.
- Top: `make signoff` of aa1a214 (run 48) fails setup at SS by 14.9 ps on
  6 endpoints, the clock tree (63.6 ps) and idle power at SS (15.1%).
  86913f7 registers the paths that missed; its trial builds are in
  `runs/registered_enables.rst`.
- RTL and constraints since the last sign-off (`runs/reset_and_copy_mends.rst`):
  a copy's words after its first now leave one a cycle when the copy ends
  on a word edge (5495693); `STATUS` shows `BUSY` 0 whenever it shows
  `CORE_RESET`, and reads the core's state in the first cycle after an APB
  reset (5495693); the top's constraints bound each reset pin to its
  outputs through the synchronizer's clear arc (60b5975, a3d58eb). The
  bench has a test for each RTL fault, which fails before the mend
  (5fa8c89, 5a68c27).
- Clock trees: the routed repair now trims the engine's tree on its
  extraction at SS and FF (`flow/clock_skew_fix.tcl`, 8a85f73). On run 61's
  routed engine it took the register skew from 104.0 to 49.1 ps at SS and
  from 88.9 to 48.0 ps at FF, which passes the check. On run 62 one chain
  net was routed 215 um for 73 um, partly on M2 and M3 (118.4 ps of wire),
  and the flow's trim went only from 123.8 to 101.5 ps at SS
  (`runs/balanced_trees.rst`). The routing of the tree's long nets is the
  open cause. The top's routed tree has no trim yet.
- Both ECOs are prepared as patch sets with their tests and sign-off
  configurations (`eco/`), rebuilt on the mends, and the functional ECO
  stage has been tried on run 37's engine (`runs/eco_flow_trial.rst`).

Full figures are in `runs/make_signoff.rst`, `runs/reset_and_copy_mends.rst`,
`runs/balanced_trees.rst` and `runs/results.rst`.

## Targets and results

Runs are numbered as in `runs/README.rst`.

| Target | Specification | Measured | Commit, run |
|---|---|---|---|
| Cycles per literal (locked goal) | at most 18.0 | 17.99 | 85af7e8, `signoff run signoff/lzd_top.toml --only lock,design,bench` |
| Copy rate, copier alone | COPY_BYTES (16) bytes per cycle | 15.17 | f23ea13, `tb/unit/copier/run.sh 16 1` |
| Copy rate, whole record with its decoding | not bound | 2.55 | 85af7e8, as above, `+test=copy_sweep` |
| Testbench on RTL | every run passes | 10 of 10 runs (top), 6 of 6 (engine); the command's bench group 14 of 14 and 9 of 9 items | 5a68c27, `signoff run --only lock,design,bench,coverage` at both levels |
| Line and branch coverage | at least 90% | 99.3%, 99.1% | f983a38, `--only coverage` (top); in CI from 0bd1f4a |
| Registered enables equal the logic they replace | proven | pass, 2 k-induction proofs (`gate_open`; `page_free` and the oldest entry's flags) | 86913f7, `make check-invariants` (CI) |
| Mutants caught, engine | 85% of 30, 70% of 20 | 90% (27 of 30), 100% (20 of 20) | 5a68c27, `signoff run signoff/lzd_engine.toml --only mutants` (`runs/mutant_survivors.rst`) |
| Mutants caught, top | 85% of 30, 70% of 20 | 96.7% (29 of 30), 85% (17 of 20) | 5a68c27, `signoff run signoff/lzd_top.toml --only mutants` (`runs/mutant_survivors.rst`) |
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
| Clock trees | (own check) register skew at most 55.5 ps, SRAM and engine offsets at most 27.8 ps (plan, Clock budget) | fails at the last sign-off: engine 145.4 ps at SS and an SRAM pin -42.0 ps (run 49); top 63.6 ps at SS (run 48). The engine's routed trim of 8a85f73, on run 61's routed engine outside the flow: 49.1 ps at SS, 48.0 ps at FF, 38.9 ps at TT, SRAM pins within 23.1 ps (passes); run 62 after its routed repair: 101.1 ps at SS, 76.5 ps at FF (fails) | 257ec73, run 49, and aa1a214, run 48, `make check-clock-tree-engine check-clock-tree-top` (in `make signoff`); runs 61 and 62 (`runs/balanced_trees.rst`) |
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

- No `make signoff` has run on the current RTL and constraints: the figures
  of the sign-off groups and the project's checks stand on runs 47 to 50,
  and those of the mends, the reset bounds and the routed tree trim on the
  trial builds of runs 61 to 63 (`runs/reset_and_copy_mends.rst`,
  `runs/balanced_trees.rst`).
- The engine's long tree nets are routed partly on M2 and M3 and with
  detours, though the database holds the tree's M4 to M5 layer range: up to
  118.4 ps of wire on one net (runs 61 and 62). The routed trim makes up
  for part of it with Vt swaps (passes on run 61, not on run 62). The top's
  routed repair has no trim yet, since it would move the registers' mean
  that the engines' offset is judged against.
- The top's worst endpoint at global route on run 63 is `m_axis_tdata[86]`
  from `u_merger.fifo_count` (-31.8 ps), and -37.5 ps on its detailed route
  before the routed repair.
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
- Surviving mutants without a test: three in the engine and four at the top
  (`runs/mutant_survivors.rst`).
- Output ports have no slew limit, and `prdata` read up to 711.9 ps before
  the routed repair (run 41).
- Sign-off's DRC samples windows only (77 of the engine's 384 on run 37).

Details of each item are in `runs/results.rst`.
