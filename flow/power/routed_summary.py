#!/usr/bin/env python3
"""Standard-cell power of the routed block per workload, level and group, and the ratio of the virus to the workload."""
import argparse
import json
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from summary import GROUP_LINE, GROUPS, SRAM_COUNT, SRAM_LINE, fail  # noqa: E402

PARTITION = re.compile(r"^(u_chain\d+)/")
COMPONENTS = ("internal", "switching", "leakage", "total")
CELL_GROUPS = ("sequential", "combinational", "clock")
ANNOTATED = re.compile(r"^pins annotated (\d+) of (\d+)$")
INSTANCE_COUNT = re.compile(r"^instance powers written (\d+)$")
# The instance sums must give the report's groups to within this share
SUM_TOLERANCE = 1e-3


def read_report(path):
    """Groups, SRAM lines, pin annotation and instance count of one power log."""
    if not path.exists():
        fail(f"{path.name}: no power report, so the run is missing")
    groups = {}
    annotated = written = sram_count = None
    srams = []
    for line in path.read_text().splitlines():
        if match := GROUP_LINE.match(line):
            if match.group(1) in GROUPS:
                groups[match.group(1)] = [float(match.group(i)) for i in range(2, 6)]
        elif match := ANNOTATED.match(line):
            annotated = (int(match.group(1)), int(match.group(2)))
        elif match := INSTANCE_COUNT.match(line):
            written = int(match.group(1))
        elif match := SRAM_COUNT.match(line):
            sram_count = int(match.group(1))
        elif sram_count is not None and written is None and (match := SRAM_LINE.match(line)):
            srams.append([float(match.group(i)) for i in range(1, 5)])
    missing = [group for group in GROUPS if group not in groups]
    if missing:
        fail(f"{path.name}: no line for {', '.join(missing)} in the power report")
    if annotated is None:
        fail(f"{path.name}: no count of annotated pins")
    if sram_count is None or len(srams) != sram_count:
        fail(f"{path.name}: {len(srams)} SRAM lines for {sram_count} SRAM instances")
    cells = [total - macro for total, macro in zip(groups["Total"], groups["Macro"])]
    return {"groups": groups, "cells": cells, "annotated": annotated, "srams": srams, "written": written}


def read_instances(path, sram_cell):
    """{level: {group: [internal, switching, leakage, total]}} of the standard cells, and SRAMs per level."""
    if not path.exists():
        fail(f"{path.name}: no instance powers, so the run is missing")
    levels = {}
    srams = {}
    rows = 0
    for line in path.read_text().splitlines():
        if line.startswith("#"):
            continue
        fields = line.split()
        if len(fields) != 7 or fields[2] not in CELL_GROUPS + ("macro",):
            fail(f"{path.name}: unreadable line {line[:80]}")
        name, master, group = fields[:3]
        match = PARTITION.match(name)
        level = match.group(1) if match else "top"
        rows += 1
        if master == sram_cell:
            srams[level] = srams.get(level, 0) + 1
            continue
        if group == "macro":
            fail(f"{path.name}: {name} ({master}) is a macro but no SRAM")
        sums = levels.setdefault(level, {g: [0.0] * 4 for g in CELL_GROUPS})[group]
        for index, value in enumerate(fields[3:]):
            sums[index] += float(value)
    return levels, srams, rows


def add(*rows):
    return [sum(values) for values in zip(*rows)]


def level_total(groups):
    return add(*groups.values())


def read_signoff(path):
    """Standard-cell figures of the sign-off's power check, in mW."""
    if path is None:
        return None
    if not path.exists():
        fail(f"{path}: no sign-off report to compare with")
    figures = json.loads(path.read_text()).get("figures", {})
    names = ("power_mw", "macro_power_mw", "sequential_power_mw", "combinational_power_mw", "clock_power_mw",
             "switching_power_mw")
    missing = [name for name in names if name not in figures]
    if missing:
        fail(f"{path}: no figure {', '.join(missing)}")
    return {name: figures[name] for name in names}


def millwatts(values):
    return " ".join(f"{1e3 * value:10.2f}" for value in values)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--build", required=True, type=Path, help="folder of the power reports")
    parser.add_argument("--activity", required=True, type=Path, help="folder of the gate-level runs' summaries")
    parser.add_argument("--sustained", required=True)
    parser.add_argument("--virus", required=True)
    parser.add_argument("--min-share", type=float, required=True)
    parser.add_argument("--ratio", type=float, required=True, help="least virus to sustained ratio")
    parser.add_argument("--partitions", type=int, required=True)
    parser.add_argument("--sram-cell", required=True)
    parser.add_argument("--signoff", type=Path, help="the partition's sign-off report, for its power figures")
    parser.add_argument("--json", type=Path)
    args = parser.parse_args()

    results = {}
    for run in (args.sustained, args.virus):
        activity = args.activity / f"{run}_activity.json"
        if not activity.exists():
            fail(f"{activity.name}: no activity summary, so the run is missing")
        result = read_report(args.build / f"{run}_power.log")
        result["activity"] = json.loads(activity.read_text())
        levels, srams, rows = read_instances(args.build / f"{run}_instances.txt", args.sram_cell)
        if result["written"] != rows:
            fail(f"{run}: {rows} instance lines, the report says {result['written']}")
        expected = ["top"] + [f"u_chain{index}" for index in range(args.partitions)]
        if sorted(levels) != sorted(expected):
            fail(f"{run}: levels {', '.join(sorted(levels))}, expected top and {args.partitions} partitions")
        for group in CELL_GROUPS:
            summed = sum(level[group][3] for level in levels.values())
            reported = result["groups"][group.capitalize()][3]
            if abs(summed - reported) > SUM_TOLERANCE * max(reported, 1e-9):
                fail(f"{run}: {group} cells sum to {1e3 * summed:.3f} mW, the report gives {1e3 * reported:.3f} mW")
        result["levels"] = levels
        result["level_srams"] = srams
        results[run] = result

    partitions = [f"u_chain{index}" for index in range(args.partitions)]
    print(f"{'run':<12} {'level':<9} {'group':<14} {'internal':>10} {'switching':>10} {'leakage':>10} "
          f"{'total':>10}   (mW, standard cells)")
    for run, result in results.items():
        levels = result["levels"]
        chains = {group: add(*(levels[name][group] for name in partitions)) for group in CELL_GROUPS}
        block = {group: add(*(level[group] for level in levels.values())) for group in CELL_GROUPS}
        mean = {group: [value / args.partitions for value in chains[group]] for group in CELL_GROUPS}
        for label, groups in (("top", levels["top"]), ("chain", mean), ("chains", chains), ("block", block)):
            for group in CELL_GROUPS:
                print(f"{run:<12} {label:<9} {group:<14} {millwatts(groups[group])}")
            print(f"{run:<12} {label:<9} {'all':<14} {millwatts(level_total(groups))}")
        for name in partitions:
            print(f"{run:<12} {name:<9} {'all':<14} {millwatts(level_total(levels[name]))}")
        result["chain_mean"] = mean
    print("chain is the mean of the partitions")

    for run, result in results.items():
        done, listed = result["annotated"]
        activity = result["activity"]
        window = activity["window"]
        sram_power = [sram[3] for sram in result["srams"]]
        totals = [level_total(result["levels"][name])[3] for name in partitions]
        print(f"{run}: window of {window['cycles']} cycles from {window['start_ns']:.3f} ns, cycles "
              f"{window['offset']} to {window['offset'] + window['cycles']} after the first transfer of symbol tag "
              f"{window['symbol']}, bench errors before its end {window['bench_errors']}, "
              f"simulator exit {window['simulator_exit']}")
        print(f"{run}: pins annotated {done} of {listed} ({100 * done / listed:.2f}%), "
              f"{activity['design_nets']} signals in the run, {activity['design_nets_unknown']} unknown for part "
              f"of the window, {activity['toggles_per_net_cycle']:.4f} toggles per signal and cycle")
        print(f"{run}: partitions {1e3 * min(totals):.2f} to {1e3 * max(totals):.2f} mW of standard cells each")
        print(f"{run}: {len(sram_power)} SRAMs {1e3 * sum(sram_power):.2f} mW in their power view")
        print(f"{run}: netlists " + ", ".join(f"{module} {digest}" for module, digest in activity["netlists"].items()))

    signoff = read_signoff(args.signoff)
    if signoff:
        mean = results[args.virus]["chain_mean"]
        ours = {group: 1e3 * mean[group][3] for group in CELL_GROUPS}
        theirs = {"sequential": signoff["sequential_power_mw"], "combinational": signoff["combinational_power_mw"],
                  "clock": signoff["clock_power_mw"]}
        print(f"{'partition, virus':<22} {'this run':>10} {'sign-off':>10}   (mW, standard cells)")
        for group in CELL_GROUPS:
            print(f"{group:<22} {ours[group]:10.2f} {theirs[group]:10.2f}")
        print(f"{'all':<22} {sum(ours.values()):10.2f} {signoff['power_mw'] - signoff['macro_power_mw']:10.2f}")
        print(f"{'switching':<22} {1e3 * add(*mean.values())[1]:10.2f} {signoff['switching_power_mw']:10.2f}")
        print(f"sign-off figures from {args.signoff}")

    ratio = results[args.virus]["cells"][3] / results[args.sustained]["cells"][3]
    print(f"ratio {args.virus}/{args.sustained} {ratio:.3f} (at least {args.ratio:.2f})")
    if args.json:
        summary = {"ratio": ratio, "signoff": signoff, "runs": {}}
        for run, result in results.items():
            summary["runs"][run] = {
                "block": dict(zip(COMPONENTS, result["cells"])),
                "levels": {name: {group: dict(zip(COMPONENTS, values)) for group, values in groups.items()}
                           for name, groups in result["levels"].items()},
                "srams": result["level_srams"],
                "sram_power": [sram[3] for sram in result["srams"]],
                "groups": result["groups"],
                "annotated": result["annotated"],
                "activity": result["activity"],
            }
        args.json.write_text(json.dumps(summary, indent=2) + "\n")

    status = 0
    for run, result in results.items():
        done, listed = result["annotated"]
        if done < args.min_share * listed:
            print(f"power: {run} annotates {done} of {listed} pins, under {100 * args.min_share:.0f}%")
            status = 1
    if ratio < args.ratio:
        print(f"power: the virus draws {ratio:.3f} times the sustained standard-cell power, under {args.ratio:.2f}")
        status = 1
    raise SystemExit(status)


if __name__ == "__main__":
    main()
