import re
from dataclasses import dataclass
from pathlib import Path

TOKEN = re.compile(r'\(|\)|"[^"]*"|(?:\\.|[^\s()\\])+')


class SaifError(Exception):
    pass


@dataclass
class Activity:
    duration: float          # in the file's time unit
    timescale_ps: float
    nets: dict               # path tuple -> (toggles, high time)


def read(path):
    path = Path(path)
    if not path.is_file():
        raise SaifError(f"{path} is missing")
    tokens = TOKEN.findall(path.read_text(errors="replace"))
    if not tokens:
        raise SaifError(f"{path} is empty")

    duration = None
    timescale_ps = None
    nets = {}
    scope = []
    stack = []
    index = 0
    while index < len(tokens):
        token = tokens[index]
        if token == "(":
            keyword = tokens[index + 1] if index + 1 < len(tokens) else ""
            if keyword == "INSTANCE":
                name = tokens[index + 2]
                if name.startswith('"'):
                    name = name.strip('"')
                    index += 1
                    name = tokens[index + 2].strip('"') if name == "" else name
                scope.append(unescape(name))
                stack.append("INSTANCE")
                index += 3
                continue
            if keyword == "DURATION":
                duration = float(tokens[index + 2])
            elif keyword == "TIMESCALE":
                timescale_ps = timescale(" ".join(tokens[index + 2:index + 4]))
            elif stack and stack[-1] == "NET" and keyword not in ("T0", "T1", "TX", "TZ", "TB", "TC", "IG"):
                end, values = net_values(tokens, index + 2)
                nets[tuple(scope) + (unescape(keyword),)] = values
                index = end + 1
                continue
            stack.append(keyword)
            index += 2
            continue
        if token == ")":
            if stack:
                kind = stack.pop()
                if kind == "INSTANCE":
                    scope.pop()
            index += 1
            continue
        index += 1

    if duration is None or duration <= 0 or timescale_ps is None:
        raise SaifError(f"{path} has no DURATION or TIMESCALE")
    if not nets:
        raise SaifError(f"{path} holds no net")
    return Activity(duration, timescale_ps, nets)


def net_values(tokens, index):
    """Read (T0 n) (T1 n) ... up to the net's closing parenthesis; return its position and values."""
    values = {}
    while tokens[index] != ")":
        if tokens[index] == "(":
            values[tokens[index + 1]] = float(tokens[index + 2])
            index += 4
        else:
            index += 1
    return index, (values.get("TC", 0.0), values.get("T1", 0.0))


def unescape(name):
    return name.replace("\\", "")


def timescale(text):
    match = re.match(r"\s*(\d+)\s*(s|ms|us|ns|ps|fs)", text)
    if not match:
        raise SaifError(f"unreadable TIMESCALE {text!r}")
    scale = {"s": 1e12, "ms": 1e9, "us": 1e6, "ns": 1e3, "ps": 1.0, "fs": 1e-3}[match.group(2)]
    return int(match.group(1)) * scale
