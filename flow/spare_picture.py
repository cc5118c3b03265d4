#!/usr/bin/env python3
"""Picture of a routed level from its GDS, with the spare groups marked."""
import argparse
import csv
import sys

import klayout.db as db
import klayout.lay as lay

SHOWN = {"M3 drawing", "M4 drawing", "Die Area"}


def mark(view, layout, top, number, rows, pad, color):
    """Draws each box of rows on its own layer, filled, so that it shows over the wires."""
    layer = layout.layer(db.LayerInfo(number, 0))
    for row in rows:
        box = db.DBox(float(row["x_lo_um"]) - pad, float(row["y_lo_um"]) - pad,
                      float(row["x_hi_um"]) + pad, float(row["y_hi_um"]) + pad)
        top.shapes(layer).insert(box)
    props = lay.LayerPropertiesNode()
    props.source = f"{number}/0@1"
    props.fill_color = color
    props.frame_color = color
    props.dither_pattern = 0
    view.insert_layer(view.end_layers(), props)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("gds")
    parser.add_argument("--groups", required=True, help="spare_groups.csv of the placement stage")
    parser.add_argument("--revision", help="revision tie places, CSV with the same box columns")
    parser.add_argument("--layer-map", required=True, help="the kit's layer properties")
    parser.add_argument("--pad", type=float, default=1.0, help="margin drawn round each group, um")
    parser.add_argument("--width", type=int, default=900)
    parser.add_argument("-o", "--out", required=True)
    args = parser.parse_args()

    view = lay.LayoutView()
    index = view.load_layout(args.gds, True)
    view.load_layer_props(args.layer_map)
    layout = view.cellview(index).layout()
    if not layout.top_cells():
        sys.exit(f"spare picture: {args.gds} has no top cell")
    top = layout.top_cell()

    # Wires dimmed to the lower metals, so the marks stand out
    node = view.begin_layers()
    while not node.at_end():
        props = node.current()
        props.visible = any(props.name.endswith(name) for name in SHOWN)
        node.next()

    with open(args.groups) as handle:
        groups = list(csv.DictReader(handle))
    if not groups:
        sys.exit(f"spare picture: {args.groups} lists no group")
    mark(view, layout, top, 1001, groups, args.pad, 0xff2020)
    if args.revision:
        with open(args.revision) as handle:
            mark(view, layout, top, 1002, list(csv.DictReader(handle)), args.pad, 0xffd000)

    view.max_hier()
    view.zoom_fit()
    box = top.dbbox()
    height = max(1, round(args.width * box.height() / box.width()))
    view.save_image(args.out, args.width, height)
    print(f"spare picture: {len(groups)} groups marked in {args.out}")


if __name__ == "__main__":
    main()
