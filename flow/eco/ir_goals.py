#!/usr/bin/env python3
"""Worst drop of each rail before and after the IR hot-spot ECO, from the sign-off reports of both databases."""

import argparse
import json
import re
import sys
from pathlib import Path

RAILS = ("VDD", "VSS")
DROP = re.compile(r"^([0-9.]+) % \(at most [0-9.]+\), ([0-9.]+) mV at (\S+)")


def rail_drops(path):
    """Drop of each rail in percent, with its place, from a report's ir items."""
    try:
        report = json.loads(Path(path).read_text())
        items = {item["name"]: item["text"] for item in report["checks"]["ir"]["items"]}
    except (OSError, ValueError, KeyError, TypeError) as error:
        sys.exit(f"ir goals: {path}: no IR items ({error})")
    drops = {}
    for rail in RAILS:
        text = items.get(f"drop/{rail}")
        if text is None:
            sys.exit(f"ir goals: {path}: no drop/{rail} item")
        match = DROP.match(text)
        if not match:
            sys.exit(f"ir goals: {path}: unreadable drop/{rail} item: {text}")
        drops[rail] = (float(match.group(1)), match.group(3))
    return drops


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--level", action="append", required=True, metavar="NAME=FROZEN,ECO",
                        help="a level's sign-off report.json of the frozen and of the ECO database")
    parser.add_argument("--gain", type=float, required=True, help="least share taken off each rail's drop")
    parser.add_argument("--table", type=Path, required=True)
    args = parser.parse_args()

    lines = [f"IR drop at virus power before and after the ECO, each rail at least "
             f"{100 * args.gain:.0f}% lower", "",
             f"{'level':<10}{'rail':<6}{'frozen %':>10}{'ECO %':>9}{'goal %':>9}{'lower':>8}  worst cell after",
             "-" * 78]
    failures = []
    for entry in args.level:
        name, _, paths = entry.partition("=")
        frozen_path, _, eco_path = paths.partition(",")
        if not frozen_path or not eco_path:
            sys.exit(f"ir goals: --level {entry}: expected NAME=FROZEN,ECO")
        frozen = rail_drops(frozen_path)
        eco = rail_drops(eco_path)
        for rail in RAILS:
            goal = frozen[rail][0] * (1 - args.gain)
            lower = 1 - eco[rail][0] / frozen[rail][0]
            lines.append(f"{name:<10}{rail:<6}{frozen[rail][0]:>10.4f}{eco[rail][0]:>9.4f}{goal:>9.4f}"
                         f"{100 * lower:>7.1f}%  {eco[rail][1]}")
            if eco[rail][0] > goal:
                failures.append(f"FAIL {name} {rail}: {eco[rail][0]:.4f}% after the ECO, above the goal of "
                                f"{goal:.4f}% ({100 * lower:.1f}% lower)")
    text = "\n".join(lines + [""] + failures) + "\n"
    args.table.parent.mkdir(parents=True, exist_ok=True)
    args.table.write_text(text)
    print(text, end="")
    if failures:
        sys.exit(1)
    print("ir goals: every rail of every level met its goal")


if __name__ == "__main__":
    main()
