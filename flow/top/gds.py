#!/usr/bin/env python3
"""Streams the top's routed DEF to GDS with the kit's cells and the partitions' layouts merged in."""

import argparse
import os
import sys
from pathlib import Path

import klayout.db as db


def stream_def(def_file, lefs, cell_gds, tech_file):
    tech = db.Technology()
    tech.load(tech_file)
    options = tech.load_layout_options
    config = options.lefdef_config

    # The technology names its LEF relative to its own folder, so the LEFs
    # are given with full paths, or the vias would be lost without an error
    config.lef_files = [os.path.abspath(path) for path in lefs]
    config.read_lef_with_def = False

    cells = db.Layout()
    for path in cell_gds:
        cells.read(path)
    config.macro_layouts = [cells]
    config.macro_resolution_mode = 2

    layout = db.Layout()
    layout.read(def_file, options)
    return layout, {cells.cell(index).name for index in range(cells.cells())}


def merge_partition(layout, name, path, kit_cells):
    """Fills the empty cell NAME with the layout in PATH.

    A kit cell that the partition uses is taken from the top's own copy. Every
    other cell is copied, with the partition's name appended where the top
    already has a cell of that name, as the via cells of both levels carry the
    same generated names.
    """
    source = db.Layout()
    source.read(path)
    if abs(source.dbu - layout.dbu) > 1e-12:
        sys.exit(f"gds: {path} has a database unit of {source.dbu}, the top {layout.dbu}")
    source_top = source.cell(name)
    if source_top is None:
        sys.exit(f"gds: {path} has no cell {name}")
    target_top = layout.cell(name)
    if target_top is None:
        sys.exit(f"gds: the top places no {name}")
    if not target_top.is_empty():
        sys.exit(f"gds: {name} already has a layout in the top")

    mapping = {source_top.cell_index(): target_top.cell_index()}
    copied = [source_top]
    for index in source_top.called_cells():
        cell = source.cell(index)
        existing = layout.cell(cell.name)
        if existing is not None and cell.name in kit_cells:
            mapping[index] = existing.cell_index()
            continue
        new_name = cell.name
        if existing is not None:
            new_name = layout.unique_cell_name(f"{cell.name}_{name}")
        mapping[index] = layout.add_cell(new_name)
        copied.append(cell)

    layers = {index: layout.layer(source.get_info(index)) for index in source.layer_indexes()}
    for cell in copied:
        target = layout.cell(mapping[cell.cell_index()])
        for index, target_layer in layers.items():
            target.shapes(target_layer).insert(cell.shapes(index))
        for inst in cell.each_inst():
            array = inst.cell_inst.dup()
            array.cell_index = mapping[inst.cell_index]
            target.insert(array)
    return len(copied)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", nargs="+", required=True,
                        help="technology LEF first, then the cells' and partitions' LEFs")
    parser.add_argument("--gds", nargs="+", required=True, help="layouts of the kit's cells")
    parser.add_argument("--tech", required=True, help="the platform's KLayout technology (.lyt)")
    parser.add_argument("--partition", nargs="+", default=[], metavar="NAME=GDS",
                        help="a partition's cell name and its own GDS")
    parser.add_argument("--blank", nargs="*", default=[],
                        help="masters that have no layout, such as abstract SRAMs")
    parser.add_argument("-o", "--output", required=True)
    args = parser.parse_args()

    partitions = dict(item.split("=", 1) for item in args.partition)
    missing = [path for path in partitions.values() if not Path(path).is_file()]
    if missing:
        sys.exit(f"gds: the partition layout {missing[0]} is missing, so the top's GDS is not written")

    layout, kit_cells = stream_def(args.def_file, args.lef, args.gds, args.tech)
    top = layout.top_cell()

    for name, path in partitions.items():
        count = merge_partition(layout, name, path, kit_cells)
        print(f"gds: {name} from {path}, {count} cells copied")

    # Every master must now have a layout, but for the blank ones
    empty = sorted({layout.cell(index).name for index in top.called_cells()
                    if layout.cell(index).is_empty()
                    and layout.cell(index).name not in args.blank
                    and not layout.cell(index).name.startswith("VIA")})
    if empty:
        sys.exit(f"gds: no layout for {len(empty)} masters, such as {', '.join(empty[:5])}")

    # No timestamps, so that the same DEF always gives the same file
    save = db.SaveLayoutOptions()
    save.gds2_write_timestamps = False
    layout.write(args.output, save)
    print(f"gds: {args.output}, top cell {top.name}, {top.child_instances()} instances, "
          f"database unit {layout.dbu} um")


if __name__ == "__main__":
    main()
