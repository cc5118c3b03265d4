#!/usr/bin/env python3
"""Inputs, results and maps of the top ECO's IR estimate at the sign-off's powers."""
import argparse
import csv
import json
import re
import sys
import tomllib
from pathlib import Path

import numpy as np

sys.path.insert(0, str(Path(__file__).resolve().parents[1] / "power"))
from ir_map import heat_map  # noqa: E402

NETS = ("VDD", "VSS")
REPORT = {
    "worst": re.compile(r"^Worstcase IR drop\s*:\s*(\S+) V"),
    "average": re.compile(r"^Average IR drop\s*:\s*(\S+) V"),
    "power": re.compile(r"^Total power\s*:\s*(\S+) W"),
}


def fail(message):
    print(f"eco ir: {message}", file=sys.stderr)
    raise SystemExit(1)


def read_sources(path):
    """Bump sources of the sign-off configuration, looked for in its included files as well."""
    if not path.exists():
        fail(f"{path}: no sign-off configuration")
    config = tomllib.loads(path.read_text())
    sources = dict(config.get("power", {}).get("sources", {}))
    for include in config.get("include", []):
        for net, points in read_sources(Path(include)).items():
            sources.setdefault(net, points)
    return sources


def inputs(args):
    """Instance powers of the top's own cells and the partitions, and one source file per net."""
    if not args.instances.exists():
        fail(f"{args.instances}: no instance powers")
    if not args.partition_report.exists():
        fail(f"{args.partition_report}: no partition report")
    partition_watts = json.loads(args.partition_report.read_text()).get("figures", {}).get("power_mw")
    if partition_watts is None:
        fail(f"{args.partition_report}: no power_mw figure")
    partition_watts *= 1e-3

    lines = []
    own = 0.0
    with open(args.instances) as handle:
        reader = csv.reader(handle, delimiter="\t")
        header = next(reader, None)
        if header is None or "total_w" not in header:
            fail(f"{args.instances}: no total_w column")
        column = header.index("total_w")
        for row in reader:
            if len(row) != len(header):
                fail(f"{args.instances}: unreadable line {chr(9).join(row)[:80]}")
            watts = float(row[column])
            if watts > 0:
                lines.append(f"{row[0]} {watts:.6e}")
                own += watts
    if not lines:
        fail(f"{args.instances}: no instance draws power")
    Path(f"{args.out}_powers.txt").write_text("".join(f"{line}\n" for line in lines))
    Path(f"{args.out}_partition.txt").write_text(f"{partition_watts:.6e}\n")

    sources = read_sources(args.config)
    for net, volts in zip(NETS, (args.supply, 0.0)):
        points = sources.get(net, [])
        if not points:
            fail(f"{args.config}: no {net} sources")
        Path(f"{args.out}_{net.lower()}_sources.csv").write_text(
            "".join(f"{x}, {y}, {args.source_size}, {volts}\n" for _, x, y in points))
        print(f"eco ir: {len(points)} {net} sources from {args.config}")
    print(f"eco ir: {len(lines)} top cells at {1e3 * own:.2f} mW, each partition at {1e3 * partition_watts:.3f} mW")


def read_run(prefix, supply):
    """{net: (x, y, drop, names, report)} of one estimate."""
    log = Path(f"{prefix}_ir.log")
    if not log.exists():
        fail(f"{log}: no log, so the IR run is missing")
    reports, current = {}, None
    for line in log.read_text().splitlines():
        match = re.match(r"^Net\s*:\s*(\S+)", line)
        if match:
            current = reports.setdefault(match.group(1), {})
            continue
        for key, pattern in REPORT.items():
            match = pattern.match(line)
            if match and current is not None:
                current[key] = float(match.group(1))
    run = {}
    for net in NETS:
        report = reports.get(net)
        if not report or set(report) != set(REPORT):
            fail(f"{log}: no full IR report for {net}")
        path = Path(f"{prefix}_{net.lower()}.csv")
        if not path.exists():
            fail(f"{path}: no voltage file")
        with open(path) as handle:
            rows = list(csv.DictReader(handle))
        if not rows:
            fail(f"{path}: no voltages")
        x = np.array([float(row["X location"]) for row in rows])
        y = np.array([float(row["Y location"]) for row in rows])
        volts = np.array([float(row["Voltage"]) for row in rows])
        drop = supply - volts if net == "VDD" else volts
        worst = int(np.argmax(drop))
        if abs(drop[worst] - report["worst"]) > 0.01 * report["worst"] + 1e-5:
            fail(f"{net}: worst drop {drop[worst]:.6f} V in {path.name}, {report['worst']:.6f} V in the log")
        run[net] = (x, y, drop, [row["Instance"] for row in rows], report)
    return run


def frozen_drops(path):
    """Worst drop of each rail (%) in the frozen database's sign-off report."""
    try:
        report = json.loads(path.read_text())
        checks = report["checks"]
        items = {item["name"]: item for item in (checks["ir"] if isinstance(checks, dict) else
                                                  next(c for c in checks if c.get("name") == "ir"))["items"]}
    except (OSError, ValueError, KeyError, StopIteration, TypeError) as error:
        fail(f"{path}: no IR result in the sign-off report ({error})")
    drops = {}
    for net in NETS:
        match = re.match(r"\s*([0-9.]+) %", items.get(f"drop/{net}", {}).get("text", ""))
        if not match:
            fail(f"{path}: no drop/{net} figure in the sign-off report's IR check")
        drops[net] = float(match.group(1))
    return drops


def compare(args):
    """Worst drop of each rail before and after, and the estimate's own gain against the goal."""
    before = read_run(args.before, args.supply)
    after = read_run(args.after, args.supply)
    frozen = frozen_drops(args.frozen_report) if args.frozen_report else dict(zip(NETS, args.frozen))
    rows, failures, result = [], [], {}
    for net in NETS:
        worst = {}
        for name, run in (("before", before), ("after", after)):
            x, y, drop, names, report = run[net]
            index = int(np.argmax(drop))
            worst[name] = (drop[index], x[index], y[index], names[index], report["average"])
        # The ECO is judged on the estimate's own gain. The frozen sign-off figure
        # only scales the estimate for the table.
        scale = frozen[net] / (100 * worst["before"][0] / args.supply)
        predicted = scale * 100 * worst["after"][0] / args.supply
        gain = 1 - worst["after"][0] / worst["before"][0]
        goal = frozen[net] * (1 - args.reduction)
        result[net] = {"frozen_pct": frozen[net], "scale": scale, "predicted_pct": predicted, "goal_pct": goal,
                       "gain": gain}
        for name in ("before", "after"):
            drop, x, y, cell, average = worst[name]
            result[net][name] = {"worst_mv": 1e3 * drop, "worst_pct": 100 * drop / args.supply,
                                 "average_mv": 1e3 * average, "at": [float(x), float(y)], "cell": cell}
            rows.append(f"{net:4} {name:7} {1e3 * drop:8.2f} {100 * drop / args.supply:7.3f} "
                        f"{1e3 * average:8.2f}  {x:8.2f} {y:7.2f}  {cell}")
        rows.append(f"{net:4} {'signoff':7} {'':8} {frozen[net]:7.3f} {'':8}  frozen sign-off, estimate "
                    f"scaled by {scale:.3f}")
        rows.append(f"{net:4} {'goal':7} {'':8} {goal:7.3f} {'':8}  scaled after {predicted:.3f}%, "
                    f"estimate {100 * gain:.1f}% lower")
        if gain < args.reduction:
            failures.append(f"FAIL {net}: the estimate falls by {100 * gain:.1f}%, less than "
                            f"{100 * args.reduction:.0f}%")

    # Maps of the spine in both runs, on the scale of the worst drop before
    for net in NETS:
        scale = float(before[net][2].max())
        for name, run in (("before", before), ("after", after)):
            x, y, drop, _, _ = run[net]
            shown = y >= args.map_bottom
            heat_map(Path(f"{args.maps}_{net.lower()}_{name}.png"), x[shown], y[shown], drop[shown], args.pitch,
                     args.zoom, scale)

    table = ["IR estimate of the top at virus power (mV, % of the supply)", "",
             "net  run        worst       %  average         x       y  cell",
             "-" * 78, *rows, ""]
    args.table.write_text("\n".join(table + failures) + "\n")
    args.json.write_text(json.dumps(result, indent=2) + "\n")
    print("\n".join(table + failures))
    if failures:
        raise SystemExit(1)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)
    make_inputs = commands.add_parser("inputs")
    make_inputs.add_argument("--instances", required=True, type=Path, help="sign-off instance powers (TSV)")
    make_inputs.add_argument("--partition-report", required=True, type=Path, help="partition sign-off report")
    make_inputs.add_argument("--config", required=True, type=Path, help="sign-off configuration with the sources")
    make_inputs.add_argument("--supply", required=True, type=float)
    make_inputs.add_argument("--source-size", type=float, default=1.6)
    make_inputs.add_argument("--out", required=True)
    make_compare = commands.add_parser("compare")
    make_compare.add_argument("--before", required=True, help="prefix of the frozen database's run")
    make_compare.add_argument("--after", required=True, help="prefix of the ECO database's run")
    make_compare.add_argument("--supply", required=True, type=float)
    frozen_source = make_compare.add_mutually_exclusive_group(required=True)
    frozen_source.add_argument("--frozen", type=float, nargs=2, metavar=("VDD", "VSS"),
                               help="sign-off drop of the frozen database (%%)")
    frozen_source.add_argument("--frozen-report", type=Path, help="the frozen database's sign-off report")
    make_compare.add_argument("--reduction", required=True, type=float, help="share the drop must fall by")
    make_compare.add_argument("--pitch", type=float, default=2.0)
    make_compare.add_argument("--zoom", type=int, default=1)
    make_compare.add_argument("--map-bottom", type=float, default=0.0, help="lowest pin drawn in the maps (um)")
    make_compare.add_argument("--maps", required=True, help="prefix of the map pictures")
    make_compare.add_argument("--table", required=True, type=Path)
    make_compare.add_argument("--json", required=True, type=Path)
    args = parser.parse_args()
    {"inputs": inputs, "compare": compare}[args.command](args)


if __name__ == "__main__":
    main()
