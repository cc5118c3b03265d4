#!/usr/bin/env python3
"""Writes the spare list of a metal revision: the base's list with the use of each spare that it takes."""

import argparse
import csv
import sys


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--spares", required=True, help="the base's spare list")
    parser.add_argument("--used", required=True, help="spares_used.csv of the revision")
    parser.add_argument("--revision", required=True, help="the revision's ID byte, such as 0x02")
    parser.add_argument("-o", "--output", required=True)
    args = parser.parse_args()

    with open(args.used, newline="") as handle:
        used = {row["instance"]: row for row in csv.DictReader(handle)}
    with open(args.spares, newline="") as handle:
        reader = csv.DictReader(handle)
        rows = list(reader)
        fields = reader.fieldnames
    names = {row["instance"] for row in rows}
    unknown = sorted(set(used) - names)
    if unknown:
        sys.exit(f"spare_list: used spares missing from {args.spares}: {', '.join(unknown)}")

    with open(args.output, "w", newline="") as handle:
        writer = csv.DictWriter(handle, fieldnames=fields + ["use"], lineterminator="\n")
        writer.writeheader()
        for row in rows:
            entry = used.get(row["instance"])
            if entry and entry["cell"] != row["cell"]:
                sys.exit(f"spare_list: {row['instance']} is {row['cell']} in the spare list, {entry['cell']} in use")
            use = f"revision {args.revision}, gate {entry['gate']}" if entry else ""
            writer.writerow({**row, "use": use})
    print(f"spare_list: {len(rows)} spares, {len(used)} used by revision {args.revision}")


if __name__ == "__main__":
    main()
