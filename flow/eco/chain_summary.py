#!/usr/bin/env python3
"""Before-and-after figures of the partition's IR ECO: virus drop per rail, slacks per mode and corner,
and the latency of every clock leaf group."""
import argparse
import json
import re
import sys
from pathlib import Path

SPREAD = re.compile(r"^timing \S+ register clock arrival slow: earliest (\S+) latest (\S+) spread (\S+) ps$")
SLACKS = re.compile(r"^timing (\S+) (slow|fast): setup WNS (\S+) TNS (\S+), hold WNS (\S+) TNS (\S+) ps$")
DATABASES = ("frozen", "eco")
MODES = ("func", "shift")


def fail(message):
    print(f"eco: {message}", file=sys.stderr)
    raise SystemExit(1)


def read_ir(path):
    if not path.exists():
        fail(f"{path}: no file, so the IR run is missing")
    data = json.loads(path.read_text())
    if set(data) != {"VDD", "VSS"}:
        fail(f"{path}: no figures for both rails")
    return data


def read_slacks(path):
    if not path.exists():
        fail(f"{path}: no file, so the timing run is missing")
    slacks = {}
    for line in path.read_text().splitlines():
        match = SLACKS.match(line)
        if match:
            slacks[match.group(2)] = {"setup": float(match.group(3)), "hold": float(match.group(5))}
        match = SPREAD.match(line)
        if match:
            slacks["spread"] = float(match.group(3))
    if set(slacks) != {"slow", "fast", "spread"}:
        fail(f"{path}: no slacks for both corners or no register clock spread")
    return slacks


def read_moves(path):
    if not path.exists():
        fail(f"{path}: no file, so the ECO's list of moved cells is missing")
    return [line.split()[0] for line in path.read_text().splitlines() if line.strip() and not line.startswith("#")]


def read_latencies(path):
    if not path.exists():
        fail(f"{path}: no file, so the timing run is missing")
    groups = {}
    for line in path.read_text().splitlines():
        if line.startswith("#"):
            continue
        fields = line.split()
        if len(fields) != 4:
            fail(f"{path}: unreadable line {line[:80]}")
        groups[fields[0]] = (float(fields[2]), float(fields[3]))
    if not groups:
        fail(f"{path}: no clock leaf groups")
    return groups


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--build", required=True, type=Path, help="the ECO's build folder")
    parser.add_argument("--supply", required=True, type=float)
    parser.add_argument("--gain", required=True, type=float, help="share of the frozen worst drop to take off")
    parser.add_argument("--latency-limit", required=True, type=float, help="largest latency shift of a moved group (ps)")
    parser.add_argument("--spread-margin", required=True, type=float,
                        help="largest growth of the register clock spread at the slow corner (ps)")
    args = parser.parse_args()

    failures = []
    ir = {database: read_ir(args.build / "ir" / f"{database}.json") for database in DATABASES}
    slacks = {(database, mode): read_slacks(args.build / "timing" / f"{database}_{mode}.log")
              for database in DATABASES for mode in MODES}
    latencies = {database: read_latencies(args.build / "timing" / f"{database}_func_latency.txt")
                 for database in DATABASES}
    moved = read_moves(args.build / "moved_cells.txt")

    print(f"# Written by flow/eco/chain_summary.py from {args.build}")
    print("Virus drop at the sign-off's instance powers (mV, share of the supply)")
    for net in ("VDD", "VSS"):
        before, after = ir["frozen"][net], ir["eco"][net]
        change = after["worst_v"] / before["worst_v"] - 1
        print(f"  {net}: {1e3 * before['worst_v']:.2f} ({100 * before['worst_share']:.3f}%) at "
              f"{before['worst_instance']} -> {1e3 * after['worst_v']:.2f} ({100 * after['worst_share']:.3f}%) at "
              f"{after['worst_instance']}, {100 * change:+.1f}%")
    worst_net = max(("VDD", "VSS"), key=lambda net: ir["frozen"][net]["worst_v"])
    frozen_worst = ir["frozen"][worst_net]["worst_v"]
    eco_worst = max(ir["eco"][net]["worst_v"] for net in ("VDD", "VSS"))
    if eco_worst > (1 - args.gain) * frozen_worst:
        failures.append(f"ir: the worst rail ({worst_net}) drops {1e3 * frozen_worst:.2f} mV before and the worst "
                        f"after is {1e3 * eco_worst:.2f} mV, less than {100 * args.gain:.0f}% below")

    print("Worst slack on extracted wires (ps)")
    for mode in MODES:
        for corner in ("slow", "fast"):
            for check in ("setup", "hold"):
                before = slacks[("frozen", mode)][corner][check]
                after = slacks[("eco", mode)][corner][check]
                print(f"  {mode} {corner} {check}: {before:.1f} -> {after:.1f} ({after - before:+.1f})")
                if after < 0:
                    failures.append(f"timing: {mode} {corner} {check} slack {after:.1f} ps after the ECO")

    shared = sorted(set(latencies["frozen"]) & set(latencies["eco"]))
    if len(shared) != len(latencies["frozen"]) or len(shared) != len(latencies["eco"]):
        failures.append(f"latency: {len(latencies['frozen'])} leaf groups before and {len(latencies['eco'])} after")
    shifts = []
    for name in shared:
        (slow_before, fast_before), (slow_after, fast_after) = latencies["frozen"][name], latencies["eco"][name]
        shifts.append((max(abs(slow_after - slow_before), abs(fast_after - fast_before)), name,
                       slow_after - slow_before, fast_after - fast_before))
    shifts.sort(reverse=True)
    print(f"Clock leaf groups in func mode: {len(shared)}, the five that shifted most")
    for shift, name, slow, fast in shifts[:5]:
        print(f"  {name}: slow {slow:+.3f} ps, fast {fast:+.3f} ps")
    moved_shifts = [entry for entry in shifts if entry[1] in moved]
    print(f"Groups of the {len(moved)} moved leaf buffers, the five that shifted most")
    for shift, name, slow, fast in moved_shifts[:5]:
        print(f"  {name}: slow {slow:+.3f} ps, fast {fast:+.3f} ps")
    missing = [name for name in moved if name not in shared]
    if missing:
        failures.append(f"latency: moved leaf buffer {missing[0]} has no group in the timing runs")
    over = [entry for entry in moved_shifts if entry[0] > args.latency_limit]
    if over:
        failures.append(f"latency: {len(over)} moved leaf groups shift by more than {args.latency_limit} ps, "
                        f"{over[0][1]} by {over[0][0]:.3f} ps")
    spread_before = slacks[("frozen", "func")]["spread"]
    spread_after = slacks[("eco", "func")]["spread"]
    print(f"Register clock arrival spread at the slow corner: {spread_before:.2f} -> {spread_after:.2f} ps")
    if spread_after > spread_before + args.spread_margin:
        failures.append(f"latency: the register clock spread grows by {spread_after - spread_before:.2f} ps, "
                        f"more than {args.spread_margin} ps")

    for failure in failures:
        print(f"FAIL {failure}")
    if failures:
        raise SystemExit(1)
    print("eco: IR, timing and latency checks passed")


if __name__ == "__main__":
    main()
