"""Streams a routed DEF to GDS with the kit's cell layouts merged in."""

import argparse
import os
import sys

import klayout.db as db


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", nargs="+", required=True, help="technology LEF first, then the cells' LEFs")
    parser.add_argument("--gds", nargs="+", required=True, help="layouts of the kit's cells")
    parser.add_argument("--tech", required=True, help="the platform's KLayout technology (.lyt)")
    parser.add_argument("--blank", nargs="*", default=[], help="masters that have no layout, such as abstract SRAMs")
    parser.add_argument("-o", "--output", required=True)
    args = parser.parse_args()

    tech = db.Technology()
    tech.load(args.tech)
    options = tech.load_layout_options
    config = options.lefdef_config

    # The technology names its LEF relative to its own folder, so the LEFs
    # are given here with full paths, or the vias would be lost without an
    # error
    config.lef_files = [os.path.abspath(path) for path in args.lef]
    config.read_lef_with_def = False

    # Every master is taken from the cell layouts, never drawn from its LEF
    cells = db.Layout()
    for path in args.gds:
        cells.read(path)
    config.macro_layouts = [cells]
    config.macro_resolution_mode = 2

    layout = db.Layout()
    layout.read(args.def_file, options)
    top = layout.top_cell()

    # Each placed master must have its layout, but for the blank ones
    empty = []
    for index in top.each_child_cell():
        child = layout.cell(index)
        if child.is_empty() and child.name not in args.blank and not child.name.startswith("VIA"):
            empty.append(child.name)
    if empty:
        sys.exit(f"gds: no layout for {len(empty)} masters, such as {', '.join(sorted(empty)[:5])}")

    # No timestamps, so that the same DEF always gives the same file
    save = db.SaveLayoutOptions()
    save.gds2_write_timestamps = False
    layout.write(args.output, save)
    print(f"gds: {args.output}, top cell {top.name}, {top.child_instances()} instances, "
          f"database unit {layout.dbu} um")


if __name__ == "__main__":
    main()
