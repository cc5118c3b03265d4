#!/usr/bin/env python3
"""Table of the worst IR drops of each workload, level and rail, against the specification's limits."""
import argparse
import json
import sys
from pathlib import Path


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--build", required=True, type=Path)
    parser.add_argument("--runs", required=True, nargs="+")
    parser.add_argument("--virus", required=True)
    parser.add_argument("--limit", required=True, action="append", metavar="LEVEL=SHARE",
                        help="largest drop at virus power as a share of the supply")
    parser.add_argument("--supply", required=True, type=float)
    args = parser.parse_args()

    limits = {level: float(share) for level, share in (item.split("=") for item in args.limit)}
    print(f"{'run':<12} {'level':<6} {'rail':<4} {'power':>9} {'worst':>9} {'worst':>7} {'average':>9} "
          f"{'limit':>6}  worst place")
    print(f"{'':<12} {'':<6} {'':<4} {'(mW)':>9} {'(mV)':>9} {'(%)':>7} {'(mV)':>9} {'(%)':>6}")
    over = []
    for run in args.runs:
        for level, limit in limits.items():
            path = args.build / f"{run}_{level}.json"
            if not path.exists():
                print(f"ir: {path.name}: no result, so the IR run is missing", file=sys.stderr)
                raise SystemExit(1)
            result = json.loads(path.read_text())
            for rail in ("VDD", "VSS"):
                entry = result[rail]
                share = entry["worst_share"]
                x, y = entry["worst_at"]
                print(f"{run:<12} {level:<6} {rail:<4} {1e3 * entry['power_w']:9.2f} {1e3 * entry['worst_v']:9.2f} "
                      f"{100 * share:7.2f} {1e3 * entry['average_v']:9.2f} {100 * limit:6.2f}  "
                      f"{x:.1f} {y:.1f} um ({entry['worst_instance']})")
                if run == args.virus and share > limit:
                    over.append(f"{level} {rail} {100 * share:.2f}% over {100 * limit:.2f}%")
    print(f"supply {args.supply} V; limits apply at virus power ({args.virus})")
    # The sign-off judges IR at each level, so these maps only report a miss
    for line in over:
        print(f"ir: over the limit at virus power: {line}")
    if not over:
        print("ir: every level is within its limit at virus power")


if __name__ == "__main__":
    main()
