#!/usr/bin/env python3
"""Check that the partition's ECO LEF keeps the outline and pins of the LEF the frozen top was built with."""
import argparse
import re
import sys
from pathlib import Path


def read_macro(path, name):
    """Outline and {pin: (direction, use, shapes)} of one macro in a LEF."""
    if not path.exists():
        print(f"FAIL {path}: no LEF")
        raise SystemExit(1)
    text = path.read_text()
    macro = re.search(rf"^MACRO {re.escape(name)}\s*$(.*?)^END {re.escape(name)}\s*$", text, re.M | re.S)
    if not macro:
        print(f"FAIL {path}: no macro {name}")
        raise SystemExit(1)
    body = macro.group(1)
    size = re.search(r"^\s*SIZE\s+(\S+)\s+BY\s+(\S+)\s*;", body, re.M)
    origin = re.search(r"^\s*ORIGIN\s+(\S+)\s+(\S+)\s*;", body, re.M)
    outline = (tuple(float(value) for value in size.groups()) if size else None,
               tuple(float(value) for value in origin.groups()) if origin else (0.0, 0.0))
    pins = {}
    for pin in re.finditer(r"^\s*PIN\s+(\S+)\s*$(.*?)^\s*END\s+\1\s*$", body, re.M | re.S):
        text = pin.group(2)
        direction = re.search(r"DIRECTION\s+(\S+)", text)
        use = re.search(r"USE\s+(\S+)", text)
        shapes, layer = [], None
        for line in text.splitlines():
            words = line.replace(";", " ").split()
            if words[:1] == ["LAYER"]:
                layer = words[1]
            elif words[:1] == ["RECT"]:
                shapes.append((layer, tuple(round(float(value), 4) for value in words[1:5])))
        pins[pin.group(1)] = (direction.group(1) if direction else None, use.group(1) if use else None,
                              sorted(shapes))
    return outline, pins


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--frozen", required=True, type=Path, help="LEF the frozen top was built with")
    parser.add_argument("--eco", required=True, type=Path, help="LEF of the partition's ECO")
    parser.add_argument("--macro", default="bsc_chain")
    args = parser.parse_args()

    frozen_outline, frozen_pins = read_macro(args.frozen, args.macro)
    eco_outline, eco_pins = read_macro(args.eco, args.macro)
    failures = []
    if frozen_outline[0] is None:
        failures.append(f"FAIL outline: {args.frozen} gives no SIZE")
    if frozen_outline != eco_outline:
        failures.append(f"FAIL outline: {args.eco} gives {eco_outline}, the frozen LEF {frozen_outline}")
    for name in sorted(set(frozen_pins) | set(eco_pins)):
        if name not in eco_pins:
            failures.append(f"FAIL pin {name}: missing from the ECO LEF")
        elif name not in frozen_pins:
            failures.append(f"FAIL pin {name}: not in the frozen LEF")
        elif frozen_pins[name] != eco_pins[name]:
            failures.append(f"FAIL pin {name}: direction, use or shapes differ")
    for line in failures[:20]:
        print(line)
    if len(failures) > 20:
        print(f"... and {len(failures) - 20} more differences")
    if failures:
        raise SystemExit(1)
    print(f"views: {args.eco} keeps the outline {eco_outline[0][0]} x {eco_outline[0][1]} um and all "
          f"{len(eco_pins)} pins of {args.frozen}")


if __name__ == "__main__":
    main()
