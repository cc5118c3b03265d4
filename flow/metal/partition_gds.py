#!/usr/bin/env python3
"""Writes one cell of a GDS, with every cell below it, to a file of its own."""

import argparse
import sys

import klayout.db as db


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("gds")
    parser.add_argument("--cell", required=True)
    parser.add_argument("-o", "--output", required=True)
    args = parser.parse_args()

    layout = db.Layout()
    layout.read(args.gds)
    cell = layout.cell(args.cell)
    if cell is None:
        sys.exit(f"partition_gds: no cell {args.cell} in {args.gds}")
    options = db.SaveLayoutOptions()
    options.add_cell(cell.cell_index())
    layout.write(args.output, options)
    print(f"partition_gds: {args.cell} of {args.gds} written to {args.output}")


if __name__ == "__main__":
    main()
