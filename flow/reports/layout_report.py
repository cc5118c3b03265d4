#!/usr/bin/env python3
"""Utilization, clock latency and clock-pin slew of both routed levels."""
import argparse
import concurrent.futures
import os
import re
import shlex
import statistics
import subprocess
import sys
from pathlib import Path

HERE = Path(__file__).resolve().parent
STAGES = ("floorplan", "place", "final")
CORNERS = ("slow", "fast")


def run(args, script, name, env):
    summary = args.out / f"{name}.txt"
    summary.unlink(missing_ok=True)
    with open(args.out / f"{name}.log", "w") as log:
        try:
            status = subprocess.run(shlex.split(args.run) + [str(HERE / script)],
                                    env=dict(os.environ, SUMMARY=str(summary), **env), stdout=log,
                                    stderr=subprocess.STDOUT, timeout=args.timeout).returncode
        except subprocess.TimeoutExpired:
            status = "time-out"
    rows = {}
    if summary.exists():
        for line in summary.read_text().splitlines():
            key, *values = line.split("\t")
            rows.setdefault(key, []).append(values)
    return name, status, rows


def flat_spread(path):
    """Latency spread of each clock over the top's and the partitions' registers in a flat summary."""
    try:
        text = Path(path).read_text()
    except OSError as error:
        return {}, [f"flat summary {path}: {error}"]
    rows = {}
    for line in text.splitlines():
        key, *values = line.split("\t")
        rows.setdefault(key, []).append(values)
    problems = []
    if rows.get("corner") != [["slow"]] or rows.get("mode") != [["func"]]:
        problems.append(f"flat summary {path}: not the slow func session")
    if "done" not in rows:
        problems.append(f"flat summary {path}: incomplete")
    spreads = {}
    for values in rows.get("latency", []):
        if len(values) < 6 or values[1] not in ("top", "partitions", "sram", "spare"):
            problems.append(f"flat summary {path}: unparsed latency line {' '.join(values)}")
            continue
        if values[1] in ("sram", "spare"):
            continue
        try:
            low, high = float(values[3]), float(values[4])
        except ValueError:
            problems.append(f"flat summary {path}: unparsed latency line {' '.join(values)}")
            continue
        old_low, old_high = spreads.get(values[0], (low, high))
        spreads[values[0]] = (min(low, old_low), max(high, old_high))
    if not spreads:
        problems.append(f"flat summary {path}: no register latency")
    return {clock: high - low for clock, (low, high) in spreads.items()}, problems


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--run", required=True, help="command that runs a Tcl script in the layout tool")
    parser.add_argument("--level", nargs=3, action="append", required=True, metavar=("NAME", "FOLDER", "SDC"),
                        help="a level's name, its build folder and its constraints")
    parser.add_argument("--libs-slow", nargs="+", required=True)
    parser.add_argument("--libs-fast", nargs="+", required=True)
    parser.add_argument("--top-libs-slow", nargs="*", default=[], help="partition views for the top")
    parser.add_argument("--top-libs-fast", nargs="*", default=[])
    parser.add_argument("--sdc-files", nargs="+", required=True, help="constraints searched for clock slew limits")
    parser.add_argument("--start", type=float, default=53.0, help="the partition's starting utilization, percent")
    parser.add_argument("--flat-summary", required=True, help="the flat timing's summary of the slow func session")
    parser.add_argument("--max-spread", type=float, default=30.0, help="ps, clock latency spread at the top at SS")
    parser.add_argument("--jobs", type=int, default=4)
    parser.add_argument("--timeout", type=int, default=1200)
    parser.add_argument("--out", type=Path, required=True)
    parser.add_argument("--table", type=Path, required=True)
    args = parser.parse_args()
    args.out.mkdir(parents=True, exist_ok=True)

    jobs = []
    for name, folder, sdc in args.level:
        for stage in STAGES:
            jobs.append(("layout_area.tcl", f"area_{name}_{stage}", {"DB": f"{folder}/{stage}.odb"}))
        for corner in CORNERS:
            libs = args.libs_slow if corner == "slow" else args.libs_fast
            extra = (args.top_libs_slow if corner == "slow" else args.top_libs_fast) if name == "bsc" else []
            jobs.append(("layout_clock.tcl", f"clock_{name}_{corner}",
                         {"DB": f"{folder}/final.odb", "SPEF": f"{folder}/final.spef", "SDC": sdc,
                          "LIBS": " ".join(libs + extra)}))
    with concurrent.futures.ThreadPoolExecutor(args.jobs) as pool:
        results = {name: (status, rows) for name, status, rows in
                   pool.map(lambda job: run(args, *job), jobs)}

    failures = []
    messages = []
    for name, (status, rows) in results.items():
        if status != 0:
            failures.append(f"{name}: the session ended with {status} (log {args.out / (name + '.log')})")
        failures += [f"{name}: {values[0]}" for values in rows.get("problem", [])]
        messages += [f"{name}: constraints: {values[0]}" for values in rows.get("sdc_message", [])]
        if "done" not in rows:
            failures.append(f"{name}: incomplete summary")
        for nets, unannotated, loaded in rows.get("annotation", []):
            share = 100.0 * int(loaded) / max(int(nets), 1)
            if int(loaded) < 0 or share > 1.0:
                failures.append(f"{name}: unannotated drivers with loads {loaded} of {nets} nets ({share:.1f}%), "
                                f"{unannotated} unannotated in all")

    lines = ["Layout report of both levels", "", "Utilization: cells (taps, fill and decap out) and macros over the core",
             "", f"{'level':<11}{'stage':<11}{'core um2':>10}{'cells um2':>11}{'macros um2':>12}{'taps um2':>10}"
             f"{'util.':>8}{'with taps':>11}"]
    for name, _, _ in args.level:
        for stage in STAGES:
            rows = results[f"area_{name}_{stage}"][1]
            if "area" not in rows:
                lines.append(f"{name:<11}{stage:<11}(not read)")
                continue
            core, cells, taps, macros, _ = (float(value) for value in rows["area"][0])
            share = 100 * (cells + macros) / core
            lines.append(f"{name:<11}{stage:<11}{core:>10.0f}{cells:>11.0f}{macros:>12.0f}{taps:>10.0f}"
                         f"{share:>7.1f}%{100 * (cells + macros + taps) / core:>10.1f}%")
    lines.append(f"(the partition's starting utilization in the specification: {args.start:g}%)")

    lines += ["", "Clock latency at the sinks (ps, late arrival of the rising edge, final database and SPEF)", "",
              f"{'level':<11}{'corner':<7}{'clock':<9}{'sinks':<11}{'count':>6}{'min':>8}{'max':>8}{'mean':>8}"
              f"{'skew':>8}{'worst slew':>12}"]
    means = {}
    for name, _, _ in args.level:
        for corner in CORNERS:
            rows = results[f"clock_{name}_{corner}"][1]
            groups = {}
            for clock, kind, latency, slew, _pin in rows.get("sink", []):
                groups.setdefault((clock, kind), []).append((float(latency), float(slew)))
            if not groups:
                failures.append(f"clock_{name}_{corner}: no clock sinks read")
            for (clock, kind), values in sorted(groups.items()):
                latencies = [value[0] for value in values]
                mean = statistics.fmean(latencies)
                means[(name, corner, clock, kind)] = (min(latencies), max(latencies), mean, len(latencies))
                lines.append(f"{name:<11}{corner:<7}{clock:<9}{kind:<11}{len(values):>6}{min(latencies):>8.1f}"
                             f"{max(latencies):>8.1f}{mean:>8.1f}{max(latencies) - min(latencies):>8.1f}"
                             f"{max(value[1] for value in values):>12.1f}")
    lines += ["", "skew: max less min latency of the group, without common-path credit; worst slew: the",
              "largest transition at a clock pin of the group, for information only"]

    # The partition clock pins are a group of their own. The top's tree reaches
    # each pin early by the partition's insertion delay, so the pins plus
    # that delay are compared with the top's own registers.
    lines += ["", "Partition clock pins against the top's own registers (ps, clk)", "",
              f"{'corner':<8}{'pins':>6}{'pin mean':>10}{'top regs':>10}{'offset':>8}{'partition':>11}{'sum':>8}"
              f"{'difference':>12}"]
    for corner in CORNERS:
        pin = means.get(("bsc", corner, "clk", "partition"))
        inside = means.get(("bsc_chain", corner, "clk", "register"))
        top = means.get(("bsc", corner, "clk", "register"))
        if not (pin and inside and top):
            failures.append(f"{corner}: latencies missing for the partition comparison")
            continue
        total = pin[2] + inside[2]
        lines.append(f"{corner:<8}{pin[3]:>6}{pin[2]:>10.1f}{top[2]:>10.1f}{pin[2] - top[2]:>8.1f}{inside[2]:>11.1f}"
                     f"{total:>8.1f}{total - top[2]:>12.1f}")
    lines += ["offset: the pins' mean less the top's register mean; partition: the partition's own register",
              "mean, its insertion delay; sum: pin mean plus partition, against the top's registers"]

    # Spread of each of the top's clocks at SS, its own registers in the
    # layout database and the flat figure over both levels' registers
    flat, problems = flat_spread(args.flat_summary)
    failures += problems
    own = {clock: (high - low) for (name, corner, clock, kind), (low, high, _, _) in means.items()
           if name == "bsc" and corner == "slow" and kind == "register"}
    if not own:
        failures.append("no register latency of the top at the slow corner")
    lines += ["", f"Clock spread of the top at SS (ps, at most {args.max_spread:g})", "",
              f"{'clock':<9}{'own registers':>15}{'flat':>8}"]
    for clock in sorted(own):
        flat_text = f"{flat[clock]:>8.1f}" if clock in flat else f"{'-':>8}"
        lines.append(f"{clock:<9}{own[clock]:>15.1f}{flat_text}")
        if own[clock] > args.max_spread:
            failures.append(f"spread of {clock} over the top's own registers {own[clock]:.1f} ps, "
                            f"above {args.max_spread:g} ps")
        if clock not in flat:
            failures.append(f"flat summary {args.flat_summary}: no register latency for {clock}")
        elif flat[clock] > args.max_spread:
            failures.append(f"flat spread of {clock} {flat[clock]:.1f} ps, above {args.max_spread:g} ps")
    lines += ["own registers: the top's registers in its final database; flat: the top's and the partitions'",
              f"registers together, from {args.flat_summary}. The partition clock pins are",
              "kept out of both, because the top's tree reaches them early by the partition's own insertion delay."]

    # Clock-path slew limits in the constraints
    limits = []
    for path in args.sdc_files:
        try:
            text = Path(path).read_text()
        except OSError as error:
            failures.append(f"constraints {path}: {error}")
            continue
        limits += [f"{path}: {line.strip()}" for line in text.splitlines()
                   if re.search(r"set_max_transition\b.*-clock_path", line) and not line.strip().startswith("#")]
    lines += ["", f"set_max_transition -clock_path in {' '.join(args.sdc_files)}:"]
    if limits:
        lines += [f"  {line}" for line in limits]
        failures.append("the constraints set a clock-path slew limit, which this report does not check")
    else:
        lines.append("  none, so the clock-pin slews above are information only")

    lines += [""] + messages
    lines += [""] + ([f"FAIL {text}" for text in failures] or [
        f"layout report: every database read, clock spread of the top within {args.max_spread:g} ps"])
    text = "\n".join(lines) + "\n"
    args.table.write_text(text)
    print(text, end="")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
