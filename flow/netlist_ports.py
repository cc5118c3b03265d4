"""Ports and instances of a flat gate netlist, and cell sizes from LEF."""
import re
from pathlib import Path

PORT = re.compile(r"^\s*(input|output|inout)\s*(?:\[(\d+):(\d+)\])?\s*([^;]+);", re.MULTILINE)
INSTANCE = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$.\[\]]*)\s*\(", re.MULTILINE)
MACRO = re.compile(r"^MACRO\s+(\S+)(.*?)^END\s+\1", re.MULTILINE | re.DOTALL)
SIZE = re.compile(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)\s*;", re.MULTILINE)
CLASS = re.compile(r"^\s*CLASS\s+(\w+)", re.MULTILINE)


def module_text(path, top):
    text = Path(path).read_text()
    start = re.search(rf"^module\s+{re.escape(top)}\b", text, re.MULTILINE)
    if not start:
        raise SystemExit(f"{path}: no module {top}")
    end = text.find("endmodule", start.start())
    return text[start.start():end]


def ports(path, top):
    """[(name, direction)] with one entry a bit, in declaration order."""
    found = []
    for direction, msb, lsb, names in PORT.findall(module_text(path, top)):
        for name in (n.strip() for n in names.split(",")):
            if msb == "":
                found.append((name, direction))
                continue
            step = 1 if int(lsb) <= int(msb) else -1
            for bit in range(int(lsb), int(msb) + step, step):
                found.append((f"{name}[{bit}]", direction))
    return found


def instances(path, top):
    """[(master, name)] of every cell instance."""
    body = module_text(path, top)
    return [(m, n) for m, n in INSTANCE.findall(body)
            if m not in ("module", "input", "output", "inout", "wire", "assign")]


def lef_sizes(paths):
    """{master: (width, height, class)} from LEF files."""
    sizes = {}
    for path in paths:
        for name, body in MACRO.findall(Path(path).read_text()):
            size = SIZE.search(body)
            kind = CLASS.search(body)
            if size:
                sizes[name] = (float(size.group(1)), float(size.group(2)),
                               kind.group(1) if kind else "CORE")
    return sizes
