#!/usr/bin/env python3
"""Bumps of the top level and the IR source points on their M9 straps."""

import argparse
import re
import sys
from pathlib import Path

PITCH = 50.0
FOOTPRINT = 16.0
POINTS = 4
STRAP_LAYER = "M9"


def axis(length):
    """Bump centres along one die edge, centred on the die."""
    count = int((length - FOOTPRINT) // PITCH) + 1
    first = (length - PITCH * (count - 1)) / 2
    return [round(first + PITCH * i, 3) for i in range(count)]


def bumps(width, height):
    """(x, y, net) of each bump: VDD where the column and row sum is even."""
    return [(x, y, "VDD" if (i + j) % 2 == 0 else "VSS")
            for i, x in enumerate(axis(width))
            for j, y in enumerate(axis(height))]


def read_def(path):
    """Die size and the M9 straps of VDD and VSS from a DEF."""
    text = Path(path).read_text()
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = re.search(r"DIEAREA\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", text)
    if not die:
        sys.exit(f"bumps: no DIEAREA in {path}")
    width = (int(die.group(3)) - int(die.group(1))) / units
    height = (int(die.group(4)) - int(die.group(2))) / units

    section = re.search(r"^SPECIALNETS.*?^END SPECIALNETS", text, re.S | re.M)
    if not section:
        sys.exit(f"bumps: no SPECIALNETS in {path}")
    straps = {"VDD": [], "VSS": []}
    for net in re.split(r"^\s*-\s+", section.group(0), flags=re.M)[1:]:
        name = net.split()[0]
        if name not in straps:
            continue
        pattern = (r"(?:NEW|ROUTED)\s+" + STRAP_LAYER +
                   r"\s+(\d+)\s+\+\s+SHAPE\s+STRIPE\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)"
                   r"\s+\(\s*(\*|-?\d+)\s+(\*|-?\d+)\s*\)")
        for wire in re.finditer(pattern, net):
            strap_width = int(wire.group(1)) / units
            x0, y0 = int(wire.group(2)), int(wire.group(3))
            x1 = x0 if wire.group(4) == "*" else int(wire.group(4))
            y1 = y0 if wire.group(5) == "*" else int(wire.group(5))
            if x0 != x1:
                continue
            straps[name].append((x0 / units, strap_width, min(y0, y1) / units,
                                 max(y0, y1) / units))
    return width, height, straps


def sources(width, height, straps):
    """Source points per net along the net's strap under each of its bumps."""
    points = {"VDD": [], "VSS": []}
    faults = []
    for x, y, net in bumps(width, height):
        under = [s for s in straps[net] if abs(s[0] - x) + s[1] / 2 <= FOOTPRINT / 2
                 and s[2] <= y - FOOTPRINT / 2 and s[3] >= y + FOOTPRINT / 2]
        if len(under) != 1:
            faults.append(f"{net} bump at {x} {y} covers {len(under)} {net} straps")
            continue
        centre = under[0][0]
        step = FOOTPRINT / POINTS
        for k in range(POINTS):
            points[net].append((centre, round(y - FOOTPRINT / 2 + step * (k + 0.5), 3)))
    columns = axis(width)
    for net in points:
        for x in columns:
            count = sum(1 for s in straps[net] if abs(s[0] - x) + s[1] / 2 <= FOOTPRINT / 2)
            if count != 1:
                faults.append(f"column at {x} has {count} {net} straps under its bumps")
    return points, faults


def write_sources(path, points):
    lines = []
    for net in ("VDD", "VSS"):
        entries = ", ".join(f'["{STRAP_LAYER}", {x}, {y}]' for x, y in points[net])
        lines.append(f"sources.{net} = [{entries}]\n")
    Path(path).write_text("".join(lines))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--columns", nargs=1, type=float, metavar="WIDTH",
                        help="print the bump column centres for a die this wide")
    parser.add_argument("--def", dest="def_file", help="the top's DEF with its grid")
    parser.add_argument("--sources", help="write the [power] source points here")
    parser.add_argument("--table", help="write the bumps as x y net here")
    args = parser.parse_args()

    if args.columns:
        print(" ".join(f"{x:.3f}" for x in axis(args.columns[0])))
        return
    if not args.def_file:
        sys.exit("bumps: give --columns or --def")

    width, height, straps = read_def(args.def_file)
    points, faults = sources(width, height, straps)
    if args.table:
        Path(args.table).write_text("".join(f"{x} {y} {net}\n"
                                            for x, y, net in bumps(width, height)))
    if args.sources:
        write_sources(args.sources, points)
    for fault in faults:
        print(f"bumps: {fault}")
    count = len(bumps(width, height))
    print(f"bumps: {count} bumps over {width} x {height} um, "
          f"{len(points['VDD'])} VDD and {len(points['VSS'])} VSS source points")
    sys.exit(1 if faults else 0)


if __name__ == "__main__":
    main()
