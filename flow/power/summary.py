#!/usr/bin/env python3
"""Standard-cell power of each workload from its power report, and the ratio of the virus to the workload."""
import argparse
import json
import re
import sys
from pathlib import Path

GROUPS = ("Sequential", "Combinational", "Clock", "Macro", "Pad", "Total")
NUMBER = r"(-?\d+(?:\.\d+)?(?:e[-+]?\d+)?)"
GROUP_LINE = re.compile(rf"^(\w+)\s+{NUMBER}\s+{NUMBER}\s+{NUMBER}\s+{NUMBER}\s+[\d.]+%$")
ANNOTATED = re.compile(r"^state pins annotated (\d+) of (\d+)$")
SRAM_COUNT = re.compile(r"^sram instances (\d+)$")
SRAM_LINE = re.compile(rf"^\s*{NUMBER}\s+{NUMBER}\s+{NUMBER}\s+{NUMBER}\s+\S+$")


def fail(message):
    print(f"power: {message}", file=sys.stderr)
    raise SystemExit(1)


def read_report(path):
    if not path.exists():
        fail(f"{path.name}: no power report, so the run is missing")
    groups = {}
    annotated = None
    srams = []
    sram_count = None
    for line in path.read_text().splitlines():
        if match := GROUP_LINE.match(line):
            if match.group(1) in GROUPS:
                groups[match.group(1)] = [float(match.group(i)) for i in range(2, 6)]
        elif match := ANNOTATED.match(line):
            annotated = (int(match.group(1)), int(match.group(2)))
        elif match := SRAM_COUNT.match(line):
            sram_count = int(match.group(1))
        elif sram_count is not None and (match := SRAM_LINE.match(line)):
            srams.append([float(match.group(i)) for i in range(1, 5)])
    missing = [group for group in GROUPS if group not in groups]
    if missing:
        fail(f"{path.name}: no line for {', '.join(missing)} in the power report")
    if annotated is None:
        fail(f"{path.name}: no count of annotated state pins")
    if sram_count is None or len(srams) != sram_count:
        fail(f"{path.name}: {len(srams)} SRAM lines for {sram_count} SRAM instances")
    # Standard cells are everything but the macros
    cells = [total - macro for total, macro in zip(groups["Total"], groups["Macro"])]
    return {"groups": groups, "cells": cells, "annotated": annotated, "srams": srams}


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--build", required=True, type=Path)
    parser.add_argument("--sustained", required=True)
    parser.add_argument("--virus", required=True)
    parser.add_argument("--min-share", type=float, required=True)
    parser.add_argument("--ratio", type=float, required=True, help="least virus to sustained ratio")
    parser.add_argument("--json", type=Path)
    args = parser.parse_args()

    results = {}
    for run in (args.sustained, args.virus):
        activity = args.build / f"{run}_activity.json"
        if not activity.exists():
            fail(f"{activity.name}: no activity summary, so the run is missing")
        results[run] = read_report(args.build / f"{run}_power.log")
        results[run]["activity"] = json.loads(activity.read_text())

    print(f"{'run':<12} {'internal':>10} {'switching':>10} {'leakage':>10} {'total':>10}   (mW, standard cells)")
    for run, result in results.items():
        print(f"{run:<12} " + " ".join(f"{1e3 * value:10.2f}" for value in result["cells"]))
    for run, result in results.items():
        done, listed = result["annotated"]
        activity = result["activity"]
        window = activity["window"]
        sram_power = [sram[3] for sram in result["srams"]]
        print(f"{run}: window {window['cycles']} cycles from {window['start_ns']:.3f} ns (symbol tag "
              f"{window['symbol']}), bench errors before its end {window['bench_errors']}, "
              f"simulator exit {window['simulator_exit']}")
        print(f"{run}: state pins annotated {done} of {listed} ({100 * done / listed:.1f}%), "
              f"{activity['state_pins_unknown']} with an unknown value in the window")
        print(f"{run}: {len(sram_power)} SRAMs {1e3 * sum(sram_power):.2f} mW "
              f"({1e3 * min(sram_power):.3f} to {1e3 * max(sram_power):.3f} mW each)")
        print(f"{run}: netlists " + ", ".join(f"{module} {digest}" for module, digest in activity["netlists"].items()))

    ratio = results[args.virus]["cells"][3] / results[args.sustained]["cells"][3]
    print(f"ratio {args.virus}/{args.sustained} {ratio:.3f} (at least {args.ratio:.2f})")
    if args.json:
        args.json.write_text(json.dumps({"ratio": ratio, "runs": results}, indent=2) + "\n")

    status = 0
    for run, result in results.items():
        done, listed = result["annotated"]
        if done < args.min_share * listed:
            print(f"power: {run} annotates {done} of {listed} state pins, under {100 * args.min_share:.0f}%")
            status = 1
    if ratio < args.ratio:
        print(f"power: the virus draws {ratio:.3f} times the sustained standard-cell power, under {args.ratio:.2f}")
        status = 1
    raise SystemExit(status)


if __name__ == "__main__":
    main()
