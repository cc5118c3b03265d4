#!/usr/bin/env python3
"""Check a placed bsc_chain layout (DEF) against its floorplan plan."""
import argparse
import fnmatch
import json
import re
import sys
from pathlib import Path

MIRROR_Y = {"MY": "FN", "R0": "N", "MX": "FS", "R180": "S"}
FLOP = ("DFF*", "SDF*")
SCAN_FLOP = "SDFH*"
SYNC_STAGE = "*sync_stage*"
REPEATERS = {"BUF": False, "INV": True, "HB": False}


class Layout:
    """The parts of a DEF file that the checks read."""

    def __init__(self, path):
        text = Path(path).read_text()
        units = re.search(r"^UNITS DISTANCE MICRONS (\d+)", text, re.MULTILINE)
        die = re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text, re.MULTILINE)
        if not units or not die:
            raise ValueError(f"{path}: no UNITS or DIEAREA")
        self.dbu = int(units.group(1))
        self.die = [int(v) / self.dbu for v in die.groups()]
        self.rows = []
        for m in re.finditer(r"^ROW \S+ \S+ (-?\d+) (-?\d+) (\w+) DO (\d+) BY (\d+) STEP (\d+) (\d+)", text,
                             re.MULTILINE):
            x, y, _, nx, ny, sx, sy = m.groups()
            self.rows.append((int(x), int(y), int(nx), int(ny), int(sx), int(sy)))
        self.components = {}
        for m in re.finditer(r"^\s*- (\S+) (\S+)(.*?);", self.section(text, "COMPONENTS"),
                             re.MULTILINE | re.DOTALL):
            name, master, rest = m.groups()
            place = re.search(r"\+ (PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\w+)", rest)
            self.components[name] = {
                "master": master,
                "status": place.group(1) if place else "UNPLACED",
                "x": int(place.group(2)) / self.dbu if place else None,
                "y": int(place.group(3)) / self.dbu if place else None,
                "orient": place.group(4) if place else None,
            }
        self.pins = {}
        for m in re.finditer(r"^\s*- (\S+) \+ NET (\S+)(.*?);", self.section(text, "PINS"),
                             re.MULTILINE | re.DOTALL):
            name, _, rest = m.groups()
            shapes = []
            for port in rest.split("+ PORT")[1:] or [rest]:
                place = re.search(r"\+ (?:PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\w+)", port)
                for layer, x0, y0, x1, y1 in re.findall(
                        r"\+ LAYER (\S+) (?:\+ \S+ \S+ )?\( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", port):
                    ox, oy = (int(place.group(1)), int(place.group(2))) if place else (None, None)
                    if ox is None:
                        shapes.append((layer, None))
                        continue
                    box = [(ox + int(x0)) / self.dbu, (oy + int(y0)) / self.dbu,
                           (ox + int(x1)) / self.dbu, (oy + int(y1)) / self.dbu]
                    shapes.append((layer, box))
            self.pins[name] = {"special": "+ SPECIAL" in rest, "shapes": shapes}
        self.special_layers = set(re.findall(r"(?:ROUTED|NEW) (\w+)", self.section(text, "SPECIALNETS")))
        self.nets = {}
        self.net_layers = set()
        for m in re.finditer(r"^\s*- (\S+)(.*?);", self.section(text, "NETS"), re.MULTILINE | re.DOTALL):
            name, rest = m.groups()
            head = rest.split("+", 1)[0]
            self.nets[name] = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head)
            self.net_layers |= set(re.findall(r"(?:ROUTED|NEW) (\w+)", rest))

    @staticmethod
    def section(text, name):
        match = re.search(rf"^{name} \d+ ;(.*?)^END {name}", text, re.MULTILINE | re.DOTALL)
        return match.group(1) if match else ""


def read_lef(paths):
    """{master: {"size": (w, h), "class": str, "pins": {pin: direction}}}."""
    masters = {}
    for path in paths:
        text = Path(path).read_text()
        for name, body in re.findall(r"^MACRO (\S+)(.*?)^END \1", text, re.MULTILINE | re.DOTALL):
            size = re.search(r"SIZE ([\d.]+) BY ([\d.]+)", body)
            kind = re.search(r"CLASS (\w+)", body)
            pins = dict(re.findall(r"PIN (\S+)\s+DIRECTION (\w+)", body))
            masters[name] = {"size": (float(size.group(1)), float(size.group(2))) if size else (0.0, 0.0),
                             "class": kind.group(1) if kind else "CORE", "pins": pins}
    return masters


def layer_number(name):
    match = re.fullmatch(r"M(\d+)", name)
    return int(match.group(1)) if match else None


def overlaps(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


class Checker:
    def __init__(self, layout, plan, masters, pin_order, start):
        self.layout = layout
        self.start = start
        self.plan = plan
        self.masters = masters
        self.pin_order = pin_order
        self.failures = []
        self.notes = []

    def fail(self, check, text):
        self.failures.append(f"{check}: {text}")

    def box(self, name):
        comp = self.layout.components[name]
        width, height = self.masters[comp["master"]]["size"]
        if comp["orient"] in ("E", "W", "FE", "FW"):
            width, height = height, width
        return [comp["x"], comp["y"], comp["x"] + width, comp["y"] + height]

    def check_outline(self):
        if any(abs(a - b) > 1e-3 for a, b in zip(self.layout.die, self.plan["die"])):
            self.fail("outline", f"die {self.layout.die} differs from the plan's {self.plan['die']}")
        unplaced = [n for n, c in self.layout.components.items() if c["status"] == "UNPLACED"]
        if unplaced:
            self.fail("outline", f"{len(unplaced)} unplaced instances, such as {unplaced[0]}")
        width = self.layout.die[2] - self.layout.die[0]
        height = self.layout.die[3] - self.layout.die[1]
        aspect = height / width
        self.notes.append(f"die {width:.3f} x {height:.3f} um, height over width {aspect:.4f}")
        if abs(aspect - self.plan["check"]["aspect"]) > self.plan["check"]["aspect_tolerance"]:
            self.fail("outline", f"die height over width is {aspect:.4f}, not {self.plan['check']['aspect']:g}")

    def check_start(self):
        """Cells and macros over the core at the floorplan stage, taps left out."""
        core = self.plan["core"]
        core_area = (core[2] - core[0]) * (core[3] - core[1])
        used = 0.0
        for comp in self.start.components.values():
            master = self.masters.get(comp["master"])
            if master is None:
                self.fail("start", f"no LEF view of {comp['master']}")
                return
            if not comp["master"].startswith(("TAPCELL", "FILLER", "DECAP")):
                used += master["size"][0] * master["size"][1]
        share = used / core_area
        limits = self.plan["check"]
        self.notes.append(f"floorplan-stage utilization {share:.4f}")
        if not limits["start_min"] <= share <= limits["start_max"]:
            self.fail("start", f"floorplan-stage utilization {share:.4f} lies outside {limits['start_min']} to "
                               f"{limits['start_max']}")

    def check_utilization(self):
        core = self.plan["core"]
        core_area = (core[2] - core[0]) * (core[3] - core[1])
        used = 0.0
        for comp in self.layout.components.values():
            master = self.masters.get(comp["master"])
            if master is None:
                self.fail("utilization", f"no LEF view of {comp['master']}")
                return
            if not comp["master"].startswith(("FILLER", "DECAP")):
                used += master["size"][0] * master["size"][1]
        share = used / core_area
        limits = self.plan["check"]
        self.notes.append(f"utilization {share:.3f} of a {core_area:.0f} um2 core")
        if not limits["utilization_min"] <= share <= limits["utilization_max"]:
            self.fail("utilization", f"{share:.3f} lies outside {limits['utilization_min']} to "
                                     f"{limits['utilization_max']}")

    def check_macros(self):
        core = self.plan["core"]
        halo = self.plan["halo"]
        macros = {n: c for n, c in self.layout.components.items()
                  if self.masters.get(c["master"], {}).get("class") == "BLOCK"}
        planned = {m["name"].replace("[", "\\[").replace("]", "\\]"): m for m in self.plan["macros"]}
        if len(macros) != len(planned):
            self.fail("macros", f"{len(macros)} macros, the plan has {len(planned)}")
        columns = {"west": [], "east": []}
        for name, comp in sorted(macros.items()):
            box = self.box(name)
            if comp["status"] != "FIXED":
                self.fail("macros", f"{name} is {comp['status']}, not FIXED")
            if box[0] < core[0] - 1e-3 or box[1] < core[1] - 1e-3 or box[2] > core[2] + 1e-3 or box[3] > core[3] + 1e-3:
                self.fail("macros", f"{name} leaves the core")
            if abs(box[0] - core[0]) < 1e-3:
                side = "west"
            elif abs(box[2] - core[2]) < 1e-3:
                side = "east"
            else:
                self.fail("macros", f"{name} is flush with neither the west nor the east core edge")
                continue
            want = MIRROR_Y[self.plan["orient"][side]]
            if comp["orient"] != want:
                self.fail("macros", f"{name} in the {side} column is {comp['orient']}, its pins must face "
                                    f"the middle ({want})")
            columns[side].append((box, name))
            spot = planned.get(name)
            if spot and (abs(comp["x"] - spot["x"]) > 1e-3 or abs(comp["y"] - spot["y"]) > 1e-3):
                self.fail("macros", f"{name} stands at ({comp['x']}, {comp['y']}), the plan has "
                                    f"({spot['x']}, {spot['y']})")
        for side, members in columns.items():
            members.sort()
            if len(members) != self.plan["per_column"]:
                self.fail("macros", f"{len(members)} macros in the {side} column, expected {self.plan['per_column']}")
                continue
            if abs(members[0][0][1] - core[1]) > 1e-3:
                self.fail("macros", f"the {side} column does not start at the core's south edge")
            for (low, low_name), (high, high_name) in zip(members, members[1:]):
                gap = high[1] - low[3]
                if gap < -1e-3 or gap > self.plan["stack_gap"] + 1e-3:
                    self.fail("macros", f"{high_name} stands {gap:.3f} um above {low_name}, not stacked on it")
        boxes = [(self.box(n), n) for n in macros]
        for i, (a, name_a) in enumerate(boxes):
            for b, name_b in boxes[i + 1:]:
                if overlaps(a, b):
                    self.fail("macros", f"{name_a} overlaps {name_b}")

        # Keep-outs: no cell and no row inside the halo
        for box, name in boxes:
            keepout = [box[0] - halo, box[1] - halo, box[2] + halo, box[3] + halo]
            for other, comp in self.layout.components.items():
                if other in macros or comp["x"] is None:
                    continue
                if overlaps(self.box(other), keepout):
                    self.fail("keepout", f"{other} lies within {halo} um of {name}")
            dbu = self.layout.dbu
            for x, y, nx, _, sx, _ in self.layout.rows:
                row = [x / dbu, y / dbu, (x + max(nx - 1, 0) * sx) / dbu + self.plan["site_width"],
                       y / dbu + self.plan["row_height"]]
                if overlaps(row, keepout):
                    self.fail("keepout", f"a row at y = {y / dbu:.3f} um reaches into the halo of {name}")
                    break

    def check_pins(self):
        die = self.layout.die
        if die[2] - die[0] >= die[3] - die[1]:
            self.fail("pins", f"the north edge ({die[2] - die[0]:.3f} um) is not the short edge")
        order = []
        for name, pin in self.layout.pins.items():
            if pin["special"]:
                continue
            if not pin["shapes"] or any(box is None for _, box in pin["shapes"]):
                self.fail("pins", f"{name} is not placed")
                continue
            layer, box = pin["shapes"][0]
            if layer not in self.plan["pin_layers"]:
                self.fail("pins", f"{name} is on {layer}, not on {' or '.join(self.plan['pin_layers'])}")
            if abs(box[3] - die[3]) > 1e-3:
                edge = ("south" if abs(box[1] - die[1]) < 1e-3 else "west" if abs(box[0] - die[0]) < 1e-3
                        else "east" if abs(box[2] - die[2]) < 1e-3 else "inside")
                self.fail("pins", f"{name} is on the {edge} edge, not on the north edge")
            order.append(((box[0] + box[2]) / 2, name))
        plain = [n.replace("\\", "") for _, n in sorted(order)]
        if sorted(plain) != sorted(self.pin_order):
            missing = sorted(set(self.pin_order) - set(plain))
            extra = sorted(set(plain) - set(self.pin_order))
            self.fail("pins", f"pins differ from the pin order: missing {missing[:4]}, extra {extra[:4]}")
        elif plain != self.pin_order:
            first = next(i for i, (a, b) in enumerate(zip(plain, self.pin_order)) if a != b)
            self.fail("pins", f"pin {first} from the west is {plain[first]}, the pin order has {self.pin_order[first]}")

    def check_layers(self):
        top = layer_number(self.plan["top_layer"])
        used = {layer for pin in self.layout.pins.values() for layer, _ in pin["shapes"]}
        used |= self.layout.special_layers | self.layout.net_layers
        for layer in sorted(used):
            number = layer_number(layer)
            if number is None or number > top:
                self.fail("layers", f"{layer} is in use, above the top layer {self.plan['top_layer']}")
        low, high = self.plan["signal_layers"].split("-")
        if layer_number(high) > top or layer_number(low) < 1:
            self.fail("layers", f"signal routing {self.plan['signal_layers']} leaves M1 to {self.plan['top_layer']}")
        for name, pin in self.layout.pins.items():
            if pin["special"]:
                layers = {layer for layer, _ in pin["shapes"]}
                want = self.plan["supply_pin_layer"]
                if layers != {want}:
                    self.fail("layers", f"supply pin {name} is on {sorted(layers)}, not on {want}")

    def driver_map(self):
        """{net: (instance, pin)} of each net's driver, and {(instance, pin): net}."""
        drivers = {}
        pin_net = {}
        for net, terms in self.layout.nets.items():
            for inst, pin in terms:
                pin_net[(inst, pin)] = net
                if inst == "PIN":
                    port = self.layout.pins.get(pin)
                    if port is not None:
                        drivers.setdefault(net, ("PIN", pin))
                    continue
                comp = self.layout.components.get(inst)
                master = self.masters.get(comp["master"]) if comp else None
                if master and master["pins"].get(pin) == "OUTPUT":
                    drivers[net] = (inst, pin)
        return drivers, pin_net

    def trace(self, net, drivers, pin_net):
        """Follow a net back through buffers and inverters: (instance, pin, inverted) of its source."""
        inverted = False
        for _ in range(64):
            driver = drivers.get(net)
            if driver is None:
                return None, None, inverted
            inst, pin = driver
            if inst == "PIN":
                return inst, pin, inverted
            master = self.layout.components[inst]["master"]
            kind = next((k for k in REPEATERS if master.startswith(k)), None)
            if kind is None:
                return inst, pin, inverted
            inverted ^= REPEATERS[kind]
            net = pin_net.get((inst, "A"))
            if net is None:
                return inst, pin, inverted
        return None, None, inverted

    def check_scan(self):
        flops = {n: c for n, c in self.layout.components.items()
                 if any(fnmatch.fnmatch(c["master"], p) for p in FLOP)}
        plain = [n for n, c in flops.items()
                 if not fnmatch.fnmatch(c["master"], SCAN_FLOP) and not fnmatch.fnmatch(n, SYNC_STAGE)]
        for name in plain[:10]:
            self.fail("scan", f"{name} ({flops[name]['master']}) is not a scan flop")
        if len(plain) > 10:
            self.fail("scan", f"{len(plain) - 10} more flops are not scan flops")
        scan = sorted(n for n, c in flops.items() if fnmatch.fnmatch(c["master"], SCAN_FLOP))
        drivers, pin_net = self.driver_map()

        # Every scan enable comes from the scan_en pin, through buffers alone
        wrong = []
        for name in scan:
            net = pin_net.get((name, "SE"))
            source, pin, inverted = self.trace(net, drivers, pin_net) if net else (None, None, False)
            if source != "PIN" or pin != "scan_en" or inverted:
                wrong.append(name)
        for name in wrong[:5]:
            self.fail("scan", f"{name}/SE is not driven by scan_en")
        if len(wrong) > 5:
            self.fail("scan", f"{len(wrong) - 5} more scan enables are not driven by scan_en")

        # Chains: scan_in[k] through SI and QN links to scan_out[k], each scan flop once
        successor = {}
        for name in scan:
            net = pin_net.get((name, "SI"))
            source, pin, _ = self.trace(net, drivers, pin_net) if net else (None, None, False)
            if source is None:
                self.fail("scan", f"{name}/SI is not stitched")
                continue
            head = f"PIN:{pin}" if source == "PIN" else source
            if head in successor:
                self.fail("scan", f"{head} feeds two scan inputs, {successor[head]} and {name}")
            successor[head] = name
        seen = set()
        chains = sorted(p for p in self.layout.pins if re.fullmatch(r"scan_in\\?\[\d+\\?\]", p))
        lengths = []
        for pin in chains:
            index = re.search(r"(\d+)", pin).group(1)
            node, length = successor.get(f"PIN:{pin}"), 0
            while node is not None and node not in seen:
                seen.add(node)
                length += 1
                last = node
                node = successor.get(node)
            lengths.append(length)
            out = next((p for p in self.layout.pins if re.fullmatch(rf"scan_out\\?\[{index}\\?\]", p)), None)
            out_net = pin_net.get(("PIN", out)) if out else None
            source, _, _ = self.trace(out_net, drivers, pin_net) if out_net else (None, None, False)
            if length == 0 or source != last:
                self.fail("scan", f"chain {index} does not run from scan_in[{index}] to scan_out[{index}]")
        if scan and len(seen) != len(scan):
            self.fail("scan", f"{len(scan) - len(seen)} scan flops are on no chain")
        self.notes.append(f"{len(scan)} scan flops in {len(chains)} chains of {lengths}")

    def check_vt(self):
        logic = [c["master"] for c in self.layout.components.values() if re.search(r"_ASAP7_75t_(L|SL|R)$", c["master"])
                 and not c["master"].startswith(("TAPCELL", "FILLER", "DECAP"))]
        fast = sum(1 for m in logic if m.endswith("_SL"))
        share = fast / len(logic) if logic else 0.0
        self.notes.append(f"SLVT {fast} of {len(logic)} logic cells ({share:.1%})")
        if share > self.plan["check"]["slvt_max"]:
            self.fail("vt", f"SLVT share {share:.1%} of logic cells is above {self.plan['check']['slvt_max']:.0%}")

    def run(self):
        for check in (self.check_outline, self.check_start, self.check_utilization, self.check_macros, self.check_pins,
                      self.check_layers, self.check_scan, self.check_vt):
            check()
        return self.failures


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--floorplan-def", required=True, help="the same layout at the floorplan stage")
    parser.add_argument("--plan", required=True, help="plan JSON of flow/floorplan.py")
    parser.add_argument("--pin-order", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    args = parser.parse_args()

    try:
        layout = Layout(args.def_file)
        start = Layout(args.floorplan_def)
        plan = json.loads(Path(args.plan).read_text())
        masters = read_lef(args.lef)
        pin_order = [line.split()[0] for line in Path(args.pin_order).read_text().splitlines()
                     if line.strip() and not line.startswith("#")]
        checker = Checker(layout, plan, masters, pin_order, start)
        failures = checker.run()
    # An input that can't be read is no pass (exit 2), and any failure gives 1
    except (OSError, ValueError, KeyError, TypeError, AttributeError) as error:
        print(f"check_floorplan: cannot check: {error!r}")
        sys.exit(2)

    for note in checker.notes:
        print(f"check_floorplan: {note}")
    for failure in failures:
        print(f"FAIL {failure}")
    print(f"check_floorplan: {'FAIL' if failures else 'PASS'} ({len(failures)} failures) {args.def_file}")
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
