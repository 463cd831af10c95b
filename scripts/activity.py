#!/usr/bin/env python3

import argparse
import shutil
import subprocess
import sys
from pathlib import Path

import sim_models

SCRIPTS = Path(__file__).resolve().parent
VERILATOR_FLAGS = ["--binary", "--timing", "--trace-saif", "--trace-underscore", "--trace-max-array", "1024",
                   "--trace-max-width", "1024", "--timescale", "1ns/1ps",
                   "-Wno-fatal", "-Wno-lint", "-Wno-style"]


def fail(message):
    print(f"activity: FAIL {message}")
    sys.exit(1)


def run(command, log, timeout):
    try:
        result = subprocess.run(command, capture_output=True, text=True, timeout=timeout)
    except FileNotFoundError:
        fail(f"{command[0]} not found")
    except subprocess.TimeoutExpired:
        fail(f"{Path(command[0]).name} timed out after {timeout} s")
    log.write_text(result.stdout + result.stderr)
    return result


def build(args, name, top, sources):
    folder = args.work / f"obj_{name}"
    result = run(["verilator"] + VERILATOR_FLAGS + ["-j", str(args.jobs), "--Mdir", str(folder),
                                                     "--top-module", top, "-o", name] + [str(path) for path in sources],
                 args.work / f"build_{name}.log", args.timeout)
    binary = folder / name
    if result.returncode != 0 or not binary.is_file():
        fail(f"Verilator could not build {top}, see {args.work / f'build_{name}.log'}")
    return binary


def main():
    parser = argparse.ArgumentParser(description="Write SAIF activity of the workload run and of an idle run.")
    parser.add_argument("--rtl", nargs="+", required=True, type=Path, help="RTL files of lzd_top")
    parser.add_argument("--bench", required=True, type=Path, help="the top-level testbench")
    parser.add_argument("--work", required=True, type=Path)
    parser.add_argument("--full-plusargs", default="+test=workload +period_ns=1.111")
    parser.add_argument("--idle-cycles", type=int, default=20000)
    parser.add_argument("--jobs", type=int, default=3)
    parser.add_argument("--timeout", type=int, default=1800)
    args = parser.parse_args()

    for path in args.rtl + [args.bench]:
        if not path.is_file():
            fail(f"{path} is missing")
    if shutil.which("verilator") is None:
        fail("verilator not found")
    args.work.mkdir(parents=True, exist_ok=True)
    sram = args.work / f"{sim_models.SRAM_NAME}.v"
    sim_models.build_sram(sim_models.default_platform() / "verilog" / f"{sim_models.SRAM_NAME}.v", sram)
    models = [SCRIPTS / "verilator_cells.v", sram]

    # FULL LOAD
    full_saif = args.work / "full.saif"
    full_saif.unlink(missing_ok=True)
    binary = build(args, "full_bench", "power_tb",
                   [SCRIPTS / "power_tb.vlt", SCRIPTS / "power_tb.sv", args.bench] + args.rtl + models)
    result = run([str(binary)] + args.full_plusargs.split() + [f"+activity={full_saif}"],
                 args.work / "full.log", args.timeout)
    lines = result.stdout.splitlines()
    if result.returncode != 0 or "BENCH PASS" not in lines or any("BENCH FAIL" in line for line in lines):
        fail(f"the workload run did not pass, see {args.work / 'full.log'}")
    if not full_saif.is_file():
        fail("the workload run wrote no SAIF")

    # IDLE
    # Clocks run and nothing is queued after both resets.
    idle_saif = args.work / "idle.saif"
    idle_saif.unlink(missing_ok=True)
    binary = build(args, "idle_bench", "four_state_tb", [SCRIPTS / "four_state_tb.sv"] + args.rtl + models)
    result = run([str(binary), "+record=-1", f"+idle_cycles={args.idle_cycles}", f"+activity={idle_saif}"],
                 args.work / "idle.log", args.timeout)
    if result.returncode != 0 or "four_state: PASS" not in result.stdout:
        fail(f"the idle run did not pass, see {args.work / 'idle.log'}")
    if not idle_saif.is_file():
        fail("the idle run wrote no SAIF")

    print(f"activity: PASS {full_saif} (workload) and {idle_saif} ({args.idle_cycles} idle cycles)")


if __name__ == "__main__":
    main()
