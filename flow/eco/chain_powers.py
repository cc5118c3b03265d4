#!/usr/bin/env python3
"""Instance powers of the partition for an IR run, from the sign-off's power table."""
import argparse
import csv
import sys
from pathlib import Path


def fail(message):
    print(f"eco: {message}", file=sys.stderr)
    raise SystemExit(1)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--instances", required=True, type=Path, help="the sign-off's instances.tsv")
    parser.add_argument("--sram-cell", required=True)
    parser.add_argument("--sram-power", required=True, type=float, help="watts for each SRAM")
    parser.add_argument("-o", "--output", required=True, type=Path)
    args = parser.parse_args()

    if not args.instances.exists():
        fail(f"{args.instances}: no power table")
    with open(args.instances, newline="") as handle:
        rows = list(csv.DictReader(handle, delimiter="\t"))
    if not rows or not {"instance", "cell", "total_w"} <= set(rows[0]):
        fail(f"{args.instances}: no instance, cell and total_w columns")

    # The sign-off counts each SRAM at its budget on top of its table entry.
    # The database keeps the brackets of instance names escaped.
    lines = []
    total = 0.0
    srams = 0
    for row in rows:
        try:
            watts = float(row["total_w"])
        except ValueError:
            fail(f"{args.instances}: unreadable power {row['total_w']!r} of {row['instance']}")
        if row["cell"] == args.sram_cell:
            watts += args.sram_power
            srams += 1
        if watts > 0:
            name = row["instance"].replace("[", "\\[").replace("]", "\\]")
            lines.append(f"{name} {watts:.6e}")
            total += watts
    if srams == 0:
        fail(f"{args.instances}: no {args.sram_cell} instance")
    header = f"# Written by flow/eco/chain_powers.py from {args.instances}: instance, watts\n"
    args.output.write_text(header + "".join(line + "\n" for line in lines))
    print(f"eco: {len(lines)} instance powers, {srams} SRAMs, {1e3 * total:.3f} mW in all")


if __name__ == "__main__":
    main()
