#!/usr/bin/env python3
"""Run the flat timing sessions of bsc in parallel and judge their summaries."""
import argparse
import concurrent.futures
import hashlib
import json
import os
import shlex
import subprocess
import sys
from pathlib import Path

SCRIPT = Path(__file__).resolve().parent / "flat_timing.tcl"
SIGNOFF_CORNER = {"slow": "SS", "fast": "FF"}


class Latency:
    def __init__(self, count, low, high, mean, low_pin, high_pin):
        self.count = int(count)
        self.low, self.high, self.mean = float(low), float(high), float(mean)
        self.low_pin, self.high_pin = low_pin, high_pin

    @property
    def spread(self):
        return self.high - self.low

    def row(self):
        return f"{self.count:>7}{self.low:>8.1f}{self.high:>8.1f}{self.mean:>8.1f}{self.spread:>8.1f}"

    def cell(self):
        return f"{self.low:>8.1f}{self.high:>8.1f}{self.mean:>8.1f}"


def pooled(groups):
    low = min(groups, key=lambda group: group.low)
    high = max(groups, key=lambda group: group.high)
    count = sum(group.count for group in groups)
    mean = sum(group.mean * group.count for group in groups) / count
    return Latency(count, low.low, high.high, mean, low.low_pin, high.high_pin)


def run_session(args, corner, mode, sdc):
    name = f"{mode}_{corner}"
    summary = args.out / f"{name}.txt"
    summary.unlink(missing_ok=True)
    env = dict(os.environ, CORNER=corner, MODE=mode, SDC=sdc, LEFS=" ".join(args.lefs),
               LIBS=" ".join(args.libs_slow if corner == "slow" else args.libs_fast),
               TOP_NETLIST=args.top_netlist, CHAIN_NETLIST=args.chain_netlist, TOP_SPEF=args.top_spef,
               CHAIN_SPEF=args.chain_spef, CHAIN_COPIES=str(args.copies), SUMMARY=str(summary),
               EXTRA_SDC=args.extra_sdc or "")
    with open(args.out / f"{name}.log", "w") as log:
        try:
            status = subprocess.run(shlex.split(args.run) + [str(SCRIPT)], env=env, stdout=log,
                                    stderr=subprocess.STDOUT, timeout=args.timeout).returncode
        except subprocess.TimeoutExpired:
            status = "time-out"
    return name, status, summary


def parse(summary):
    rows = {}
    if summary.exists():
        for line in summary.read_text().splitlines():
            key, *values = line.split("\t")
            rows.setdefault(key, []).append(values)
    return rows


def partition_figures(path):
    report = json.loads(Path(path).read_text())
    return report.get("figures", {}), report.get("inputs", {})


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--run", required=True, help="command that runs a Tcl script in the timer")
    parser.add_argument("--top-netlist", required=True)
    parser.add_argument("--chain-netlist", required=True)
    parser.add_argument("--top-spef", required=True)
    parser.add_argument("--chain-spef", required=True)
    parser.add_argument("--chain-def", required=True, help="the partition's DEF, to match its sign-off report")
    parser.add_argument("--chain-report", required=True, help="the partition's sign-off report.json")
    parser.add_argument("--lefs", nargs="+", required=True)
    parser.add_argument("--libs-slow", nargs="+", required=True)
    parser.add_argument("--libs-fast", nargs="+", required=True)
    parser.add_argument("--mode", nargs="+", required=True, metavar="NAME=SDC")
    parser.add_argument("--corners", nargs="+", default=["slow", "fast"])
    parser.add_argument("--copies", type=int, default=8)
    parser.add_argument("--extra-sdc", help="constraints read after the mode's")
    parser.add_argument("--unannotated-limit", type=float, default=1.0, help="percent of nets")
    parser.add_argument("--max-spread", type=float, default=30.0,
                        help="ps, clock latency spread over the top's and the partitions' registers at the slow corner")
    parser.add_argument("--jobs", type=int, default=4)
    parser.add_argument("--timeout", type=int, default=1200)
    parser.add_argument("--out", type=Path, required=True)
    parser.add_argument("--table", type=Path, required=True)
    args = parser.parse_args()
    args.out.mkdir(parents=True, exist_ok=True)

    failures = []
    modes = [entry.split("=", 1) for entry in args.mode]
    runs = [(corner, mode, sdc) for mode, sdc in modes for corner in args.corners]
    with concurrent.futures.ThreadPoolExecutor(args.jobs) as pool:
        results = list(pool.map(lambda run: run_session(args, *run), runs))

    # Partition's own hold figures, from its sign-off report
    own = {}
    note = ""
    try:
        figures, inputs = partition_figures(args.chain_report)
        current = hashlib.sha256(Path(args.chain_def).read_bytes()).hexdigest()
        recorded = next((value for key, value in inputs.items() if key.endswith("final.def")), None)
        if recorded != current:
            note = (f"note: the partition's sign-off report was made on another final.def "
                    f"({(recorded or 'none')[:12]}, now {current[:12]}), so its figures compare two databases")
        for corner, mode, _ in runs:
            key = f"hold_slack_{mode}_{SIGNOFF_CORNER[corner]}_ns"
            if key in figures:
                own[(mode, corner)] = figures[key] * 1000
            else:
                failures.append(f"the partition's report has no {key}")
    except (OSError, ValueError) as error:
        failures.append(f"partition report {args.chain_report}: {error}")

    lines = ["Flat timing of bsc (ps)", ""]
    header = (f"{'run':<12}{'setup WNS':>10}{'TNS':>9}{'viol':>6}{'hold WNS':>10}{'TNS':>9}{'viol':>6}"
              f"{'reset':>9}{'inside hold':>13}{'own hold':>10}{'unannot.':>10}")
    lines += [header, "-" * len(header)]
    details = []
    latency_lines = []
    copies = {}
    for name, status, summary in results:
        rows = parse(summary)
        if status != 0:
            failures.append(f"{name}: the session ended with {status} (log {args.out / (name + '.log')})")
        for values in rows.get("problem", []):
            failures.append(f"{name}: {values[0]}")
        for values in rows.get("sdc_message", []):
            details.append(f"{name}: constraints: {values[0]}")
        missing = [key for key in ("setup", "hold", "annotation", "reset", "cross_setup", "cross_hold",
                                   "inside_hold", "clocks", "latency", "done") if key not in rows]
        if missing:
            failures.append(f"{name}: no {', '.join(missing)} in {summary}")
            lines.append(f"{name:<12}(incomplete)")
            continue
        setup, hold = rows["setup"][0], rows["hold"][0]
        # Drivers with no load, such as the open outputs of spare gates, have
        # nothing to annotate and carry no timing, so the bound counts the rest
        nets, unannotated, loaded = (int(value) for value in rows["annotation"][0])
        share = 100.0 * loaded / nets if nets else 100.0
        inside = min(float(values[0]) for values in rows["inside_hold"])
        mode, corner = name.split("_")
        own_hold = own.get((mode, corner))
        lines.append(f"{name:<12}{float(setup[0]):>10.1f}{float(setup[1]):>9.1f}{int(setup[2]):>6}"
                     f"{float(hold[0]):>10.1f}{float(hold[1]):>9.1f}{int(hold[2]):>6}"
                     f"{float(rows['reset'][0][0]):>9.1f}{inside:>13.1f}"
                     f"{own_hold if own_hold is None else round(own_hold, 1)!s:>10}{share:>9.2f}%")
        for kind, value in (("setup", setup), ("hold", hold)):
            if float(value[0]) < 0 or int(value[2]):
                failures.append(f"{name}: {kind} WNS {float(value[0]):.1f} ps, {value[2]} violating endpoints")
        if float(rows["reset"][0][0]) < 0:
            failures.append(f"{name}: reset bound missed by {rows['reset'][0][0]} ps")
        if share > args.unannotated_limit:
            failures.append(f"{name}: {share:.2f}% of nets unannotated with loads, over {args.unannotated_limit}%")
        details.append(f"{name}: {unannotated} of {nets} nets unannotated ({share:.2f}%), {loaded} of them with loads")
        for kind in ("worst_setup", "worst_hold"):
            for v in rows.get(kind, []):
                details.append(f"{name}: {kind.replace('_', ' ')} {float(v[0]):.1f}: {v[1]} -> {v[2]} ({v[3]})")
        details.append(f"{name}: reset pins, worst bound: {' -> '.join(rows['reset'][0][0:3])} ({rows['reset'][0][3]})")
        for kind in ("cross_setup", "cross_hold"):
            details.append(f"{name}: {kind.replace('_', ' ')}, five worst through a partition's ports:")
            details += [f"    {float(v[0]):8.1f}  {v[1]} -> {v[2]} ({v[3]})" for v in rows[kind]]
        worst = min(rows["inside_hold"], key=lambda v: float(v[0]))
        details.append(f"{name}: worst hold inside a partition {float(worst[0]):.1f}: {worst[1]} -> {worst[2]}")

        if not rows["clocks"][0]:
            failures.append(f"{name}: no clocks")
        for clock in rows["clocks"][0]:
            try:
                groups = {values[1]: Latency(*values[2:]) for values in rows["latency"] if values[0] == clock}
            except (TypeError, ValueError):
                failures.append(f"{name}: unparsed latency line for {clock}")
                continue
            registers = [groups[group] for group in ("top", "partitions") if group in groups]
            if not registers:
                failures.append(f"{name}: no register latency for {clock}")
                continue
            groups["flat"] = pooled(registers)
            for group in ("top", "partitions", "flat", "sram", "spare"):
                if group in groups:
                    latency_lines.append(f"{name:<12}{clock:<9}{group:<12}{groups[group].row()}")
            flat = groups["flat"]
            details.append(f"{name}: {clock} earliest register {flat.low:.1f} at {flat.low_pin}, "
                           f"latest {flat.high:.1f} at {flat.high_pin}")
            if corner == "slow" and flat.spread > args.max_spread:
                failures.append(f"{name}: flat spread of {clock} {flat.spread:.1f} ps, above {args.max_spread:g} ps "
                                f"({flat.low_pin} at {flat.low:.1f}, {flat.high_pin} at {flat.high:.1f})")
        for values in rows.get("copy_latency", []):
            try:
                copies.setdefault((values[0], values[1]), {})[name] = Latency(*values[2:])
            except (TypeError, ValueError):
                failures.append(f"{name}: unparsed copy latency line {' '.join(values)}")

    lines += ["", "reset: worst slack of the paths from rst_n and reg_rst_n; inside hold: worst hold",
              "with both ends in one partition copy; own hold: the partition's sign-off figure at the",
              "same mode and corner; unannot.: share of nets whose driver has loads and no parasitics", ""]

    lines += ["Clock latency at the register clock pins (ps, late arrival of the rising edge)", "",
              f"{'run':<12}{'clock':<9}{'group':<12}{'count':>7}{'min':>8}{'max':>8}{'mean':>8}{'spread':>8}"]
    lines += latency_lines
    lines += ["", "top: the top's own registers; partitions: the registers of all copies; flat: both together.",
              f"The flat spread of each clock is held to {args.max_spread:g} ps at the slow corner, in both modes.",
              "The SRAM clock pins are listed apart for information, as the bound is on registers. So are",
              "the spare flops of both levels, whose D is tied and whose only paths are scan links: the",
              "timer holds those links, and a metal fix that uses a spare flop times it anew.", ""]
    names = [name for name, _, _ in results]
    for clock in sorted({clock for clock, _ in copies}):
        lines += [f"Latency in each partition copy, {clock} (min, max and mean of each run)", "",
                  f"{'copy':<10}" + "".join(f"{name:>24}" for name in names)]
        for copy in sorted({copy for key, copy in copies if key == clock}, key=lambda copy: (len(copy), copy)):
            sessions = copies[(clock, copy)]
            lines.append(f"{copy:<10}" + "".join(sessions[name].cell() if name in sessions else f"{'-':>24}"
                                                  for name in names))
        lines.append("")
    if note:
        lines += [note, ""]
    lines += details + [""]
    passed = "flat timing: all runs read, no negative slack"
    if "slow" in args.corners:
        passed += f", flat clock spread within {args.max_spread:g} ps"
    else:
        lines += ["The clock spread is not judged, as this run has no slow corner.", ""]
    lines += [f"FAIL {text}" for text in failures] or [passed]
    text = "\n".join(lines) + "\n"
    args.table.write_text(text)
    print(text, end="")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
