#!/usr/bin/env python3

import argparse
import random
import re
import shutil
import subprocess
import sys
from pathlib import Path

import netlist
import sim_models

SCRIPTS = Path(__file__).resolve().parent
PASS_THROUGH = re.compile(r"^(BUF|HB|INV|CKINV)")
INVERTING = re.compile(r"^(INV|CKINV)")
SCAN_FLOP = re.compile(r"^SDF")
SHIFT_PERIOD_NS = 10


class ChainError(Exception):
    pass


def fail(message):
    print(f"check_scan: FAIL {message}")
    sys.exit(1)


class Union:
    def __init__(self):
        self.parent = {}

    def find(self, item):
        root = item
        while self.parent.get(root, root) != root:
            root = self.parent[root]
        while self.parent.get(item, item) != root:
            self.parent[item], item = root, self.parent[item]
        return root

    def join(self, first, second):
        first, second = self.find(first), self.find(second)
        if first != second:
            self.parent[second] = first


class Tracer:
    def __init__(self, design):
        self.design = design
        self.cache = {}
        self.views = {}

    def view(self, name):
        """Net aliases and the loads of every net of one module."""
        if name in self.views:
            return self.views[name]
        module = self.design.modules[name]
        aliases = Union()
        for left, right in module.aliases:
            for first, second in zip(left, right):
                aliases.join(first, second)
        loads = {}
        for instance in module.instances:
            for pin, net in instance.pins.items():
                pin_direction = netlist.direction(self.design, instance.master, pin)
                if pin_direction is None:
                    raise ChainError(f"no direction for pin {pin} of {instance.master} ({instance.name})")
                if pin_direction == "input":
                    loads.setdefault(aliases.find(net), []).append((instance, pin))
        outputs = {}
        for port, port_direction in module.directions.items():
            if port_direction == "output":
                outputs.setdefault(aliases.find(port), []).append(port)
        self.views[name] = (module, aliases, loads, outputs)
        return self.views[name]

    def output_net(self, instance):
        found = [(pin, net) for pin, net in instance.pins.items()
                 if netlist.direction(self.design, instance.master, pin) == "output"]
        if len(found) != 1:
            raise ChainError(f"{instance.name} ({instance.master}) has {len(found)} connected outputs")
        return found[0]

    def stops(self, name, net):
        """Where a net leads through buffers and inverters: scan inputs of flops and blocks, or scan outputs."""
        module, aliases, loads, outputs = self.view(name)
        found = []
        queue = [(aliases.find(net), 0)]
        seen = set()
        while queue:
            current, parity = queue.pop()
            if current in seen:
                continue
            seen.add(current)
            for port in outputs.get(current, []):
                if port.startswith("scan_out["):
                    found.append(("out", port, parity))
            for instance, pin in loads.get(current, []):
                if instance.master in self.design.modules:
                    if pin.startswith("scan_in["):
                        found.append(("block", (instance, pin), parity))
                elif SCAN_FLOP.match(instance.master):
                    if pin == "SI":
                        found.append(("flop", instance, parity))
                elif PASS_THROUGH.match(instance.master):
                    _, output = self.output_net(instance)
                    queue.append((aliases.find(output), parity ^ bool(INVERTING.match(instance.master))))
        return found

    def chain(self, name, index):
        """Flops of chain index of a module, scan_in to scan_out, with the count of inversions."""
        key = (name, index)
        if key in self.cache:
            return self.cache[key]
        module, aliases, _, _ = self.view(name)
        start = f"scan_in[{index}]"
        if start not in module.directions:
            raise ChainError(f"{name} has no port {start}")
        flops = []
        inversions = 0
        net = start
        visited = set()
        while True:
            found = self.stops(name, net)
            if not found:
                raise ChainError(f"chain {index} of {name} breaks after {len(flops)} flops "
                                 f"(last {flops[-1] if flops else start})")
            if len(found) > 1:
                places = ", ".join(self.describe(stop) for stop in found[:4])
                raise ChainError(f"chain {index} of {name} branches after {len(flops)} flops to {places}")
            kind, target, parity = found[0]
            inversions += parity
            if kind == "out":
                if target != f"scan_out[{index}]":
                    raise ChainError(f"chain {index} of {name} ends at {target}")
                break
            if kind == "flop":
                if target.name in visited:
                    raise ChainError(f"chain {index} of {name} loops at {target.name}")
                visited.add(target.name)
                flops.append(target.name)
                pin, net = self.output_net(target)
                inversions += pin == "QN"
            else:
                instance, pin = target
                child = int(pin[len("scan_in["):-1])
                inner, inner_inversions = self.chain(instance.master, child)
                flops.extend(f"{instance.name}/{flop}" for flop in inner)
                inversions += inner_inversions
                out_pin = f"scan_out[{child}]"
                if out_pin not in instance.pins:
                    raise ChainError(f"{instance.name} leaves {out_pin} unconnected")
                net = instance.pins[out_pin]
        self.cache[key] = (flops, inversions)
        return self.cache[key]

    @staticmethod
    def describe(stop):
        kind, target, _ = stop
        if kind == "flop":
            return target.name
        if kind == "block":
            return f"{target[0].name}.{target[1]}"
        return target

    def scan_flops(self, name):
        module = self.design.modules[name]
        count = sum(1 for instance in module.instances if SCAN_FLOP.match(instance.master))
        for instance in module.instances:
            if instance.master in self.design.modules:
                count += self.scan_flops(instance.master)
        return count


def bench_text(module, clocks, holds, width, cycles):
    lines = ["// generated by scripts/check_scan.py for one netlist; do not edit", "`timescale 1ns/1ps", "",
             "module scan_shift_tb;", ""]
    names = []
    for port in module.ports:
        names.append(port)
        declared = f" [{module.widths[port][0]}:{module.widths[port][1]}]" if port in module.widths else ""
        first_bit = module.bits(port)[0]
        if module.directions.get(first_bit) == "input":
            value = holds.get(port, 0)
            lines.append(f"reg{declared} {port} = {value};")
        else:
            lines.append(f"wire{declared} {port};")
    for clock in clocks:
        lines.append(f"always #{SHIFT_PERIOD_NS / 2} {clock} = ~{clock};")
    connections = ",\n  ".join(f".{name}({name})" for name in names)
    lines += [
        "",
        f"{module.name} dut (\n  {connections}\n);",
        "",
        f"reg [{width - 1}:0] pattern [0:{cycles - 1}];",
        "integer cycle;",
        "",
        "initial begin",
        '  $readmemb("pattern.mem", pattern);',
        f"  for (cycle = 0; cycle < {cycles}; cycle = cycle + 1) begin",
        "    scan_in = pattern[cycle];",
        f"    #{SHIFT_PERIOD_NS / 2 - 1};",
        '    $display("shift %0d %b", cycle, scan_out);',
        f"    #{SHIFT_PERIOD_NS / 2 + 1};",
        "  end",
        '  $display("shift done");',
        "  $finish;",
        "end",
        "",
        "endmodule",
        "",
    ]
    return "\n".join(lines)


def simulate(args, design, top, chains):
    module = design.modules[top]
    width = len(module.bits("scan_in"))
    longest = max(len(flops) for flops, _ in chains.values())
    cycles = longest + args.compare_cycles

    generator = random.Random(20)
    pattern = [[generator.getrandbits(1) for _ in range(width)] for _ in range(cycles)]
    (args.work / "pattern.mem").write_text(
        "".join("".join(str(row[bit]) for bit in reversed(range(width))) + "\n" for row in pattern))

    clocks = [clock for clock in args.clocks.split(",") if clock in module.directions]
    if not clocks:
        fail(f"none of the clocks {args.clocks} is a port of {top}")
    holds = {}
    for item in args.hold.split(","):
        port, value = item.split("=")
        if port in module.directions:
            holds[port] = int(value)
    for required in ("test_mode", "scan_en"):
        if holds.get(required) != 1:
            fail(f"{required} is not a port of {top} held at 1")
    bench = args.work / "scan_shift_tb.v"
    bench.write_text(bench_text(module, clocks, holds, width, cycles))

    models = args.work / "models"
    image = args.work / "scan_shift.vvp"
    command = (["iverilog", "-g2012", "-s", "scan_shift_tb", "-o", str(image), str(bench)]
               + [str(path) for path in args.netlists] + [str(models / "asap7_cells.v"),
                                                         str(models / f"{sim_models.SRAM_NAME}.v")])
    try:
        compiled = subprocess.run(command, capture_output=True, text=True, timeout=args.timeout)
    except subprocess.TimeoutExpired:
        fail("iverilog timed out")
    if compiled.returncode != 0:
        (args.work / "compile.log").write_text(compiled.stdout + compiled.stderr)
        fail(f"iverilog stopped: {(compiled.stdout + compiled.stderr)[-800:]}")
    try:
        simulated = subprocess.run(["vvp", "-n", str(image.resolve())], capture_output=True, text=True,
                                   timeout=args.timeout, cwd=args.work)
    except subprocess.TimeoutExpired:
        fail(f"vvp timed out after {args.timeout} s")
    (args.work / "simulation.log").write_text(simulated.stdout + simulated.stderr)

    outputs = {}
    for line in simulated.stdout.splitlines():
        if match := re.match(r"shift (\d+) ([01xXzZ]+)$", line):
            outputs[int(match.group(1))] = match.group(2)[::-1]
    if simulated.returncode != 0 or "shift done" not in simulated.stdout or len(outputs) != cycles:
        fail(f"the shift run did not finish, see {args.work / 'simulation.log'}")

    failures = []
    for index, (flops, inversions) in sorted(chains.items()):
        length = len(flops)
        wrong = 0
        first = None
        for cycle in range(length, cycles):
            expected = str(pattern[cycle - length][index] ^ (inversions & 1))
            if outputs[cycle][index] != expected:
                wrong += 1
                first = cycle if first is None else first
        if wrong:
            failures.append(f"chain {index}: {wrong} of {cycles - length} bits wrong, first at cycle {first}")
    return failures, cycles


def main():
    parser = argparse.ArgumentParser(description="Trace and shift every scan chain of a stitched netlist.")
    parser.add_argument("--odb", action="append", default=[], type=Path,
                        help="database to write a netlist from (the top's and each block's)")
    parser.add_argument("--netlist", action="append", default=[], type=Path, help="netlist of a level")
    parser.add_argument("--top", required=True, help="module whose ports carry the chains")
    parser.add_argument("--chains", required=True, type=int, help="number of chains the level must have")
    parser.add_argument("--work", required=True, type=Path, help="build folder")
    parser.add_argument("--clocks", default="clk,pclk")
    parser.add_argument("--hold", default="test_mode=1,scan_en=1,rst_n=1,presetn=1")
    parser.add_argument("--sync-first-stage", default=r"(^|[./])stage1(\$|\[|$)",
                        help="flop names of a synchronizer's first stage")
    parser.add_argument("--compare-cycles", type=int, default=100, help="bits compared on each chain")
    parser.add_argument("--trace-only", action="store_true", help="trace the chains without simulating")
    parser.add_argument("--timeout", type=int, default=3600)
    args = parser.parse_args()

    args.work.mkdir(parents=True, exist_ok=True)
    for index, odb in enumerate(args.odb):
        output = args.work / f"netlist{index}.v"
        try:
            netlist.write_from_odb(odb, output, args.timeout)
        except netlist.NetlistError as error:
            fail(str(error))
        args.netlist.append(output)
    args.netlists = args.netlist
    if not args.netlists:
        fail("no netlist or database given")
    for path in args.netlists:
        if not path.is_file():
            fail(f"{path} is missing")

    models = args.work / "models"
    models.mkdir(exist_ok=True)
    platform = sim_models.default_platform()
    sim_models.build_cells(platform / "verilog" / "stdcell", models / "asap7_cells.v")
    sim_models.build_sram(platform / "verilog" / f"{sim_models.SRAM_NAME}.v", models / f"{sim_models.SRAM_NAME}.v")

    # TRACE
    try:
        design = netlist.read(args.netlists, [models / "asap7_cells.v", models / f"{sim_models.SRAM_NAME}.v"])
    except netlist.NetlistError as error:
        fail(str(error))
    if args.top not in design.modules:
        fail(f"module {args.top} is not in the netlists")
    module = design.modules[args.top]
    ports = sorted(int(bit[len("scan_in["):-1]) for bit in module.directions if bit.startswith("scan_in["))
    if len(ports) != args.chains:
        fail(f"{args.top} has {len(ports)} scan inputs, expected {args.chains} chains")

    tracer = Tracer(design)
    chains = {}
    problems = []
    sync_first = re.compile(args.sync_first_stage)
    for index in ports:
        try:
            flops, inversions = tracer.chain(args.top, index)
        except netlist.NetlistError as error:
            fail(str(error))
        except ChainError as error:
            problems.append(str(error))
            continue
        if not flops:
            problems.append(f"chain {index} holds no flop")
            continue
        if sync_first.search(flops[-1]):
            problems.append(f"chain {index} ends on the synchronizer stage {flops[-1]}")
        chains[index] = (flops, inversions)
        print(f"chain {index}: {len(flops)} flops, {inversions} inversions, last {flops[-1]}")

    in_chains = sum(len(flops) for flops, _ in chains.values())
    total = tracer.scan_flops(args.top)
    if not problems and in_chains != total:
        problems.append(f"chains hold {in_chains} of {total} scan flops")
    if problems:
        for problem in problems:
            print(f"check_scan: {problem}")
        fail(f"{len(problems)} chain problems in {args.top}")

    lengths = sorted(len(flops) for flops, _ in chains.values())
    summary = f"{len(chains)} chains, {in_chains} flops, lengths {lengths[0]} to {lengths[-1]}"
    if args.trace_only:
        print(f"check_scan: PASS {summary} (traced, not simulated)")
        return

    # SHIFT
    if shutil.which("iverilog") is None or shutil.which("vvp") is None:
        fail("iverilog or vvp not found")
    failures, cycles = simulate(args, design, args.top, chains)
    if failures:
        for line in failures:
            print(f"check_scan: {line}")
        fail(f"{len(failures)} of {len(chains)} chains shift wrongly ({summary})")
    print(f"check_scan: PASS {summary}, every chain shifts {cycles} cycles with "
          f"{args.compare_cycles} or more bits compared")


if __name__ == "__main__":
    main()
