#!/usr/bin/env python3
"""Floorplan and placement targets of the top level (bsc), read from its DEF."""

import argparse
import fnmatch
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import bumps  # noqa: E402
import check_floorplan  # noqa: E402

CHAINS = 8
CHAIN_CELL = "bsc_chain"
SIGNAL_LAYERS = ["M1", "M2", "M3", "M4", "M5", "M6", "M7"]
PIN_LAYERS = ["M2", "M3", "M4", "M5", "M6", "M7"]
SUPPLY_LAYERS = ("M7", "M8", "M9")
SUPPLY_NETS = ("VDD", "VSS")

# Scan chains of the top's own flops, by clock port, and of the partitions
TOP_CHAINS = {32: "clk", 33: "clk", 34: "reg_clk"}
CHAIN_SCAN = 4
FLOPS = ("DFF*", "SDF*")
SCAN_FLOP = "SDFH*"
SYNC_STAGE = "*sync_stage*"
REPEATERS = ("BUF", "INV", "HB", "CKINV")

# DEF orientation names for the turns of the partition
ORIENT = {"N": "R0", "FN": "MY", "S": "R180", "FS": "MX",
          "W": "R90", "E": "R270", "FW": "MX90", "FE": "MY90"}


class Report:
    def __init__(self):
        self.faults = []
        self.count = 0

    def check(self, ok, message):
        self.count += 1
        if not ok:
            self.faults.append(message)
            print(f"check_top: FAIL {message}")
        return ok

    def note(self, message):
        print(f"check_top: {message}")


# DEF and LEF reading

def statements(text, section):
    match = re.search(rf"^{section}\b.*?;(.*?)^END {section}", text, re.S | re.M)
    if not match:
        return None
    return [s.strip() for s in re.split(r";\s*\n", match.group(1)) if s.strip()]


def read_def(path):
    text = Path(path).read_text()
    design = {}
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+)", text, re.M)
    die = re.search(r"^DIEAREA\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)",
                    text, re.M)
    if not units or not die:
        sys.exit(f"check_top: no UNITS or DIEAREA in {path}")
    scale = float(units.group(1))
    design["scale"] = scale
    design["die"] = [int(v) / scale for v in die.groups()]

    design["tracks"] = {}
    for axis, start, step, layer in re.findall(
            r"^TRACKS ([XY]) (-?\d+) DO \d+ STEP (\d+) LAYER (\S+)", text, re.M):
        design["tracks"].setdefault((layer, axis), (int(start), int(step)))

    design["rows"] = [(name, int(x) / scale, int(y) / scale) for name, x, y in re.findall(
        r"^ROW (\S+) \S+ (-?\d+) (-?\d+) ", text, re.M)]

    components = []
    for item in statements(text, "COMPONENTS") or []:
        head = re.match(r"-\s+(\S+)\s+(\S+)", item)
        place = re.search(r"\+\s+(PLACED|FIXED|FIRM|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)",
                          item)
        if not head:
            sys.exit(f"check_top: cannot read component '{item[:60]}'")
        components.append({
            "name": head.group(1), "cell": head.group(2),
            "status": place.group(1) if place else "UNPLACED",
            "x": int(place.group(2)) / scale if place else None,
            "y": int(place.group(3)) / scale if place else None,
            "orient": place.group(4) if place else None})
    design["components"] = components

    pins = {}
    for item in statements(text, "PINS") or []:
        name = re.match(r"-\s+(\S+)", item).group(1)
        if "+ SPECIAL" in item:
            continue
        layer = re.search(r"\+\s+LAYER\s+(\S+)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*"
                          r"\(\s*(-?\d+)\s+(-?\d+)\s*\)", item)
        place = re.search(r"\+\s+(PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)",
                          item)
        if not layer or not place:
            pins[name] = None
            continue
        x0, y0, x1, y1 = (int(v) for v in layer.groups()[1:])
        x0, y0, x1, y1 = turn(x0, y0, x1, y1, place.group(4))
        px, py = int(place.group(2)), int(place.group(3))
        pins[name] = {"layer": layer.group(1), "x": px / scale, "y": py / scale,
                      "box": ((px + x0) / scale, (py + y0) / scale,
                              (px + x1) / scale, (py + y1) / scale)}
    design["pins"] = pins

    straps = {net: [] for net in SUPPLY_NETS}
    special = re.search(r"^SPECIALNETS.*?^END SPECIALNETS", text, re.S | re.M)
    if special:
        for net in re.split(r"^\s*-\s+", special.group(0), flags=re.M)[1:]:
            name = net.split()[0]
            if name not in straps:
                continue
            for layer, width, x0, y0, x1, y1 in re.findall(
                    r"(?:NEW|ROUTED)\s+(\S+)\s+(\d+)\s+\+\s+SHAPE\s+STRIPE\s+"
                    r"\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(\*|-?\d+)\s+(\*|-?\d+)\s*\)", net):
                x1 = x0 if x1 == "*" else x1
                y1 = y0 if y1 == "*" else y1
                straps[name].append({
                    "layer": layer, "width": int(width) / scale,
                    "x0": min(int(x0), int(x1)) / scale, "x1": max(int(x0), int(x1)) / scale,
                    "y0": min(int(y0), int(y1)) / scale, "y1": max(int(y0), int(y1)) / scale})
    design["straps"] = straps

    layers = set()
    nets = re.search(r"^NETS.*?^END NETS", text, re.S | re.M)
    if nets:
        layers = set(re.findall(r"(?:ROUTED|NEW)\s+(\S+)", nets.group(0)))
    design["wire_layers"] = layers
    return design


def turn(x0, y0, x1, y1, orient):
    corners = [(x0, y0), (x1, y1)]
    maps = {"N": lambda x, y: (x, y), "S": lambda x, y: (-x, -y),
            "W": lambda x, y: (-y, x), "E": lambda x, y: (y, -x),
            "FN": lambda x, y: (-x, y), "FS": lambda x, y: (x, -y),
            "FW": lambda x, y: (y, x), "FE": lambda x, y: (-y, -x)}
    points = [maps[orient](x, y) for x, y in corners]
    xs = [p[0] for p in points]
    ys = [p[1] for p in points]
    return min(xs), min(ys), max(xs), max(ys)


def read_chain_lef(path):
    text = Path(path).read_text()
    macro = re.search(rf"^MACRO {CHAIN_CELL}\b(.*?)^END {CHAIN_CELL}", text, re.S | re.M)
    if not macro:
        sys.exit(f"check_top: no MACRO {CHAIN_CELL} in {path}")
    body = macro.group(1)
    size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", body)
    pins = {}
    for name, pin in re.findall(r"^\s*PIN (\S+)(.*?)^\s*END \1", body, re.S | re.M):
        if re.search(r"USE\s+(POWER|GROUND)", pin):
            continue
        rect = re.search(r"LAYER (\S+) ;\s*RECT\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)",
                         pin)
        if rect:
            pins[name] = (rect.group(1), *(float(v) for v in rect.groups()[1:]))
    return float(size.group(1)), float(size.group(2)), pins


def read_order(path):
    rows = []
    for line in Path(path).read_text().splitlines():
        if line.strip() and not line.startswith("#"):
            side, group, layer, port = line.split()
            rows.append({"side": side, "group": group, "layer": layer, "port": port})
    return rows


def on_track(design, layer, axis, value):
    start, step = design["tracks"].get((layer, axis), (None, None))
    if step is None:
        return False
    return round(value * design["scale"] - start) % step == 0


# Checks

def check_pins(report, design, order, spine_bottom):
    die_x0, die_y0, die_x1, die_y1 = design["die"]
    width = die_x1 - die_x0
    pins = design["pins"]

    listed = {row["port"] for row in order}
    extra = sorted(set(pins) - listed)
    report.check(not extra, f"pins not in the pin order: {' '.join(extra[:8])}")

    sides = {"north": [], "west": [], "south": [], "east": []}
    missing, wrong_side, wrong_layer, off_track = [], [], [], []
    for row in order:
        pin = pins.get(row["port"])
        if pin is None:
            missing.append(row["port"])
            continue
        x0, y0, x1, y1 = pin["box"]
        touching = [side for side, hit in (
            ("north", abs(y1 - die_y1) < 1e-3), ("south", abs(y0 - die_y0) < 1e-3),
            ("west", abs(x0 - die_x0) < 1e-3), ("east", abs(x1 - die_x1) < 1e-3)) if hit]
        side = touching[0] if len(touching) == 1 else None
        if side != row["side"]:
            wrong_side.append(f"{row['port']} ({side or 'no'} edge)")
        if pin["layer"] != row["layer"] or pin["layer"] not in PIN_LAYERS:
            wrong_layer.append(f"{row['port']} ({pin['layer']})")
        axis = "X" if row["side"] in ("north", "south") else "Y"
        centre = pin["x"] if axis == "X" else pin["y"]
        if not on_track(design, pin["layer"], axis, centre):
            off_track.append(row["port"])
        if side in sides:
            sides[side].append((row, pin))

    report.check(not missing, f"{len(missing)} ports are not placed: {' '.join(missing[:6])}")
    report.check(not wrong_side, f"{len(wrong_side)} pins on the wrong edge: "
                 f"{' '.join(wrong_side[:6])}")
    report.check(not wrong_layer, f"{len(wrong_layer)} pins on the wrong layer: "
                 f"{' '.join(wrong_layer[:6])}")
    report.check(not off_track, f"{len(off_track)} pins off their layer's tracks: "
                 f"{' '.join(off_track[:6])}")

    # Order along each edge
    north = [r["port"] for r in order if r["side"] == "north"]
    placed = [row["port"] for row, pin in sorted(sides["north"], key=lambda rp: rp[1]["x"])]
    report.check(placed == north, "north pins are out of the committed order")
    west = [r["port"] for r in order if r["side"] == "west"]
    placed = [row["port"] for row, pin in sorted(sides["west"], key=lambda rp: -rp[1]["y"])]
    report.check(placed == west, "west pins are out of the committed order")

    # Groups
    def span(group):
        xs = [pin["x"] for row, pin in sides["north"] if row["group"] == group]
        return (min(xs), max(xs)) if xs else (None, None)

    fft = span("fft")
    clock = span("clock")
    equalizer = span("equalizer")
    if None not in fft + clock + equalizer:
        report.check(fft[0] - die_x0 < 0.02 * width,
                     f"the FFT group starts {fft[0] - die_x0:.1f} um from the west corner")
        share = (fft[1] - fft[0]) / width
        report.check(0.65 <= share <= 0.85,
                     f"the FFT group spans {share:.0%} of the north edge, not about 75%")
        report.check(die_x1 - equalizer[1] < 0.02 * width,
                     f"the equalizer group ends {die_x1 - equalizer[1]:.1f} um from the east corner")
        report.check(fft[1] < clock[0] and clock[1] < equalizer[0],
                     "clk and rst_n are not between the FFT and equalizer groups")
        report.note(f"north FFT group {fft[0]:.1f} to {fft[1]:.1f} um, clock {clock[0]:.1f} "
                    f"to {clock[1]:.1f} um, equalizer {equalizer[0]:.1f} to {equalizer[1]:.1f} um")
    else:
        report.check(False, "a north pin group is missing")

    low = [row["port"] for row, pin in sides["west"] if pin["box"][1] < spine_bottom]
    report.check(not low, f"{len(low)} west pins lie below the spine: {' '.join(low[:6])}")
    counts = ", ".join(f"{side} {len(found)}" for side, found in sides.items())
    report.note(f"pins per edge: {counts}")


def check_partitions(report, design, chain, spine_min, spine_max, channel_max):
    chain_width, chain_height, chain_pins = chain
    die_x0, die_y0, die_x1, die_y1 = design["die"]
    found = {c["name"]: c for c in design["components"] if c["cell"] == CHAIN_CELL}
    names = [f"u_chain{c}" for c in range(CHAINS)]
    if not report.check(sorted(found) == sorted(names),
                        f"partitions are {' '.join(sorted(found)) or 'missing'}, "
                        f"not u_chain0 to u_chain{CHAINS - 1}"):
        return None
    parts = [found[name] for name in names]
    for part in parts:
        report.check(part["status"] in ("FIXED", "FIRM"),
                     f"{part['name']} is {part['status']}, not fixed")
        report.check(part["orient"] in ("N", "FN"),
                     f"{part['name']} is turned {ORIENT.get(part['orient'])}, not R0 or MY")
        inside = (part["x"] >= die_x0 and part["y"] >= die_y0 and
                  part["x"] + chain_width <= die_x1 and part["y"] + chain_height <= die_y1)
        report.check(inside, f"{part['name']} is not inside the die")

    # One row, west to east, touching the spine
    report.check(all(a["x"] < b["x"] for a, b in zip(parts, parts[1:])),
                 "partitions are not in order from west to east")
    report.check(len({p["y"] for p in parts}) == 1, "partitions are not in one row")
    spine = die_y1 - (parts[0]["y"] + chain_height)
    report.check(spine_min <= spine <= spine_max,
                 f"the spine is {spine:.2f} um high, not {spine_min} to {spine_max} um")
    for a, b in zip(parts, parts[1:]):
        channel = b["x"] - (a["x"] + chain_width)
        report.check(channel_max - 1.0 <= channel <= channel_max + 1e-6,
                     f"the channel between {a['name']} and {b['name']} is {channel:.3f} um, "
                     f"not at most {channel_max} um")
    report.note(f"die {die_x1 - die_x0:.3f} x {die_y1 - die_y0:.3f} um, partition "
                f"{chain_width} x {chain_height} um, spine {spine:.3f} um")
    for part in parts:
        report.note(f"{part['name']} at {part['x']:.3f} {part['y']:.3f} {ORIENT.get(part['orient'])}")

    # Mirroring: copies pair up with their out_data pins facing each other
    out = [(x0 + x1) / 2 for name, (layer, x0, y0, x1, y1) in chain_pins.items()
           if name.startswith("out_data")]
    lean = (sum(out) / len(out) - chain_width / 2) / chain_width if out else 0.0
    if abs(lean) > 0.1:
        for even, odd in zip(parts[0::2], parts[1::2]):
            toward_east = [lean > 0 if p["orient"] == "N" else lean < 0 for p in (even, odd)]
            report.check(toward_east == [True, False],
                         f"the out_data pins of {even['name']} and {odd['name']} do not face "
                         "each other")
    else:
        report.check(all(p["orient"] == "N" for p in parts),
                     "partitions are mirrored though out_data lies mid-edge")

    # Partition pins on the top's tracks
    off = []
    for part in parts:
        for name, (layer, x0, y0, x1, y1) in chain_pins.items():
            centre = (x0 + x1) / 2
            x = part["x"] + (centre if part["orient"] == "N" else chain_width - centre)
            if not on_track(design, layer, "X", x):
                off.append(f"{part['name']}/{name}")
    report.check(not off, f"{len(off)} partition pins off the top's tracks: {' '.join(off[:4])}")
    return parts[0]["y"] + chain_height


def check_spine(report, design, spine_bottom, placed):
    low_rows = [name for name, x, y in design["rows"] if y < spine_bottom]
    report.check(not low_rows, f"{len(low_rows)} rows lie below the spine")
    stray = [c["name"] for c in design["components"]
             if c["cell"] != CHAIN_CELL and c["y"] is not None and c["y"] < spine_bottom]
    report.check(not stray, f"{len(stray)} cells lie below the spine, in channels or margins: "
                 f"{' '.join(stray[:4])}")
    if placed:
        unplaced = [c["name"] for c in design["components"] if c["status"] == "UNPLACED"]
        report.check(not unplaced, f"{len(unplaced)} cells are unplaced")


def check_layers(report, design):
    high = sorted(design["wire_layers"] - set(SIGNAL_LAYERS) - {"VIRTUAL"})
    high = [layer for layer in high if not layer.startswith("V")]
    report.check(not high, f"signal wires on {' '.join(high)}, above M7")


def check_grid(report, design, parts_top):
    die_x0, die_y0, die_x1, die_y1 = design["die"]
    for net in SUPPLY_NETS:
        straps = design["straps"][net]
        by_layer = {layer: [s for s in straps if s["layer"] == layer] for layer in SUPPLY_LAYERS}
        for layer in SUPPLY_LAYERS:
            report.check(by_layer[layer], f"{net} has no straps on {layer}")
        above = sorted({s["layer"] for s in straps} - set(SIGNAL_LAYERS) - set(SUPPLY_LAYERS))
        report.check(not above, f"{net} has straps on {' '.join(above)}")

        vertical = [s for s in by_layer["M7"] if s["x0"] == s["x1"]]
        full = [s for s in vertical if s["y0"] <= die_y0 + 1.0 and s["y1"] >= parts_top]
        report.check(len(full) >= 4,
                     f"{net} has {len(full)} M7 straps from the partitions into the spine")

        across = sorted(s["y0"] for s in by_layer["M8"]
                        if s["y0"] == s["y1"] and s["x0"] <= die_x0 + 1.0
                        and s["x1"] >= die_x1 - 1.0)
        gaps = [b - a for a, b in zip([die_y0] + across, across + [die_y1])]
        report.check(across and max(gaps) <= 25.0,
                     f"{net} M8 straps across the die leave a gap of "
                     f"{max(gaps) if across else die_y1 - die_y0:.1f} um")

    straps = {net: [(s["x0"], s["width"], s["y0"], s["y1"])
                    for s in design["straps"][net]
                    if s["layer"] == bumps.STRAP_LAYER and s["x0"] == s["x1"]]
              for net in SUPPLY_NETS}
    points, faults = bumps.sources(die_x1 - die_x0, die_y1 - die_y0, straps)
    report.check(not faults, f"{len(faults)} faults of the M9 straps against the bumps, "
                 f"first: {faults[0] if faults else ''}")
    report.note(f"{len(bumps.bumps(die_x1 - die_x0, die_y1 - die_y0))} bumps, "
                f"{len(straps['VDD'])} VDD and {len(straps['VSS'])} VSS M9 straps")


# Scan chains

class Netlist:
    """Drivers and loads of the layout's nets, with the LEF's pin directions."""

    def __init__(self, path, masters):
        self.layout = check_floorplan.Layout(path)
        self.masters = masters
        ports = dict(re.findall(r"^\s*-\s+(\S+)\s+\+\s+NET\s+\S+[^;]*?\+\s+DIRECTION\s+(\w+)",
                                check_floorplan.Layout.section(Path(path).read_text(), "PINS"),
                                re.M | re.S))
        self.driver = {}
        self.pin_net = {}
        for net, terms in self.layout.nets.items():
            for inst, pin in terms:
                self.pin_net[(inst, pin)] = net
                if inst == "PIN":
                    drives = ports.get(pin) == "INPUT"
                else:
                    master = self.master(inst)
                    drives = master is not None and master["pins"].get(pin) == "OUTPUT"
                if drives:
                    self.driver[net] = (inst, pin)

    def master(self, inst):
        comp = self.layout.components.get(inst)
        return self.masters.get(comp["master"]) if comp else None

    def cell(self, inst):
        return self.layout.components[inst]["master"]

    def source(self, inst, pin, through_gates=False):
        """(instance, pin) that drives a pin, through repeaters and, if asked, clock gates."""
        net = self.pin_net.get((inst, pin))
        for _ in range(256):
            found = self.driver.get(net)
            if found is None or found[0] == "PIN":
                return found
            cell = self.cell(found[0])
            if cell.startswith(REPEATERS):
                net = self.pin_net.get((found[0], "A"))
            elif through_gates and cell.startswith("ICG"):
                net = self.pin_net.get((found[0], "CLK"))
            else:
                return found
        return None


def check_scan(report, path, masters):
    netlist = Netlist(path, masters)
    layout = netlist.layout
    flops = {name: comp["master"] for name, comp in layout.components.items()
             if any(fnmatch.fnmatch(comp["master"], p) for p in FLOPS)}
    scan = sorted(n for n, m in flops.items() if fnmatch.fnmatch(m, SCAN_FLOP))
    plain = sorted(n for n, m in flops.items()
                   if not fnmatch.fnmatch(m, SCAN_FLOP) and not fnmatch.fnmatch(n, SYNC_STAGE))
    report.check(not plain, f"{len(plain)} flops outside the synchronizers are not scan flops: "
                 f"{' '.join(plain[:4])}")
    synchronizers = [n for n in scan if fnmatch.fnmatch(n, SYNC_STAGE)]
    report.check(not synchronizers, f"{len(synchronizers)} synchronizer stages are scan flops: "
                 f"{' '.join(synchronizers[:4])}")

    # Scan enables and clocks
    wrong = [n for n in scan if netlist.source(n, "SE") != ("PIN", "scan_en")]
    report.check(not wrong, f"{len(wrong)} scan enables are not driven by scan_en: {' '.join(wrong[:4])}")
    clock = {}
    for name in scan:
        found = netlist.source(name, "CLK", through_gates=True)
        clock[name] = found[1] if found and found[0] == "PIN" else None

    # Each scan input's link, from a port or a flop's QN
    successor = {}
    for name in scan:
        found = netlist.source(name, "SI")
        if found is None:
            report.check(False, f"{name}/SI is not stitched")
            continue
        head = found[1] if found[0] == "PIN" else found[0]
        if head in successor:
            report.check(False, f"{head} feeds two scan inputs, {successor[head]} and {name}")
        successor[head] = name

    # The top's own chains, each within one clock
    seen = set()
    lengths = []
    for index, domain in TOP_CHAINS.items():
        node, last, members = successor.get(f"scan_in[{index}]"), None, []
        while node is not None and node not in seen:
            seen.add(node)
            members.append(node)
            last = node
            node = successor.get(node)
        lengths.append(len(members))
        end = netlist.source("PIN", f"scan_out[{index}]")
        report.check(members and end == (last, "QN"),
                     f"chain {index} does not run from scan_in[{index}] to scan_out[{index}]")
        report.check(not fnmatch.fnmatch(last or "", SYNC_STAGE),
                     f"chain {index} ends on the synchronizer stage {last}")
        crossing = [n for n in members if clock[n] != domain]
        report.check(not crossing, f"chain {index} holds {len(crossing)} flops not clocked by {domain}: "
                     f"{' '.join(crossing[:3])}")
    off = [n for n in scan if n not in seen]
    report.check(not off, f"{len(off)} scan flops are on no chain: {' '.join(off[:4])}")

    # Partition chains: scan_in[4c+k] to u_chain<c>/scan_in[k], its scan_out[k] to scan_out[4c+k]
    miswired = []
    for part in range(CHAINS):
        for k in range(CHAIN_SCAN):
            port = CHAIN_SCAN * part + k
            inst = f"u_chain{part}"
            if netlist.source(inst, f"scan_in[{k}]") != ("PIN", f"scan_in[{port}]"):
                miswired.append(f"scan_in[{port}]")
            if netlist.source("PIN", f"scan_out[{port}]") != (inst, f"scan_out[{k}]"):
                miswired.append(f"scan_out[{port}]")
    report.check(not miswired, f"{len(miswired)} partition scan ports are not wired to their "
                 f"partition's chain: {' '.join(miswired[:4])}")
    report.note(f"{len(scan)} scan flops, chains {' '.join(str(i) for i in TOP_CHAINS)} of "
                f"{' '.join(str(n) for n in lengths)} flops")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--order", required=True, help="the top's pin-order file")
    parser.add_argument("--chain-lef", required=True, help="the partition's abstract")
    parser.add_argument("--spine", nargs=2, type=float, default=(30.0, 40.0),
                        metavar=("MIN", "MAX"))
    parser.add_argument("--channel", type=float, default=10.0, help="widest channel in um")
    parser.add_argument("--stage", choices=("floorplan", "place"), default="place",
                        help="at the floorplan, standard cells may still be unplaced")
    parser.add_argument("--scan", nargs="+", metavar="LEF",
                        help="check the scan chains, with the cells' LEF files")
    args = parser.parse_args()

    for path in (args.def_file, args.order, args.chain_lef):
        if not Path(path).is_file():
            sys.exit(f"check_top: FAIL {path} is missing")

    design = read_def(args.def_file)
    order = read_order(args.order)
    chain = read_chain_lef(args.chain_lef)
    report = Report()

    parts_top = check_partitions(report, design, chain, *args.spine, args.channel)
    spine_bottom = parts_top if parts_top is not None else design["die"][3] - args.spine[1]
    check_pins(report, design, order, spine_bottom)
    check_spine(report, design, spine_bottom, args.stage == "place")
    check_layers(report, design)
    check_grid(report, design, spine_bottom)
    if args.scan:
        masters = check_floorplan.read_lef(args.scan + [args.chain_lef])
        check_scan(report, args.def_file, masters)

    print(f"check_top: {report.count - len(report.faults)} passed, {len(report.faults)} failed")
    sys.exit(1 if report.faults else 0)


if __name__ == "__main__":
    main()
