#!/usr/bin/env python3

import argparse
import csv
import json
import re
import sys
import tomllib
from pathlib import Path

# The sign-off command's item text for each supply net, for example
# "0.81234 % (at most 1), 5.69 mV at u_a/u_b (10.2, 33.4)".
NUMBER = r"[-+]?(?:\d+\.?\d*|\.\d+)(?:[eE][-+]?\d+)?"
DROP = re.compile(rf"^({NUMBER}) % \(at most ({NUMBER})\), ({NUMBER}) mV at (\S+) \(({NUMBER}), ({NUMBER})\)")


def fail(message):
    print(f"check_ir_share: FAIL {message}")
    sys.exit(1)


def read_share(path):
    try:
        limits = tomllib.loads(path.read_text())
    except (OSError, tomllib.TOMLDecodeError) as error:
        fail(f"{path} cannot be read: {error}")
    share = limits.get("limits", {}).get("ir_drop_pct")
    if not isinstance(share, (int, float)):
        fail(f"{path} has no [limits] ir_drop_pct")
    return float(share)


def read_drops(folder, design, rails):
    """{rail: (percent, mV, instance)} from a sign-off run's report."""
    path = folder / "report.json"
    try:
        report = json.loads(path.read_text())
    except (OSError, json.JSONDecodeError) as error:
        fail(f"{path} cannot be read: {error}")
    if report.get("name") != design:
        fail(f"{path} is the report of {report.get('name')!r}, not of {design}")
    check = report.get("checks", {}).get("ir")
    if not isinstance(check, dict):
        fail(f"{path} has no ir check; run signoff with --only ir or in full")
    items = {item.get("name"): item.get("text", "") for item in check.get("items", [])}
    drops = {}
    for rail in rails:
        text = items.get(f"drop/{rail}")
        if text is None:
            fail(f"{path} has no drop for {rail} (ir check {check.get('status')})")
        match = DROP.match(text)
        if not match:
            fail(f"{path} gives no drop figure for {rail}: {text}")
        drops[rail] = (float(match.group(1)), float(match.group(3)), match.group(4))
    return drops, check.get("status")


def drop_at_instances(folder, rail, supply, instances):
    """The worst drop in mV at each named instance, from the run's voltage file of a rail."""
    path = folder / "ir" / (re.sub(r"[^\w.!-]", "_", rail) + ".voltage.csv")
    if not path.is_file():
        return None
    found = {}
    with open(path, newline="") as stream:
        for row in csv.DictReader(stream):
            name = row.get("Instance", "").replace("\\", "")
            if name not in instances:
                continue
            try:
                volts = float(row["Voltage"])
            except (KeyError, ValueError):
                fail(f"unreadable row in {path}: {row}")
            drop = 1e3 * abs((supply if rail_is_power(rail) else 0.0) - volts)
            found[name] = max(found.get(name, 0.0), drop)
    return found


def rail_is_power(rail):
    return not re.search(r"SS|GND", rail, flags=re.I)


def main():
    parser = argparse.ArgumentParser(description="Static IR drop of the engine and the top against the shared budget.")
    parser.add_argument("--engine-out", required=True, type=Path, help="the engine's sign-off output folder")
    parser.add_argument("--top-out", required=True, type=Path, help="the top's sign-off output folder")
    parser.add_argument("--engine-limits", type=Path, default=Path("signoff/lzd_engine.limits.toml"))
    parser.add_argument("--top-limits", type=Path, default=Path("signoff/lzd_top.limits.toml"))
    parser.add_argument("--engine", default="lzd_engine", help="name of the engine's sign-off run")
    parser.add_argument("--top", default="lzd_top", help="name of the top's sign-off run")
    parser.add_argument("--instances", default="u_engine0,u_engine1,u_engine2,u_engine3",
                        help="engine copies in the top")
    parser.add_argument("--rails", default="VDD,VSS")
    parser.add_argument("--total", type=float, default=3.0, help="drop allowed over both levels, in percent")
    args = parser.parse_args()

    rails = [rail for rail in args.rails.split(",") if rail]
    engine_share = read_share(args.engine_limits)
    top_share = read_share(args.top_limits)
    print(f"check_ir_share: shares engine {engine_share:g}% ({args.engine_limits}), top {top_share:g}% "
          f"({args.top_limits}), total {args.total:g}%")
    if engine_share + top_share > args.total + 1e-9:
        fail(f"the shares add up to {engine_share + top_share:g}%, over the total of {args.total:g}%")

    engine, engine_status = read_drops(args.engine_out, args.engine, rails)
    top, top_status = read_drops(args.top_out, args.top, rails)

    # The supply is the one that the sign-off run measured against, from its percent and mV.
    # Its mV has three digits, so the two runs may differ by a percent or so.
    supplies = {1e-3 * millivolts / (percent / 100) for drops in (engine, top) for percent, millivolts, _ in
                drops.values() if percent > 0}
    supply = max(supplies) if supplies else 0.7
    if supplies and (max(supplies) - min(supplies)) > 0.02 * max(supplies):
        fail(f"the runs measured against different supplies ({', '.join(f'{value:.3f}' for value in supplies)} V)")
    source = "from the reports" if supplies else "ASAP7 nominal, as every drop is zero"

    # The engine's worst pin and the top's worst pin need not lie on the same spot, so the
    # sum of the two worst drops is an upper bound.
    failing = []
    worst = None
    for rail in rails:
        engine_percent, engine_mv, engine_at = engine[rail]
        top_percent, top_mv, top_at = top[rail]
        total = engine_percent + top_percent
        print(f"check_ir_share: {rail}: engine {engine_percent:.3f}% ({engine_mv:.2f} mV at {engine_at}; share "
              f"{engine_share:g}%), top {top_percent:.3f}% ({top_mv:.2f} mV at {top_at}; share {top_share:g}%), "
              f"worst plus worst {total:.3f}%")
        at_engines = drop_at_instances(args.top_out, rail, supply, args.instances.split(","))
        if at_engines:
            placed = ", ".join(f"{name} {100 * (drop / 1e3) / supply + engine_percent:.3f}%"
                               for name, drop in sorted(at_engines.items()))
            print(f"check_ir_share: {rail}: the top's drop at each copy plus the engine's worst: {placed}")
        else:
            print(f"check_ir_share: {rail}: no voltages of the engine copies in {args.top_out / 'ir'}")
        if total > args.total:
            failing.append(f"{rail} {total:.3f}%")
        if worst is None or total > worst[1]:
            worst = (rail, total)
    print(f"check_ir_share: supply {supply:.3f} V ({source}); sign-off ir check {engine_status} (engine), "
          f"{top_status} (top)")

    if failing:
        fail(f"drop over both levels {', '.join(failing)}, over the total of {args.total:g}% of {supply:.3f} V")
    print(f"check_ir_share: PASS worst drop over both levels {worst[1]:.3f}% on {worst[0]} "
          f"(total {args.total:g}% of {supply:.3f} V; worst plus worst)")


if __name__ == "__main__":
    main()
