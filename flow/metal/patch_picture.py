#!/usr/bin/env python3
"""Draws the window of a metal revision: M1 to M4 of the revised layout, with what differs from the base marked."""

import argparse

import klayout.db as db
import klayout.lay as lay

MASKS = [(19, 0), (21, 0), (20, 0), (25, 0), (30, 0), (35, 0), (40, 0)]
MARK = (1000, 0)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("base")
    parser.add_argument("revised")
    parser.add_argument("--window", type=float, nargs=4, required=True, metavar=("X0", "Y0", "X1", "Y1"),
                        help="area to draw, um")
    parser.add_argument("--width", type=int, default=1200)
    parser.add_argument("-o", "--out", required=True)
    args = parser.parse_args()

    base = db.Layout()
    base.read(args.base)
    view = lay.LayoutView()
    index = view.load_layout(args.revised, True)
    layout = view.cellview(index).layout()
    top = layout.top_cell()
    window = db.DBox(*args.window).to_itype(layout.dbu)

    # What differs from the base on the masks that a revision may change
    marks = db.Region()
    for layer, datatype in MASKS:
        regions = []
        for source, cell in ((base, base.top_cell()), (layout, top)):
            found = source.find_layer(layer, datatype)
            regions.append(db.Region() if found is None else
                           db.Region(cell.begin_shapes_rec_touching(found, window)))
        marks += (regions[0] ^ regions[1]) & db.Region(window)
    top.shapes(layout.layer(*MARK)).insert(marks)
    print(f"patch_picture: {marks.count()} shapes differ from the base in the window")

    # Only the revision's masks in dim colours, the changes on top
    view.clear_layers()
    colours = [0x505050, 0x3050a0, 0x307040, 0x806020, 0x603070, 0x306070, 0x704040]
    for (layer, datatype), colour in zip(MASKS, colours):
        props = lay.LayerProperties()
        props.source = f"{layer}/{datatype}@{index + 1}"
        props.fill_color = colour
        props.frame_color = colour
        props.dither_pattern = 1
        view.insert_layer(view.end_layers(), props)
    mark = lay.LayerProperties()
    mark.source = f"{MARK[0]}/{MARK[1]}@{index + 1}"
    mark.fill_color = 0xff3030
    mark.frame_color = 0xffffff
    mark.dither_pattern = 0
    mark.width = 1
    view.insert_layer(view.end_layers(), mark)

    view.set_config("background-color", "#000000")
    view.set_config("grid-visible", "false")
    view.max_hier()
    view.zoom_box(db.DBox(*args.window))
    height = int(args.width * (args.window[3] - args.window[1]) / (args.window[2] - args.window[0]))
    view.save_image(args.out, args.width, height)
    print(f"patch_picture: {args.out}, {args.width} x {height} pixels")


if __name__ == "__main__":
    main()
