#!/usr/bin/env python3
"""Copy a flat gate netlist without some output ports and without cells that have no pins.

A removed output stays in the netlist as a wire of the same name, so the
logic that drove it is kept for the reader to sweep.
"""
import argparse
import fnmatch
import re
from pathlib import Path


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("--top", required=True)
    parser.add_argument("--remove-port", action="append", default=[])
    parser.add_argument("--drop-cells", action="append", default=[])
    parser.add_argument("-o", "--output", required=True)
    args = parser.parse_args()

    text = Path(args.netlist).read_text()
    header = re.search(rf"^module\s+{re.escape(args.top)}\s*\((.*?)\);", text, re.MULTILINE | re.DOTALL)
    if not header:
        raise SystemExit(f"netlist_strip: no module {args.top} in {args.netlist}")
    ports = [p.strip() for p in header.group(1).split(",")]
    for port in args.remove_port:
        if port not in ports:
            raise SystemExit(f"netlist_strip: {args.top} has no port {port}")
        declaration = re.compile(rf"^(\s*)output(\s*\[\d+:\d+\])?\s+{re.escape(port)}\s*;", re.MULTILINE)
        if not declaration.search(text):
            raise SystemExit(f"netlist_strip: {port} is not declared as an output")
        text = declaration.sub(lambda m: f"{m.group(1)}wire{m.group(2) or ''} {port};", text, count=1)
    kept = [p for p in ports if p not in args.remove_port]
    text = text[:header.start(1)] + ",\n    ".join(kept) + text[header.end(1):]

    dropped = 0
    lines = []
    for line in text.splitlines(keepends=True):
        cell = re.match(r"^\s*(\S+)\s+\S+\s*\(\s*\)\s*;\s*$", line)
        if cell and any(fnmatch.fnmatch(cell.group(1), p) for p in args.drop_cells):
            dropped += 1
            continue
        lines.append(line)
    Path(args.output).write_text("".join(lines))
    print(f"netlist_strip: removed {len(args.remove_port)} ports and {dropped} cells")


if __name__ == "__main__":
    main()
