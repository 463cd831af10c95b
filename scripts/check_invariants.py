#!/usr/bin/env python3
"""Proves the invariants of formal/invariants.sby on a copy of the RTL with SymbiYosys.

Each task must end in PASS. A failed or undecided proof, a missing tool or file, an error
or a time-out fails the check.
"""

import argparse
import re
import shutil
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
TASKS = {
    "dispatcher": "gate_open is engine_state != ENGINE_OFF (the root gates' enables)",
    "input_buffer": "page_free is |free_map (the pool's free-page flag), and fill_active, fill_slot and fill_discard are the entry order's oldest entry",
}


def fail(message):
    print(f"check_invariants: FAIL {message}")
    sys.exit(1)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--work", required=True, type=Path)
    parser.add_argument("--rtl", type=Path, default=ROOT / "rtl")
    parser.add_argument("--formal", type=Path, default=ROOT / "formal")
    parser.add_argument("--timeout", type=int, default=900, help="seconds for all tasks")
    args = parser.parse_args()

    if shutil.which("sby") is None:
        fail("sby is not on PATH")
    sby = args.formal / "invariants.sby"
    if not sby.is_file():
        fail(f"{sby} is missing")
    text = sby.read_text()
    listed = re.search(r"^\[files\]\n(.*?)(?:\n\[|\Z)", text, flags=re.M | re.S)
    if not listed:
        fail(f"{sby} has no [files] section")
    names = [line.strip() for line in listed.group(1).splitlines() if line.strip() and not line.startswith("#")]

    if args.work.exists():
        shutil.rmtree(args.work)
    args.work.mkdir(parents=True)
    for name in names:
        source = args.rtl / name if (args.rtl / name).is_file() else args.formal / name
        if not source.is_file():
            fail(f"{name} is in neither {args.rtl} nor {args.formal}")
        shutil.copy(source, args.work / name)
    shutil.copy(sby, args.work / sby.name)

    try:
        result = subprocess.run(["sby", "-f", sby.name], cwd=args.work, capture_output=True, text=True,
                                timeout=args.timeout)
    except subprocess.TimeoutExpired:
        fail(f"sby timed out after {args.timeout} s, see {args.work}")
    (args.work / "sby.log").write_text(result.stdout + result.stderr)

    failures = []
    for task, meaning in TASKS.items():
        done = re.search(rf"\[invariants_{task}\] DONE \((\w+), rc=(\d+)\)", result.stdout)
        status = done.group(1) if done else "no result"
        print(f"check_invariants: {task}: {status}: {meaning}")
        if status != "PASS":
            failures.append(f"{task} {status}")
    if failures:
        fail(f"{', '.join(failures)}; log {args.work / 'sby.log'}")
    print(f"check_invariants: PASS {len(TASKS)} proofs")


if __name__ == "__main__":
    main()
