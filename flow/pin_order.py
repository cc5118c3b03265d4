#!/usr/bin/env python3
"""Write the north-edge pin order of bsc_chain, west to east, from its netlist."""
import argparse
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import netlist_ports  # noqa: E402


def bit(name):
    match = re.search(r"\[(\d+)\]$", name)
    return int(match.group(1)) if match else -1


def base(name):
    return name.split("[")[0]


def order(names):
    by_base = {}
    for name in names:
        by_base.setdefault(base(name), []).append(name)
    for members in by_base.values():
        members.sort(key=bit)

    def take(*bases):
        picked = []
        for b in bases:
            picked += by_base.pop(b, [])
        return picked

    # Scan pins and layer products to the west, the subcarrier input around
    # the clock in the middle, the solver bus to the east
    west = take("scan_in", "scan_out", "scan_en", "scan_mode", "out_data")
    data = take("in_data")
    middle = (take("in_valid", "in_symbol") + data[:len(data) // 2] + take("rst_n", "clk")
              + data[len(data) // 2:] + take("in_carrier"))
    east = take("sol_sel", "sol_req", "sol_write", "sol_addr", "sol_wdata", "sol_rdata")
    if by_base:
        raise SystemExit(f"pin_order: ports without a group: {', '.join(sorted(by_base))}")
    return [(n, "west") for n in west] + [(n, "middle") for n in middle] + [(n, "east") for n in east]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("--top", default="bsc_chain")
    parser.add_argument("-o", "--output", required=True)
    args = parser.parse_args()

    names = [name for name, _ in netlist_ports.ports(args.netlist, args.top)]
    lines = ["# bsc_chain north-edge pins, west to east; written by flow/pin_order.py"]
    lines += [f"{name} {group}" for name, group in order(names)]
    Path(args.output).write_text("\n".join(lines) + "\n")
    print(f"pin_order: {len(names)} pins written to {args.output}")


if __name__ == "__main__":
    main()
