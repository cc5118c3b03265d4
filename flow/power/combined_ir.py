#!/usr/bin/env python3
"""Static IR drop of the whole block, both levels added, at a margin over each workload's power."""
import argparse
import json
import math
import re
from pathlib import Path

RAILS = ("VDD", "VSS")
LEVELS = {"chain": "partition", "top": "top"}
NUMBER = r"([0-9]+(?:\.[0-9]*)?(?:[eE][-+]?[0-9]+)?)"
SIGNOFF_DROP = re.compile(rf"^\s*{NUMBER}\s*%.*?,\s*{NUMBER}\s*mV\b")


class InputError(Exception):
    def __init__(self, *messages):
        super().__init__(*messages)
        self.messages = messages


def load_json(path, what):
    if not path.is_file():
        raise InputError(f"{what} {path} is missing")
    try:
        return json.loads(path.read_text())
    except (OSError, UnicodeDecodeError, json.JSONDecodeError) as error:
        raise InputError(f"{what} {path} cannot be read ({error})") from None


def lookup(data, keys, what):
    for key in keys:
        if not isinstance(data, dict) or key not in data:
            raise InputError(f"{what} has no {'.'.join(keys)}")
        data = data[key]
    return data


def drop(value, what):
    # NaN would compare false against the limit and so pass
    if isinstance(value, bool) or not isinstance(value, (int, float)) or not math.isfinite(value) or value < 0:
        raise InputError(f"{what} is {value!r}, which is no drop")
    return float(value)


def map_drops(directory, run, level, supply):
    """Worst drop of each rail in percent of the supply, from one IR map."""
    path = directory / f"{run}_{level}.json"
    result = load_json(path, "IR map")
    return {rail: 100 * drop(lookup(result, (rail, "worst_v"), f"IR map {path}"), f"{rail} worst_v in {path}") / supply
            for rail in RAILS}


def signoff_rail(texts, rail, what, supply):
    name = f"drop/{rail}"
    text = texts.get(name)
    if not isinstance(text, str):
        raise InputError(f"{what}: the ir check has no {name} item")
    match = SIGNOFF_DROP.match(text)
    if not match:
        raise InputError(f"{what}: {name} reads {text!r}, in which no drop in % and mV was found")
    percent = drop(float(match.group(1)), f"{name} in {what}")
    millivolts = float(match.group(2))

    # The sign-off rounds its mV to three digits, so the two agree to well within 2%
    if abs(percent - millivolts / (10 * supply)) > 0.02 * percent + 1e-3:
        raise InputError(f"{what}: {name} gives {percent:g}% for {millivolts:g} mV, "
                         f"which is not a share of {supply:g} V")
    return percent


def map_power(directory, run, level):
    """Power in mW that an IR map was drawn with, both rails alike."""
    path = directory / f"{run}_{level}.json"
    result = load_json(path, "IR map")
    return 1e3 * drop(lookup(result, ("VDD", "power_w"), f"IR map {path}"), f"VDD power_w in {path}")


def signoff_power(path):
    """Power in mW of the sign-off's own power run, which its IR run rests on, or None where not given."""
    report = load_json(path, "sign-off report")
    value = report.get("figures", {}).get("power_mw") if isinstance(report.get("figures"), dict) else None
    return float(value) if isinstance(value, (int, float)) and math.isfinite(value) else None


def signoff_drops(path, supply):
    """Worst drop of each rail in percent of the supply, from the items of the sign-off's ir check."""
    report = load_json(path, "sign-off report")
    what = f"sign-off report {path}"
    items = lookup(report, ("checks", "ir", "items"), what)
    texts = {item.get("name"): item.get("text") for item in items if isinstance(item, dict)} \
        if isinstance(items, list) else {}
    drops = {}
    problems = []
    for rail in RAILS:
        try:
            drops[rail] = signoff_rail(texts, rail, what, supply)
        except InputError as error:
            problems.extend(error.messages)
    if problems:
        raise InputError(*problems)
    return drops


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--maps", required=True, type=Path, help="folder of the IR maps' JSON results")
    parser.add_argument("--sustained", required=True, help="run name of the sustained workload")
    parser.add_argument("--virus", required=True, help="run name of the power virus")
    parser.add_argument("--signoff", required=True, action="append", metavar="LEVEL=REPORT",
                        help="sign-off report of a level, whose IR run is at virus power")
    parser.add_argument("--supply", required=True, type=float, help="supply in V")
    parser.add_argument("--scale", required=True, type=float, help="power over the workload's own")
    parser.add_argument("--limit", required=True, type=float, help="largest drop at the scaled power, as a share")
    parser.add_argument("--table", required=True, type=Path)
    args = parser.parse_args()

    reports = {}
    for entry in args.signoff:
        level, _, report = entry.partition("=")
        if level not in LEVELS or not report:
            parser.error(f"--signoff {entry}: expected LEVEL=REPORT with LEVEL one of {', '.join(LEVELS)}")
        reports[level] = Path(report)
    for level in LEVELS:
        if level not in reports:
            parser.error(f"--signoff: no report for the level {level}")

    lines = []
    errors = []

    def attempt(read, *arguments):
        try:
            return read(*arguments)
        except InputError as error:
            errors.extend(error.messages)
            return None

    # Figures of each level
    # figures[run][level][rail] = (percent, source)
    figures = {}
    choices = []
    for run in (args.virus, args.sustained):
        figures[run] = {}
        for level in LEVELS:
            maps = attempt(map_drops, args.maps, run, level, args.supply)
            signoff = attempt(signoff_drops, reports[level], args.supply) if run == args.virus else {}
            if maps is None or signoff is None:
                continue
            figures[run][level] = {}
            for rail in RAILS:
                source, percent = "map", maps[rail]
                if rail in signoff:
                    if signoff[rail] > percent:
                        source, percent = "sign-off", signoff[rail]
                    choices.append(f"{run} {LEVELS[level]} {rail}: map {maps[rail]:.3f}%, "
                                   f"sign-off {signoff[rail]:.3f}%, the {source} figure is used")
                figures[run][level][rail] = (percent, source)

    # Table
    limit = 100 * args.limit
    lines.append(f"{'workload':<12} {'rail':<4} {'partition':>9} {'from':<8} {'top':>7} {'from':<8} {'sum':>7} "
                 f"{f'x{args.scale:g}':>7} {f'x{args.scale:g}':>7} {'limit':>6}  result")
    lines.append(f"{'':<12} {'':<4} {'(%)':>9} {'':<8} {'(%)':>7} {'':<8} {'(%)':>7} {'(%)':>7} {'(mV)':>7} "
                 f"{'(%)':>6}")
    over = []
    for run in (args.virus, args.sustained):
        for rail in RAILS:
            if any(level not in figures[run] for level in LEVELS):
                lines.append(f"{run:<12} {rail:<4} {'-':>9} {'':<8} {'-':>7} {'':<8} {'-':>7} {'-':>7} {'-':>7} "
                             f"{limit:6.2f}  FAIL")
                continue
            chain, chain_source = figures[run]["chain"][rail]
            top, top_source = figures[run]["top"][rail]
            total = chain + top
            scaled = args.scale * total
            result = "PASS" if scaled <= limit else "FAIL"
            lines.append(f"{run:<12} {rail:<4} {chain:9.3f} {chain_source:<8} {top:7.3f} {top_source:<8} "
                         f"{total:7.3f} {scaled:7.3f} {10 * args.supply * scaled:7.2f} {limit:6.2f}  {result}")
            if result == "FAIL":
                over.append(f"FAIL {run} {rail}: {chain:.3f}% + {top:.3f}% = {total:.3f}%, "
                            f"{scaled:.3f}% at {args.scale:g} times power, over {limit:.2f}%")
    lines.append(f"supply {args.supply:g} V, the virus is {args.virus} and the sustained workload {args.sustained}")
    lines.extend(choices)

    # Power behind each figure: a map's drop rests on the routed power run,
    # the sign-off's on its own power run
    for run in (args.virus, args.sustained):
        for level in LEVELS:
            try:
                drawn = f"map {map_power(args.maps, run, level):.2f} mW"
            except InputError:
                continue
            if run == args.virus:
                try:
                    own = signoff_power(reports[level])
                except InputError:
                    own = None
                drawn += f", sign-off {own:.2f} mW" if own is not None else ", sign-off power not in its report"
            lines.append(f"{run} {LEVELS[level]} power: {drawn}")

    # Verdict
    lines.extend(f"FAIL input: {error}" for error in errors)
    lines.extend(over)
    if errors:
        lines.append("combined IR: FAIL, some inputs could not be read, so the block is not judged")
    elif over:
        lines.append(f"combined IR: FAIL, {len(over)} {'rail' if len(over) == 1 else 'rails'} over {limit:.2f}% at {args.scale:g} times power")
    else:
        lines.append(f"combined IR: PASS, every rail of both workloads within {limit:.2f}% at {args.scale:g} times power")

    print("\n".join(lines))
    args.table.parent.mkdir(parents=True, exist_ok=True)
    args.table.write_text("\n".join(lines) + "\n")
    raise SystemExit(2 if errors else 1 if over else 0)


if __name__ == "__main__":
    main()
