#!/usr/bin/env python3
"""SAIF of the synthesized netlist's state pins from an RTL dump of a testbench run."""
import argparse
import hashlib
import json
import re
import sys
from pathlib import Path

import numpy as np

sys.path.insert(0, str(Path(__file__).resolve().parent.parent))
import netlist_ports  # noqa: E402

# Output pin of each kind of state cell, and whether it carries the complement
STATE_PINS = [
    (re.compile(r"^DFF\w*HQN"), "QN", True),
    (re.compile(r"^DFF\w*HQ(?!N)"), "Q", False),
    (re.compile(r"^SDFH\w*"), "QN", True),
    (re.compile(r"^ICG"), "GCLK", False),
]
STATE_LIKE = re.compile(r"DFF|DHL|DLL|SDF|ICG|LATCH", re.IGNORECASE)
MACRO_OUTPUTS = {"fakeram_256x64": ("rd_out", 64)}
SYNTH_SUFFIX = re.compile(r"\$_[A-Z0-9_]+_$")
SIGNAL = re.compile(r"^([^\[\]]+)((?:\[\d+\])*)$")
WINDOW_START = re.compile(r"^POWER WINDOW START ([\d.]+) ns symbol (\d+)(?: offset (\d+))?")
WINDOW_END = re.compile(r"^POWER WINDOW END ([\d.]+) ns cycles (\d+)")
SIM_EXIT = re.compile(r"^simulator exit (\d+)")
BENCH_ERROR = re.compile(r"^ERROR")


def fail(message):
    print(f"activity: {message}", file=sys.stderr)
    raise SystemExit(1)


def read_window(log):
    start = end = status = None
    errors = 0
    for line in Path(log).read_text().splitlines():
        if match := SIM_EXIT.match(line):
            status = int(match.group(1))
        elif match := WINDOW_START.match(line):
            start = (float(match.group(1)), int(match.group(2)), int(match.group(3) or 0))
        elif match := WINDOW_END.match(line):
            end = (float(match.group(1)), int(match.group(2)))
        elif BENCH_ERROR.match(line) and end is None:
            errors += 1
    if start is None:
        fail(f"{log}: the run never reached its window (no POWER WINDOW START)")
    if end is None:
        fail(f"{log}: the run ended inside its window (no POWER WINDOW END)")
    return {"start_ns": start[0], "end_ns": end[0], "symbol": start[1], "offset": start[2], "cycles": end[1],
            "bench_errors": errors, "simulator_exit": status}


# VCD header

def read_header(stream):
    """{(scope..., reference): (id, msb, lsb)} and the time unit in seconds."""
    variables = {}
    scope = []
    unit = None
    text = ""
    for line in stream:
        text += line
        if "$end" not in line:
            continue
        tokens = text.split()
        text = ""
        keyword = tokens[0]
        if keyword == "$scope":
            scope.append(tokens[2])
        elif keyword == "$upscope":
            scope.pop()
        elif keyword == "$timescale":
            match = re.match(r"(\d+)\s*(s|ms|us|ns|ps|fs)$", " ".join(tokens[1:-1]))
            if not match:
                fail(f"unreadable timescale {' '.join(tokens[1:-1])}")
            scale = {"s": 1, "ms": 1e-3, "us": 1e-6, "ns": 1e-9, "ps": 1e-12, "fs": 1e-15}
            unit = int(match.group(1)) * scale[match.group(2)]
        elif keyword == "$var":
            kind, width, ident, reference = tokens[1], int(tokens[2]), tokens[3], tokens[4]
            if kind in ("parameter", "real", "realtime", "event", "string"):
                continue
            msb, lsb = width - 1, 0
            if len(tokens) > 6:
                bounds = re.match(r"\[(-?\d+)(?::(-?\d+))?\]$", tokens[5])
                if not bounds:
                    fail(f"unreadable range in {' '.join(tokens)}")
                msb = int(bounds.group(1))
                lsb = int(bounds.group(2)) if bounds.group(2) is not None else msb
            variables[tuple(scope) + (reference,)] = (ident, msb, lsb)
        elif keyword == "$enddefinitions":
            break
    if unit is None:
        fail("the VCD gives no timescale")
    return variables, unit


def bit_offset(msb, lsb, index):
    """Position of bit index in the value string, MSB first."""
    if msb >= lsb and lsb <= index <= msb:
        return msb - index
    if msb < lsb and msb <= index <= lsb:
        return index - msb
    return None


def find_bit(variables, scope, name):
    """(id, offset) of an RTL register bit named as the netlist names it."""
    match = SIGNAL.match(name)
    if not match:
        return None
    base = match.group(1)
    indices = re.findall(r"\[(\d+)\]", match.group(2))
    # Leading indices select array elements, the last one at most a bit
    for split in range(len(indices), -1, -1):
        reference = base + "".join(f"[{i}]" for i in indices[:split])
        found = variables.get(scope + (reference,))
        if not found:
            continue
        ident, msb, lsb = found
        rest = indices[split:]
        if not rest and msb == lsb:
            return ident, 0
        if len(rest) == 1:
            offset = bit_offset(msb, lsb, int(rest[0]))
            if offset is not None:
                return ident, offset
    return None


# Netlist

def state_cells(netlists, top, path=()):
    """(instance path, master, pin, inverted, macro bus) of every state cell under top."""
    for master, name in netlist_ports.instances(netlists[top], top):
        name = name.lstrip("\\")
        if master in netlists:
            yield from state_cells(netlists, master, path + (name,))
            continue
        if master in MACRO_OUTPUTS:
            yield path + (name,), master, MACRO_OUTPUTS[master], False, True
            continue
        for pattern, pin, inverted in STATE_PINS:
            if pattern.match(master):
                yield path + (name,), master, pin, inverted, False
                break
        else:
            if STATE_LIKE.search(master):
                fail(f"state cell {master} ({'/'.join(path + (name,))}) has no rule for its output")


def rtl_bits(variables, scope, cell_path, master, pin, macro):
    """[(netlist pin, id, offset or None)] for one state cell.

    The synthesis keeps each register under its RTL name with a suffix of its
    own (value[8]$_DFF_P_), and generate blocks and instances joined by dots.
    Clock gates and SRAMs are the kit's cells in the RTL too, so their outputs
    are dumped under the same instance names.
    """
    hierarchy = scope + tuple(cell_path[:-1])
    leaf = cell_path[-1]
    if macro:
        bus, width = pin
        rtl_scope = hierarchy + tuple(leaf.split("."))
        found = variables.get(rtl_scope + (bus,))
        pins = []
        for bit in range(width):
            offset = bit_offset(found[1], found[2], bit) if found else None
            pins.append((f"{bus}[{bit}]", found[0] if offset is not None else None, offset))
        return pins
    if pin == "GCLK":
        found = variables.get(hierarchy + tuple(leaf.split(".")) + ("GCLK",))
        return [(pin, found[0], 0) if found else (pin, None, None)]
    parts = SYNTH_SUFFIX.sub("", leaf).split(".")
    found = find_bit(variables, hierarchy + tuple(parts[:-1]), parts[-1])
    return [(pin, found[0], found[1]) if found else (pin, None, None)]


# VCD body

def read_changes(stream, wanted, unit, start, end):
    """{id: (times, values)} of the wanted ids inside [start, end) in VCD units."""
    changes = {ident: ([], []) for ident in wanted}
    time = 0
    for line in stream:
        first = line[:1]
        if first == "#":
            time = int(line[1:])
            if time >= end:
                break
        elif first in "bB":
            value, ident = line[1:].split()
            if ident in changes:
                changes[ident][0].append(time)
                changes[ident][1].append(value)
        elif first in "01xzXZ":
            ident = line[1:].strip()
            if ident in changes:
                changes[ident][0].append(time)
                changes[ident][1].append(first)
        elif first in "rR" or first == "$" or not line.strip():
            continue
        else:
            fail(f"unreadable VCD line: {line.strip()[:80]}")
    return changes


def bit_statistics(times, values, width, start, end):
    """T0, T1, TX and TC for each bit of one variable, MSB first."""
    if not times or times[0] > start:
        return None
    padded = []
    for value in values:
        value = value.lower()
        fill = value[0] if value[0] in "xz" else "0"
        padded.append(value.rjust(width, fill)[-width:])
    stamps = np.array(times, dtype=np.int64)
    # Changes at one time step count once, with the last value
    keep = np.append(stamps[1:] != stamps[:-1], True)
    stamps = np.maximum(stamps[keep], start)
    matrix = np.frombuffer("".join(padded).encode(), dtype=np.uint8).reshape(len(padded), width)[keep]
    spans = np.diff(np.append(stamps, end)).astype(np.float64)
    high = matrix == ord("1")
    unknown = (matrix != ord("1")) & (matrix != ord("0"))
    t1 = spans @ high
    tx = spans @ unknown
    t0 = (end - start) - t1 - tx
    moved = matrix[1:] != matrix[:-1]
    weight = np.where(unknown[1:] | unknown[:-1], 0.5, 1.0)
    tc = (moved * weight).sum(axis=0)
    return t0, t1, tx, tc


# SAIF

def saif_name(name):
    return re.sub(r"([\[\]])", r"\\\1", name)


def write_saif(path, duration, scope, ports, cells):
    """ports: [(name, stats)]; cells: {instance path: [(pin, stats)]}."""
    tree = {}
    for cell_path, pins in cells.items():
        node = tree
        for part in cell_path:
            node = node.setdefault(part, {})
        node[None] = pins

    lines = ["(SAIFILE", '(SAIFVERSION "2.0")', '(DIRECTION "backward")', "(DESIGN )",
             "(DIVIDER / )", "(TIMESCALE 1 ps)", f"(DURATION {duration})"]

    def net_block(pins, indent):
        out = [" " * indent + "(NET"]
        for pin, (t0, t1, tx, tc) in pins:
            out.append(" " * indent + f"  ({saif_name(pin)} (T0 {t0:.0f}) (T1 {t1:.0f}) (TX {tx:.0f}) (TC {tc:.0f}))")
        out.append(" " * indent + ")")
        return out

    def instance_block(name, node, indent):
        out = [" " * indent + f"(INSTANCE {saif_name(name)}"]
        if None in node:
            out += net_block(node[None], indent + 2)
        for child, below in node.items():
            if child is not None:
                out += instance_block(child, below, indent + 2)
        out.append(" " * indent + ")")
        return out

    for depth, name in enumerate(scope):
        lines.append(" " * depth + f"(INSTANCE {name}")
    indent = len(scope)
    lines += net_block(ports, indent)
    for child, below in tree.items():
        lines += instance_block(child, below, indent)
    for depth in range(len(scope) - 1, -1, -1):
        lines.append(" " * depth + ")")
    lines.append(")")
    Path(path).write_text("\n".join(lines) + "\n")


def pin_path(cell_path, pin):
    return "/".join(cell_path) + "/" + pin


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--vcd", required=True)
    parser.add_argument("--log", required=True, help="simulation log with the window lines")
    parser.add_argument("--netlist", action="append", required=True, metavar="MODULE=FILE")
    parser.add_argument("--top", required=True)
    parser.add_argument("--scope", required=True, help="the design's instance in the VCD, with / between levels")
    parser.add_argument("--saif", required=True)
    parser.add_argument("--pins", required=True, help="list of every state output pin, for the annotation count")
    parser.add_argument("--summary", required=True)
    args = parser.parse_args()

    netlists = dict(item.split("=", 1) for item in args.netlist)
    scope = tuple(args.scope.split("/"))
    window = read_window(args.log)

    with open(args.vcd) as stream:
        variables, unit = read_header(stream)
        if not any(key[:len(scope)] == scope for key in variables):
            fail(f"{args.vcd}: no scope {args.scope}")
        start = round(window["start_ns"] * 1e-9 / unit)
        end = round(window["end_ns"] * 1e-9 / unit)

        # Matching of netlist pins to RTL bits
        targets = []
        missing = []
        levels = {}
        for cell_path, master, pin, inverted, macro in state_cells(netlists, args.top):
            level = "top" if len(cell_path) == 1 else cell_path[0]
            count = levels.setdefault(level, {"pins": 0, "matched": 0})
            for netlist_pin, ident, offset in rtl_bits(variables, scope, cell_path, master, pin, macro):
                count["pins"] += 1
                if ident is None:
                    missing.append(pin_path(cell_path, netlist_pin))
                    continue
                count["matched"] += 1
                targets.append((cell_path, netlist_pin, ident, offset, inverted))
        ports = []
        for name, direction in netlist_ports.ports(netlists[args.top], args.top):
            if direction != "input":
                continue
            parts = SIGNAL.match(name)
            found = find_bit(variables, scope, name) if parts else None
            if found:
                ports.append((name, found[0], found[1]))
            else:
                missing.append(name)

        wanted = {t[2] for t in targets} | {p[1] for p in ports}
        widths = {}
        for ident, msb, lsb in variables.values():
            widths[ident] = abs(msb - lsb) + 1
        changes = read_changes(stream, wanted, unit, start, end)

    statistics = {}
    for ident in wanted:
        times, values = changes[ident]
        stats = bit_statistics(times, values, widths[ident], start, end)
        if stats is None:
            fail(f"{args.vcd}: variable {ident} has no value at the window start")
        statistics[ident] = stats

    def bit(ident, offset, inverted=False):
        t0, t1, tx, tc = (column[offset] for column in statistics[ident])
        return (t1, t0, tx, tc) if inverted else (t0, t1, tx, tc)

    duration = end - start
    scale = unit / 1e-12
    cells = {}
    for cell_path, pin, ident, offset, inverted in targets:
        t0, t1, tx, tc = bit(ident, offset, inverted)
        cells.setdefault(cell_path, []).append((pin, (t0 * scale, t1 * scale, tx * scale, tc)))
    port_stats = [(name, tuple(v * scale if i < 3 else v for i, v in enumerate(bit(ident, offset))))
                  for name, ident, offset in ports]
    write_saif(args.saif, round(duration * scale), scope, port_stats, cells)

    with open(args.pins, "w") as out:
        for cell_path, pin, *_ in targets:
            out.write(pin_path(cell_path, pin) + "\n")
        for name in missing:
            if "/" in name:
                out.write(name + "\n")

    unknown = sum(1 for _, _, ident, offset, _ in targets if statistics[ident][2][offset] > 0)
    summary = {
        "netlists": {module: hashlib.sha256(Path(path).read_bytes()).hexdigest()[:12]
                     for module, path in netlists.items()},
        "window": window,
        "duration_ps": round(duration * scale),
        "state_pins": sum(level["pins"] for level in levels.values()),
        "state_pins_matched": len(targets),
        "levels": levels,
        "input_ports_matched": len(ports),
        "state_pins_unknown": unknown,
        "unmatched": missing[:50],
        "unmatched_count": len(missing),
    }
    Path(args.summary).write_text(json.dumps(summary, indent=2) + "\n")
    share = len(targets) / summary["state_pins"] if summary["state_pins"] else 0.0
    print(f"activity: window {window['cycles']} cycles from {window['start_ns']:.3f} ns (symbol {window['symbol']}), "
          f"{len(targets)} of {summary['state_pins']} state pins matched ({100 * share:.1f}%), "
          f"{unknown} with an unknown value in the window, {len(ports)} input ports, {len(missing)} unmatched")


if __name__ == "__main__":
    main()
