#!/usr/bin/env python3
"""Compare the base layers (every layer below M1) of two GDS files."""
import argparse
import os
import re
import sys
import time
import xml.etree.ElementTree as ElementTree

import klayout.db as db

# Base layers by their names in the kit's KLayout layer properties
# Dummy, SRAMDRC and SRAMVT are left out because nothing in this block draws on
# them (the SRAM is placed as a blank abstract), and an empty layer fails.
BASE_LAYERS = [
    "well drawing",
    "fin drawing",
    "Gate drawing",
    "GCut drawing",
    "Active drawing",
    "Nselect drawing",
    "Pselect drawing",
    "SDT drawing",
    "LIG drawing",
    "LISD drawing",
    "V0 drawing",
    "LVT drawing",
    "SLVT drawing",
]


class Unreadable(Exception):
    pass


def read_layer_map(path):
    try:
        root = ElementTree.parse(path).getroot()
    except (OSError, ElementTree.ParseError) as error:
        raise Unreadable(f"layer map {path}: {error}")
    layers = {}
    for entry in root.iter("properties"):
        name = (entry.findtext("name") or "").strip()
        source = (entry.findtext("source") or "").strip()
        if not name:
            continue
        name = re.sub(r"^\d+\s*/\s*\d+\s+", "", name)
        match = re.fullmatch(r"(\d+)/(\d+)(@\d+)?", source)
        layers.setdefault(name, []).append((int(match.group(1)), int(match.group(2))) if match else source)
    return layers


def read_gds(path):
    layout = db.Layout()
    try:
        layout.read(path)
    except (OSError, RuntimeError) as error:
        raise Unreadable(f"{path}: {error}")
    return layout


def top_cell(layout, label, name):
    if name:
        cell = layout.cell(name)
        if cell is None:
            return None, f"{label} has no cell {name}"
        return cell, None
    tops = layout.top_cells()
    if len(tops) != 1:
        names = ", ".join(cell.name for cell in tops) or "none"
        return None, f"{label} has {len(tops)} top cells ({names}), give --top"
    return tops[0], None


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("gds_a", metavar="A.gds")
    parser.add_argument("gds_b", metavar="B.gds")
    parser.add_argument("--layer-map", required=True, help="KLayout layer properties (.lyp) of the kit")
    parser.add_argument("--top", help="top cell, if a file has more than one")
    parser.add_argument("--threads", type=int, default=min(8, os.cpu_count() or 1))
    args = parser.parse_args()
    start = time.time()

    try:
        layer_map = read_layer_map(args.layer_map)
        layout_a = read_gds(args.gds_a)
        layout_b = read_gds(args.gds_b)
    except Unreadable as error:
        print(f"base_compare: cannot read {error}")
        sys.exit(2)

    print(f"base_compare: A {args.gds_a}")
    print(f"base_compare: B {args.gds_b}")
    print(f"base_compare: layer map {args.layer_map}, {len(BASE_LAYERS)} base layers, {args.threads} threads")

    # Top cell and database unit
    cell_a, problem_a = top_cell(layout_a, "A", args.top)
    cell_b, problem_b = top_cell(layout_b, "B", args.top)
    problems = [problem for problem in (problem_a, problem_b) if problem]
    if not problems and cell_a.name != cell_b.name:
        problems.append(f"top cells differ, A {cell_a.name}, B {cell_b.name}")
    if layout_a.dbu != layout_b.dbu:
        problems.append(f"database units differ, A {layout_a.dbu} um, B {layout_b.dbu} um")
    if problems:
        for problem in problems:
            print(f"FAIL {problem}")
        print("base_compare: FAIL, nothing compared")
        sys.exit(1)
    print(f"base_compare: top cell {cell_a.name}, database unit {layout_a.dbu} um")

    # Layer by layer XOR
    store = db.DeepShapeStore()
    store.threads = args.threads
    failures = []
    for name in BASE_LAYERS:
        sources = layer_map.get(name, [])
        if not sources:
            print(f"FAIL layer {name} is not in the layer map")
            failures.append(name)
            continue
        if len(sources) > 1 or isinstance(sources[0], str):
            print(f"FAIL layer {name} has no single layer/datatype in the layer map: {sources}")
            failures.append(name)
            continue
        layer, datatype = sources[0]
        label = f"{name} ({layer}/{datatype})"

        regions = []
        for layout, cell in ((layout_a, cell_a), (layout_b, cell_b)):
            index = layout.find_layer(layer, datatype)
            regions.append(db.Region() if index is None else db.Region(cell.begin_shapes_rec(index), store))
        count_a, count_b = (region.count() for region in regions)
        if count_a == 0 and count_b == 0:
            print(f"FAIL {label}: no shapes in either file, so it cannot be compared")
            failures.append(name)
            continue

        difference = regions[0] ^ regions[1]
        area = difference.area() * layout_a.dbu ** 2
        shapes = f"A {count_a} shapes, B {count_b} shapes, XOR {area:.6f} um2"
        if difference.is_empty():
            print(f"{label}: same, {shapes}")
        else:
            box = difference.bbox().to_dtype(layout_a.dbu)
            print(f"FAIL {label}: differs, {shapes} within ({box.left:.3f}, {box.bottom:.3f}) to "
                  f"({box.right:.3f}, {box.top:.3f}) um")
            failures.append(name)

    seconds = time.time() - start
    if failures:
        print(f"base_compare: FAIL, {len(failures)} of {len(BASE_LAYERS)} base layers differ or were not compared: "
              f"{', '.join(failures)} ({seconds:.1f} s)")
        sys.exit(1)
    print(f"base_compare: PASS, all {len(BASE_LAYERS)} base layers are identical ({seconds:.1f} s)")


if __name__ == "__main__":
    main()
