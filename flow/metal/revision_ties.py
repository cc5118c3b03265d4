#!/usr/bin/env python3
"""Writes the revision ties of a metal revision: the base's list with each bit's driver set by the new value."""

import argparse
import csv
import sys

CELLS = {0: "TIELOx1_ASAP7_75t_L", 1: "TIEHIx1_ASAP7_75t_L"}


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--ties", required=True, help="the base's revision.csv")
    parser.add_argument("--revision", required=True, type=lambda text: int(text, 0))
    parser.add_argument("-o", "--output", required=True)
    args = parser.parse_args()

    with open(args.ties, newline="") as handle:
        reader = csv.DictReader(handle)
        rows = list(reader)
        fields = reader.fieldnames
    bits = sorted(int(row["bit"]) for row in rows)
    if bits != list(range(8)):
        sys.exit(f"revision_ties: {args.ties} lists bits {bits}, not 0 to 7")
    with open(args.output, "w", newline="") as handle:
        writer = csv.DictWriter(handle, fieldnames=fields, lineterminator="\n")
        writer.writeheader()
        for row in rows:
            writer.writerow({**row, "driver": CELLS[(args.revision >> int(row["bit"])) & 1]})
    print(f"revision_ties: {len(rows)} bits, revision 0x{args.revision:02x}")


if __name__ == "__main__":
    main()
