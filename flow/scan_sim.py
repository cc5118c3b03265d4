#!/usr/bin/env python3
"""Scan shift simulation of a stitched netlist, with each chain's length and polarity read from the netlist."""
import argparse
import re
import shutil
import sys
from pathlib import Path

import sim_netlist

SCAN_FLOP = re.compile(r"^SDFH")
BUFFER = re.compile(r"^(BUF|HB)")
INVERTER = re.compile(r"^(INV|CKINV)")
PARTITION = "bsc_chain"


class Chain:
    def __init__(self, index):
        self.index = index
        self.flops = []
        self.inversions = 0
        self.partitions = []  # (instance path, chain) passed on the way
        self.error = ""


def trace(modules, outputs, top, index):
    """Follows scan_out[index] back to its scan_in through flops, buffers, inverters and partition pins."""
    chain = Chain(index)
    path = []  # instances from the top down to the current module
    module = modules[top]
    net = f"scan_out[{index}]"
    drivers = {}

    def driver_of(module, net):
        if module.name not in drivers:
            table = {}
            for instance in module.instances:
                child = modules.get(instance.master)
                for pin, bit in instance.pins.items():
                    if bit is None:
                        continue
                    if child is not None:
                        is_output = child.direction.get(pin) == "output"
                    else:
                        is_output = pin in outputs.get(instance.master, ())
                    if is_output:
                        table[bit] = (instance, pin)
            drivers[module.name] = table
        return drivers[module.name].get(net)

    for _ in range(1_000_000):
        while net in module.assigns:
            net = module.assigns[net]
        if net is None or net.startswith("1'b"):
            chain.error = f"{'/'.join(i.name for i in path) or top}: chain ends at a constant or open pin"
            return chain
        if module.direction.get(net) == "input":
            if not path:
                if net != f"scan_in[{index}]":
                    chain.error = f"chain starts at {net}"
                return chain
            instance = path.pop()
            parent = modules[top]
            for step in path:
                parent = modules[step.master]
            net = instance.pins.get(net)
            module = parent
            continue
        found = driver_of(module, net)
        if found is None:
            where = "/".join(i.name for i in path) or top
            chain.error = f"{where}: net {net} has no driver"
            return chain
        instance, pin = found
        if instance.master in modules:
            path.append(instance)
            if instance.master == PARTITION:
                chain.partitions.append(("/".join(i.name for i in path), pin))
            module = modules[instance.master]
            net = pin
            continue
        if SCAN_FLOP.match(instance.master) and pin == "QN":
            chain.flops.append("/".join([i.name for i in path] + [instance.name]))
            chain.inversions += 1
            net = instance.pins.get("SI")
        elif BUFFER.match(instance.master):
            net = instance.pins.get("A")
        elif INVERTER.match(instance.master):
            chain.inversions += 1
            net = instance.pins.get("A")
        else:
            where = "/".join([i.name for i in path] + [instance.name])
            chain.error = f"{where} ({instance.master}) drives the chain"
            return chain
    chain.error = "chain does not end"
    return chain


def scan_flops(modules, top, prefix=""):
    found = []
    for instance in modules[top].instances:
        name = f"{prefix}{instance.name}"
        if instance.master in modules:
            found += scan_flops(modules, instance.master, name + "/")
        elif SCAN_FLOP.match(instance.master):
            found.append(name)
    return found


def expected_partition(index, chain_count):
    """Partition and its chain for a top chain: 4c+k runs through u_chain<c> chain k."""
    if chain_count <= 32 or index >= 32:
        return None
    return (f"u_chain{index // 4}", f"scan_out[{index % 4}]")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--top", required=True)
    parser.add_argument("--netlist", action="append", required=True, help="the top's netlist first")
    parser.add_argument("--harness", required=True)
    parser.add_argument("--kit", required=True)
    parser.add_argument("--sram-model", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--define", action="append", default=[])
    parser.add_argument("--open-scan-in", type=int, metavar="CHAIN",
                        help="test of this check: leave SI open on the middle flop of CHAIN")
    parser.add_argument("--tie-scan-enable", type=int, metavar="CHAIN",
                        help="test of this check: tie SE low on the middle flop of CHAIN")
    parser.add_argument("--timeout", type=int, default=3600)
    parser.add_argument("--expect-fail", action="store_true",
                        help="pass only if the run fails, with each --expect line in its report")
    parser.add_argument("--expect", action="append", default=[])
    args = parser.parse_args()

    out = Path(args.out)
    if out.exists():
        shutil.rmtree(out)
    out.mkdir(parents=True)
    command = sim_netlist.simulator_command()
    report = []

    def say(line):
        print(line)
        report.append(line)

    for path in args.netlist + [args.harness, args.sram_model]:
        if not Path(path).is_file():
            sys.exit(f"scan-sim: {path} is missing")
    models = sim_netlist.write_cell_models(args.kit, out / "models")
    outputs = sim_netlist.cell_outputs(models + [args.sram_model])
    modules = sim_netlist.read_netlists(args.netlist)
    if args.top not in modules:
        sys.exit(f"scan-sim: no module {args.top} in {args.netlist[0]}")

    # A faulty copy of the top's netlist for the check's own test
    for chain_index, pin, connection in ((args.open_scan_in, "SI", ""), (args.tie_scan_enable, "SE", "1'b0")):
        if chain_index is None:
            continue
        flops = trace(modules, outputs, args.top, chain_index).flops
        own = [f for f in flops if "/" not in f]
        if not own:
            sys.exit(f"scan-sim: chain {chain_index} has no flop of {args.top} itself")
        flop = own[len(own) // 2]
        text, old = sim_netlist.rewire(Path(args.netlist[0]).read_text(), flop, pin, connection)
        copy = out / f"faulty_{Path(args.netlist[0]).name}"
        copy.write_text(text)
        say(f"fault: {pin} of {flop} on chain {chain_index} moved from {old} to '{connection}'")
        args.netlist[0] = str(copy)
        modules = sim_netlist.read_netlists(args.netlist)
    top = modules[args.top]
    chain_count = len(top.port_bits("scan_out"))
    if chain_count != len(top.port_bits("scan_in")) or "scan_out" not in top.ranges:
        sys.exit(f"scan-sim: {args.top} has {chain_count} scan_out and {len(top.port_bits('scan_in'))} scan_in bits")

    # Chains from the netlist
    chains = [trace(modules, outputs, args.top, index) for index in range(chain_count)]
    failed = False
    on_chains = {}
    for chain in chains:
        polarity = "inverting" if chain.inversions % 2 else "true"
        say(f"chain {chain.index}: {len(chain.flops)} flops, {chain.inversions} inversions ({polarity})"
            + (f", through {', '.join(f'{p} {q}' for p, q in chain.partitions)}" if chain.partitions else ""))
        if chain.error:
            say(f"FAIL chain {chain.index}: {chain.error}, {len(chain.flops)} flops traced from scan_out")
            failed = True
        expected = expected_partition(chain.index, chain_count)
        if expected and chain.partitions != [expected]:
            say(f"FAIL chain {chain.index}: runs through {chain.partitions or 'no partition'}, expected {expected}")
            failed = True
        if chain_count > 32 and chain.index >= 32 and chain.partitions:
            say(f"FAIL chain {chain.index}: a top chain runs through {chain.partitions}")
            failed = True
        for flop in chain.flops:
            on_chains.setdefault(flop, []).append(chain.index)
    everything = scan_flops(modules, args.top)
    missing = [f for f in everything if f not in on_chains]
    doubled = [f for f, where in on_chains.items() if len(where) > 1]
    say(f"scan flops: {len(everything)}, on chains: {len(on_chains)}")
    if missing:
        say(f"FAIL {len(missing)} scan flops on no chain, first {missing[0]}")
        failed = True
    if doubled:
        say(f"FAIL {len(doubled)} scan flops on two chains, first {doubled[0]}")
        failed = True

    # The table the harness reads: length and polarity of each chain
    table = out / "chains.hex"
    table.write_text("".join(f"{len(c.flops):05x} {c.inversions % 2:x}\n" for c in chains))
    longest = max(len(c.flops) for c in chains)
    files = [*(f"+define+{d}" for d in args.define), f"+define+SCAN_CHAINS={chain_count}", f"+define+SCAN_LONGEST={longest}",
             f"+chain_table={table}", *map(str, models), args.sram_model, *args.netlist, args.harness]
    passed, seconds = sim_netlist.run_simulator(command, "scan_tb", files, out / "sim.log", args.timeout,
                                                "scan shift: PASS")
    log = (out / "sim.log").read_text(errors="replace").splitlines()
    report += [line for line in log if line.startswith(("scan shift", "FAIL", "Error", "ERROR"))]
    say(f"simulation: {'pass' if passed else 'fail'} in {seconds:.0f} s")
    failed = failed or not passed
    (out / "report.txt").write_text("\n".join(report) + "\n")

    if args.expect_fail:
        missing_lines = [line for line in args.expect if not any(line in r for r in report)]
        for line in missing_lines:
            print(f"scan-sim-bad: missing from the report: {line}")
        if not failed or missing_lines:
            print("scan-sim-bad: the bad netlist was not caught")
            return 1
        print("scan-sim-bad: the bad netlist failed as expected")
        return 0
    print(f"scan-sim: {args.top} {'FAIL' if failed else 'PASS'}")
    return 1 if failed else 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except sim_netlist.NetlistError as error:
        sys.exit(f"scan-sim: FAIL {error}")
