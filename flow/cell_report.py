#!/usr/bin/env python3
"""Count the cells of a netlist (Verilog) or a layout (DEF) by threshold voltage."""
import argparse
import collections
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import netlist_ports  # noqa: E402

VT = re.compile(r"_ASAP7_75t_(L|SL|R)$")
NAMES = {"L": "LVT", "SL": "SLVT", "R": "RVT"}
PHYSICAL = ("TAPCELL", "FILLER", "DECAP")


def masters(path, top):
    if path.endswith(".def"):
        text = Path(path).read_text()
        body = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.MULTILINE | re.DOTALL).group(1)
        return re.findall(r"^\s*- \S+ (\S+)", body, re.MULTILINE)
    return [m for m, _ in netlist_ports.instances(path, top)]


def count(cells):
    kinds = collections.Counter()
    for master in cells:
        vt = VT.search(master)
        if master.startswith(PHYSICAL):
            kinds["physical"] += 1
        elif vt:
            kinds[NAMES[vt.group(1)]] += 1
        else:
            kinds["macro"] += 1
    return kinds


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("design", help="a .v netlist or a .def layout")
    parser.add_argument("--top", default="bsc_chain")
    parser.add_argument("--stage", default="")
    args = parser.parse_args()

    kinds = count(masters(args.design, args.top))
    logic = sum(kinds[v] for v in NAMES.values())
    total = sum(kinds.values())
    print(f"cells {args.stage}: {total} instances, {logic} logic cells")
    for name in ("LVT", "SLVT", "RVT", "macro", "physical"):
        if kinds[name]:
            print(f"  {name:<9}{kinds[name]:>7}")
    if logic:
        print(f"  SLVT share {kinds['SLVT'] / total:.1%} of instances, {kinds['SLVT'] / logic:.1%} of logic cells")


if __name__ == "__main__":
    main()
