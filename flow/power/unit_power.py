#!/usr/bin/env python3
"""Power by unit of the routed power run, and the bound of what gating each unit's clock can save."""
import argparse
import math
import re
import statistics
import sys
from pathlib import Path

PARTITION = re.compile(r"^(u_chain\d+)/(.+)$")
REGISTER = re.compile(r"^(DFF|SDF|ASYNC_DFF)")
GATE = re.compile(r"^ICG")
END = re.compile(r"^# end, (\d+) instances$")
GROUPS = ("sequential", "combinational", "clock", "macro")
STATES = ("free", "gated")


def fail(message):
    print(f"unit power: {message}", file=sys.stderr)
    sys.exit(2)


def unit_of(name):
    return name.split(".", 1)[0] if "." in name else "top"


def label(unit):
    return "(own level)" if unit == "top" else unit


def milliwatts(watts):
    return f"{watts * 1e3:.3f}"


def read_instances(path):
    """{level: {name: (master, group, total W)}}, with each partition as a level of its own."""
    if not path.exists():
        fail(f"{path}: no instance powers")
    levels = {}
    for number, line in enumerate(path.read_text().splitlines(), 1):
        if line.startswith("#"):
            continue
        fields = line.split()
        if len(fields) != 7 or fields[2] not in GROUPS:
            fail(f"{path.name} line {number}: unreadable: {line[:100]}")
        try:
            powers = [float(field) for field in fields[3:]]
        except ValueError:
            fail(f"{path.name} line {number}: a power that is no number: {line[:100]}")
        if not all(math.isfinite(power) and power >= 0 for power in powers):
            fail(f"{path.name} line {number}: a negative or infinite power: {line[:100]}")
        name, master, group = fields[:3]
        if group == "sequential" and not (REGISTER.match(master) or GATE.match(master)):
            fail(f"{path.name} line {number}: sequential cell {name} of master {master} is no flop")
        level = "top"
        if "/" in name:
            match = PARTITION.match(name)
            if not match:
                fail(f"{path.name} line {number}: {name} is in no partition")
            level, name = match.groups()
        cells = levels.setdefault(level, {})
        if name in cells:
            fail(f"{path.name} line {number}: {name} is listed twice")
        cells[name] = (master, group, powers[3])
    if "top" not in levels:
        fail(f"{path.name}: no cells of the top")
    return levels


def read_sinks(path):
    """{name: (kind, state or None, units)} of one level's clock sink listing."""
    if not path.exists():
        fail(f"{path}: no clock sink listing")
    entries = {}
    end = None
    for number, line in enumerate(path.read_text().splitlines(), 1):
        fields = line.split()
        if match := END.match(line):
            end = int(match.group(1))
            continue
        if line.startswith("#"):
            continue
        if end is not None:
            fail(f"{path.name} line {number}: a line after the end line")
        kind = fields[0] if fields else ""
        if kind == "buffer" and len(fields) >= 4 and fields[2] in STATES:
            entry = (kind, fields[2], frozenset(fields[3:]))
        elif kind in ("register", "gate") and len(fields) == 3:
            if fields[2] == "unclocked":
                fail(f"{path.name} line {number}: {kind} {fields[1]} is reached by no clock tree")
            if fields[2] not in STATES:
                fail(f"{path.name} line {number}: unreadable: {line[:100]}")
            entry = (kind, fields[2], frozenset())
        elif kind == "macro" and len(fields) == 2:
            entry = (kind, None, frozenset())
        elif kind == "logic" and len(fields) >= 2:
            entry = (kind, None, frozenset(fields[2:]))
        else:
            fail(f"{path.name} line {number}: unreadable: {line[:100]}")
        if fields[1] in entries:
            fail(f"{path.name} line {number}: {fields[1]} is listed twice")
        entries[fields[1]] = entry
    if end is None:
        fail(f"{path.name}: no end line, so the listing is cut off")
    if end != len(entries):
        fail(f"{path.name}: {len(entries)} instances read, the end line gives {end}")
    return entries


def match_level(cells, sinks, label):
    """Every cell of the power run must be in the listing with the same kind, and every listed cell in the run."""
    missing = [name for name in cells if name not in sinks]
    if missing:
        fail(f"{label}: {len(missing)} cells of the power run are not in the clock sink listing, first {missing[0]}")
    absent = [name for name, (kind, _, _) in sinks.items() if kind != "macro" and name not in cells]
    if absent:
        fail(f"{label}: {len(absent)} listed cells are not in the power run, first {absent[0]}")
    for name, (master, group, _) in cells.items():
        kind = sinks[name][0]
        if (kind == "register") != bool(group == "sequential" and REGISTER.match(master)):
            fail(f"{label}: {name} ({master}, {group}) is listed as {kind}")
        if (kind == "gate") != bool(GATE.match(master)):
            fail(f"{label}: {name} ({master}) is listed as {kind}")


class Sum:
    def __init__(self):
        self.count = 0
        self.watts = 0.0

    def add(self, watts):
        self.count += 1
        self.watts += watts

    def cells(self):
        return f"{self.count:>7}" if self.count else f"{'none':>7}"

    def power(self):
        return f"{milliwatts(self.watts):>9}" if self.count else f"{'none':>9}"


def top_buckets(cells, sinks):
    """Per unit, the free and gated registers, the logic and the free clock buffers, and the rest by kind."""
    units = {}
    rest = {}

    def unit(name):
        return units.setdefault(name, {key: Sum() for key in ("free", "gated", "logic", "clock")})

    def other(key):
        return rest.setdefault(key, Sum())

    for name, (_, _, watts) in cells.items():
        kind, state, reached = sinks[name]
        if kind == "register":
            unit(unit_of(name))[state].add(watts)
        elif kind == "gate":
            other("clock gates").add(watts)
        elif kind == "buffer":
            if state == "gated":
                other("clock buffers below a gate").add(watts)
            elif len(reached) == 1 and not next(iter(reached)).startswith("u_chain"):
                unit(next(iter(reached)))["clock"].add(watts)
            elif all(leaf.startswith("u_chain") for leaf in reached):
                other("clock buffers to partitions").add(watts)
            else:
                other("clock buffers shared by units").add(watts)
        elif kind == "logic":
            if not reached:
                other("cells that reach no register or port").add(watts)
            elif reached == {"port"}:
                other("logic to output ports").add(watts)
            elif all(leaf.startswith("u_chain") for leaf in reached):
                other("logic to partitions").add(watts)
            elif len(reached) == 1:
                unit(next(iter(reached)))["logic"].add(watts)
            else:
                other("logic shared by units").add(watts)
        else:
            fail(f"top: {name} is listed as {kind}, which the top does not hold")
    return units, rest


def bound(sums):
    return sums["free"].watts + sums["logic"].watts + sums["clock"].watts


def top_report(window, cells, sinks, solver):
    units, rest = top_buckets(cells, sinks)
    if solver not in units:
        fail(f"{window}: no registers of {solver}")
    own = units[solver]
    for key, what in (("free", "registers without a gate"), ("logic", "logic"), ("clock", "clock buffers")):
        if own[key].count == 0:
            fail(f"{window}: {solver} has no {what}, so its bound would be incomplete")
    registers = sum(1 for master, group, _ in cells.values() if group == "sequential" and REGISTER.match(master))
    shared = Sum()
    for name, (_, _, watts) in cells.items():
        kind, state, reached = sinks[name]
        if kind == "buffer" and state == "free" and solver in reached and len(reached) > 1:
            shared.add(watts)
    solver_registers = own["free"].count + own["gated"].count
    total = sum(watts for _, _, watts in cells.values())
    lines = [
        f"{window}: {solver}, and the bound of what gating its free registers can save (mW)",
        f"  registers        {solver_registers:>7} of {registers} top registers "
        f"({100.0 * solver_registers / registers:.1f}%), {own['gated'].count} behind a gate   "
        f"{milliwatts(own['free'].watts + own['gated'].watts):>9}",
        f"  logic            {own['logic'].count:>7} cells whose outputs reach only its registers"
        f"{milliwatts(own['logic'].watts):>16}",
        f"  clock buffers    {own['clock'].count:>7} buffers whose every leaf is its own"
        f"{milliwatts(own['clock'].watts):>26}",
        f"  bound            {'':>7} registers without a gate, logic and clock buffers"
        f"{milliwatts(bound(own)):>11}",
        f"  share of the top's standard-cell power {milliwatts(total)} mW: {100.0 * bound(own) / total:.1f}%",
        f"  not in the bound: {shared.count} clock buffers that serve it and other units, "
        f"{milliwatts(shared.watts)} mW",
        "",
        f"{window}: other units of the top (mW)",
        f"  {'unit':<18} {'free':>7} {'mW':>9} {'gated':>7} {'mW':>9} {'logic':>7} {'mW':>9} "
        f"{'clock':>7} {'mW':>9} {'bound':>9}",
    ]
    others = sorted((name for name in units if name != solver), key=lambda name: -bound(units[name]))
    for name in others:
        sums = units[name]
        lines.append(f"  {label(name):<18} {sums['free'].cells()} {sums['free'].power()} {sums['gated'].cells()} "
                     f"{sums['gated'].power()} {sums['logic'].cells()} {sums['logic'].power()} "
                     f"{sums['clock'].cells()} {sums['clock'].power()} {milliwatts(bound(sums)):>9}")
    lines.append(f"  {'rest of the top':<40} {'cells':>7} {'mW':>9}")
    for key in sorted(rest):
        lines.append(f"  {key:<40} {rest[key].cells()} {rest[key].power()}")
    counted = sum(sums[key].watts for sums in units.values() for key in sums) + sum(
        entry.watts for entry in rest.values())
    if not math.isclose(counted, total, rel_tol=1e-9, abs_tol=1e-12):
        fail(f"{window}: the units add up to {milliwatts(counted)} mW of the top's {milliwatts(total)} mW")
    lines.append(f"  {'all cells of the top':<40} {len(cells):>7} {milliwatts(total):>9}")
    return lines


def partition_report(window, levels, sinks, partitions):
    names = sorted((level for level in levels if level != "top"), key=lambda level: int(level[7:]))
    if len(names) != partitions:
        fail(f"{window}: {len(names)} partitions in the power run, {partitions} expected")
    per_unit = {}
    for level in names:
        cells = levels[level]
        match_level(cells, sinks, f"{window} {level}")
        for name, (_, _, watts) in cells.items():
            kind, state, _ = sinks[name]
            if kind == "register":
                sums = per_unit.setdefault(unit_of(name), {}).setdefault(level, {key: Sum() for key in STATES})
                sums[state].add(watts)
    if not per_unit:
        fail(f"{window}: no registers in the partitions")
    lines = [
        f"{window}: registers of the partitions' units, per partition (mW, mean and range of {partitions})",
        f"  {'unit':<12} {'free':>7} {'mean':>9} {'min':>9} {'max':>9} {'gated':>7} {'mean':>9}",
    ]
    for unit in sorted(per_unit):
        free = [per_unit[unit][level]["free"] for level in names if level in per_unit[unit]]
        gated = [per_unit[unit][level]["gated"] for level in names if level in per_unit[unit]]
        if len(free) != partitions or len({entry.count for entry in free}) != 1:
            fail(f"{window}: unit {unit} does not have the same registers in every partition")
        if free[0].count:
            watts = [entry.watts for entry in free]
            free_columns = (f"{free[0].count:>7} {milliwatts(statistics.mean(watts)):>9} "
                            f"{milliwatts(min(watts)):>9} {milliwatts(max(watts)):>9}")
        else:
            free_columns = f"{'none':>7} {'none':>9} {'none':>9} {'none':>9}"
        gated_mean = milliwatts(statistics.mean(entry.watts for entry in gated)) if gated[0].count else "none"
        lines.append(f"  {label(unit):<12} {free_columns} {gated[0].cells()} {gated_mean:>9}")
    free = [sum(per_unit[unit][level]["free"].watts for unit in per_unit) for level in names]
    count = sum(per_unit[unit][names[0]]["free"].count for unit in per_unit)
    lines.append(f"  {'all':<12} {count:>7} {milliwatts(statistics.mean(free)):>9} {milliwatts(min(free)):>9} "
                 f"{milliwatts(max(free)):>9}")
    return lines


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--window", action="append", required=True, metavar="NAME=FILE",
                        help="instance powers of one window of the routed power run")
    parser.add_argument("--sustained", required=True, help="the window whose partitions are tabled")
    parser.add_argument("--top-sinks", required=True, type=Path, help="clock sink listing of the top")
    parser.add_argument("--chain-sinks", required=True, type=Path, help="clock sink listing of the partition")
    parser.add_argument("--partitions", required=True, type=int)
    parser.add_argument("--solver", default="u_solver")
    parser.add_argument("--table", type=Path, help="the table again, written only when complete")
    args = parser.parse_args()

    windows = {}
    for entry in args.window:
        name, separator, path = entry.partition("=")
        if not separator or not name or not path:
            fail(f"--window {entry}: give NAME=FILE")
        windows[name] = Path(path)
    if args.sustained not in windows:
        fail(f"--sustained {args.sustained} is not among the windows")
    top_sinks = read_sinks(args.top_sinks)
    chain_sinks = read_sinks(args.chain_sinks)

    lines = ["written by flow/power/unit_power.py", ""]
    for window, path in windows.items():
        levels = read_instances(path)
        match_level(levels["top"], top_sinks, f"{window} top")
        lines += top_report(window, levels["top"], top_sinks, args.solver) + [""]
        if window == args.sustained:
            partition_lines = partition_report(window, levels, chain_sinks, args.partitions)
    lines += partition_lines
    lines += ["", "A logic cell counts to a unit when its outputs reach the registers of that unit alone, since the",
              "netlists keep no hierarchy for logic. A clock buffer counts when every leaf below it is the unit's",
              "and no clock gate is above it. The bound adds a unit's registers without a gate, its logic and",
              "its clock buffers.",
              "", "instance powers " + ", ".join(f"{name} {path}" for name, path in windows.items()),
              f"clock sinks {args.top_sinks} and {args.chain_sinks}"]
    text = "\n".join(lines) + "\n"
    print(text, end="")
    if args.table:
        args.table.write_text(text)


if __name__ == "__main__":
    main()
