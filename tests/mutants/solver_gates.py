#!/usr/bin/env python3
"""Mutants of the solver's clock-gate enables, each run through every testbench run."""
import argparse
import json
import os
import re
import shlex
import shutil
import signal
import subprocess
import sys
import time
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

KILLED = "killed"
SURVIVES = re.compile(r"^survives: .+, caught by .+$")


def gate_enable(gate, enable):
    """Original and mutated opening of one gate instance, with its enable."""
    head = f"  bsc_clock_gate u_{gate}_gate (\n    .clk         (clk),\n"
    return head + "    .enable      (clock_open),", head + f"    .enable      ({enable}),"


OPEN = "  assign clock_open = start_now || busy || drain_q != 6'd0;"
FREE_CLOCK = ("survives: every gated register sees the free clock, as before the gates went in, "
              "caught by the gated-clocks check of the sustained window, where the solver's gates must stay shut")
UNSEEN = "caught by no check, as no sequence at the pins tells it from the design"
RUN_DOWN = ("survives: the unit is empty when a pass ends and an abort clears it on an edge the gate passes, "
            "so the edges it misses move nothing, " + UNSEEN)
FIT_IDLE = ("survives: the fit is idle before a pass starts, and a division cut off by an abort ends in the "
            "first 32 cycles of the next pass, long before the fit asks for a quotient, " + UNSEEN)
DIVIDER = ("survives: a division cut off by an abort ends in the first 32 cycles of the next pass, long before "
           "the fit asks for a quotient, and the multiplier restarts on every start, " + UNSEEN)

MUTANTS = [
    {"name": "open", "original": OPEN, "replacement": "  assign clock_open = 1'b1;",
     "expected": FREE_CLOCK},
    {"name": "no_start", "original": OPEN, "replacement": "  assign clock_open = busy || drain_q != 6'd0;",
     "expected": KILLED},
    {"name": "no_busy", "original": OPEN, "replacement": "  assign clock_open = start_now || drain_q != 6'd0;",
     "expected": KILLED},
    {"name": "no_drain", "original": OPEN, "replacement": "  assign clock_open = start_now || busy;",
     "expected": KILLED},
    {"name": "drain_one", "original": "  localparam int DRAIN_CYCLES = 48;",
     "replacement": "  localparam int DRAIN_CYCLES = 1;", "expected": DIVIDER},
    {"name": "drain_stuck", "original": "      drain_q <= drain_q - 6'd1;",
     "replacement": "      drain_q <= drain_q;", "expected": FREE_CLOCK},
    {"name": "drain_at_start", "original": "    end else if (busy) begin\n      drain_q <= 6'(DRAIN_CYCLES);",
     "replacement": "    end else if (start_now) begin\n      drain_q <= 6'(DRAIN_CYCLES);", "expected": KILLED},
]
for unit, expected in [("lane0", RUN_DOWN), ("lane1", RUN_DOWN), ("fit", FIT_IDLE), ("residual", RUN_DOWN),
                       ("sequencer", KILLED), ("ramp", KILLED)]:
    original, replacement = gate_enable(unit, "busy")
    MUTANTS.append({"name": f"{unit}_busy", "original": original, "replacement": replacement,
                    "expected": expected})
MUTANTS.append({
    "name": "scan_lane0",
    "original": "  bsc_clock_gate u_lane0_gate (\n    .clk         (clk),\n    .enable      (clock_open),\n"
                "    .rst_n       (rst_n),\n    .test_enable (scan_en),",
    "replacement": "  bsc_clock_gate u_lane0_gate (\n    .clk         (clk),\n    .enable      (clock_open),\n"
                   "    .rst_n       (rst_n),\n    .test_enable (1'b0),",
    "expected": "survives: the testbench never shifts scan, so the test enable is always 0, "
                "caught by the gate-level scan shift simulation (make scan-sim)",
})


class TableError(Exception):
    pass


def load_table(path):
    if path is None:
        return MUTANTS
    try:
        table = json.loads(Path(path).read_text())
    except (OSError, ValueError) as error:
        raise TableError(f"{path}: {error}")
    if not isinstance(table, list):
        raise TableError(f"{path}: not a list of mutants")
    return table


def check_table(table, source_path):
    source = source_path.read_text()
    names = set()
    for number, entry in enumerate(table, 1):
        if not isinstance(entry, dict) or set(entry) != {"name", "original", "replacement", "expected"}:
            raise TableError(f"entry {number}: needs exactly name, original, replacement and expected")
        name = entry["name"]
        if not re.fullmatch(r"\w+", name) or name == "reference" or name in names:
            raise TableError(f"entry {number}: the name '{name}' is not a fresh word")
        names.add(name)
        count = source.count(entry["original"])
        if count != 1:
            first = entry["original"].strip().splitlines()[0] if entry["original"].strip() else "(empty)"
            raise TableError(f"{name}: the original text occurs {count} times in {source_path}, "
                             f"not once: {first}")
        if entry["replacement"] == entry["original"]:
            raise TableError(f"{name}: the replacement is the original text")
        if entry["expected"] != KILLED and not SURVIVES.match(entry["expected"]):
            raise TableError(f"{name}: expected is neither 'killed' nor 'survives: WHY, caught by CHECK'")


def expand(template, **fields):
    words = shlex.split(template)
    for key, value in fields.items():
        words = [word.replace(f"@{key}@", str(value)) for word in words]
    return words


def build(folder, design, bench, models, source_path, entry, build_command):
    """Copy the RTL, apply the mutant and build the bench. Returns the build folder or None."""
    if folder.exists():
        shutil.rmtree(folder)
    rtl = folder / "rtl"
    shutil.copytree(source_path.parent, rtl)
    if entry is not None:
        mutated = rtl / source_path.name
        mutated.write_text(mutated.read_text().replace(entry["original"], entry["replacement"], 1))
    files = []
    for name in design["files"]:
        path = Path(name)
        files.append(str(rtl / path.relative_to(source_path.parent)) if path.parent == source_path.parent
                     else name)
    files += bench["files"] + [str(model) for model in models]
    (folder / "bench.f").write_text("\n".join(files) + "\n")
    objects = folder / "obj"
    command = expand(build_command, TOP=bench["top"], DIR=objects, FILES=folder / "bench.f")
    with open(folder / "build.log", "w") as log:
        log.write("# " + shlex.join(command) + "\n")
        log.flush()
        status = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT).returncode
    if status != 0:
        return None
    return objects


def first_error(text):
    for line in text.splitlines():
        if line.startswith(("ERROR", "%Error", "%Fatal")) or "Assertion failed" in line:
            return line.strip()
    for line in text.splitlines():
        if "BENCH FAIL" in line:
            return line.strip()
    lines = [line for line in text.splitlines() if line.strip()]
    return lines[-1].strip() if lines else "(no output)"


def run_one(objects, run_command, plusargs, period, log_path, timeout):
    command = expand(run_command, DIR=objects) + plusargs + [f"+period_ns={period}"]
    start = time.monotonic()
    with open(log_path, "w") as log:
        log.write("# " + shlex.join(command) + "\n")
        log.flush()
        process = subprocess.Popen(command, stdout=log, stderr=subprocess.STDOUT, start_new_session=True)
        try:
            status = process.wait(timeout=timeout)
            timed_out = False
        except subprocess.TimeoutExpired:
            os.killpg(process.pid, signal.SIGKILL)
            process.wait()
            status = None
            timed_out = True
    seconds = time.monotonic() - start
    text = log_path.read_text(errors="replace")
    passed = not timed_out and status == 0 and "\nBENCH PASS" in text and "BENCH FAIL" not in text
    if timed_out:
        error = f"time-out after {timeout} s"
    elif passed:
        error = ""
    else:
        error = first_error(text) + (f" (exit {status})" if status else "")
    return {"passed": passed, "timed_out": timed_out, "seconds": seconds, "error": error}


def run_all(objects, runs, run_command, period, folder, timeout, jobs):
    logs = folder / "runs"
    logs.mkdir(exist_ok=True)
    with ThreadPoolExecutor(max_workers=jobs) as pool:
        futures = {name: pool.submit(run_one, objects, run_command, plusargs, period,
                                     logs / f"{name}.log", timeout)
                   for name, plusargs in runs.items()}
        return {name: future.result() for name, future in futures.items()}


def run_name(plusargs):
    return "_".join(word.lstrip("+").replace("test=", "").replace("=", "") for word in plusargs)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--design", default="designs/bsc.json")
    parser.add_argument("--source", default="rtl/bsc_solver.sv", help="the file that each mutant changes")
    parser.add_argument("--models", nargs="*", default=[], help="cell and macro models of the bench")
    parser.add_argument("--build", required=True, help="build command with @TOP@, @DIR@ and @FILES@")
    parser.add_argument("--run", required=True, help="run command with @DIR@; the run's plusargs follow")
    parser.add_argument("--out", default="build/mutants/solver_gates")
    parser.add_argument("--table", help="JSON list of mutants in place of the built-in table")
    parser.add_argument("--jobs", type=int, default=4, help="runs at a time")
    parser.add_argument("--timeout", type=int, default=120, help="seconds a run may take")
    parser.add_argument("--apply", metavar="NAME", help="only write the RTL of mutant NAME to OUT/NAME/rtl")
    args = parser.parse_args()

    started = time.monotonic()
    source_path = Path(args.source)
    try:
        design = json.loads(Path(args.design).read_text())
        bench = design["bench"]
        table = load_table(args.table)
        check_table(table, source_path)
        period = next(clock["period_ns"] for clock in design["clocks"] if clock["port"] == "clk")
        for model in args.models:
            if not Path(model).is_file():
                raise TableError(f"the model {model} is missing")
    except (TableError, OSError, KeyError, StopIteration, ValueError) as error:
        print(f"mutants: {error}")
        return 2

    # One mutant's RTL for a flow of its own
    if args.apply:
        entry = next((entry for entry in table if entry["name"] == args.apply), None)
        if entry is None:
            print(f"mutants: no mutant named {args.apply}")
            return 2
        rtl = Path(args.out) / args.apply / "rtl"
        if rtl.exists():
            shutil.rmtree(rtl)
        shutil.copytree(source_path.parent, rtl)
        mutated = rtl / source_path.name
        mutated.write_text(mutated.read_text().replace(entry["original"], entry["replacement"], 1))
        print(f"mutants: {args.apply} written to {rtl}")
        return 0

    runs = {}
    for line in bench["plusargs"]:
        plusargs = line.split()
        runs[run_name(plusargs)] = plusargs
    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    (out / "summary.txt").unlink(missing_ok=True)

    # Reference
    print(f"mutants: reference build and {len(runs)} runs")
    objects = build(out / "reference", design, bench, args.models, source_path, None, args.build)
    if objects is None:
        print(f"mutants: the reference build failed, see {out / 'reference' / 'build.log'}")
        return 2
    reference = run_all(objects, runs, args.run, period, out / "reference", args.timeout, args.jobs)
    for name, result in reference.items():
        print(f"  reference {name:<16} {'pass' if result['passed'] else 'FAIL'} {result['seconds']:6.1f} s"
              f"  {result['error']}")
    if not all(result["passed"] for result in reference.values()):
        print("mutants: the unmutated design fails the bench, so no mutant can be judged")
        return 1

    # Mutants
    rows = []
    for entry in table:
        name = entry["name"]
        folder = out / name
        objects = build(folder, design, bench, args.models, source_path, entry, args.build)
        failed = []
        errors = []
        if objects is None:
            outcome = "build failed"
            errors.append(f"build failed, see {folder / 'build.log'}")
        else:
            results = run_all(objects, runs, args.run, period, folder, args.timeout, args.jobs)
            inconclusive = False
            for run, result in results.items():
                if result["passed"]:
                    continue
                if result["timed_out"]:
                    failed.append(f"{run} (time-out)")
                    inconclusive |= reference[run]["seconds"] > args.timeout / 2
                else:
                    failed.append(run)
                errors.append(f"{run}: {result['error']}")
            if inconclusive:
                outcome = "time-out, unjudged"
            else:
                outcome = KILLED if failed else "survived"
        wanted = KILLED if entry["expected"] == KILLED else "survived"
        rows.append({"name": name, "outcome": outcome, "failed": failed, "errors": errors,
                     "expected": entry["expected"], "as_expected": outcome == wanted})
        (folder / "result.txt").write_text(f"{name}: {outcome}\nexpected: {entry['expected']}\n"
                                           + "".join(f"{line}\n" for line in errors))
        print(f"mutants: {name:<16} {outcome:<10} {'as expected' if outcome == wanted else 'NOT AS EXPECTED'}"
              + (f"  {errors[0]}" if errors else ""))

    # Summary
    width = max(len("mutant"), *(len(row["name"]) for row in rows))
    cells = {row["name"]: f"{len(row['failed'])}/{len(runs)}" + (" " + ", ".join(row["failed"]) if row["failed"] else "")
             for row in rows}
    failed_width = max(len("runs failed"), *(len(cell) for cell in cells.values()))
    lines = [f"# written by tests/mutants/solver_gates.py, {len(rows)} mutants of {source_path}, "
             f"{len(runs)} runs each", "",
             f"{'mutant':<{width}}  {'outcome':<10}  {'runs failed':<{failed_width}}  expected"]
    for row in rows:
        mark = "" if row["as_expected"] else "  << NOT AS EXPECTED"
        lines.append(f"{row['name']:<{width}}  {row['outcome']:<10}  {cells[row['name']]:<{failed_width}}  "
                     f"{row['expected'].split(':')[0]}{mark}")
    lines += ["", "First error of each failed run"]
    for row in rows:
        lines += [f"  {row['name']} {error}" for error in row["errors"]]
    if not any(row["errors"] for row in rows):
        lines.append("  none")
    lines += ["", "Survivors"]
    for row in rows:
        if row["outcome"] == "survived":
            reason = row["expected"].removeprefix("survives: ") if row["expected"] != KILLED else \
                "expected to be killed, so no reason is on record"
            lines.append(f"  {row['name']}: {reason}")
    lines += ["", f"Reference runs (time-out {args.timeout} s)"]
    lines += [f"  {name:<{max(map(len, runs))}}  {result['seconds']:5.1f} s" for name, result in reference.items()]
    misses = [row["name"] for row in rows if not row["as_expected"]]
    lines += ["", f"wall time {time.monotonic() - started:.0f} s",
              f"{len(rows) - len(misses)} of {len(rows)} mutants as expected"
              + (f", not as expected: {' '.join(misses)}" if misses else "")]
    (out / "summary.txt").write_text("\n".join(lines) + "\n")
    print("\n".join(lines))
    return 1 if misses else 0


if __name__ == "__main__":
    sys.exit(main())
