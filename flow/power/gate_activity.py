#!/usr/bin/env python3
"""SAIF of every net of the routed netlists over the power window, from the gate-level run's own SAIF."""
import argparse
import hashlib
import json
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from activity import fail, read_window  # noqa: E402

DURATION = re.compile(r"^\(DURATION (\d+)\)\s*$")
TIMESCALE = re.compile(r"^\(TIMESCALE (\d+)\s*(ps|fs|ns)\)\s*$")
INSTANCE = re.compile(r"^\s*\(INSTANCE (\S+)")
STATES = re.compile(r"\((T0|T1|TZ|TX|TB|TC|IG) (\d+)\)")
UNITS = {"fs": 1e-3, "ps": 1.0, "ns": 1e3}


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--raw", required=True, type=Path, help="the simulator's SAIF, from time zero")
    parser.add_argument("--log", required=True, help="simulation log with the window lines")
    parser.add_argument("--offset", required=True, type=int,
                        help="clk cycles from the symbol's first transfer to the window's start")
    parser.add_argument("--netlist", action="append", required=True, metavar="MODULE=FILE")
    parser.add_argument("--scope", required=True, help="the design's instance, with / between levels")
    parser.add_argument("--saif", required=True, type=Path)
    parser.add_argument("--summary", required=True, type=Path)
    args = parser.parse_args()

    window = read_window(args.log)
    if window["simulator_exit"] != 0:
        fail(f"{args.log}: the simulator exited with {window['simulator_exit']}")
    if window["offset"] != args.offset:
        fail(f"{args.log}: the window opens {window['offset']} cycles into symbol tag {window['symbol']}, "
             f"expected {args.offset}")
    if not args.raw.exists():
        fail(f"{args.raw}: the simulator wrote no SAIF")
    scope = args.scope.split("/")

    # The simulator counts toggles from the dump's start, but its duration
    # and T0 run from time zero. Both are cut back to the window here.
    unit = None
    duration = None
    window_length = None
    found = False
    path = []
    nets = design_nets = unknown = 0
    toggles = 0
    with open(args.raw) as source, open(args.saif, "w") as out:
        for line in source:
            if duration is None:
                if match := TIMESCALE.match(line):
                    unit = UNITS[match.group(2)] * int(match.group(1))
                elif match := DURATION.match(line):
                    if unit is None:
                        fail(f"{args.raw}: no TIMESCALE before DURATION")
                    duration = int(match.group(1))
                    start = round(window["start_ns"] * 1e3 / unit)
                    end = round(window["end_ns"] * 1e3 / unit)
                    if abs(duration - end) > 1e3 / unit:
                        fail(f"{args.raw}: duration {duration} does not end at the window's end {end}")
                    window_length = duration - start
                    line = f"(DURATION {window_length})\n"
                out.write(line)
                continue
            stripped = line.strip()
            if match := INSTANCE.match(line):
                path.append(match.group(1))
                found = found or path == scope
            elif stripped in ("(NET", "(PORT"):
                path.append(None)
            elif stripped == ")":
                if path:
                    path.pop()
            elif "(T1 " in line:
                states = dict((key, int(value)) for key, value in STATES.findall(line))
                busy = states.get("T1", 0) + states.get("TZ", 0) + states.get("TX", 0) + states.get("TB", 0)
                if busy > window_length:
                    fail(f"{args.raw}: {line.strip()[:80]} spends more than the window outside 0")
                line = re.sub(r"\(T0 \d+\)", f"(T0 {window_length - busy})", line, count=1)
                nets += 1
                if path[:len(scope)] == scope:
                    design_nets += 1
                    toggles += states.get("TC", 0)
                    if states.get("TX", 0) > 0:
                        unknown += 1
            out.write(line)
    if duration is None:
        fail(f"{args.raw}: no DURATION")
    if not found:
        fail(f"{args.raw}: no scope {args.scope}")

    netlists = dict(item.split("=", 1) for item in args.netlist)
    cycles = window["cycles"]
    summary = {
        "netlists": {module: hashlib.sha256(Path(path).read_bytes()).hexdigest()[:12]
                     for module, path in netlists.items()},
        "window": window,
        "duration_ps": round(window_length * unit),
        "nets": nets,
        "design_nets": design_nets,
        "design_nets_unknown": unknown,
        "toggles_per_net_cycle": toggles / design_nets / cycles if design_nets else 0.0,
    }
    args.summary.write_text(json.dumps(summary, indent=2) + "\n")
    print(f"activity: window {cycles} cycles from {window['start_ns']:.3f} ns ({window['offset']} cycles into "
          f"symbol tag {window['symbol']}), "
          f"{design_nets} signals under {args.scope}, {unknown} of them unknown for part of the window, "
          f"{summary['toggles_per_net_cycle']:.4f} toggles per signal and cycle")


if __name__ == "__main__":
    main()
