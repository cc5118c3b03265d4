#!/usr/bin/env python3
"""Takes the routed wires of the changed nets into the patched top's DEF."""

import argparse
import re
import sys
from pathlib import Path

VIA_LAYERS = {"VIA12": ("M1", "M2"), "VIA23": ("M2", "M3"), "VIA34": ("M3", "M4"), "VIA45": ("M4", "M5"),
              "VIA56": ("M5", "M6"), "VIA67": ("M6", "M7"), "VIA78": ("M7", "M8"), "VIA89": ("M8", "M9")}


def section(text, name):
    match = re.search(rf"^{name} \d+ ;\n(.*?)^END {name}\n", text, re.MULTILINE | re.DOTALL)
    if not match:
        sys.exit(f"splice: no {name} section")
    return match


def entries(body):
    """Net entries of a NETS section by name, each as its own text."""
    found = {}
    for match in re.finditer(r"^ *- (\S+) .*?;\n", body, re.MULTILINE | re.DOTALL):
        found[match.group(1)] = match.group(0)
    return found


def check_wires(name, entry, layers, window):
    """Fails on a wire outside the window or on a layer above the last one allowed."""
    problems = []
    for layer, rest in re.findall(r"(?:ROUTED|NEW) (\S+) (.*)", entry):
        rest = re.sub(r"RECT \( [^)]* \)", "", rest)
        if layer not in layers:
            problems.append(f"{name}: wire on {layer}")
        via = re.search(r"\)\s+(\S+)\s*;?\s*$", rest)
        if via and not via.group(1).startswith("RECT") and via.group(1) != ")":
            via_name = via.group(1)
            if via_name not in VIA_LAYERS or not set(VIA_LAYERS[via_name]) <= set(layers):
                problems.append(f"{name}: via {via_name}")
        for x, y in re.findall(r"\( (\S+) (\S+)", rest):
            for value, low, high in ((x, window[0], window[2]), (y, window[1], window[3])):
                if value != "*" and not low <= int(value) <= high:
                    problems.append(f"{name}: point outside the window")
    return problems


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--patched", type=Path, required=True)
    parser.add_argument("--routed", type=Path, required=True)
    parser.add_argument("--nets", type=Path, required=True)
    parser.add_argument("--layers", required=True, help="lowest and highest routing layer, as M1-M4")
    parser.add_argument("--window", type=Path, required=True, help="file with x_lo y_lo x_hi y_hi in DEF units")
    parser.add_argument("-o", "--output", type=Path, required=True)
    args = parser.parse_args()

    low, high = (int(name[1:]) for name in args.layers.split("-"))
    layers = {f"M{index}" for index in range(low, high + 1)}
    patched = args.patched.read_text()
    routed = args.routed.read_text()
    names = args.nets.read_text().split()
    window = [int(value) for value in args.window.read_text().split()]

    if section(patched, "VIAS").group(1) != section(routed, "VIAS").group(1):
        sys.exit("splice: the router added vias that the patched DEF does not define")

    nets = section(patched, "NETS")
    old = entries(nets.group(1))
    new = entries(section(routed, "NETS").group(1))
    problems = []
    body = nets.group(1)
    for name in names:
        key = name.replace("[", "\\[").replace("]", "\\]") if name not in old else name
        if key not in old or key not in new:
            sys.exit(f"splice: net {name} is missing from one of the DEF files")
        if "+ ROUTED" not in new[key]:
            problems.append(f"{name}: not routed")
        problems += check_wires(name, new[key], layers, window)
        body = body.replace(old[key], new[key], 1)
    if problems:
        sys.exit("splice: " + "; ".join(sorted(set(problems))))

    args.output.write_text(patched[:nets.start(1)] + body + patched[nets.end(1):])
    print(f"splice: {len(names)} nets routed on {args.layers}, every point inside the window")


if __name__ == "__main__":
    main()
