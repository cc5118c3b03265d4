#!/usr/bin/env python3
"""Gated clock branches of the power runs held to their gates' simulated activity, and a table of the gates."""
import argparse
import fnmatch
import json
import re
import sys
from pathlib import Path

PARTITION = re.compile(r"^(u_chain\d+)/(.+)$")
INDEX = re.compile(r"\[\d+\]")
ENTRY = re.compile(r"^\s*\((\S+) \(T0 ")
TOGGLES = re.compile(r"\(TC (\d+)\)")
DURATION = re.compile(r"^\(DURATION (\d+)\)")
TIMESCALE = re.compile(r"^\(TIMESCALE (\d+)\s*(fs|ps|ns)\)")
INSTANCE = re.compile(r"^\s*\(INSTANCE (\S+)")
END = re.compile(r"^# end, (\d+) gates and (\d+) pins$")
UNITS_NS = {"fs": 1e-6, "ps": 1e-3, "ns": 1.0}
CLOCK_RATE = 2.0


class InputError(Exception):
    pass


def level_of(name):
    match = PARTITION.match(name)
    return (match.group(1), match.group(2)) if match else ("top", name)


def unit_of(gate):
    """The gate's RTL place with its indices taken out, the same in every partition."""
    return INDEX.sub("[]", level_of(gate)[1]).removesuffix(".u_icg")


def read_dump(path):
    """{gate: {net, clock, period, density, origin, pins: [(pin, kind, density, origin)]}}."""
    if not path.exists():
        raise InputError(f"{path}: no gated clock list, so the power run is missing")
    gates = {}
    pins = 0
    end = None
    for number, line in enumerate(path.read_text().splitlines(), 1):
        fields = line.split()
        if match := END.match(line):
            end = (int(match.group(1)), int(match.group(2)))
        elif line.startswith("#"):
            continue
        elif fields[0] == "gate" and len(fields) == 10:
            gates[fields[1]] = {"net": fields[2], "clock": fields[3], "period": float(fields[4]),
                                "density": float(fields[5]), "origin": fields[7], "input": float(fields[8]),
                                "input_origin": fields[9], "pins": []}
        elif fields[0] == "pin" and len(fields) == 7 and fields[1] in gates:
            gates[fields[1]]["pins"].append((fields[2], fields[3], float(fields[4]), fields[6]))
            pins += 1
        else:
            raise InputError(f"{path.name} line {number}: unreadable: {line[:100]}")
    if end is None:
        raise InputError(f"{path.name}: no end line, so the list is cut off")
    if end != (len(gates), pins):
        raise InputError(f"{path.name}: {len(gates)} gates and {pins} pins read, the end line gives {end}")
    if not gates:
        raise InputError(f"{path.name}: no clock gates")
    for gate, entry in gates.items():
        if entry["period"] <= 0:
            raise InputError(f"{path.name}: gate {gate} has no clock")
    return gates


def read_saif(path, scope, wanted):
    """Toggle counts of the wanted names (paths below the scope) and the duration in ns."""
    if not path.exists():
        raise InputError(f"{path}: no SAIF")
    unit = duration = None
    stack = []
    found = {}
    depth = len(scope)
    with open(path) as source:
        for line in source:
            if duration is None:
                if match := TIMESCALE.match(line):
                    unit = UNITS_NS[match.group(2)] * int(match.group(1))
                elif match := DURATION.match(line):
                    if unit is None:
                        raise InputError(f"{path.name}: no TIMESCALE before DURATION")
                    duration = int(match.group(1)) * unit
                continue
            stripped = line.strip()
            if match := INSTANCE.match(line):
                stack.append(match.group(1).replace("\\", ""))
            elif stripped in ("(NET", "(PORT"):
                stack.append(None)
            elif stripped == ")":
                if stack:
                    stack.pop()
            elif (match := ENTRY.match(line)) and stack[:depth] == scope:
                name = "/".join([part for part in stack[depth:] if part is not None]
                                + [match.group(1).replace("\\", "")])
                if name in wanted:
                    toggles = TOGGLES.search(line)
                    if toggles is None:
                        raise InputError(f"{path.name}: no toggle count for {name}")
                    found[name] = int(toggles.group(1))
    if duration is None or duration <= 0:
        raise InputError(f"{path.name}: no duration")
    return found, duration


def read_instances(path):
    """{instance: (group, total watts)}."""
    if not path.exists():
        raise InputError(f"{path}: no instance powers")
    cells = {}
    for line in path.read_text().splitlines():
        if line.startswith("#"):
            continue
        fields = line.split()
        if len(fields) != 7:
            raise InputError(f"{path.name}: unreadable line {line[:80]}")
        cells[fields[0]] = (fields[1], fields[2], float(fields[6]))
    return cells


def check_run(run, gates, toggles, duration, absolute, relative, closed=()):
    """Misses of one run: every pin of a gated branch must carry its gate's simulated activity."""
    misses = []
    rates = {}
    gated_inputs = {pin for entry in gates.values() for pin, _, _, _ in entry["pins"]}
    for gate, entry in gates.items():
        period = entry["period"]

        # A gate on the ungated tree sees its clock toggle twice a cycle
        held = entry["input"] * period
        if f"{gate}/CLK" not in gated_inputs and abs(held - CLOCK_RATE) > absolute + relative * CLOCK_RATE:
            misses.append(f"{run}: {gate}/CLK: {held:.4f} transitions a cycle in the power run on the ungated "
                          f"clock tree, against {CLOCK_RATE:.1f}")
        count = toggles.get(entry["net"], toggles.get(f"{gate}/GCLK"))
        if count is None:
            misses.append(f"{run}: {gate}: its output {entry['net']} is not in the simulation's SAIF")
            continue
        simulated = count / duration * period
        rates[gate] = simulated

        # Units that the workload leaves idle for the whole window
        if any(fnmatch.fnmatchcase(unit_of(gate), pattern) for pattern in closed) and count > 0:
            misses.append(f"{run}: {gate}: its output pulses in {simulated / CLOCK_RATE:.5f} of the cycles, "
                          f"where the unit is idle for the whole window")
        if entry["origin"] in ("clock", "input", "global", "unknown"):
            misses.append(f"{run}: {gate}: the power run takes its output's activity from '{entry['origin']}'")
        for pin, kind, density, origin in [(entry["net"], "gate", entry["density"], entry["origin"])] + entry["pins"]:
            held = density * period
            if abs(held - simulated) > absolute + relative * simulated:
                reason = ", the clock's own activity" if held >= CLOCK_RATE * (1 - relative) else ""
                misses.append(f"{run}: {pin}: {held:.4f} transitions a cycle in the power run against {simulated:.4f} "
                              f"at its gate in the simulation{reason}")
    return misses, rates


def summarize(runs, gates_by_run, rates_by_run, instances_by_run):
    """Rows of the gate table and the clock split, by level."""
    first = runs[0]
    gates = gates_by_run[first]
    registers = {}
    for gate, entry in gates.items():
        sinks = [pin for pin, kind, _, _ in entry["pins"] if kind == "sink"]
        registers[gate] = len(sinks)
    level_registers = {}
    if instances_by_run:
        cells = next(iter(instances_by_run.values()))
        for name, (_, group, _) in cells.items():
            if group == "sequential":
                level = level_of(name)[0]
                level_registers[level] = level_registers.get(level, 0) + 1

    units = {}
    for gate in gates:
        level, _ = level_of(gate)
        key = ("chain" if level != "top" else "top", unit_of(gate))
        units.setdefault(key, []).append(gate)

    def branch_cells(entry):
        return {pin.rsplit("/", 1)[0]: kind for pin, kind, _, _ in entry["pins"]}

    rows = []
    for (level, unit), members in sorted(units.items()):
        partitions = sorted({level_of(gate)[0] for gate in members})
        copies = len(partitions)
        count = sum(registers[gate] for gate in members) / copies
        if level == "chain":
            total = sum(level_registers.get(p, 0) for p in partitions) / copies if level_registers else 0
        else:
            total = level_registers.get("top", 0)
        row = {"level": level, "unit": unit, "copies": copies, "gates": len(members) // copies,
               "registers": count, "share": count / total if total else None, "duty": {}, "power_mw": {}}
        for run in runs:
            duties = [rates_by_run[run].get(gate, 0.0) / 2 for gate in members]
            row["duty"][run] = (sum(duties) / len(duties), max(duties))
            if run in instances_by_run:
                cells = instances_by_run[run]
                power = 0.0
                for gate in members:
                    for cell in branch_cells(gates_by_run[run][gate]):
                        power += cells.get(cell, (None, None, 0.0))[2]
                row["power_mw"][run] = 1e3 * power / copies
        rows.append(row)

    split = []
    for run, cells in instances_by_run.items():
        below = set()
        behind = set()
        for gate, entry in gates_by_run[run].items():
            for cell, kind in branch_cells(entry).items():
                (below if kind == "buffer" else behind).add(cell)
        sums = {}
        for name, (_, group, watts) in cells.items():
            level = "top" if level_of(name)[0] == "top" else "chains"
            if name in gates_by_run[run]:
                part = "clock gates"
            elif group == "clock":
                part = "clock below gates" if name in below else "clock above gates"
            elif group == "sequential":
                part = "registers behind gates" if name in behind else "other registers"
            else:
                continue
            sums[(level, part)] = sums.get((level, part), 0.0) + watts
        for (level, part), watts in sorted(sums.items()):
            split.append({"run": run, "level": level, "part": part, "power_mw": 1e3 * watts})
    return rows, split


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--runs", required=True, nargs="+", help="run names, each with its list and SAIF")
    parser.add_argument("--dump", required=True, help="gated clock list of a run, with {run} for its name")
    parser.add_argument("--saif", required=True, help="SAIF of a run, with {run} for its name")
    parser.add_argument("--instances", help="instance powers of a run, with {run} for its name")
    parser.add_argument("--scope", required=True, help="the design's instance in the SAIF, with / between levels")
    parser.add_argument("--absolute", type=float, default=0.002, help="allowed difference, transitions a cycle")
    parser.add_argument("--relative", type=float, default=0.01, help="allowed difference, share of the simulated")
    parser.add_argument("--closed", nargs=2, action="append", default=[], metavar=("RUN", "PATTERN"),
                        help="gates whose unit matches PATTERN must stay shut for the whole window of RUN")
    parser.add_argument("--table", type=Path)
    parser.add_argument("--json", type=Path)
    args = parser.parse_args()

    scope = args.scope.split("/")
    gates_by_run = {}
    rates_by_run = {}
    instances_by_run = {}
    misses = []
    try:
        for run in args.runs:
            gates = read_dump(Path(args.dump.format(run=run)))
            wanted = {entry["net"] for entry in gates.values()} | {f"{gate}/GCLK" for gate in gates}
            toggles, duration = read_saif(Path(args.saif.format(run=run)), scope, wanted)
            closed = [pattern for name, pattern in args.closed if name == run]
            if any(not any(fnmatch.fnmatchcase(unit_of(gate), pattern) for gate in gates) for pattern in closed):
                raise InputError(f"{run}: no clock gate matches {' '.join(closed)}")
            run_misses, rates = check_run(run, gates, toggles, duration, args.absolute, args.relative, closed)
            misses += run_misses
            gates_by_run[run] = gates
            rates_by_run[run] = rates
            if args.instances:
                cells = read_instances(Path(args.instances.format(run=run)))
                listed = sum(1 for master, _, _ in cells.values() if master.startswith("ICG"))
                if listed != len(gates):
                    raise InputError(f"{run}: {listed} clock gates among the instance powers, {len(gates)} in the list")
                instances_by_run[run] = cells
    except InputError as error:
        print(f"gated clocks: {error}")
        raise SystemExit(2)

    if len({frozenset(gates) for gates in gates_by_run.values()}) != 1:
        print("gated clocks: the runs list different clock gates")
        raise SystemExit(2)
    rows, split = summarize(args.runs, gates_by_run, rates_by_run, instances_by_run)

    lines = []
    header = f"{'level':<6} {'gates':>5} {'registers':>9} {'share':>6}"
    for run in args.runs:
        header += f" {run + ' duty':>18}"
        if instances_by_run:
            header += f" {'mW':>7}"
    lines.append(header + "  unit")
    for row in rows:
        share = f"{100 * row['share']:5.1f}%" if row["share"] is not None else "     -"
        line = f"{row['level']:<6} {row['gates']:5d} {row['registers']:9.0f} {share}"
        for run in args.runs:
            mean, most = row["duty"][run]
            line += f" {mean:9.5f} {most:8.5f}"
            if instances_by_run:
                line += f" {row['power_mw'][run]:7.3f}"
        lines.append(line + f"  {row['unit']}")
    lines.append("duty: mean and largest share of the window's cycles in which a gate's output pulses, "
                 "per cycle of its own clock; chain rows count one partition, mW is the power of the branch's "
                 "buffers and registers")
    if split:
        lines.append("")
        lines.append(f"{'run':<14} {'level':<7} {'mW':>8}  part")
        for item in split:
            lines.append(f"{item['run']:<14} {item['level']:<7} {item['power_mw']:8.3f}  {item['part']}")
    pins = sum(len(entry["pins"]) for entry in gates_by_run[args.runs[0]].values())
    for miss in misses[:40]:
        lines.append(f"FAIL {miss}")
    if len(misses) > 40:
        lines.append(f"FAIL and {len(misses) - 40} more")
    opened = [miss for miss in misses if miss.endswith("idle for the whole window")]
    if misses:
        pin_misses = len(misses) - len(opened)
        lines.append(f"gated clocks: FAIL, {pin_misses} {'pin' if pin_misses == 1 else 'pins'} of gated branches do not "
                     f"hold their gate's simulated activity, {len(opened)} {'gate' if len(opened) == 1 else 'gates'} "
                     f"open in a window where the unit is idle")
    else:
        idle = "".join(f", gates of {pattern} shut for the whole of {run}" for run, pattern in args.closed)
        lines.append(f"gated clocks: PASS, every pin of {len(gates_by_run[args.runs[0]])} gated branches "
                     f"({pins} pins) holds its gate's simulated activity in {', '.join(args.runs)}{idle}")
    text = "\n".join(lines) + "\n"
    print(text, end="")
    if args.table:
        args.table.write_text(text)
    if args.json:
        args.json.write_text(json.dumps({"rows": rows, "split": split, "misses": misses}, indent=1) + "\n")
    raise SystemExit(1 if misses else 0)


if __name__ == "__main__":
    main()
