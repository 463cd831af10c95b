#!/usr/bin/env python3

import argparse
import os
import re
import shutil
import subprocess
import sys
from pathlib import Path

import sim_models

SCRIPTS = Path(__file__).resolve().parent
ROOT = SCRIPTS.parent

CORNER_LIBS = sim_models.CORNER_LIBS
NUMBER = r"[-+]?(?:\d+\.?\d*|\.\d+)(?:[eE][-+]?\d+)?"


def fail(message):
    print(f"check_view_derate: FAIL {message}")
    sys.exit(1)


def sdc_derates(path, views):
    """(global early cell derate, early cell derate of the views) as set in the top's SDC."""
    text = path.read_text()
    overall = re.findall(rf"^\s*set_timing_derate\s+-early\s+({NUMBER})\s+-cell_delay\s*$", text, flags=re.M)
    named = re.findall(rf"^\s*set_timing_derate\s+-early\s+({NUMBER})\s+-cell_delay\s+\${re.escape(views)}\s*$",
                       text, flags=re.M)
    if len(overall) != 1:
        fail(f"{path} sets the early cell derate {len(overall)} times, not once")
    if len(named) != 1:
        fail(f"{path} sets the early cell derate of ${views} {len(named)} times, not once")
    return float(overall[0]), float(named[0])


def run_corner(args, corner):
    log = args.work / f"{corner}.log"
    environment = {name: value for name, value in os.environ.items()
                   if name not in ("LZD_FLOW_TEST_FREE", "LZD_TIMING_VIEW", "SIGNOFF_MODE")}
    libs = sim_models.liberty_files(corner, "check_view_derate")
    environment.update(CHECK_LIBS=" ".join(str(path) for path in libs),
                       CHECK_NETLIST=str(args.netlist.resolve()), CHECK_SPEF=str(args.spef.resolve()),
                       CHECK_SDC=str(args.sdc.resolve()), CHECK_TOP=args.top)
    with open(log, "w") as stream:
        try:
            result = subprocess.run(["sta", "-no_init", "-no_splash", "-exit", str(SCRIPTS / "view_derate.tcl")],
                                    stdout=stream, stderr=subprocess.STDOUT, timeout=args.timeout,
                                    env=environment, cwd=ROOT)
        except subprocess.TimeoutExpired:
            fail(f"sta timed out after {args.timeout} s at {corner}, see {log}")
    text = log.read_text(errors="replace")
    errors = re.findall(r"^Error.*$", text, flags=re.M)
    if result.returncode != 0 or errors:
        fail(f"sta stopped at {corner}: {errors[0] if errors else 'exit ' + str(result.returncode)}, see {log}")
    if not re.search(r"^\s*time 1ps$", text, flags=re.M):
        fail(f"the session's time unit is not ps, see {log}")
    if "end_of_outputs" not in text:
        fail(f"no output list in {log}")
    return text, log


def main():
    parser = argparse.ArgumentParser(description="Early derate of a block's timing views against its own spread.")
    parser.add_argument("--netlist", required=True, type=Path, help="routed netlist of the block")
    parser.add_argument("--spef", required=True, type=Path, help="parasitics of the block")
    parser.add_argument("--sdc", required=True, type=Path, help="the block's own SDC")
    parser.add_argument("--top-sdc", required=True, type=Path, help="the SDC that derates the block's views")
    parser.add_argument("--views", default="engine_views", help="variable of the views in the top's SDC")
    parser.add_argument("--top", default="lzd_engine", help="module of the block")
    parser.add_argument("--corner", action="append", choices=sorted(CORNER_LIBS))
    parser.add_argument("--work", required=True, type=Path)
    parser.add_argument("--timeout", type=int, default=900)
    args = parser.parse_args()

    for path in (args.netlist, args.spef, args.sdc, args.top_sdc):
        if not path.is_file():
            fail(f"{path} is missing")
    if shutil.which("sta") is None:
        fail("sta not found")
    overall, named = sdc_derates(args.top_sdc, args.views)
    args.work.mkdir(parents=True, exist_ok=True)

    # EARLY OVER LATE
    # A view's clock-to-output arc is the late arrival without derates, and the top times it
    # early with the views' derate; flat, the early arrival takes the overall early derate.
    worst = None
    for corner in args.corner or ["slow", "fast", "typical"]:
        text, log = run_corner(args, corner)
        ratios = []
        unclocked = []
        for name, edge, early, late in re.findall(r"^output: (\S+) (rise|fall) (\S+) (\S+)$", text, flags=re.M):
            if not (re.fullmatch(NUMBER, early) and re.fullmatch(NUMBER, late)) or float(late) <= 0:
                unclocked.append(name)
                continue
            ratios.append((float(early) / float(late), name, edge, float(early), float(late)))
        undriven = re.findall(r"^output: (\S+) no_driver$", text, flags=re.M)
        if undriven:
            fail(f"{len(undriven)} outputs have no single driver at {corner} (first {undriven[0]}), see {log}")
        if not ratios:
            fail(f"no output has a clocked arrival at {corner}, see {log}")
        ratio, name, edge, early, late = min(ratios)
        needed = overall * ratio
        print(f"check_view_derate: {corner}: {len(ratios)} output edges, lowest early/late {ratio:.4f} at {name} "
              f"{edge} ({early:.1f} over {late:.1f} ps), so the views need an early derate of at most {needed:.4f}")
        if unclocked:
            names = sorted(set(unclocked))
            print(f"check_view_derate: {corner}: {len(names)} outputs without a clocked arrival, so without an arc "
                  f"in the view: {' '.join(names[:8])}{' ...' if len(names) > 8 else ''}")
        if worst is None or needed < worst[0]:
            worst = (needed, corner, name)

    line = f"the views' early derate {named:g} against at most {worst[0]:.4f} ({worst[2]} at {worst[1]})"
    if named > worst[0]:
        fail(line)
    print(f"check_view_derate: PASS {line}")


if __name__ == "__main__":
    main()
