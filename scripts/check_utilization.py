#!/usr/bin/env python3

import argparse
import sys

import cell_counts


def fail(message):
    print(f"check_utilization: FAIL {message}")
    sys.exit(1)


def main():
    parser = argparse.ArgumentParser(description="Cells, taps and macros over the core area of a level.")
    parser.add_argument("--odb", required=True, help="placed or routed database")
    parser.add_argument("--target", type=float, required=True, help="utilization of the floorplan, in percent")
    parser.add_argument("--tolerance", type=float, default=2.0, help="allowed distance from the target, in points")
    args = parser.parse_args()

    try:
        cells = cell_counts.from_odb(args.odb)
    except cell_counts.ReadError as error:
        fail(str(error))
    if cells.reported_utilization is None:
        fail("report_design_area printed no utilization")

    # Fill and decap are left out, as report_design_area leaves them.
    areas = dict.fromkeys(("cells", "taps", "macros"), 0.0)
    for name, master in cells.masters.items():
        if master.kind == "CORE_SPACER" or name.startswith(("FILLER", "DECAP")):
            continue
        if master.kind == "BLOCK":
            areas["macros"] += master.count * master.area
        elif master.kind in cell_counts.PHYSICAL_TYPES:
            areas["taps"] += master.count * master.area
        else:
            areas["cells"] += master.count * master.area
    core = cells.core_width * cells.core_height
    utilization = 100.0 * sum(areas.values()) / core

    # OpenROAD prints a whole percent. A wider gap means that the two sums differ.
    if abs(utilization - cells.reported_utilization) > 0.5 + 1e-6:
        fail(f"own sum {utilization:.2f}% against OpenROAD's {cells.reported_utilization:g}%")

    parts = ", ".join(f"{name} {area:.0f}" for name, area in areas.items())
    line = (f"utilization {utilization:.2f}% (OpenROAD {cells.reported_utilization:g}%) of {core:.0f} um2 core "
            f"({parts} um2; target {args.target:g}% +/- {args.tolerance:g})")
    if abs(utilization - args.target) > args.tolerance:
        fail(line)
    print(f"check_utilization: PASS {line}")


if __name__ == "__main__":
    main()
