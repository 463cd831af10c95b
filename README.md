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

- Last `make signoff`: run 64, of d6ce35f (the RTL and constraints of the
  mends below), resumed in the build of runs 62 and 63. The engine failed
  setup (-59.3 ps, `out_ready` to the clock gate `u_window/_5788_`) and slew
  (24 pins, 745.3 ps against 320); the top stopped in its second routed
  repair on a name lookup in `flow/slew_fix.tcl`, mended in e353275, and was
  not signed off (`runs/clock_detours.rst`).
- Engine of e353275 (run 65, a trial build, signed off with
  `make signoff-engine`): SIGNOFF FAIL on slew alone, 23 pins at up to
  376.0 ps behind one repeater on a 286 um detour; setup +3.7 ps at SS, hold
  +11.4 ps at FF, DRC, LVS, mutants and IR drop pass. Its register skew is
  90.2 ps at SS against 55.5 ps (own check fails). 712af29 puts more
  repeaters along such detours, and balances the tree once more on the
  global routes: on run 68 the routed skew reads 68.5 ps at SS before the
  routed trim and 44.9 ps after it, but setup on the detailed route's
  extraction fell from -145.4 to -291.5 ps before the repairs.
- Top: the last signed-off figures are those of run 48 (aa1a214): setup
  -14.9 ps at SS on 6 endpoints, the clock tree (63.6 ps) and idle power at
  SS (15.1%). Run 66, on run 65's tree views, reads -44.76 ps at global
  route (`m_axis_tdata[46]`).
- RTL and constraints since the last signed-off run 48/49
  (`runs/reset_and_copy_mends.rst`): a copy's words after its first now
  leave one a cycle when the copy ends on a word edge (5495693); `STATUS`
  shows `BUSY` 0 whenever it shows `CORE_RESET`, and reads the core's state
  in the first cycle after an APB reset (5495693); the top's constraints
  bound each reset pin to its outputs through the synchronizer's clear arc
  (60b5975, a3d58eb). The bench has a test for each RTL fault, which fails
  before the mend (5fa8c89, 5a68c27).
- Clock trees: the engine's tree stage balanced on the placement estimate,
  which correlated 0.21 with the routed clock arrivals (global routes:
  0.975). e353275 buffers clock pins far from their driver and holds the
  tree's cells through the global-route stage; 712af29 balances once more
  on the global routes. The top's tree has neither step nor a routed trim
  yet.
- Both ECOs are prepared as patch sets with their tests and sign-off
  configurations (`eco/`), rebuilt on the mends, and the functional ECO
  stage has been tried on run 37's engine (`runs/eco_flow_trial.rst`).

Full figures are in `runs/clock_detours.rst`, `runs/make_signoff.rst`, `runs/reset_and_copy_mends.rst`,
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
| Engine setup slack | no negative slack | +3.7 ps at SS (run 65); fails at the last `make signoff`, -59.3 ps on 42 endpoints (run 64); +8.00 ps on run 49 | e353275, run 65, `make signoff-engine` in a trial build; d6ce35f, run 64, and 257ec73, run 49, `make signoff` (`signoff run signoff/lzd_engine.toml -j 4 --record`) |
| Engine hold slack | no negative slack | +11.4 ps at FF (run 65); +8.0 ps (run 64) | e353275, run 65, and d6ce35f, run 64, as above |
| Engine slew and capacitance | Liberty's limits | fails: 23 pins over, 376.0 ps at SS (run 65); 24 pins, 745.3 ps (run 64); capacitance passes | e353275, run 65, and d6ce35f, run 64, as above |
| Engine DRC, LVS, routing | clean | pass | e353275, run 65, and d6ce35f, run 64, as above |
| Engine clock tree | port skew within 5% of the period, clock-pin slew 60 ps (sign-off) | pass, port skew 44.2 ps at TT, clock-pin slew 26.7 ps (run 65); port skew 38.1 ps (run 49) | e353275, run 65, and 257ec73, run 49, as above |
| Engine outline | at most 36,200 um2 (locked goal), 3:2 at 46% | 36,179 um2, 155.088 x 233.28 um, 45.90% routed (40,978 cells) | 257ec73, run 49, sign-off goals and `make check-util-engine` |
| Engine IR drop | 1% | 0.37% (run 65); 0.49% (run 49) | e353275, run 65, and 257ec73, run 49, as above |
| Engine power, sign-off workload | not bound | 47.48 mW at TT (run 65); 47.64 mW (run 49) | e353275, run 65, and 257ec73, run 49, as above |
| Top setup slack | no negative slack | fails, -14.9 ps at SS on 6 endpoints (run 48, balanced tree); +8.1 ps on run 41 (padded tree); trial of 86913f7: +6.67 ps on its routed extraction before the routed repair, not signed off (run 58) | aa1a214, run 48; 20ac61f, run 41, `make signoff`; run 58 outside make |
| Top hold slack | no negative slack | passes (run 48); -8.8 ps at FF on run 41 | aa1a214, run 48, `make signoff` (`signoff run signoff/lzd_top.toml -j 4 --record`) |
| Top slew | Liberty's limits | no pin over | 20ac61f, run 41, as above |
| Top clock-pin slew | at most 60 ps at TT | passes (run 48); 75.9 ps on run 41 | aa1a214, run 48, as above |
| Top DRC, LVS, routing | clean | pass | 20ac61f, run 41, as above |
| Top IR drop | 2% | 1.076% | 20ac61f, run 41, as above |
| IR drop over both levels | 3% | 1.619% on VDD | runs 47 and 48, `make check-ir-share` (in `make signoff`) |
| Top area | not bound | 81.00%, 3,371 um2 of cells (23,882 cells) | run 41, `make CHECK_STAGE=6_final check-util-top check-vt-top` (in `make signoff`) |
| Flat timing, both levels | no negative slack | fails at SS, setup -14.9 ps (the top's own miss); hold passes (+24.1 ps at SS, +9.8 ps at FF), engine boundaries pass | runs 47 and 48, `make check-flat-timing` (in `make signoff`) |
| Clock trees | (own check) register skew at most 55.5 ps, SRAM and engine offsets at most 27.8 ps (plan, Clock budget) | fails: engine 90.2 ps at SS and an SRAM pin -34.9 ps on run 65's final database; top 63.6 ps at SS (run 48). Run 68's engine (the tree balanced again on the global routes): routed register skew 68.5 ps at SS before the routed trim and 44.9 ps after it by the trim's count (SRAM pins within 17.0 ps); its final database not yet checked | e353275, run 65, `make CHECK_STAGE=6_final CHECK_TREE_STAGE=6_final check-clock-tree-engine`; aa1a214, run 48, `make signoff`; run 68 (`runs/clock_detours.rst`) |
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

- No `make signoff` has run on the current flow. Run 64 (`make signoff`
  of d6ce35f, the current RTL and constraints) failed the engine on setup
  and slew and did not reach the top's sign-off; the engine of e353275 was
  signed off in a trial build (run 65, slew fails), and the flow of
  712af29 has been tried on the engine through its routed repair (run 68)
  (`runs/clock_detours.rst`).
- The engine's tree: the global router keeps only nets that drive tree
  cells alone on M4 and M5, and nets that cross an SRAM column detour round
  it. Run 65 still read 90.2 ps of register skew at SS on its final
  database. Run 68's second balance on the global routes brings the routed
  skew to 44.9 ps after the routed trim, and costs the input paths to the
  range decoder's input FIFO setup (-291.5 ps on the extraction before the
  repairs, against -145.4 ps). The top's tree has no such step and no
  routed trim yet, since the trim would move the registers' mean that the
  engines' offset is judged against.
- The top's worst endpoint at global route is `m_axis_tdata[46]` from
  `u_merger.last_grant[0]` on run 66 (-44.76 ps), and was
  `m_axis_tdata[86]` from `u_merger.fifo_count` on run 63 (-31.8 ps, and
  -37.5 ps on its detailed route before the routed repair).
- The window's output FIFO stands in the port strip and its logic in the
  window channel, across an SRAM column: on run 62's detailed route 603
  pins were over the slew limit before the routed repair, on nets routed
  up to 296 um for 30 to 45 um.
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
