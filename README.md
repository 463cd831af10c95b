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

The last build that signed off at both levels is runs 37 and 38 (`make
signoff` of 76252f1), on the first engine outline of 36,819 um2, which the
locked outline goal of 36,200 um2 now rejects. The engine was refitted to
155.088 x 233.28 um (36,179 um2) and built again with the top by `make
signoff` of 20ac61f (runs 40 and 41). Both outlines meet their goals, but the
engine's sign-off fails on slack: setup misses by 52.8 ps at SS on reset
paths from `rst_n` and hold by 1.8 ps at FF. The top's sign-off (run 41)
fails hold by 8.8 ps at FF on four scan links, clock-pin slew (75.9 ps at TT
on 3 pins) and levels, which fails because the engine's run failed. No base revision
for the two ECOs is named yet.

Since then (runs 42 to 46, on copies of runs 40 and 41's databases): the
engine's clock tree is built without the builder's padding like the top's
(register skew 61.0 ps at global route, against 139.0), the engine registers
`rst_n` at its port, and the routed repair mends hold with delay cells on
every endpoint, which took both levels' sign-off hold to a pass on runs 40
and 41's routing (`runs/routed_hold_repair.rst`). `make signoff` of aa1a214
built the engine with all three (run 47): its sign-off passes every group
but electrical, which fails by 5.2 ps of slew at FF on one net; setup and
hold pass (+8.29 and +9.79 ps). The top of the same build (run 48) fails
setup by 14.9 ps at SS on 6 endpoints, clock-gate and root-gate enables that
the padded tree had helped; its hold and clock-pin slew now pass. Both ECOs are prepared as patch sets with
their tests and sign-off configurations (`eco/`), and the functional ECO stage
has been tried on run 37's engine (`runs/eco_flow_trial.rst`). Full figures
are in `runs/results.rst` and `runs/make_signoff.rst`.

## Targets and results

Runs are numbered as in `runs/README.rst`.

| Target | Specification | Measured | Commit, run |
|---|---|---|---|
| Cycles per literal (locked goal) | at most 18.0 | 17.99 | 85af7e8, `signoff run signoff/lzd_top.toml --only lock,design,bench` |
| Copy rate, copier alone | COPY_BYTES (16) bytes per cycle | 15.17 | f23ea13, `tb/unit/copier/run.sh 16 1` |
| Copy rate, whole record with its decoding | not bound | 2.55 | 85af7e8, as above, `+test=copy_sweep` |
| Testbench on RTL | every run passes | 10 of 10 runs (top), 6 of 6 (engine) | 85af7e8, as above, both levels |
| Line and branch coverage | at least 90% | 99.3%, 99.1% | f983a38, `--only coverage` (top); in CI from 0bd1f4a |
| Mutants caught, engine | 85% of 30, 70% of 20 | 90% (27 of 30), 100% (20 of 20) | b4dca36 (RTL of 94275db), `signoff run signoff/lzd_engine.toml --only lock,design,bench,coverage,mutants -j 3 --out build/signoff/engine-mut`; the same on runs 31 and 33 |
| Mutants caught, top | 85% of 30, 70% of 20 | 96.7% (29 of 30), 85% (17 of 20) | b4dca36 (RTL of 94275db), `signoff run signoff/lzd_top.toml --only lock,design,bench,coverage,mutants -j 3 --out build/signoff/top-mut`; 86.7% on runs 24, 34 and 35 |
| Engine cells at first synthesis | about 22,000 | 38,091 | run 1 in `runs/` |
| Top cells at first synthesis | about 15,000 | 15,193 | runs 4 to 8 |
| Engine setup slack | no negative slack | +8.29 ps (run 47); -52.8 ps at SS on run 40 | aa1a214, run 47, `make signoff` (`signoff run signoff/lzd_engine.toml -j 4 --record`) |
| Engine hold slack | no negative slack | +9.79 ps (run 47); -1.8 ps at FF on run 40 | aa1a214, run 47, as above |
| Engine slew and capacitance | Liberty's limits | fails, 325.2 ps at FF against 320 on 11 pins of one net (301.8 ps at SS); no pin over on run 40 | aa1a214, run 47, as above |
| Engine DRC, LVS, routing | clean | pass | aa1a214, run 47, as above |
| Engine clock tree | port skew within 5% of the period, clock-pin slew 60 ps (sign-off) | pass | aa1a214, run 47, as above |
| Engine outline | at most 36,200 um2 (locked goal), 3:2 at 46% | 36,179 um2, 155.088 x 233.28 um, 46.05% routed (41,868 cells) | 20ac61f, run 40, sign-off goals and `make check-util-engine` |
| Engine IR drop | 1% | 0.39% | 20ac61f, run 40, as above |
| Engine power, sign-off workload | not bound | 47.65 mW at TT | aa1a214, run 47, as above |
| Top setup slack | no negative slack | fails, -14.9 ps at SS on 6 endpoints (run 48, balanced tree); +8.1 ps on run 41 (padded tree) | aa1a214, run 48; 20ac61f, run 41, `make signoff` |
| Top hold slack | no negative slack | passes (run 48); -8.8 ps at FF on run 41 | aa1a214, run 48, `make signoff` (`signoff run signoff/lzd_top.toml -j 4 --record`) |
| Top slew | Liberty's limits | no pin over | 20ac61f, run 41, as above |
| Top clock-pin slew | at most 60 ps at TT | passes (run 48); 75.9 ps on run 41 | aa1a214, run 48, as above |
| Top DRC, LVS, routing | clean | pass | 20ac61f, run 41, as above |
| Top IR drop | 2% | 1.076% | 20ac61f, run 41, as above |
| IR drop over both levels | 3% | 1.467% on VDD | runs 40 and 41, `make check-ir-share` (run after the top's sign-off, which `make signoff` ran beside it) |
| Top area | not bound | 81.00%, 3,371 um2 of cells (23,882 cells) | run 41, `make CHECK_STAGE=6_final check-util-top check-vt-top` (in `make signoff`) |
| Flat timing, both levels | no negative slack | SS passes (+8.1 ps setup, +0.9 ps hold, engine boundaries +43.1 ps hold); FF fails, hold -8.8 ps on the top's scan links (boundaries +22.9 ps) | runs 40 and 41, `make check-flat-timing` (in `make signoff`); runs 37 and 38 failed boundary hold by 4.4 ps at SS |
| Clock trees | (own check) register skew at most 55.5 ps, SRAM and engine offsets at most 27.8 ps (plan, Clock budget) | fails, 139.0 ps (engine) and 171.7 ps (top) at SS on the padded trees; balanced trees at global route: engine 61.0 ps, top 55.9 ps at FF and an SRAM +30.6 ps | runs 40 and 41 (`make signoff`); runs 42 and 43 (33b9d62), `make check-clock-tree-engine check-clock-tree-top CHECK_TREE_STAGE=5_1_grt` |
| ECO sites | room for 150 cells within 20 um of the logic | copier 44.3 um2 free (17.5 needed, 10.2 um away), sequencer passes, APB 42.2 um2 (17.1 needed, 10.1 um away) | runs 40 and 41, `make check-eco-whitespace-engine check-eco-whitespace-top` (in `make signoff`) |
| Top outline and channels | at most 193,900 um2 (locked goal), channels at most 12 um | 190,879 um2, 398.736 x 478.71 um, channels 11.88 um | 20ac61f, run 41 floorplan |
| SLVT share | at most 25% per level | 0.9% (engine), 2.1% (top) | runs 40 and 41, `make CHECK_STAGE=6_final check-vt-engine check-vt-top` (in `make signoff`) |
| Idle power | at most 15% of full load | 4.2% (engine), 12.7% (top) at SS | runs 37 and 38, `make check-idle-power-engine check-idle-power-top` (`CHECK_POWER_JUDGE=typical` run after `make signoff`) |

## Building and testing

`signoff` is the project's sign-off command and must be on the PATH, with
OpenROAD-flow-scripts in `$FLOW_HOME` (ASAP7), Yosys, OpenROAD, Verilator,
Icarus Verilog, KLayout and Python 3.11 with pytest. Only its SIGNOFF PASS
counts as signed off. The test command, which CI runs through `.ci/run`:

    make ci

`make signoff` builds both levels from a clean checkout to GDS and signs them
off, which takes hours. Other targets are in `doc/build.rst`.

## Open items

- The engine's sign-off (run 47) fails electrical: 325.2 ps of slew at FF
  against 320 on one net of 51 loads, which the routed repair read under its
  15 ps margin at SS. The repairs now judge slew 30 ps under the limit; not
  yet run.
- The balanced engine tree reads 152.6 ps of register skew on the routed
  engine (run 47), against 59.4 ps at the tree stage; two stages on the
  latest register's path take 81 and 89 ps on the routed wires. Not traced.
- The balanced top tree costs no setup on run 41's placement (-38.14 against
  -42.96 ps at global route, run 43) but misses the budget by 0.4 ps of skew
  at FF and 2.8 ps on an SRAM pin. Feeding the SRAM buffers two levels up
  (9a57bbd) was tried at the tree stage only.
- The top's setup fails by 14.9 ps at SS on the balanced tree (run 48), on
  clock-gate and root-gate enables and `slot_page`, which the padded tree
  had helped by a late capture.
- The engine's routed repair raised port skew to 69.9 ps (run 45) when it
  sped up a clock buffer for slew; that step is now off at the engine.
- The B stepping removes a stall that the integrated engine never takes, so
  it changes no cycle at the ports, and only the copier's unit bench reaches
  its new logic (`eco/b_stepping/README.rst`).
- The base's distance registers and status lanes were removed by synthesis,
  so the distance check reads the copier's tail position instead.
- Flat timing (runs 40 and 41) passes at SS and fails hold at FF by 8.8 ps
  on the top's scan links, which the routed hold repair mends at the top's
  own sign-off (run 46); the flat check has not been run on it.
- Our clock-tree check fails at both levels on the derived budget.
- Three surviving mutants at the top and three in the engine have no test;
  the fourth at the top (16) is now set aside by the sign-off command's rule
  (CI run of aa1a214).
- Output ports have no slew limit, and `prdata` read up to 711.9 ps before
  the routed repair (run 41).
- Sign-off's DRC samples windows only (77 of the engine's 384 on run 37).

Details of each item are in `runs/results.rst`.
