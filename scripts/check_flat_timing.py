#!/usr/bin/env python3

import argparse
import os
import re
import shutil
import subprocess
import sys
import time
from pathlib import Path

import sim_models

SCRIPTS = Path(__file__).resolve().parent
ROOT = SCRIPTS.parent

CORNERS = ("slow", "fast")
SIDES = {"max": "setup", "min": "hold"}
NUMBER = r"[-+]?(?:\d+\.?\d*|\.\d+)(?:[eE][-+]?\d+)?"


def fail(message):
    print(f"check_flat_timing: FAIL {message}")
    sys.exit(1)


def slack_text(value):
    return f"{value:+.1f} ps"


def worst_path(report):
    """(slack, startpoint, endpoint) of the first path of a report_checks text, or None."""
    start_point = re.search(r"^Startpoint: (\S+)", report, flags=re.M)
    end_point = re.search(r"^Endpoint: (\S+)", report, flags=re.M)
    slack = re.search(rf"^\s*({NUMBER})\s+slack \((?:MET|VIOLATED)\)", report, flags=re.M)
    if not (start_point and end_point and slack):
        return None
    return float(slack.group(1)), start_point.group(1), end_point.group(1)


def run_sta(args, script, environment, log, where):
    """The log's text of an sta session that ran to its end without an error."""
    with open(log, "w") as stream:
        try:
            result = subprocess.run(["sta", "-no_init", "-no_splash", "-threads", str(args.threads), "-exit",
                                     str(SCRIPTS / script)],
                                    stdout=stream, stderr=subprocess.STDOUT, timeout=args.timeout, env=environment,
                                    cwd=ROOT)
        except subprocess.TimeoutExpired:
            fail(f"sta timed out after {args.timeout} s {where}, see {log}")
    text = log.read_text(errors="replace")
    errors = re.findall(r"^Error.*$", text, flags=re.M)
    if result.returncode != 0 or errors:
        fail(f"sta stopped {where}: {errors[0] if errors else 'exit ' + str(result.returncode)}, see {log}")
    return text


def port_references(args, environment):
    """{clock: register clock pin} that the SDC takes in a session of the top on the engine's view."""
    log = args.work / f"{args.corner}_reference.log"
    libs = sim_models.liberty_files(args.corner, "check_flat_timing") + [args.engine_view.resolve()]
    session = dict(environment, CHECK_LIBS=" ".join(str(path) for path in libs),
                   CHECK_NETLIST=str(args.top_netlist.resolve()), CHECK_TOP=args.top,
                   CHECK_SPEF=str(args.top_spef.resolve()), CHECK_SDC=str(args.sdc.resolve()))
    text = run_sta(args, "port_reference.tcl", session, log, f"on the top alone at {args.corner}")
    if "end_of_references" not in text:
        fail(f"no list of references in {log}")
    black_boxes = re.findall(r"module (\S+) not found", text)
    if black_boxes:
        fail(f"no cell or module for {', '.join(sorted(set(black_boxes)))} on the top alone, see {log}")
    references = dict(re.findall(r"^port_reference: (\S+) (\S+)$", text, flags=re.M))
    for clock, pin in references.items():
        print(f"check_flat_timing: {args.corner}: port budget: the top alone takes {pin} for {clock}")
    return references


def main():
    parser = argparse.ArgumentParser(description="Flat setup and hold across the top and its engine copies.")
    parser.add_argument("--top-netlist", required=True, type=Path, help="routed netlist of the top")
    parser.add_argument("--engine-netlist", required=True, type=Path, help="routed netlist of the engine")
    parser.add_argument("--top-spef", required=True, type=Path, help="parasitics of the top")
    parser.add_argument("--engine-spef", action="append", default=[],
                        help="parasitics of the engine for every copy, or INSTANCE=FILE for one copy")
    parser.add_argument("--corner", required=True, choices=CORNERS)
    parser.add_argument("--sdc", type=Path, default=Path("constraints/lzd_top.func.sdc"))
    parser.add_argument("--top", default="lzd_top", help="module of the top")
    parser.add_argument("--engine", default="lzd_engine", help="module of the engine")
    parser.add_argument("--engine-view", required=True, type=Path,
                        help="Liberty view of the engine at the corner, for the top's own port reference")
    parser.add_argument("--work", required=True, type=Path)
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--timeout", type=int, default=1800)
    args = parser.parse_args()

    default_spef = None
    copy_spefs = {}
    for item in args.engine_spef:
        copy, separator, path = item.rpartition("=")
        if separator and copy:
            copy_spefs[copy] = Path(path)
        elif default_spef is None:
            default_spef = Path(item)
        else:
            fail(f"--engine-spef given twice for every copy ({default_spef} and {item})")
    if default_spef is None and not copy_spefs:
        fail("no --engine-spef")
    inputs = [args.top_netlist, args.engine_netlist, args.top_spef, args.sdc] + list(copy_spefs.values())
    inputs.append(args.engine_view)
    inputs += [default_spef] if default_spef else []
    for path in inputs:
        if not path.is_file():
            fail(f"{path} is missing")
    if shutil.which("sta") is None:
        fail("sta not found")

    # SESSIONS
    # The SDC sources its own files by paths from the repository root.
    args.work.mkdir(parents=True, exist_ok=True)
    environment = {name: value for name, value in os.environ.items()
                   if name not in ("LZD_FLOW_TEST_FREE", "LZD_TIMING_VIEW", "SIGNOFF_MODE")}
    references = port_references(args, environment)
    log = args.work / f"{args.corner}.log"
    libs = sim_models.liberty_files(args.corner, "check_flat_timing")
    environment.update(CHECK_PORT_REFERENCE=" ".join(f"{{{clock}}} {{{pin}}}" for clock, pin in references.items()),
                       CHECK_LIBS=" ".join(str(path) for path in libs),
                       CHECK_NETLISTS=f"{args.engine_netlist.resolve()} {args.top_netlist.resolve()}",
                       CHECK_TOP=args.top, CHECK_ENGINE=args.engine,
                       CHECK_TOP_SPEF=str(args.top_spef.resolve()),
                       CHECK_ENGINE_SPEF=str(default_spef.resolve()) if default_spef else "",
                       CHECK_COPY_SPEFS=" ".join(f"{copy} {path.resolve()}" for copy, path in copy_spefs.items()),
                       CHECK_SDC=str(args.sdc.resolve()))
    start = time.monotonic()
    text = run_sta(args, "flat_timing.tcl", environment, log, f"at {args.corner}")
    seconds = time.monotonic() - start
    reports = dict(re.findall(r"^report: (\S+)$(.*?)^end_of_report$", text, flags=re.M | re.S))
    for name, body in reports.items():
        (args.work / f"{args.corner}_{name}.rpt").write_text(body.lstrip("\n"))

    # LINKING AND UNITS
    if not re.search(r"^\s*time 1ps$", text, flags=re.M):
        fail(f"the session's time unit is not ps, see {log}")
    black_boxes = re.findall(r"module (\S+) not found", text)
    if black_boxes:
        fail(f"no cell or module for {', '.join(sorted(set(black_boxes)))}, see {log}")
    strangers = re.findall(r"^Warning \d+: (\S+\.spef) line \d+, (.* not found)\.?$", text, flags=re.M)
    if strangers:
        fail(f"{len(strangers)} names in the SPEF are not in the netlist (first {strangers[0][0]}: "
             f"{strangers[0][1]}), see {log}")
    copies = re.findall(r"^copy: (\S+) (\S+)$", text, flags=re.M)
    missing = re.findall(r"^copy_without_spef: (\S+)$", text, flags=re.M)
    if missing:
        fail(f"no SPEF for {', '.join(missing)}")
    if not copies:
        fail(f"no instance of {args.engine} in {args.top}")
    unknown = sorted(set(copy_spefs) - {copy for copy, _ in copies})
    if unknown:
        fail(f"--engine-spef names {', '.join(unknown)}, which is no copy of {args.engine}")

    # PARASITICS
    annotation = {kind: (int(count), names.split()) for kind, count, names in
                  re.findall(r"^annotation: (unannotated|partial) (\d+) ?(.*)$", text, flags=re.M)}
    if len(annotation) != 2:
        fail(f"no annotation report in {log}")
    if annotation["unannotated"][0] or annotation["partial"][0]:
        first = annotation["unannotated"][1] + annotation["partial"][1]
        fail(f"{annotation['unannotated'][0]} drivers without parasitics and {annotation['partial'][0]} with some "
             f"loads left out (first {', '.join(first[:3])}), see {log}")
    print(f"check_flat_timing: {args.corner}: parasitics on every driver from {args.top_spef.name} and "
          f"{len(copies)} copies ({', '.join(f'{copy} {Path(path).name}' for copy, path in copies)})")
    # The port budgets' reference and mean clock arrivals, for the reader.
    for line in re.findall(r"^port_budget: (.*)$", text, flags=re.M):
        print(f"check_flat_timing: {args.corner}: port budget: {line}")
    chosen = re.findall(r"^port_budget: reference (\S+) (\S+)$", text, flags=re.M)
    named = dict(re.findall(r"^port_budget: named (\S+) (\S+)$", text, flags=re.M))
    if chosen or named != references:
        fail(f"the SDC did not take the top's own port reference ({', '.join(f'{c} {p}' for c, p in references.items())}), "
             f"see {log}")

    # SLACK
    tns = dict(re.findall(r"^tns (max|min) (\S+)$", text, flags=re.M))
    violations = dict(re.findall(r"^violations: (max|min) (\d+)$", text, flags=re.M))
    worst = {}
    for side, check in SIDES.items():
        if side not in tns or side not in violations or side not in reports or f"crossing_{side}" not in reports:
            fail(f"no {check} summary or report in {log}")
        worst[side] = worst_path(reports[side])
        if worst[side] is None:
            fail(f"no constrained {check} path at {args.corner}, see {log}")
        slack, start_point, end_point = worst[side]
        print(f"check_flat_timing: {args.corner}: {check} worst {slack_text(slack)} ({start_point} to {end_point}), "
              f"TNS {float(tns[side]):.1f} ps over {violations[side]} endpoints")

    # CROSSINGS
    for side, check in SIDES.items():
        worst[f"crossing_{side}"] = worst_path(reports[f"crossing_{side}"])
        if worst[f"crossing_{side}"] is None:
            fail(f"no {check} path crosses the boundary of any {args.engine} copy, see {log}")
        slack, start_point, end_point = worst[f"crossing_{side}"]
        print(f"check_flat_timing: {args.corner}: {check} across engine boundaries {slack_text(slack)} "
              f"({start_point} to {end_point})")
    print(f"check_flat_timing: {args.corner}: {seconds:.0f} s, reports in {args.work}")

    line = (f"{args.corner}: setup {slack_text(worst['max'][0])}, hold {slack_text(worst['min'][0])}; across "
            f"engine boundaries setup {slack_text(worst['crossing_max'][0])}, "
            f"hold {slack_text(worst['crossing_min'][0])}")
    if worst["max"][0] < 0 or worst["min"][0] < 0:
        fail(line)
    print(f"check_flat_timing: PASS {line}")


if __name__ == "__main__":
    main()
