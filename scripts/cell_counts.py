import os
import re
import shutil
import subprocess
from dataclasses import dataclass, field
from pathlib import Path

SCRIPTS = Path(__file__).resolve().parent
PHYSICAL_TYPES = {"CORE_WELLTAP", "CORE_SPACER", "ENDCAP", "ENDCAP_PRE", "ENDCAP_POST", "CORE_ANTENNACELL"}
PHYSICAL_NAMES = re.compile(r"^(TAPCELL|FILLER|DECAP)")


class ReadError(Exception):
    pass


@dataclass
class Master:
    kind: str
    count: int
    area: float


@dataclass
class Cells:
    masters: dict = field(default_factory=dict)
    core_width: float = 0.0
    core_height: float = 0.0
    reported_utilization: float = None


def from_odb(odb, timeout=600):
    if not Path(odb).is_file():
        raise ReadError(f"{odb} is missing")
    if shutil.which("openroad") is None:
        raise ReadError("openroad not found")
    try:
        result = subprocess.run(
            ["openroad", "-exit", "-no_init", "-no_splash", "-threads", "1", str(SCRIPTS / "read_db_cells.tcl")],
            capture_output=True, text=True, timeout=timeout, env=dict(os.environ, CHECK_ODB=str(odb)))
    except subprocess.TimeoutExpired:
        raise ReadError(f"openroad timed out after {timeout} s on {odb}")
    output = result.stdout + result.stderr
    if result.returncode != 0 or "end_of_cells" not in output:
        raise ReadError(f"openroad could not read {odb}: {output.strip()[-500:]}")

    cells = Cells()
    for line in output.splitlines():
        if match := re.match(r"master (\S+) (\S+) (\d+) ([0-9.eE+-]+)$", line):
            cells.masters[match.group(1)] = Master(match.group(2), int(match.group(3)), float(match.group(4)))
        elif match := re.match(r"core_um ([0-9.]+) ([0-9.]+)$", line):
            cells.core_width, cells.core_height = float(match.group(1)), float(match.group(2))
        elif match := re.match(r"Design area [0-9.]+ u(m)?\^2 ([0-9.]+)% utilization", line):
            cells.reported_utilization = float(match.group(2))
    if not cells.masters or cells.core_width <= 0:
        raise ReadError(f"no cells or no core area read from {odb}")
    return cells


def from_netlist(path, module=None):
    """Count the instances of the named module (default: the last in the file)."""
    path = Path(path)
    if not path.is_file():
        raise ReadError(f"{path} is missing")
    text = path.read_text(errors="replace")
    bodies = re.findall(r"^\s*module\s+(\w+)(.*?)^\s*endmodule", text, flags=re.S | re.M)
    if not bodies:
        raise ReadError(f"no module in {path}")
    names = [name for name, _ in bodies]
    if module is None:
        module = names[-1]
    if module not in names:
        raise ReadError(f"module {module} is not in {path}")
    body = dict(bodies)[module]

    cells = Cells()
    keywords = {"input", "output", "inout", "wire", "assign", "reg", "supply0", "supply1"}
    for master in re.findall(r"^\s*([A-Za-z_]\w*)\s+(?:\\\S+|\w+)\s*\(", body, flags=re.M):
        if master in keywords:
            continue
        if master in names:
            kind = "HIERARCHY"
        elif PHYSICAL_NAMES.match(master):
            kind = "CORE_WELLTAP"
        elif "_ASAP7_75t_" in master:
            kind = "CORE"
        else:
            kind = "BLOCK"
        entry = cells.masters.setdefault(master, Master(kind, 0, 0.0))
        entry.count += 1
    if not cells.masters:
        raise ReadError(f"no instance in module {module} of {path}")
    return cells

