#!/usr/bin/env python3
"""File list of the power testbench on the routed netlists, with the kit's cell models."""
import argparse
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent.parent))
import sim_netlist  # noqa: E402

MODULE = re.compile(r"^\s*module\s+(\w+)", re.MULTILINE)


def fail(message):
    print(f"power: {message}", file=sys.stderr)
    raise SystemExit(1)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--bench", required=True, help="the testbench's file list")
    parser.add_argument("--models", nargs="*", default=[], help="the testbench's own models")
    parser.add_argument("--wrapper", required=True)
    parser.add_argument("--netlist", action="append", required=True)
    parser.add_argument("--kit", required=True)
    parser.add_argument("--out", required=True, type=Path, help="folder of the cell models and the list")
    args = parser.parse_args()

    for path in [args.bench, args.wrapper, *args.netlist, *args.models]:
        if not Path(path).is_file():
            fail(f"{path} is missing")
    try:
        cells = sim_netlist.write_cell_models(args.kit, args.out / "models")
    except sim_netlist.NetlistError as error:
        fail(str(error))
    defined = set()
    for path in cells:
        defined.update(MODULE.findall(Path(path).read_text()))

    # The netlists stand in for the whole RTL, so only its packages stay
    bench = Path(args.bench).read_text().split()
    kept = [path for path in bench if not path.startswith("rtl/") or path.endswith("_pkg.sv")]
    if not any(path.startswith("rtl/") for path in kept):
        fail(f"{args.bench}: no package among the RTL files")

    # The bench's clock gate and AND models would clash with the kit's cells
    models = [path for path in args.models if not set(MODULE.findall(Path(path).read_text())) & defined]

    files = [*map(str, cells), *models, *args.netlist, *kept, args.wrapper]
    listing = args.out / "bench.f"
    listing.write_text("".join(f"{path}\n" for path in files))
    dropped = sorted(set(args.models) - set(models))
    print(f"power: {len(files)} files in {listing}, bench models left out for the kit's cells: "
          f"{', '.join(dropped) or 'none'}")


if __name__ == "__main__":
    main()
