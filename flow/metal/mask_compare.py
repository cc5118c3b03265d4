#!/usr/bin/env python3
"""Compares every layer of two GDS files and lists the masks that differ."""
import argparse
import os
import sys
import time
from pathlib import Path

import klayout.db as db

sys.path.insert(0, str(Path(__file__).resolve().parent.parent))
from base_compare import Unreadable, read_gds, read_layer_map, top_cell  # noqa: E402


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("gds_a", metavar="A.gds")
    parser.add_argument("gds_b", metavar="B.gds")
    parser.add_argument("--layer-map", required=True, help="KLayout layer properties (.lyp) of the kit")
    parser.add_argument("--allow", nargs="+", default=[], metavar="LAYER",
                        help="mask names (M1, V1) that may differ; any other difference fails")
    parser.add_argument("--threads", type=int, default=min(8, os.cpu_count() or 1))
    args = parser.parse_args()
    start = time.time()

    try:
        layer_map = read_layer_map(args.layer_map)
        layout_a = read_gds(args.gds_a)
        layout_b = read_gds(args.gds_b)
    except Unreadable as error:
        print(f"mask_compare: cannot read {error}")
        sys.exit(2)
    names = {}
    for name, sources in layer_map.items():
        for source in sources:
            if isinstance(source, tuple):
                names.setdefault(source, name)

    cell_a, problem_a = top_cell(layout_a, "A", None)
    cell_b, problem_b = top_cell(layout_b, "B", None)
    problems = [problem for problem in (problem_a, problem_b) if problem]
    if not problems and layout_a.dbu != layout_b.dbu:
        problems.append(f"database units differ, A {layout_a.dbu} um, B {layout_b.dbu} um")
    if problems:
        for problem in problems:
            print(f"FAIL {problem}")
        sys.exit(1)
    print(f"mask_compare: A {args.gds_a}")
    print(f"mask_compare: B {args.gds_b}")

    # Every layer and datatype that either file holds
    layers = set()
    for layout in (layout_a, layout_b):
        for index in layout.layer_indexes():
            info = layout.get_info(index)
            layers.add((info.layer, info.datatype))

    store = db.DeepShapeStore()
    store.threads = args.threads
    changed = []
    failures = []
    for layer, datatype in sorted(layers):
        name = names.get((layer, datatype), "not in the layer map")
        regions = []
        for layout, cell in ((layout_a, cell_a), (layout_b, cell_b)):
            index = layout.find_layer(layer, datatype)
            regions.append(db.Region() if index is None else db.Region(cell.begin_shapes_rec(index), store))
        count_a, count_b = (region.count() for region in regions)
        difference = regions[0] ^ regions[1]
        label = f"{layer}/{datatype} {name}"
        if difference.is_empty():
            print(f"{label}: same, {count_a} shapes")
            continue
        box = difference.bbox().to_dtype(layout_a.dbu)
        area = difference.area() * layout_a.dbu ** 2
        mask = name.split()[0]
        allowed = mask in args.allow
        print(f"{'' if allowed else 'FAIL '}{label}: differs, A {count_a} shapes, B {count_b} shapes, "
              f"XOR {area:.6f} um2 within ({box.left:.3f}, {box.bottom:.3f}) to ({box.right:.3f}, {box.top:.3f}) um")
        changed.append(mask)
        if not allowed:
            failures.append(label)

    masks = sorted(set(changed), key=lambda mask: (mask[0], int(mask[1:]) if mask[1:].isdigit() else 0))
    print(f"mask_compare: {len(layers)} layers compared, masks that differ: {', '.join(masks) or 'none'} "
          f"({time.time() - start:.1f} s)")
    if failures:
        print(f"mask_compare: FAIL, {len(failures)} layers differ outside {', '.join(args.allow) or 'nothing'}")
        sys.exit(1)
    print(f"mask_compare: PASS, only {', '.join(args.allow) or 'nothing'} may differ")


if __name__ == "__main__":
    main()
