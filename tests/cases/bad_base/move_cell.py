"""Writes a copy of a routed GDS with one standard cell moved, which base_compare must reject."""
import argparse
import sys

import klayout.db as db

PHYSICAL = ("FILLER", "TAPCELL", "DECAP", "VIA", "fakeram")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("gds")
    parser.add_argument("-o", "--output", required=True)
    parser.add_argument("--instance", help="instance to move, by its DEF name (default: the first logic cell by name)")
    parser.add_argument("--dx", type=float, default=1.08, help="move in x, um (20 poly pitches)")
    args = parser.parse_args()

    layout = db.Layout()
    layout.read(args.gds)
    top = layout.top_cell()

    # Instance names come from the DEF, as property 1
    chosen = None
    for instance in top.each_inst():
        name = instance.property(1)
        if name is None or instance.cell.name.startswith(PHYSICAL):
            continue
        if args.instance and name != args.instance:
            continue
        if chosen is None or name < chosen[0]:
            chosen = (name, instance)
    if chosen is None:
        sys.exit(f"move_cell: no standard cell{' named ' + args.instance if args.instance else ''} in {args.gds}")
    name, instance = chosen

    before = instance.dcplx_trans.disp
    instance.transform(db.DTrans(args.dx, 0.0))

    save = db.SaveLayoutOptions()
    save.gds2_write_timestamps = False
    layout.write(args.output, save)
    print(f"move_cell: {name} ({instance.cell.name}) moved from ({before.x:.3f}, {before.y:.3f}) um "
          f"by {args.dx:.3f} um in x, written to {args.output}")


if __name__ == "__main__":
    main()
