#!/usr/bin/env python3
"""Write the stand-alone hand-off SDC of one level and mode, and check it on the routed netlist."""
import argparse
import hashlib
import os
import re
import shlex
import shutil
import subprocess
import sys
import textwrap
from pathlib import Path

SCRIPT = Path(__file__).resolve().parent / "handoff_sdc.tcl"
ROOT = Path(__file__).resolve().parent.parent
ROWS = [(kind, corner, group) for corner in ("slow", "fast") for kind in ("setup", "hold")
        for group in ("all", "inputs", "outputs")]


class Failed(Exception):
    pass


def run_session(args, role, sdc, work):
    summary = work / f"{role}.txt"
    summary.unlink(missing_ok=True)
    env = dict(os.environ, ROLE=role, SDC=str(sdc), SUMMARY=str(summary), TOP=args.top, DB=args.db,
               SPEF=args.spef, NETLIST=args.netlist, LEFS=" ".join(args.lefs), LIBS=" ".join(args.libs_slow),
               LIBS_FAST=" ".join(args.libs_fast))
    if args.chain_lef:
        env.update(CHAIN_LEF=args.chain_lef, CHAIN_LIB=args.chain_lib_slow, CHAIN_LIB_FAST=args.chain_lib_fast)
    log = work / f"{role}.log"
    with open(log, "w") as stream:
        try:
            status = subprocess.run(shlex.split(args.run) + [str(SCRIPT)], env=env, cwd=ROOT, stdout=stream,
                                    stderr=subprocess.STDOUT, timeout=args.timeout).returncode
        except subprocess.TimeoutExpired:
            status = "time-out"
    rows = {}
    if summary.exists():
        for line in summary.read_text().splitlines():
            key, *values = line.split("\t")
            rows.setdefault(key, []).append(values)
    problems = [f"{role} session: {values[0]}" for values in rows.get("problem", [])]
    if status != 0:
        problems.append(f"{role} session ended with {status} (log {log})")
    elif "done" not in rows:
        problems.append(f"{role} session left no complete summary (log {log})")
    return rows, problems


def slacks(rows, role):
    found = {}
    for values in rows.get("slack", []):
        try:
            kind, corner, group, value = values
            found[(kind, corner, group)] = None if value == "none" else float(value)
        except ValueError:
            raise Failed(f"{role} session: unparsed slack line {' '.join(values)}")
    missing = [" ".join(key) for key in ROWS if key not in found]
    if missing:
        raise Failed(f"{role} session: no slack for {', '.join(missing)}")
    return found


def tcl_word(text):
    if re.fullmatch(r"[\w./:-]+", text):
        return text
    if re.search(r"[{}\\]", text):
        raise Failed(f"can't quote {text!r} for Tcl")
    return "{" + text + "}"


# We keep the project's text and resolve only the calls of at_mean_arrival,
# because the timer's own write_sdc gives one line per port and drops the
# comments that carry the reasons for the exceptions.
def inline(path, signoff_tcl, resolved, sources):
    """The file's lines with project files inlined, the sign-off SDC file dropped and its calls resolved."""
    try:
        lines = path.read_text().splitlines()
    except OSError as error:
        raise Failed(f"can't read {path}: {error}")
    sources.append(path)
    out = []
    labelled = False
    for line in lines:
        match = re.fullmatch(r"(\s*)source\s+(\S+)\s*", line)
        if match:
            indent, target = match.groups()
            if Path(target) == signoff_tcl:
                out += [f"{indent}# Port budgets below count from register clock pins, so the clocks are propagated",
                        f"{indent}set_propagated_clock [all_clocks]"]
                continue
            inner = (ROOT / target).resolve()
            if ROOT not in inner.parents:
                raise Failed(f"{path.name} sources {target}, which is outside the project")
            if out and out[-1].strip():
                out.append("")
            out += inline(inner, signoff_tcl, resolved, sources)
            continue

        calls = re.findall(r"\[at_mean_arrival\s+([^\]\s]+)\s*\]", line)
        for clock in calls:
            if clock not in resolved:
                raise Failed(f"{path.name}: no resolved answer for at_mean_arrival {clock}")
            words = " ".join(tcl_word(word) for word in resolved[clock])
            line = re.sub(r"\[at_mean_arrival\s+" + re.escape(clock) + r"\s*\]", lambda _: "{" + words + "}", line)
        if calls and not labelled:
            indent = re.match(r"\s*", line).group(0)
            out.append(f"{indent}# Register clock pins nearest the mean clock arrival at SS and FF on the routed trees")
        labelled = bool(calls)
        out.append(line)
    return out


def leftovers(text, signoff_tcl):
    """Lines of the SDC that still reach outside the hand-off."""
    found = []
    for number, line in enumerate(text.splitlines(), 1):
        command = re.sub(r"(^\s*|;\s*)#.*", "", line)
        if re.search(r"\bsource\b", command):
            found.append(f"line {number} sources a file: {line.strip()}")
        for name in ("at_mean_arrival", str(signoff_tcl.parent)):
            if name in line:
                found.append(f"line {number} names {name}: {line.strip()}")
    return found


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--run", required=True, help="command that runs a Tcl script in the timer")
    parser.add_argument("--level", required=True)
    parser.add_argument("--mode", required=True)
    parser.add_argument("--sdc", type=Path, required=True, help="the project's constraints of the mode")
    parser.add_argument("--signoff-tcl", type=Path, required=True,
                        help="the sign-off command's SDC file, which the constraints source")
    parser.add_argument("--top", required=True)
    parser.add_argument("--db", required=True)
    parser.add_argument("--spef", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--lefs", nargs="+", required=True)
    parser.add_argument("--libs-slow", nargs="+", required=True)
    parser.add_argument("--libs-fast", nargs="+", required=True)
    parser.add_argument("--chain-lef", help="the partition's LEF, for the top")
    parser.add_argument("--chain-lib-slow")
    parser.add_argument("--chain-lib-fast")
    parser.add_argument("--tolerance", type=float, default=0.1, help="ps")
    parser.add_argument("--timeout", type=int, default=1800)
    parser.add_argument("--work", type=Path, required=True)
    parser.add_argument("--out", type=Path, help="the hand-off SDC to write")
    parser.add_argument("--given", type=Path, help="check this SDC instead of writing one")
    args = parser.parse_args()
    if bool(args.out) == bool(args.given):
        parser.error("give exactly one of --out and --given")
    args.work.mkdir(parents=True, exist_ok=True)
    name = f"{args.level} {args.mode}"

    failures = []
    notes = []
    lines = []
    try:
        # Project constraints on the routed database
        rows, problems = run_session(args, "resolve", args.sdc, args.work)
        failures += problems
        if problems:
            raise Failed("the project's constraints could not be read")
        project_messages = [values[0] for key in ("sdc_message", "timing_message") for values in rows.get(key, [])]
        resolved = {values[0]: values[1:] for values in rows.get("resolved", [])}
        if not resolved:
            raise Failed("the project's constraints asked for no reference pin")
        for clock, words in resolved.items():
            if "-reference_pin" not in words:
                failures.append(f"no reference pin for {clock}, only {' '.join(words)}")
        project = slacks(rows, "resolve")
        project_clocks = rows.get("clock", [])

        # Stand-alone text
        if args.given:
            candidate = args.given
            try:
                text = candidate.read_text()
            except OSError as error:
                raise Failed(f"can't read {candidate}: {error}")
        else:
            sources = []
            body = inline(args.sdc.resolve(), args.signoff_tcl, resolved, sources)
            digest = hashlib.sha256(Path(args.db).read_bytes()).hexdigest()[:12]
            names = " and ".join(str(path.relative_to(ROOT)) for path in sources)
            origin = (f"Generated by flow/handoff_sdc.py from {names}, with the reference pins of the port "
                      f"budgets resolved on the routed layout (final.odb {digest}).")
            header = [f"# {args.level} constraints of mode {args.mode}, stand-alone for chip integration"]
            header += textwrap.wrap(origin, 78, initial_indent="# ", subsequent_indent="# ") + [""]
            text = "\n".join(header + body) + "\n"
            candidate = args.work / args.out.name
            candidate.write_text(text)
        failures += [f"{candidate.name}: {line}" for line in leftovers(text, args.signoff_tcl)]

        # Read back alone on the routed netlist
        rows, problems = run_session(args, "read", candidate, args.work)
        failures += problems
        if problems:
            raise Failed(f"{candidate.name} could not be read on the routed netlist")
        failures += [f"reading {candidate.name} gives: {values[0]}" for values in rows.get("sdc_message", [])]
        handed_messages = [values[0] for values in rows.get("timing_message", [])]
        for message in handed_messages:
            if message in project_messages:
                notes.append(f"note: timing with either set of constraints gives: {message}")
            else:
                failures.append(f"timing with {candidate.name} gives: {message}")
        notes += [f"note: the project's constraints alone give: {message}" for message in project_messages
                  if message not in handed_messages]
        handed = slacks(rows, "read")
        if rows.get("clock", []) != project_clocks:
            failures.append(f"clocks differ: project {project_clocks}, hand-off {rows.get('clock', [])}")

        lines += [f"Hand-off constraints of {name}", ""]
        lines += [f"reference pin of {clock}: {' '.join(words)}" for clock, words in resolved.items()]
        lines += ["", f"{'worst slack (ps)':<26}{'project':>10}{'hand-off':>10}{'difference':>12}"]
        for key in ROWS:
            before, after = project[key], handed[key]
            label = " ".join(key[:2]) + ("" if key[2] == "all" else f", {key[2]}")
            if before is None or after is None:
                lines.append(f"{label:<26}{before!s:>10}{after!s:>10}{'':>12}")
                if before is not after:
                    failures.append(f"{label}: {after} with {candidate.name}, {before} with the project's constraints")
                continue
            lines.append(f"{label:<26}{before:>10.2f}{after:>10.2f}{after - before:>12.2f}")
            if abs(after - before) > args.tolerance:
                failures.append(f"{label}: {after:.2f} ps with {candidate.name}, "
                                f"{before:.2f} ps with the project's constraints")
        lines.append("")
        lines += notes
        lines += [f"note: parasitics: {values[0]}" for values in rows.get("spef_message", [])]
    except Failed as error:
        failures.append(str(error))

    if failures:
        lines += [f"FAIL {name}: {failure}" for failure in failures]
    else:
        lines.append(f"{name}: stand-alone, read back without warnings, worst slacks within {args.tolerance:g} ps")
        if args.out:
            args.out.parent.mkdir(parents=True, exist_ok=True)
            shutil.move(candidate, args.out)
    report = "\n".join(lines) + "\n"
    (args.work / "check.txt").write_text(report)
    print(report, end="")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
