#!/usr/bin/env python3

import argparse
import re
import shutil
import subprocess
import sys
from pathlib import Path

import netlist
import sim_models

SCRIPTS = Path(__file__).resolve().parent
BENCH = SCRIPTS / "four_state_tb.sv"


def fail(message):
    print(f"check_four_state: FAIL {message}")
    sys.exit(1)


def run(command, timeout, log):
    try:
        result = subprocess.run(command, capture_output=True, text=True, timeout=timeout)
    except FileNotFoundError:
        fail(f"{command[0]} not found")
    except subprocess.TimeoutExpired:
        fail(f"{command[0]} timed out after {timeout} s")
    log.write_text(result.stdout + result.stderr)
    return result


def main():
    parser = argparse.ArgumentParser(description="Four-state run of lzd_top with no unknown control output after reset.")
    parser.add_argument("sources", nargs="*", type=Path,
                        help="RTL files, or the netlists of lzd_top and lzd_engine")
    parser.add_argument("--odb", action="append", default=[], type=Path,
                        help="database to simulate as a netlist (the top's and the engine's)")
    parser.add_argument("--work", required=True, type=Path, help="build folder")
    parser.add_argument("--cases", default="tests/cases/reset", help="case set, path without extension")
    parser.add_argument("--record", type=int, default=4, help="record to decode; -1 for none")
    parser.add_argument("--idle-cycles", type=int, default=300)
    parser.add_argument("--timeout", type=int, default=1800, help="seconds for the simulation")
    args = parser.parse_args()

    args.work.mkdir(parents=True, exist_ok=True)
    for index, odb in enumerate(args.odb):
        output = args.work / f"netlist{index}.v"
        try:
            netlist.write_from_odb(odb, output, args.timeout)
        except netlist.NetlistError as error:
            fail(str(error))
        args.sources.append(output)
    if not args.sources:
        fail("no RTL, netlist or database given")
    for source in args.sources:
        if not source.is_file():
            fail(f"{source} is missing")
    if args.record >= 0:
        for suffix in ("count", "desc", "in", "out"):
            if not Path(f"{args.cases}.{suffix}.hex").is_file():
                fail(f"case file {args.cases}.{suffix}.hex is missing")
    if shutil.which("iverilog") is None or shutil.which("vvp") is None:
        fail("iverilog or vvp not found")

    models = args.work / "models"
    models.mkdir(exist_ok=True)
    sim_models.build_cells(sim_models.default_platform() / "verilog" / "stdcell", models / "asap7_cells.v")
    sim_models.build_sram(sim_models.default_platform() / "verilog" / f"{sim_models.SRAM_NAME}.v",
                          models / f"{sim_models.SRAM_NAME}.v")

    # A source that defines a kit module replaces the kit's model.
    defined = set()
    for source in args.sources:
        defined.update(re.findall(r"^\s*module\s+(\w+)", source.read_text(errors="replace"), flags=re.M))
    model_files = [models / "asap7_cells.v"]
    if sim_models.SRAM_NAME not in defined:
        model_files.append(models / f"{sim_models.SRAM_NAME}.v")

    image = args.work / "four_state.vvp"
    compiled = run(["iverilog", "-g2012", "-s", "four_state_tb", "-o", str(image), str(BENCH)]
                   + [str(source) for source in args.sources] + [str(path) for path in model_files],
                   args.timeout, args.work / "compile.log")
    if compiled.returncode != 0 or not image.is_file():
        print((compiled.stdout + compiled.stderr)[-2000:])
        fail(f"iverilog stopped, see {args.work / 'compile.log'}")

    plusargs = [f"+case={Path(args.cases).resolve()}", f"+record={args.record}", f"+idle_cycles={args.idle_cycles}"]
    log = args.work / "simulation.log"
    simulated = run(["vvp", "-n", str(image)] + plusargs, args.timeout, log)
    lines = (simulated.stdout + simulated.stderr).splitlines()

    # The SRAM model warns when it is accessed with an unknown address or write enable.
    watching = False
    sram_warnings = 0
    shown = 0
    verdict = None
    unknown_at_start = None
    for line in lines:
        if line.startswith("four_state: watch from"):
            watching = True
        elif "SRAM warning" in line and watching:
            sram_warnings += 1
            if sram_warnings <= 5:
                print(line)
        elif match := re.match(r"four_state: (\d+) of (\d+) control outputs unknown before reset", line):
            unknown_at_start = int(match.group(1))
        elif line.startswith("four_state: FAIL"):
            print(line)
        elif re.match(r"four_state: \S+ is [xz]", line):
            shown += 1
            if shown <= 5:
                print(line)
        if line.startswith("four_state: PASS") or line.startswith("four_state: FAIL"):
            verdict = line
    if simulated.returncode != 0:
        fail(f"vvp exited with {simulated.returncode}, see {log}")
    if verdict is None:
        fail(f"the bench printed no verdict, see {log}")
    if unknown_at_start is None or not watching:
        fail(f"the bench did not reach reset, see {log}")

    # A run that starts known shows nothing about reset.
    if unknown_at_start == 0:
        fail("no control output was unknown before reset, so the start was not all-X")
    if sram_warnings:
        fail(f"{sram_warnings} SRAM accesses with an unknown address or write enable after reset")
    if not verdict.startswith("four_state: PASS"):
        fail(verdict.removeprefix("four_state: FAIL ").strip())
    figure = verdict.removeprefix("four_state: PASS ").strip()
    decoded = "one record decoded and compared, " if args.record >= 0 else ""
    print(f"check_four_state: PASS {figure} ({decoded}{unknown_at_start} of 23 unknown before reset)")


if __name__ == "__main__":
    main()
