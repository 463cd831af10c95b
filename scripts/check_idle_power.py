#!/usr/bin/env python3

import argparse
import math
import os
import re
import shutil
import subprocess
import sys
from pathlib import Path

import netlist
import saif
import sim_models

SCRIPTS = Path(__file__).resolve().parent
SEQUENTIAL = re.compile(r"^(SDF|DFF|ASYNC_DFF|DHL|DLL)")
REGISTER_SUFFIX = re.compile(r"\$_[A-Z0-9_]+_$")
GROUPS = ("Sequential", "Combinational", "Clock")
SRAM = sim_models.SRAM_NAME

# The flow's CORNERS lists; ORFS names them WC and TC in the platform.
CORNER_LIBS = sim_models.CORNER_LIBS


def fail(message):
    print(f"check_idle_power: FAIL {message}")
    sys.exit(1)


def register_activity(design, top, activity, scope, output):
    """Put the RTL activity of registers on flop outputs, and of SRAMs on their outputs."""
    module = design.modules[top]
    prefix = tuple(part for part in scope.split("/") if part)
    duration_ps = activity.duration * activity.timescale_ps
    flops = 0
    mapped = 0
    lines = []

    def add(pin, path, inverted):
        toggles, high = activity.nets[path]
        duty = high * activity.timescale_ps / duration_ps
        if inverted:
            duty = 1.0 - duty
        lines.append(f"{pin} {toggles / duration_ps:.6e} {min(max(duty, 0.0), 1.0):.6f}\n")

    for instance in module.instances:
        outputs = [pin for pin in instance.pins if netlist.direction(design, instance.master, pin) == "output"]
        if instance.master == SRAM:
            # The SRAM keeps its RTL instance path and port names.
            path = prefix + tuple(re.split(r"[/.]", instance.name))
            for pin in outputs:
                if path + (pin,) in activity.nets:
                    add(f"{instance.name}/{pin}", path + (pin,), False)
            continue
        if not SEQUENTIAL.match(instance.master):
            continue
        flops += 1
        register = REGISTER_SUFFIX.sub("", instance.name)
        path = prefix + tuple(re.split(r"[/.]", register))
        if path not in activity.nets or len(outputs) != 1:
            continue
        add(f"{instance.name}/{outputs[0]}", path, outputs[0] == "QN")
        mapped += 1
    output.write_text("".join(lines))
    return flops, mapped


class Level:
    """A database with its constraints, and the activity runs mapped onto it."""

    def __init__(self, name, odb, sdc, spef, rc, work):
        self.name = name
        self.odb = odb
        self.sdc = sdc
        self.spef = spef
        self.rc = rc
        self.work = work
        self.runs = []           # (run name, SAIF, scope, register file)
        self.flops = {}          # run name -> (flops, mapped)
        work.mkdir(parents=True, exist_ok=True)

        netlist_path = work / "level.v"
        try:
            netlist.write_from_odb(odb, netlist_path, 1800)
            self.design = netlist.read([netlist_path], [])
        except netlist.NetlistError as error:
            fail(str(error))
        models = work / "models"
        models.mkdir(exist_ok=True)
        platform = sim_models.default_platform()
        sim_models.build_cells(platform / "verilog" / "stdcell", models / "asap7_cells.v")
        sim_models.build_sram(platform / "verilog" / f"{SRAM}.v", models / f"{SRAM}.v")
        for model in (models / "asap7_cells.v", models / f"{SRAM}.v"):
            self.design.cells.update(netlist.read_cell_directions(model))
        self.top = list(self.design.modules)[-1]

    def add_run(self, name, path, activity, scope):
        registers = self.work / f"{name}.registers"
        flops, mapped = register_activity(self.design, self.top, activity, scope, registers)
        if flops == 0:
            fail(f"no flop in {self.top}")
        if mapped == 0:
            fail(f"no register of scope {scope} in {path} matches a flop of {self.top}")
        self.runs.append((name, path, scope, registers))
        self.flops[name] = (flops, mapped)

    def instances_of(self, master):
        return [instance.name for instance in self.design.modules[self.top].instances if instance.master == master]

    def power(self, corner, threads, timeout):
        """One OpenROAD session for all runs at one corner: standard-cell power of each run."""
        log = self.work / f"{corner}.log"
        environment = dict(os.environ)
        environment.setdefault("PLATFORM_DIR", str(sim_models.default_platform()))
        libs = sim_models.liberty_files(corner, "check_idle_power")
        environment.update(CHECK_LIBS=" ".join(str(path) for path in libs),
                           CHECK_ODB=str(self.odb), CHECK_SDC=str(self.sdc),
                           CHECK_SPEF=str(self.spef or ""), CHECK_RC=str(self.rc),
                           CHECK_RUNS=" ".join(f"{{{name}}} {{{path}}} {{{scope}}} {{{registers}}}"
                                               for name, path, scope, registers in self.runs))
        try:
            result = subprocess.run(["openroad", "-exit", "-no_init", "-no_splash", "-threads", str(threads),
                                     str(SCRIPTS / "idle_power.tcl")],
                                    capture_output=True, text=True, timeout=timeout, env=environment)
        except subprocess.TimeoutExpired:
            fail(f"openroad timed out after {timeout} s on {self.name} at {corner}")
        text = result.stdout + result.stderr
        log.write_text(text)
        if result.returncode != 0:
            fail(f"openroad stopped on {self.name} at {corner}, see {log}")
        parasitics = re.search(r"^parasitics: (.*)$", text, flags=re.M)
        if not parasitics:
            fail(f"no parasitics line in {log}")

        results = {}
        for name, *_ in self.runs:
            match = re.search(rf"^power_run: {re.escape(name)}$(.*?)^end_of_run: {re.escape(name)}$",
                              text, flags=re.M | re.S)
            if not match:
                fail(f"no power report for run {name} in {log}")
            results[name] = read_report(match.group(1), log)
            results[name]["parasitics"] = parasitics.group(1)
        return results


def read_report(text, log):
    groups = {}
    for line in text.splitlines():
        fields = line.split()
        if fields and fields[0] in GROUPS and len(fields) >= 5:
            try:
                groups[fields[0]] = [float(value) for value in fields[1:5]]
            except ValueError:
                continue
    if set(GROUPS) - set(groups):
        fail(f"report_power lacks the rows {sorted(set(GROUPS) - set(groups))}, see {log}")
    annotated = re.search(r"^Annotated (\d+) pin activities", text, flags=re.M)
    registers = re.search(r"^registers: (\d+) of (\d+) pins annotated", text, flags=re.M)
    if not annotated or not registers:
        fail(f"no annotation line in {log}")
    if int(registers.group(1)) != int(registers.group(2)):
        fail(f"{int(registers.group(2)) - int(registers.group(1))} register pins not found, see {log}")
    return {"cells": sum(sum(groups[group][:3]) for group in GROUPS),
            "leakage": sum(groups[group][2] for group in GROUPS),
            "ports": int(annotated.group(1))}


def main():
    parser = argparse.ArgumentParser(description="Idle standard-cell power against full load at SS and TT.")
    parser.add_argument("--odb", required=True, type=Path, help="placed or routed database of the level")
    parser.add_argument("--sdc", required=True, type=Path, help="functional constraints of the level")
    parser.add_argument("--spef", type=Path, help="extracted parasitics; estimated from placement without")
    parser.add_argument("--rc", type=Path, default=sim_models.default_platform() / "setRC.tcl")
    parser.add_argument("--block", action="append", default=[],
                        help="hardened block counted in every instance: MASTER=ODB,SDC[,SPEF]")
    parser.add_argument("--full", required=True, type=Path, help="SAIF of the workload run")
    parser.add_argument("--full-scope", required=True, help="scope of the level in the full-load SAIF")
    parser.add_argument("--idle", required=True, type=Path, help="SAIF of the idle run")
    parser.add_argument("--idle-scope", required=True, help="scope of the level in the idle SAIF")
    parser.add_argument("--limit", type=float, default=15.0, help="largest idle share of full load, in percent")
    parser.add_argument("--max-mw", type=float, default=1000.0,
                        help="largest believable power of one part at one corner, in mW; a larger figure means "
                             "broken activity or parasitics, and fails the check")
    parser.add_argument("--judge", default="slow", choices=sorted(CORNER_LIBS), help="corner that is judged")
    parser.add_argument("--corners", default="slow,typical", help="corners to report, the judged one among them")
    parser.add_argument("--work", required=True, type=Path)
    parser.add_argument("--threads", type=int, default=2)
    parser.add_argument("--timeout", type=int, default=3600)
    args = parser.parse_args()

    blocks = []
    for item in args.block:
        master, _, files = item.partition("=")
        parts = [Path(part) for part in files.split(",") if part]
        if not master or len(parts) not in (2, 3):
            fail(f"--block {item} is not MASTER=ODB,SDC[,SPEF]")
        blocks.append((master, parts[0], parts[1], parts[2] if len(parts) == 3 else None))
    inputs = [args.odb, args.sdc, args.full, args.idle, args.rc] + ([args.spef] if args.spef else [])
    inputs += [path for block in blocks for path in block[1:] if path]
    for path in inputs:
        if not path.is_file():
            fail(f"{path} is missing")
    corners = [corner for corner in args.corners.split(",") if corner]
    if set(corners) - set(CORNER_LIBS) or args.judge not in corners:
        fail(f"corners {args.corners} must be among {sorted(CORNER_LIBS)} and hold {args.judge}")
    for path in (args.full, args.idle):
        if path.suffix != ".saif":
            fail(f"{path} is not a SAIF file")
    if shutil.which("openroad") is None:
        fail("openroad not found")

    # REGISTER ACTIVITY
    # Flops keep their register names, so the RTL activity of each register is set on its
    # flop's output. Gates between registers take OpenSTA's propagated activity.
    activities = {}
    for name, path in (("full", args.full), ("idle", args.idle)):
        try:
            activities[name] = saif.read(path)
        except saif.SaifError as error:
            fail(str(error))
    scopes = {"full": args.full_scope, "idle": args.idle_scope}
    paths = {"full": args.full, "idle": args.idle}

    level = Level("level", args.odb, args.sdc, args.spef, args.rc, args.work / "level")
    for name in ("full", "idle"):
        level.add_run(name, paths[name], activities[name], scopes[name])
    levels = [level]
    for master, odb, sdc, spef in blocks:
        instances = level.instances_of(master)
        if not instances:
            fail(f"no instance of {master} in {level.top}")
        block = Level(master, odb, sdc, spef, sim_models.default_platform() / "setRC.tcl", args.work / master)
        for instance in instances:
            for name in ("full", "idle"):
                block.add_run(f"{instance}.{name}", paths[name], activities[name],
                              f"{scopes[name]}/{instance}")
        levels.append(block)

    # POWER
    totals = {}
    parts = {}
    for corner in corners:
        for current in levels:
            for run, figures in current.power(corner, args.threads, args.timeout).items():
                kind = run.rsplit(".", 1)[-1]
                part = "own" if current is level else current.name
                totals[corner, kind] = totals.get((corner, kind), 0.0) + figures["cells"]
                totals[corner, kind, "leakage"] = totals.get((corner, kind, "leakage"), 0.0) + figures["leakage"]
                parts[corner, kind, part] = parts.get((corner, kind, part), 0.0) + figures["cells"]
                if current is level and kind == "full":
                    parasitics = figures["parasitics"]
                    ports = figures["ports"]

    # A part whose power is not a finite figure under --max-mw has broken annotation: a top built
    # from one RTL, read with activity of another, gave an engine 1.2e5 mW at SS and the ratio
    # 0.0%, which would otherwise pass.
    for (corner, kind, part), value in sorted(parts.items()):
        if not math.isfinite(value) or value < 0 or value * 1e3 > args.max_mw:
            fail(f"{kind} power of {part} at {corner} is {value * 1e3:.4g} mW, outside 0 to {args.max_mw:g} mW")
    for corner in corners:
        full = totals[corner, "full"]
        idle = totals[corner, "idle"]
        if full <= 0:
            fail(f"full-load power at {corner} is {full}")
        totals[corner, "ratio"] = 100.0 * idle / full
        split = ""
        if blocks:
            split = " (" + ", ".join(f"{part} {parts[corner, 'idle', part] * 1e3:.4g}/"
                                      f"{parts[corner, 'full', part] * 1e3:.4g}"
                                      for part in ["own"] + [block[0] for block in blocks]) + " mW)"
        print(f"check_idle_power: {corner}: idle {idle * 1e3:.4g} mW (leakage "
              f"{totals[corner, 'idle', 'leakage'] * 1e3:.4g}) against full {full * 1e3:.4g} mW, "
              f"{totals[corner, 'ratio']:.1f}%{split}")
    full_flops, full_mapped = level.flops["full"]
    idle_flops, idle_mapped = level.flops["idle"]
    print(f"check_idle_power: registers mapped from RTL {full_mapped} of {full_flops} (full), "
          f"{idle_mapped} of {idle_flops} (idle); ports annotated {ports}; parasitics {parasitics}")

    ratio = totals[args.judge, "ratio"]
    summary = f"idle is {ratio:.1f}% of full load at {args.judge} (limit {args.limit:g}%)"
    if ratio > args.limit:
        fail(summary)
    print(f"check_idle_power: PASS {summary}")


if __name__ == "__main__":
    main()
