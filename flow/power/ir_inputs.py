#!/usr/bin/env python3
"""Instance powers and supply sources of one IR run, from the routed power run of its workload."""
import argparse
import re
import sys
import tomllib
from pathlib import Path

PARTITION = re.compile(r"^(u_chain\d+)/(.+)$")


def fail(message):
    print(f"ir: {message}", file=sys.stderr)
    raise SystemExit(1)


def read_instances(path):
    """[(level, name, master, total watts)] of a routed power run."""
    if not path.exists():
        fail(f"{path}: no instance powers, so the power run is missing")
    rows = []
    for line in path.read_text().splitlines():
        if line.startswith("#"):
            continue
        fields = line.split()
        if len(fields) != 7:
            fail(f"{path.name}: unreadable line {line[:80]}")
        match = PARTITION.match(fields[0])
        level, name = (match.group(1), match.group(2)) if match else ("top", fields[0])
        rows.append((level, name, fields[1], float(fields[6])))
    if not rows:
        fail(f"{path.name}: no instances")
    return rows


def cell_power(master, watts, sram_cell, sram_power):
    return sram_power if master == sram_cell else watts


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--instances", required=True, type=Path)
    parser.add_argument("--level", required=True, choices=("chain", "top"))
    parser.add_argument("--sram-cell", required=True)
    parser.add_argument("--sram-power", required=True, type=float, help="watts for each SRAM")
    parser.add_argument("--sources", type=Path, help="bump sources of the top (TOML)")
    parser.add_argument("--source-size", type=float, default=1.6, help="side of each source (um)")
    parser.add_argument("--supply", required=True, type=float)
    parser.add_argument("--out", required=True, help="prefix of the files written")
    args = parser.parse_args()

    rows = read_instances(args.instances)
    levels = {}
    for level, name, master, watts in rows:
        power = cell_power(master, watts, args.sram_cell, args.sram_power)
        levels[level] = levels.get(level, 0.0) + power

    lines = []
    if args.level == "chain":
        # The map of the partition shows its busiest copy
        partitions = {level: power for level, power in levels.items() if level != "top"}
        if not partitions:
            fail(f"{args.instances.name}: no partition instances")
        chosen = max(partitions, key=partitions.get)
        for level, name, master, watts in rows:
            if level == chosen:
                lines.append(f"{name} {cell_power(master, watts, args.sram_cell, args.sram_power):.6e}")
        print(f"ir: partition {chosen} at {1e3 * partitions[chosen]:.2f} mW with its SRAMs, "
              f"{len(lines)} instances")
    else:
        for level, name, master, watts in rows:
            if level == "top":
                lines.append(f"{name} {cell_power(master, watts, args.sram_cell, args.sram_power):.6e}")
        for level, power in sorted(levels.items()):
            if level != "top":
                lines.append(f"{level} {power:.6e}")
        print(f"ir: top {1e3 * levels['top']:.2f} mW of its own cells, partitions "
              + ", ".join(f"{level} {1e3 * power:.2f}" for level, power in sorted(levels.items()) if level != "top")
              + " mW")
        if args.sources is None:
            fail("the top needs its bump sources")
        if not args.sources.exists():
            fail(f"{args.sources}: no bump sources")
        sources = tomllib.loads(args.sources.read_text())["sources"]
        for net, volts in (("VDD", args.supply), ("VSS", 0.0)):
            points = sources.get(net, [])
            if not points:
                fail(f"{args.sources}: no {net} sources")
            Path(f"{args.out}_{net.lower()}_sources.csv").write_text(
                "".join(f"{x}, {y}, {args.source_size}, {volts}\n" for _, x, y in points))
            print(f"ir: {len(points)} {net} sources")
    Path(f"{args.out}_powers.txt").write_text("# instance watts\n" + "\n".join(lines) + "\n")
    print(f"ir: {1e3 * sum(float(line.split()[1]) for line in lines):.2f} mW in {len(lines)} instances")


if __name__ == "__main__":
    main()
