#!/usr/bin/env python3
"""Four-state reset simulation of a synthesized netlist, from an unknown start."""
import argparse
import shutil
import sys
from pathlib import Path

import sim_netlist


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--top", required=True)
    parser.add_argument("--netlist", action="append", required=True, help="the top's netlist first")
    parser.add_argument("--harness", required=True)
    parser.add_argument("--kit", required=True)
    parser.add_argument("--sram-model", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--define", action="append", default=[])
    parser.add_argument("--timeout", type=int, default=3600)
    parser.add_argument("--hold-register", metavar="NAME",
                        help="test of this check: the flop whose name contains NAME keeps its start value")
    parser.add_argument("--expect-fail", action="store_true",
                        help="pass only if the run fails, with each --expect line in its report")
    parser.add_argument("--expect", action="append", default=[])
    args = parser.parse_args()

    out = Path(args.out)
    if out.exists():
        shutil.rmtree(out)
    out.mkdir(parents=True)
    command = sim_netlist.simulator_command()
    for path in args.netlist + [args.harness, args.sram_model]:
        if not Path(path).is_file():
            sys.exit(f"reset-sim: {path} is missing")
    models = sim_netlist.write_cell_models(args.kit, out / "models")
    report = []

    # A faulty copy of the top's netlist for the check's own test
    if args.hold_register:
        modules = sim_netlist.read_netlists(args.netlist)
        if args.top not in modules:
            sys.exit(f"reset-sim: no module {args.top} in {args.netlist[0]}")
        names = [i.name for i in modules[args.top].instances
                 if args.hold_register in i.name and "D" in i.pins and "QN" in i.pins]
        if len(names) != 1:
            sys.exit(f"reset-sim: {len(names)} flops of {args.top} match {args.hold_register}")
        inverter = next(i.master for i in modules[args.top].instances if i.master.startswith("INVx1_"))
        copy = out / f"faulty_{Path(args.netlist[0]).name}"
        copy.write_text(sim_netlist.hold_register(Path(args.netlist[0]).read_text(), names[0], inverter))
        report.append(f"fault: {names[0]} takes its D from its own output")
        print(report[-1])
        args.netlist[0] = str(copy)

    files = [*(f"+define+{d}" for d in args.define), *map(str, models), args.sram_model, *args.netlist,
             args.harness]
    passed, seconds = sim_netlist.run_simulator(command, "reset_tb", files, out / "sim.log", args.timeout,
                                                "reset: PASS")
    log = (out / "sim.log").read_text(errors="replace").splitlines()
    report += [line for line in log if line.startswith(("reset", "FAIL", "Error", "ERROR"))]
    report.append(f"simulation: {'pass' if passed else 'fail'} in {seconds:.0f} s")
    print(report[-1])
    (out / "report.txt").write_text("\n".join(report) + "\n")

    if args.expect_fail:
        missing = [line for line in args.expect if not any(line in r for r in report)]
        for line in missing:
            print(f"reset-sim-bad: missing from the report: {line}")
        if passed or missing:
            print("reset-sim-bad: the bad netlist was not caught")
            return 1
        print("reset-sim-bad: the bad netlist failed as expected")
        return 0
    print(f"reset-sim: {args.top} {'PASS' if passed else 'FAIL'}")
    return 0 if passed else 1


if __name__ == "__main__":
    try:
        sys.exit(main())
    except sim_netlist.NetlistError as error:
        sys.exit(f"reset-sim: FAIL {error}")
