#!/usr/bin/env python3

import argparse
import re
import sys

import cell_counts

VT_NAMES = {"R": "RVT", "L": "LVT", "SL": "SLVT"}


def fail(message):
    print(f"check_vt: FAIL {message}")
    sys.exit(1)


def main():
    parser = argparse.ArgumentParser(description="SLVT share among the standard cells of a level.")
    source = parser.add_mutually_exclusive_group(required=True)
    source.add_argument("--odb", help="placed or routed database")
    source.add_argument("--netlist", help="structural netlist of the level")
    parser.add_argument("--module", help="module of the netlist to count (default: the last)")
    parser.add_argument("--max", type=float, default=25.0, help="largest SLVT share allowed, in percent")
    parser.add_argument("--target", type=float, default=15.0, help="planned SLVT share, in percent")
    args = parser.parse_args()

    try:
        cells = cell_counts.from_odb(args.odb) if args.odb else cell_counts.from_netlist(args.netlist, args.module)
    except cell_counts.ReadError as error:
        fail(str(error))

    counts = dict.fromkeys(VT_NAMES.values(), 0)
    for name, master in cells.masters.items():
        if not master.kind.startswith("CORE") or master.kind in cell_counts.PHYSICAL_TYPES:
            continue
        if cell_counts.PHYSICAL_NAMES.match(name):
            continue
        match = re.search(r"_ASAP7_75t_(R|L|SL)$", name)
        if not match:
            fail(f"standard cell {name} has no Vt suffix")
        counts[VT_NAMES[match.group(1)]] += master.count

    total = sum(counts.values())
    if total == 0:
        fail("no standard cells found")
    share = 100.0 * counts["SLVT"] / total
    figures = ", ".join(f"{name} {count}" for name, count in counts.items())
    line = f"SLVT {share:.1f}% of {total} standard cells ({figures}; limit {args.max:g}%, target {args.target:g}%)"
    if share > args.max:
        fail(line)
    print(f"check_vt: PASS {line}")


if __name__ == "__main__":
    main()
