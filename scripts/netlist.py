import os
import re
import shutil
import subprocess
from dataclasses import dataclass, field
from pathlib import Path

TOKEN = re.compile(r"""
    (?P<space>\s+)
  | (?P<comment>//[^\n]*|/\*.*?\*/)
  | (?P<escaped>\\\S+)
  | (?P<constant>\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|\d+)
  | (?P<name>[A-Za-z_][\w$]*)
  | (?P<symbol>[()\[\]{}:;,.=\#])
""", re.S | re.X)

DECLARATIONS = {"input", "output", "inout", "wire", "tri", "supply0", "supply1", "reg"}


class NetlistError(Exception):
    pass


@dataclass
class Instance:
    name: str
    master: str
    pins: dict = field(default_factory=dict)     # pin bit name -> net bit name


@dataclass
class Module:
    name: str
    ports: list = field(default_factory=list)    # port names in header order
    directions: dict = field(default_factory=dict)   # port bit name -> input/output/inout
    widths: dict = field(default_factory=dict)   # name -> (msb, lsb) for vectors
    instances: list = field(default_factory=list)
    aliases: list = field(default_factory=list)  # (net bit, net bit) from assign statements

    def bits(self, name):
        if name not in self.widths:
            return [name]
        msb, lsb = self.widths[name]
        step = -1 if msb >= lsb else 1
        return [f"{name}[{index}]" for index in range(msb, lsb + step, step)]

    def port_bits(self, name):
        return self.bits(name)


def tokenize(text):
    tokens = []
    position = 0
    while position < len(text):
        match = TOKEN.match(text, position)
        if not match:
            raise NetlistError(f"unreadable text at {text[position:position + 40]!r}")
        position = match.end()
        kind = match.lastgroup
        if kind in ("space", "comment"):
            continue
        value = match.group(kind)
        if kind == "escaped":
            value = value[1:]
            kind = "name"
        tokens.append((kind, value))
    return tokens


class Parser:
    def __init__(self, tokens, source):
        self.tokens = tokens
        self.position = 0
        self.source = source

    def peek(self, offset=0):
        index = self.position + offset
        return self.tokens[index] if index < len(self.tokens) else ("end", "")

    def take(self, value=None):
        token = self.peek()
        if token[0] == "end" or (value is not None and token[1] != value):
            raise NetlistError(f"{self.source}: expected {value or 'a token'}, found {token[1]!r}")
        self.position += 1
        return token[1]

    def modules(self):
        found = []
        while self.peek()[0] != "end":
            if self.peek()[1] in ("module", "macromodule"):
                found.append(self.module())
            else:
                self.take()
        return found

    def module(self):
        self.take()
        module = Module(self.take())
        if self.peek()[1] == "#":
            raise NetlistError(f"{self.source}: parameters on module {module.name} are not read")
        if self.peek()[1] == "(":
            self.take("(")
            while self.peek()[1] != ")":
                token = self.take()
                if token in ("input", "output", "inout", "wire", "reg") or token in "[]:,":
                    continue
                if self.tokens[self.position - 1][0] == "name":
                    module.ports.append(token)
            self.take(")")
        self.take(";")

        raw_instances = []
        while self.peek()[1] != "endmodule":
            word = self.take()
            if word in DECLARATIONS:
                self.declaration(module, word)
            elif word == "assign":
                left = self.expression()
                self.take("=")
                right = self.expression()
                self.take(";")
                module.aliases.append((left, right))
            elif word in ("specify", "initial", "always", "function", "task", "generate"):
                raise NetlistError(f"{self.source}: module {module.name} is not structural ({word})")
            else:
                raw_instances.append(self.instance(word))
        self.take("endmodule")
        module.raw_instances = raw_instances
        return module

    def declaration(self, module, word):
        width = None
        if self.peek()[1] == "[":
            self.take("[")
            msb = int(self.take())
            self.take(":")
            lsb = int(self.take())
            self.take("]")
            width = (msb, lsb)
        while True:
            name = self.take()
            if width is not None:
                module.widths[name] = width
            if word in ("input", "output", "inout"):
                for bit in module.bits(name):
                    module.directions[bit] = word
            if self.peek()[1] == ",":
                self.take(",")
                continue
            self.take(";")
            return

    def instance(self, master):
        if self.peek()[1] == "#":
            raise NetlistError(f"{self.source}: parameters on an instance of {master} are not read")
        name = self.take()
        connections = {}
        self.take("(")
        while self.peek()[1] != ")":
            if self.peek()[1] == ",":
                self.take(",")
                continue
            self.take(".")
            pin = self.take()
            self.take("(")
            connections[pin] = self.expression() if self.peek()[1] != ")" else None
            self.take(")")
        self.take(")")
        self.take(";")
        return name, master, connections

    def expression(self):
        """A net expression as a list of parts, most significant first."""
        if self.peek()[1] == "{":
            self.take("{")
            parts = []
            while True:
                parts.extend(self.expression())
                if self.peek()[1] == ",":
                    self.take(",")
                    continue
                self.take("}")
                return parts
        kind, value = self.peek()
        self.take()
        if kind == "constant":
            return [("constant", value)]
        if self.peek()[1] == "[":
            self.take("[")
            high = int(self.take())
            low = high
            if self.peek()[1] == ":":
                self.take(":")
                low = int(self.take())
            self.take("]")
            return [("range", value, high, low)]
        return [("name", value)]


def constant_bits(value):
    match = re.match(r"(\d*)'[sS]?([bBoOdDhH])([0-9a-fA-FxXzZ_?]+)", value)
    if not match:
        return [f"1'b{int(value) & 1}"]
    width = int(match.group(1) or 32)
    base = {"b": 2, "o": 8, "d": 10, "h": 16}[match.group(2).lower()]
    digits = match.group(3).replace("_", "")
    if re.search(r"[xXzZ?]", digits):
        return ["1'bx"] * width
    number = int(digits, base)
    return [f"1'b{(number >> index) & 1}" for index in range(width - 1, -1, -1)]


def resolve(module, parts):
    bits = []
    for part in parts:
        if part[0] == "constant":
            bits.extend(constant_bits(part[1]))
        elif part[0] == "range":
            _, name, high, low = part
            step = -1 if high >= low else 1
            bits.extend(f"{name}[{index}]" for index in range(high, low + step, step))
        else:
            bits.extend(module.bits(part[1]))
    return bits


@dataclass
class Design:
    modules: dict = field(default_factory=dict)
    cells: dict = field(default_factory=dict)    # master -> {pin: direction}


def read_cell_directions(path):
    """Pin directions of every module of a behavioural model file."""
    directions = {}
    text = Path(path).read_text(errors="replace")
    for name, body in re.findall(r"^\s*module\s+(\w+)(.*?)^\s*endmodule", text, flags=re.S | re.M):
        pins = {}
        for direction, names in re.findall(r"^\s*(input|output|inout)\b(?:\s*(?:reg|wire))?\s*(?:\[[^\]]*\])?\s*([^;]*);",
                                           body, flags=re.M):
            for pin in names.split(","):
                if pin.strip():
                    pins[pin.strip()] = direction
        directions[name] = pins
    return directions


def read(paths, model_files):
    design = Design()
    for model in model_files:
        design.cells.update(read_cell_directions(model))
    for path in paths:
        text = Path(path).read_text(errors="replace")
        for module in Parser(tokenize(text), path).modules():
            design.modules[module.name] = module

    for module in design.modules.values():
        module.aliases = [(resolve(module, left), resolve(module, right)) for left, right in module.aliases]
        for left, right in module.aliases:
            if len(left) != len(right):
                raise NetlistError(f"module {module.name}: assign of {len(right)} bits to {len(left)}")
        for name, master, connections in module.raw_instances:
            instance = Instance(name, master)
            if master in design.modules:
                child = design.modules[master]
                for pin, parts in connections.items():
                    nets = resolve(module, parts) if parts else []
                    pin_bits = child.bits(pin)
                    if nets and len(nets) != len(pin_bits):
                        raise NetlistError(f"{module.name}/{name}: {len(nets)} bits on port {pin} of {len(pin_bits)}")
                    instance.pins.update(zip(pin_bits, nets))
            else:
                for pin, parts in connections.items():
                    nets = resolve(module, parts) if parts else []
                    if len(nets) == 1:
                        instance.pins[pin] = nets[0]
                    for index, net in enumerate(nets if len(nets) > 1 else []):
                        instance.pins[f"{pin}[{len(nets) - 1 - index}]"] = net
            module.instances.append(instance)
        del module.raw_instances
    return design


def direction(design, master, pin):
    if master in design.modules:
        return design.modules[master].directions.get(pin)
    return design.cells.get(master, {}).get(pin.split("[")[0])


def write_from_odb(odb, output, timeout):
    """Write the netlist of a database with OpenROAD."""
    if not Path(odb).is_file():
        raise NetlistError(f"{odb} is missing")
    if shutil.which("openroad") is None:
        raise NetlistError("openroad not found")
    script = Path(__file__).resolve().parent / "write_netlist.tcl"
    environment = dict(os.environ, CHECK_ODB=str(odb), CHECK_NETLIST=str(output))
    try:
        result = subprocess.run(["openroad", "-exit", "-no_init", "-no_splash", "-threads", "1", str(script)],
                                capture_output=True, text=True, timeout=timeout, env=environment)
    except subprocess.TimeoutExpired:
        raise NetlistError(f"openroad timed out writing the netlist of {odb}")
    if result.returncode != 0 or not Path(output).is_file():
        raise NetlistError(f"openroad could not write the netlist of {odb}: {(result.stdout + result.stderr)[-500:]}")
