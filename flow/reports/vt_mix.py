#!/usr/bin/env python3
"""Vt shares of the routed partition, the top's own cells and the whole block."""
import argparse
import collections
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent.parent))
import cell_report  # noqa: E402

VTS = ("SLVT", "LVT", "RVT")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--top", required=True, help="the top's routed netlist or DEF")
    parser.add_argument("--chain", required=True, help="the partition's routed netlist or DEF")
    parser.add_argument("--top-name", default="bsc")
    parser.add_argument("--chain-name", default="bsc_chain")
    parser.add_argument("--copies", type=int, default=8)
    parser.add_argument("--limit", type=float, default=28.0, help="SLVT percent of standard cells")
    parser.add_argument("--table", type=Path, required=True)
    args = parser.parse_args()

    failures = []
    top_masters = cell_report.masters(args.top, args.top_name)
    chain_masters = cell_report.masters(args.chain, args.chain_name)
    copies = sum(1 for master in top_masters if master == args.chain_name)
    if copies != args.copies:
        failures.append(f"the top holds {copies} copies of {args.chain_name}, not {args.copies}")
    top = cell_report.count(master for master in top_masters if master != args.chain_name)
    chain = cell_report.count(chain_masters)
    block = collections.Counter(top)
    for kind, number in chain.items():
        block[kind] += args.copies * number

    lines = ["Vt mix of the routed levels (standard cells, clock buffers included;",
             "taps, fill, decap and macros left out)", "",
             f"{'level':<28}{'cells':>9}{'SLVT':>9}{'LVT':>9}{'RVT':>9}"]
    for name, kinds in ((f"{args.chain_name} (one copy)", chain), (f"{args.top_name} own cells", top),
                        (f"block ({args.copies} copies + top)", block)):
        cells = sum(kinds[vt] for vt in VTS)
        if not cells:
            failures.append(f"{name}: no standard cells read")
            continue
        shares = {vt: 100.0 * kinds[vt] / cells for vt in VTS}
        lines.append(f"{name:<28}{cells:>9}" + "".join(f"{shares[vt]:>8.1f}%" for vt in VTS))
        if shares["SLVT"] > args.limit:
            failures.append(f"SLVT {name}: {shares['SLVT']:.1f}% of instances, over {args.limit:g}%")
    lines += ["", f"limit: SLVT at most {args.limit:g}% of instances at each level and over the block", ""]
    lines += [f"FAIL {text}" for text in failures] or [f"vt mix: SLVT within {args.limit:g}% everywhere"]
    text = "\n".join(lines) + "\n"
    args.table.write_text(text)
    print(text, end="")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
