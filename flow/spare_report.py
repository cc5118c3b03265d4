#!/usr/bin/env python3
"""Spare-cell groups of a routed layout: placement, wiring, reach and area."""

import argparse
import csv
import json
import re
import sys
import time
from collections import Counter, defaultdict
from pathlib import Path

import numpy as np

# Members of a group, by name suffix, as flow/spares.tcl builds them
GROUP_CELLS = {
    "flop0": "SDFHx1", "xor": "XOR2x1", "mux": "AO22x1", "aoi": "AOI21x1", "oai": "OAI21x1",
    "tie_low": "TIELOx1", "flop1": "SDFHx1", "nand0": "NAND2x1", "nand1": "NAND2x1", "nor0": "NOR2x1",
    "nor1": "NOR2x1", "inv0": "INVx2", "inv1": "INVx4", "buf0": "BUFx2", "buf1": "BUFx4", "tie_high": "TIEHIx1",
}
FLOPS = ("flop0", "flop1")
TIE_CELLS = ("TIELO", "TIEHI")
SCAN_FLOPS = ("SDFH", "SDFL")
SCAN_ENABLE = "scan_en"
SCAN_OUT = re.compile(r"scan_out(\\?\[\d+\\?\])?$")

PHYSICAL = ("TAPCELL", "FILLER", "DECAP")
PHYSICAL_CLASSES = ("CORE WELLTAP", "CORE SPACER", "ENDCAP", "COVER")
MACRO_CLASSES = ("BLOCK", "PAD", "RING")
BUFFERS = ("BUF", "HB")
INVERTERS = ("INV", "CKINV")
CLOCK_GATES = ("ICG",)

GRID = 0.25
SIDE_BY_SIDE = 1.0
REVISION_BITS = 8
REVISION_CELL = re.compile(r"u_regfile\.u_revision\.g_bit\\?\[(\d+)\\?\]\.u_(high|low)$")

# Orientation names of the database, as written in the spare list
DEF_ORIENT = {"R0": "N", "R90": "W", "R180": "S", "R270": "E",
              "MY": "FN", "MYR90": "FE", "MX": "FS", "MXR90": "FW"}
TURNED = ("W", "E", "FW", "FE")
PLACEMENT = re.compile(r"\+\s+(PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)")


class ParseError(ValueError):
    pass


# LEF

def read_lef(paths):
    """Masters {name: {"class", "size", "pins": {pin: (direction, use)}}} and sites {name: (w, h)}."""
    masters, sites = {}, {}
    for path in paths:
        macro = pin = site = None
        with open(path) as handle:
            for number, line in enumerate(handle, 1):
                words = line.split()
                if not words:
                    continue
                key = words[0]
                if macro is None and site is None:
                    if key == "MACRO" and len(words) == 2:
                        macro_name = words[1]
                        macro = masters[macro_name] = {"class": "", "size": None, "pins": {}}
                    elif key == "SITE" and len(words) == 2:
                        site_name = words[1]
                        site = sites[site_name] = [None]
                    continue
                if site is not None:
                    if key == "SIZE":
                        site[0] = (float(words[1]), float(words[3]))
                    elif key == "END" and words[1:] == [site_name]:
                        if site[0] is None:
                            raise ParseError(f"{path}:{number}: site {site_name} has no SIZE")
                        sites[site_name] = site[0]
                        site = None
                    continue
                if pin is not None:
                    if key == "DIRECTION":
                        macro["pins"][pin][0] = words[1]
                    elif key == "USE":
                        macro["pins"][pin][1] = words[1]
                    elif key == "END" and words[1:] == [pin]:
                        pin = None
                    continue
                if key == "CLASS":
                    macro["class"] = " ".join(w for w in words[1:] if w != ";")
                elif key == "SIZE":
                    macro["size"] = (float(words[1]), float(words[3]))
                elif key == "PIN":
                    pin = words[1]
                    macro["pins"][pin] = [None, "SIGNAL"]
                elif key == "END" and words[1:] == [macro_name]:
                    if macro["size"] is None:
                        raise ParseError(f"{path}:{number}: macro {macro_name} has no SIZE")
                    macro["pins"] = {name: tuple(value) for name, value in macro["pins"].items()}
                    macro = None
        if macro is not None or site is not None or pin is not None:
            raise ParseError(f"{path}: ends inside a MACRO or SITE")
    if not masters:
        raise ParseError("no MACRO in the LEF files")
    return masters, sites


# DEF

class Layout:
    """Rows, components and net connections of a DEF file, read line by line."""

    def __init__(self, path):
        self.path = path
        self.dbu = None
        self.rows = []
        self.components = {}
        self.physical = Counter()
        self.ports = {}
        self.nets = {}
        declared = {}
        section = None
        statement = []
        with open(path) as handle:
            for number, line in enumerate(handle, 1):
                stripped = line.strip()
                if section is None:
                    if stripped.startswith("ROW "):
                        self.read_row(stripped, number)
                    elif stripped.startswith("UNITS DISTANCE MICRONS"):
                        self.dbu = int(stripped.split()[3])
                    elif stripped.split(" ", 1)[0] in ("COMPONENTS", "PINS", "NETS", "SPECIALNETS", "VIAS",
                                                       "NONDEFAULTRULES", "BLOCKAGES", "REGIONS", "GROUPS",
                                                       "PROPERTYDEFINITIONS", "FILLS", "STYLES"):
                        section = stripped.split()[0]
                        if section in ("COMPONENTS", "PINS", "NETS"):
                            declared[section] = int(stripped.split()[1])
                        statement = []
                        wiring = False
                    continue
                if stripped == f"END {section}":
                    if statement or wiring:
                        raise ParseError(f"{path}:{number}: unterminated statement in {section}")
                    section = None
                    continue
                if section == "NETS":
                    if wiring:
                        wiring = not stripped.endswith(";")
                        continue
                    wiring = self.read_net_line(stripped, statement, number)
                elif section in ("COMPONENTS", "PINS"):
                    if not stripped:
                        continue
                    if stripped.startswith("- ") and statement:
                        raise ParseError(f"{path}:{number}: statement before it has no ';'")
                    statement.append(stripped)
                    if stripped.endswith(";"):
                        text = " ".join(statement)
                        statement.clear()
                        if section == "COMPONENTS":
                            self.read_component(text, number)
                        else:
                            self.read_port(text, number)
        if section is not None:
            raise ParseError(f"{path}: ends inside {section}")
        if self.dbu is None:
            raise ParseError(f"{path}: no UNITS DISTANCE MICRONS")
        if not self.rows:
            raise ParseError(f"{path}: no ROW")
        counts = {"COMPONENTS": len(self.components) + sum(self.physical.values()),
                  "PINS": len(self.ports), "NETS": len(self.nets)}
        for name in ("COMPONENTS", "PINS", "NETS"):
            if name not in declared:
                raise ParseError(f"{path}: no {name} section")
            if counts[name] != declared[name]:
                raise ParseError(f"{path}: {name} declares {declared[name]} entries, {counts[name]} were read")

    def read_row(self, text, number):
        words = text.split()
        try:
            x, y = int(words[3]), int(words[4])
            columns, rows, step_x, step_y = int(words[7]), int(words[9]), int(words[11]), int(words[12])
        except (IndexError, ValueError):
            raise ParseError(f"{self.path}:{number}: cannot read '{text[:80]}'") from None
        if words[6] != "DO" or words[8] != "BY" or words[10] != "STEP":
            raise ParseError(f"{self.path}:{number}: cannot read '{text[:80]}'")
        self.rows.append((words[2], x, y, columns, rows, step_x, step_y))

    def read_component(self, text, number):
        words = text.split(None, 3)
        if len(words) < 4 or words[0] != "-":
            raise ParseError(f"{self.path}:{number}: cannot read component '{text[:80]}'")
        name, master = words[1], words[2]
        if master.startswith(PHYSICAL):
            self.physical[master] += 1
            return
        place = PLACEMENT.search(words[3])
        if place:
            status, x, y, orient = place.groups()
            self.components[name] = (master, status, int(x), int(y), orient)
        elif "UNPLACED" in words[3] or words[3].strip() == ";":
            self.components[name] = (master, "UNPLACED", None, None, None)
        else:
            raise ParseError(f"{self.path}:{number}: cannot read the placement of {name}")

    def read_port(self, text, number):
        name = re.match(r"-\s+(\S+)", text)
        direction = re.search(r"\+\s+DIRECTION\s+(\w+)", text)
        if not name:
            raise ParseError(f"{self.path}:{number}: cannot read pin '{text[:80]}'")
        self.ports[name.group(1)] = direction.group(1) if direction else "INOUT"

    def read_net_line(self, text, statement, number):
        """Adds a line's connections to the open net; True when the wiring part of the net starts."""
        words = text.split()
        index = 0
        if not statement:
            if not words:
                return False
            if words[0] != "-" or len(words) < 2:
                raise ParseError(f"{self.path}:{number}: cannot read net '{text[:80]}'")
            statement.append(words[1])
            self.nets[words[1]] = []
            index = 2
        terms = self.nets[statement[0]]
        while index < len(words):
            word = words[index]
            if word == "(":
                if index + 3 >= len(words) or words[index + 3] != ")":
                    raise ParseError(f"{self.path}:{number}: cannot read a connection of {statement[0]}")
                terms.append((words[index + 1], words[index + 2]))
                index += 4
            elif word == ";":
                statement.clear()
                return False
            elif word == "+":
                statement.clear()
                return not text.endswith(";")
            else:
                raise ParseError(f"{self.path}:{number}: cannot read '{word}' in net {statement[0]}")
        return False

    def um(self, value):
        return value / self.dbu


# Netlist view

class Netlist:
    """Drivers and loads of every net, by the LEF's pin directions."""

    def __init__(self, layout, masters):
        self.layout = layout
        self.masters = masters
        self.pin_net = {}
        self.drivers = defaultdict(list)
        self.loads = defaultdict(list)
        self.unknown = Counter()
        for net, terms in layout.nets.items():
            for inst, pin in terms:
                self.pin_net[(inst, pin)] = net
                direction = self.direction(inst, pin)
                if direction is None:
                    self.unknown[self.master_name(inst) or inst] += 1
                if direction in ("OUTPUT", "INOUT"):
                    self.drivers[net].append((inst, pin))
                if direction != "OUTPUT":
                    self.loads[net].append((inst, pin))

    def master_name(self, inst):
        component = self.layout.components.get(inst)
        return component[0] if component else None

    def direction(self, inst, pin):
        """Direction as seen from the net: a design input port drives it like a cell output."""
        if inst == "PIN":
            port = self.layout.ports.get(pin)
            return {"INPUT": "OUTPUT", "OUTPUT": "INPUT"}.get(port, port)
        master = self.masters.get(self.master_name(inst))
        if master is None or pin not in master["pins"]:
            return None
        return master["pins"][pin][0]

    def input_pin(self, inst):
        master = self.masters[self.master_name(inst)]
        inputs = [p for p, (d, use) in master["pins"].items() if d == "INPUT" and use == "SIGNAL"]
        return inputs[0] if len(inputs) == 1 else None

    def output_pins(self, master_name):
        master = self.masters[master_name]
        return [p for p, (d, use) in master["pins"].items() if d == "OUTPUT" and use not in ("POWER", "GROUND")]

    def source(self, net, through):
        """(instance, pin, inverted) at the head of a net, back through the given kinds of repeater."""
        inverted = False
        for _ in range(64):
            drivers = self.drivers.get(net, [])
            if len(drivers) != 1:
                return None, None, inverted
            inst, pin = drivers[0]
            master = self.master_name(inst) or ""
            if inst == "PIN" or not master.startswith(through):
                return inst, pin, inverted
            if master.startswith(INVERTERS):
                inverted = not inverted
            entry = "CLK" if master.startswith(CLOCK_GATES) else self.input_pin(inst)
            net = self.pin_net.get((inst, entry))
            if net is None:
                return inst, pin, inverted
        return None, None, inverted

    def reach(self, net, through):
        """Pins a net reaches, forward through the given kinds of repeater."""
        found, queue, seen = [], [net], set()
        while queue:
            net = queue.pop()
            if net in seen:
                continue
            seen.add(net)
            for inst, pin in self.loads.get(net, []):
                master = self.master_name(inst) or ""
                if inst != "PIN" and master.startswith(through) and pin == self.input_pin(inst):
                    for output in self.output_pins(master):
                        if (inst, output) in self.pin_net:
                            queue.append(self.pin_net[(inst, output)])
                else:
                    found.append((inst, pin))
        return found


def describe(pins, limit=3):
    text = ", ".join(f"{inst}/{pin}" for inst, pin in pins[:limit])
    return text + (f" and {len(pins) - limit} more" if len(pins) > limit else "")


def function(master):
    """Cell function without its drive strength and threshold voltage (NAND2x1p5 gives NAND2)."""
    return re.sub(r"x(p?\d+)(p\d+)?f?(DC)?$", "", master.split("_ASAP7")[0])


# Spare list

def read_list(path, header):
    with open(path, newline="") as handle:
        reader = csv.DictReader(handle)
        if reader.fieldnames != header:
            raise ParseError(f"{path}: header is {reader.fieldnames}, expected {header}")
        rows = list(reader)
    if not rows:
        raise ParseError(f"{path}: no entries")
    for number, row in enumerate(rows, 2):
        if None in row or any(value is None or value == "" for value in row.values()):
            raise ParseError(f"{path}:{number}: incomplete line")
    return rows


class Report:
    def __init__(self, layout, netlist, masters, sites):
        self.layout = layout
        self.netlist = netlist
        self.masters = masters
        self.sites = sites
        self.failures = []
        self.failed_groups = set()
        self.used = {}
        self.used_groups = set()
        self.new_nets = {}
        self.other_changes = set()

    def fail(self, text, group=None):
        self.failures.append(text)
        if group:
            self.failed_groups.add(group)

    def box(self, master, x, y, orient):
        width, height = self.masters[master]["size"] if master in self.masters else (0.0, 0.0)
        if orient in TURNED:
            width, height = height, width
        return (x, y, x + width, y + height)

    # Placement and cells against the list
    def check_members(self, spares, groups):
        self.members = defaultdict(dict)
        self.listed = {}
        for row in spares:
            group, name, cell = row["group"], row["instance"], row["cell"]
            if group not in groups:
                self.fail(f"{name}: group {group} is not in the group list", group)
                continue
            suffix = name[len(group) + 1:] if name.startswith(group + "_") else None
            if suffix not in GROUP_CELLS:
                self.fail(f"{name}: not a member name of group {group}", group)
                continue
            if not cell.startswith(GROUP_CELLS[suffix] + "_ASAP7_75t_"):
                self.fail(f"{name}: listed as {cell}, a group's {suffix} is {GROUP_CELLS[suffix]}", group)
            self.members[group][suffix] = row
            self.listed[name] = row
        for group in groups:
            for suffix in GROUP_CELLS:
                if suffix not in self.members[group]:
                    self.fail(f"{group}_{suffix}: not in the spare list", group)

        self.present = {}
        for group, members in self.members.items():
            for suffix, row in members.items():
                name = row["instance"]
                component = self.layout.components.get(name)
                if component is None:
                    self.fail(f"{name}: missing from the DEF", group)
                    continue
                self.present[name] = (group, suffix)
                master, status, x, y, orient = component
                listed_orient = DEF_ORIENT.get(row["orient"], row["orient"])
                listed = f"({float(row['x_um']):.3f}, {float(row['y_um']):.3f}) {listed_orient}"
                if status == "UNPLACED":
                    self.fail(f"{name}: unplaced, listed at {listed}", group)
                elif (round(float(row["x_um"]) * self.layout.dbu) != x
                      or round(float(row["y_um"]) * self.layout.dbu) != y or orient != listed_orient):
                    self.fail(f"{name}: moved to ({self.layout.um(x):.3f}, {self.layout.um(y):.3f}) {orient}, "
                              f"listed at {listed}", group)
                if master != row["cell"]:
                    change = "resized" if function(master) == function(row["cell"]) else "swapped"
                    self.fail(f"{name}: {change} from {row['cell']} to {master}", group)
                if master not in self.masters:
                    self.fail(f"{name}: no LEF view of {master}", group)
                    del self.present[name]

    # Spares of the metal revision
    def check_usage(self, used, changes):
        for row in changes:
            self.new_nets.setdefault(row["instance"], {})[row["pin"]] = row["new_net"]
        for row in used:
            name, group = row["instance"], row["group"]
            if name in self.used:
                self.fail(f"{name}: listed as used twice ({self.used[name]['gate']} and {row['gate']})", group)
                continue
            listed = self.listed.get(name)
            if listed is None:
                self.fail(f"{name}: listed as used ({row['gate']}), not in the spare list", group)
                continue
            self.used[name] = row
            self.used_groups.add(listed["group"])
            if group != listed["group"] or row["cell"] != listed["cell"]:
                self.fail(f"{name}: listed as used as {row['cell']} in {group}, the spare list has "
                          f"{listed['cell']} in {listed['group']}", listed["group"])
            if name not in self.new_nets:
                self.fail(f"{name}: listed as used ({row['gate']}), changes.csv changes none of its pins",
                          listed["group"])
                continue
            master = self.layout.components.get(name, (None,))[0]
            if master in self.masters:
                for pin in sorted(set(self.new_nets[name]) - set(self.masters[master]["pins"])):
                    self.fail(f"{name}/{pin}: in changes.csv, not a pin of {master}", listed["group"])
        for name, pins in self.new_nets.items():
            if name in self.used:
                continue
            if name in self.listed:
                self.fail(f"{name}: changes.csv changes {', '.join(sorted(pins))}, but it is not listed as used",
                          self.listed[name]["group"])
            else:
                self.other_changes.add(name)

    # Inputs, outputs and scan links
    def check_wiring(self):
        netlist = self.netlist
        self.clocks = defaultdict(set)
        for name, (group, suffix) in self.present.items():
            master = self.layout.components[name][0]
            pins = self.masters[master]["pins"]
            for pin, (direction, use) in sorted(pins.items()):
                if use in ("POWER", "GROUND"):
                    continue
                net = netlist.pin_net.get((name, pin))
                if name in self.used and pin in self.new_nets.get(name, {}):
                    self.check_changed(name, group, pin, net)
                elif direction == "INPUT":
                    self.check_input(name, group, suffix, pin, net)
                elif direction == "OUTPUT":
                    self.check_output(name, group, suffix, pin, net)

    def check_changed(self, name, group, pin, net):
        wanted = self.new_nets[name][pin]
        wanted = None if wanted == "-" else wanted
        if net != wanted:
            self.fail(f"{name}/{pin}: on {f'net {net}' if net else 'no net'}, the metal revision gives "
                      f"{f'net {wanted}' if wanted else 'no net'}", group)

    def check_input(self, name, group, suffix, pin, net):
        netlist = self.netlist
        if net is None:
            self.fail(f"{name}/{pin}: floating input, no net", group)
            return
        drivers = netlist.drivers.get(net, [])
        if not drivers:
            self.fail(f"{name}/{pin}: floating input, net {net} has no driver", group)
            return
        if len(drivers) > 1:
            self.fail(f"{name}/{pin}: net {net} has {len(drivers)} drivers ({describe(drivers)})", group)
            return
        driver, driver_pin = drivers[0]
        if suffix not in FLOPS or pin == "D":
            if not (netlist.master_name(driver) or "").startswith(TIE_CELLS):
                self.fail(f"{name}/{pin}: on net {net} from {self.pin_name(driver, driver_pin)}, "
                          f"not from a tie cell", group)
        elif pin == "CLK":
            inst, head, _ = netlist.source(net, BUFFERS + INVERTERS + CLOCK_GATES)
            self.clocks[group].add(head if inst == "PIN" else f"{inst}/{head}" if inst else f"net {net}")
        elif pin == "SE":
            inst, head, inverted = netlist.source(net, BUFFERS + INVERTERS)
            if inst != "PIN" or head != SCAN_ENABLE or inverted:
                origin = self.pin_name(inst, head) if inst else "no single driver"
                origin += ", inverted" if inverted else ""
                self.fail(f"{name}/SE: on net {net} from {origin}, not from {SCAN_ENABLE}", group)

    def pin_name(self, inst, pin):
        if inst == "PIN":
            return f"port {pin}"
        return f"{inst}/{pin} ({self.netlist.master_name(inst)})"

    def check_output(self, name, group, suffix, pin, net):
        netlist = self.netlist
        loads = netlist.loads.get(net, []) if net else []
        if suffix in FLOPS:
            reached = netlist.reach(net, BUFFERS) if net else []
            wrong = [(inst, p) for inst, p in reached
                     if not (inst == "PIN" and SCAN_OUT.match(p))
                     and not ((netlist.master_name(inst) or "").startswith(SCAN_FLOPS) and p == "SI")]
            if not reached:
                self.fail(f"{name}/{pin}: reaches no scan input", group)
            for inst, p in wrong:
                self.fail(f"{name}/{pin}: reaches {self.pin_name(inst, p)}, not a scan input", group)
        elif suffix == "tie_low":
            outside = [(inst, p) for inst, p in loads if not self.spare_input(inst, p, group)]
            if outside:
                self.fail(f"{name}/{pin}: net {net} reaches {describe(outside)}, outside the group's "
                          f"spare inputs", group)
        elif loads:
            self.fail(f"{name}/{pin}: output on net {net} drives {describe(loads)}", group)

    def spare_input(self, inst, pin, group):
        member = self.present.get(inst)
        if member is None or member[0] != group:
            return False
        return pin == "D" if member[1] in FLOPS else member[1] not in ("tie_low", "tie_high")

    # Groups and their reach
    def check_groups(self, groups):
        self.boxes = {}
        for group, row in groups.items():
            listed = tuple(float(row[k]) for k in ("x_lo_um", "y_lo_um", "x_hi_um", "y_hi_um"))
            members = self.members.get(group, {})
            boxes = [self.box(m["cell"], float(m["x_um"]), float(m["y_um"]), DEF_ORIENT.get(m["orient"], m["orient"]))
                     for m in members.values()]
            if boxes:
                cells = (min(b[0] for b in boxes), min(b[1] for b in boxes),
                         max(b[2] for b in boxes), max(b[3] for b in boxes))
                if any(abs(a - b) > 0.0015 for a, b in zip(listed, cells)):
                    self.fail(f"{group}: listed box ({', '.join(f'{v:.3f}' for v in listed)}) differs from "
                              f"its cells' box ({', '.join(f'{v:.3f}' for v in cells)})", group)
            self.boxes[group] = listed
        # A group that gave cells to the metal revision no longer offers its full set
        self.complete = [g for g in groups if g not in self.failed_groups and g not in self.used_groups]

    def check_distance(self, limit):
        dbu = self.layout.dbu
        rows = []
        for site, x, y, columns, count, step_x, step_y in self.layout.rows:
            if site not in self.sites:
                raise ParseError(f"no LEF view of the row site {site}")
            width, height = self.sites[site]
            rows.append((x / dbu, y / dbu, x / dbu + (columns - 1) * step_x / dbu + width,
                         y / dbu + (count - 1) * step_y / dbu + height))
        if not self.complete:
            self.fail("distance: no complete spare group")
            self.distance = None
            return
        # Grid points and every row edge, so the corners of the area are sampled too
        xs = np.arange(min(r[0] for r in rows), max(r[2] for r in rows) + GRID / 2, GRID)
        ys = np.arange(min(r[1] for r in rows), max(r[3] for r in rows) + GRID / 2, GRID)
        xs = np.unique(np.round(np.concatenate([xs, [r[0] for r in rows], [r[2] for r in rows]]), 6))
        ys = np.unique(np.round(np.concatenate([ys, [r[1] for r in rows], [r[3] for r in rows]]), 6))
        inside = np.zeros((len(ys), len(xs)), dtype=bool)
        for x_lo, y_lo, x_hi, y_hi in rows:
            columns = slice(np.searchsorted(xs, x_lo - 1e-6), np.searchsorted(xs, x_hi + 1e-6))
            lines = slice(np.searchsorted(ys, y_lo - 1e-6), np.searchsorted(ys, y_hi + 1e-6))
            inside[lines, columns] = True
        nearest = np.full(inside.shape, np.inf)
        which = np.zeros(inside.shape, dtype=np.int32)
        for index, group in enumerate(self.complete):
            x_lo, y_lo, x_hi, y_hi = self.boxes[group]
            across = np.maximum(0.0, np.maximum(x_lo - xs, xs - x_hi))
            up = np.maximum(0.0, np.maximum(y_lo - ys, ys - y_hi))
            distance = up[:, None] + across[None, :]
            closer = distance < nearest
            nearest[closer] = distance[closer]
            which[closer] = index
        nearest[~inside] = -1.0
        line, column = np.unravel_index(np.argmax(nearest), nearest.shape)
        self.distance = (float(nearest[line, column]), float(xs[column]), float(ys[line]),
                         self.complete[which[line, column]], int(inside.sum()))
        largest, x, y, group, _ = self.distance
        if largest > limit:
            used = f", groups with used spares left out ({', '.join(sorted(self.used_groups))})" \
                if self.used_groups else ""
            self.fail(f"distance: {largest:.2f} um from ({x:.2f}, {y:.2f}) to the nearest complete group "
                      f"({group}), above {limit:g} um{used}")

    # Area
    def check_area(self):
        self.cell_area = 0.0
        self.macro_area = 0.0
        self.no_view = Counter()
        for master, *_ in self.layout.components.values():
            view = self.masters.get(master)
            if view is None:
                self.no_view[master] += 1
            elif view["class"].startswith(MACRO_CLASSES):
                self.macro_area += view["size"][0] * view["size"][1]
            elif not view["class"].startswith(PHYSICAL_CLASSES):
                self.cell_area += view["size"][0] * view["size"][1]
        self.spare_cells = Counter(self.layout.components[name][0] for name in self.present)
        self.spare_area = sum(count * self.masters[m]["size"][0] * self.masters[m]["size"][1]
                              for m, count in self.spare_cells.items())

    # Revision byte
    def check_revision(self, expected):
        cells = defaultdict(dict)
        for name, component in self.layout.components.items():
            match = REVISION_CELL.search(name)
            if match:
                cells[int(match.group(1))][match.group(2)] = (name, component)
        self.revision = []
        value = 0
        for bit in range(REVISION_BITS):
            want = (expected >> bit) & 1
            pair = cells.get(bit, {})
            entry = {"bit": bit}
            boxes, driving = {}, {}
            for kind, prefix in (("high", "TIEHI"), ("low", "TIELO")):
                driving[kind] = None
                if kind not in pair:
                    self.fail(f"revision bit {bit}: no u_{kind} tie cell")
                    continue
                name, (master, status, x, y, orient) = pair[kind]
                entry[kind] = {"instance": name}
                if not master.startswith(prefix) or master not in self.masters:
                    self.fail(f"revision bit {bit}: {name} is {master}, not a {prefix} cell")
                    continue
                if status == "UNPLACED":
                    self.fail(f"revision bit {bit}: {name} is unplaced")
                else:
                    boxes[kind] = self.box(master, self.layout.um(x), self.layout.um(y), orient)
                    entry[kind].update(x_um=self.layout.um(x), y_um=self.layout.um(y))
                nets = [self.netlist.pin_net.get((name, p)) for p in self.netlist.output_pins(master)]
                driving[kind] = [load for net in nets if net for load in self.netlist.loads.get(net, [])]
                entry[kind]["loads"] = len(driving[kind])
            if len(boxes) == 2:
                high, low = boxes["high"], boxes["low"]
                gap = max(0.0, low[0] - high[2], high[0] - low[2])
                rows_overlap = min(high[3], low[3]) - max(high[1], low[1]) > 0
                entry["gap_um"] = gap
                if not rows_overlap or gap > SIDE_BY_SIDE:
                    self.fail(f"revision bit {bit}: u_high at ({high[0]:.3f}, {high[1]:.3f}) and u_low at "
                              f"({low[0]:.3f}, {low[1]:.3f}) are not side by side")
            if None in driving.values():
                entry["value"] = None
            elif driving["high"] and not driving["low"]:
                entry["value"] = 1
            elif driving["low"] and not driving["high"]:
                entry["value"] = 0
            else:
                entry["value"] = None
                state = "both tie cells drive loads" if driving["high"] else "neither tie cell drives a load"
                self.fail(f"revision bit {bit}: {state}")
            if entry["value"] is not None:
                value |= entry["value"] << bit
                if entry["value"] != want:
                    self.fail(f"revision bit {bit}: wired to {entry['value']}, revision 0x{expected:02x} "
                              f"gives {want}")
            self.revision.append(entry)
        self.revision_value = value if all(e["value"] is not None for e in self.revision) else None


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--spares", required=True, help="spare list of the placement stage")
    parser.add_argument("--groups", required=True, help="group list of the placement stage")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--max-distance", type=float, required=True, metavar="UM")
    parser.add_argument("--revision", type=lambda text: int(text, 0), help="ID revision byte, such as 0x01")
    parser.add_argument("--used", metavar="SPARES_USED_CSV", help="spares taken by a metal revision")
    parser.add_argument("--changes", metavar="CHANGES_CSV", help="pin changes of that metal revision")
    parser.add_argument("--json", help="write the results here too")
    args = parser.parse_args()
    if (args.used is None) != (args.changes is None):
        parser.error("--used and --changes go together")
    if args.revision is not None and not 0 <= args.revision < 1 << REVISION_BITS:
        parser.error(f"--revision 0x{args.revision:x} does not fit in {REVISION_BITS} bits")

    start = time.monotonic()
    try:
        spares = read_list(args.spares, ["group", "instance", "cell", "x_um", "y_um", "orient"])
        group_rows = read_list(args.groups, ["group", "x_lo_um", "y_lo_um", "x_hi_um", "y_hi_um",
                                             "target_x_um", "target_y_um", "clock"])
        groups = {row["group"]: row for row in group_rows}
        if len(groups) != len(group_rows):
            raise ParseError(f"{args.groups}: a group is listed twice")
        if args.used:
            used = read_list(args.used, ["instance", "cell", "group", "gate"])
            changes = read_list(args.changes, ["instance", "cell", "pin", "old_net", "new_net"])
        masters, sites = read_lef(args.lef)
        layout = Layout(args.def_file)
        read_time = time.monotonic() - start
        netlist = Netlist(layout, masters)
        report = Report(layout, netlist, masters, sites)
        report.check_members(spares, groups)
        if args.used:
            report.check_usage(used, changes)
        report.check_wiring()
        report.check_groups(groups)
        report.check_distance(args.max_distance)
        report.check_area()
        if args.revision is not None:
            report.check_revision(args.revision)
    # An input that can't be read is no pass (exit 2), and any failure gives 1
    except (OSError, ValueError, KeyError, IndexError, UnicodeDecodeError) as error:
        print(f"spare_report: cannot check: {error}")
        sys.exit(2)

    print(f"spare_report: read {args.def_file} ({len(layout.components) + sum(layout.physical.values())} "
          f"components, {len(layout.nets)} nets, {len(layout.rows)} rows) in {read_time:.1f} s")
    print(f"spare_report: read {len(masters)} LEF macros from {len(args.lef)} files, "
          f"{len(spares)} spares in {len(groups)} groups from {args.spares} and {args.groups}")
    if report.no_view:
        print(f"spare_report: no LEF view, counted as blocks: "
              f"{', '.join(f'{m} ({n})' for m, n in sorted(report.no_view.items()))}")
    if netlist.unknown:
        print(f"spare_report: pins of unknown direction, taken as loads: "
              f"{', '.join(f'{m} ({n})' for m, n in sorted(netlist.unknown.items()))}")

    if args.used:
        print(f"spare_report: read {len(used)} used spares from {args.used} and {len(changes)} pin changes "
              f"from {args.changes}")
        if report.other_changes:
            print(f"spare_report: changes.csv also names {len(report.other_changes)} cells that are not spares, "
                  f"whose nets this report leaves unchecked")

    print("\nSpare cells in the layout")
    for master, count in sorted(report.spare_cells.items()):
        print(f"  {master:<24}{count:>6}")
    print(f"  {'total':<24}{sum(report.spare_cells.values()):>6}")

    if args.used:
        print(f"\nSpares used by the metal revision: {len(report.used)}")
        for name, row in report.used.items():
            pins = ", ".join(f"{pin} {net}" for pin, net in sorted(report.new_nets.get(name, {}).items()))
            print(f"  {name:<20}{row['cell']:<24}gate {row['gate']:<12}{pins or 'no pin changes'}")

    print(f"\nGroups: {len(groups)}, complete {len(report.complete)}")
    for group, row in groups.items():
        x_lo, y_lo, x_hi, y_hi = report.boxes[group]
        clocks = ", ".join(sorted(report.clocks.get(group, []))) or "none"
        note = "" if clocks == row["clock"] else f" (listed {row['clock']})"
        state = "complete" if group in report.complete else "incomplete"
        state += ", spares used" if group in report.used_groups else ""
        print(f"  {group}  ({x_lo:8.3f}, {y_lo:8.3f}) to ({x_hi:8.3f}, {y_hi:8.3f}) um  "
              f"clock {clocks}{note}  {state}")

    if report.distance:
        largest, x, y, group, points = report.distance
        print(f"\nDistance to the nearest complete group: largest {largest:.2f} um at ({x:.2f}, {y:.2f}), "
              f"from {group}, limit {args.max_distance:g} um ({points} points of the rows on a {GRID} um grid)")
    else:
        print("\nDistance to the nearest complete group: none, no group is complete")

    share = report.spare_area / report.cell_area if report.cell_area else 0.0
    print(f"\nArea: spares {report.spare_area:.2f} um2 of {report.cell_area:.2f} um2 of standard cells "
          f"({share:.2%}), without taps, fillers, decaps and blocks")

    if args.revision is None:
        print("\nRevision byte: not checked (no --revision)")
    else:
        print(f"\nRevision byte, expected 0x{args.revision:02x}")
        for entry in report.revision:
            parts = []
            for kind in ("high", "low"):
                cell = entry.get(kind)
                if cell and "x_um" in cell:
                    loads = cell.get("loads", 0)
                    parts.append(f"{cell['instance']} at ({cell['x_um']:.3f}, {cell['y_um']:.3f}) "
                                 f"with {loads} load{'' if loads == 1 else 's'}")
                elif cell:
                    parts.append(f"{cell['instance']} unplaced")
            value = "?" if entry["value"] is None else entry["value"]
            print(f"  bit {entry['bit']}: {value}  {'; '.join(parts) or 'no tie cells'}")
        wired = "undetermined" if report.revision_value is None else f"0x{report.revision_value:02x}"
        print(f"  wiring gives {wired}")

    if args.json:
        summary = {
            "def": args.def_file, "spares": args.spares, "groups": args.groups,
            "cells": dict(report.spare_cells), "group_count": len(groups), "complete": report.complete,
            "group_boxes": report.boxes, "clocks": {g: sorted(c) for g, c in report.clocks.items()},
            "distance": dict(zip(("largest_um", "x_um", "y_um", "group", "points"), report.distance))
            if report.distance else None,
            "max_distance_um": args.max_distance, "spare_area_um2": report.spare_area,
            "cell_area_um2": report.cell_area, "spare_share": share,
            "revision": {"expected": args.revision, "wired": report.revision_value, "bits": report.revision}
            if args.revision is not None else None,
            "used": {name: {"gate": row["gate"], "group": row["group"], "pins": report.new_nets.get(name, {})}
                     for name, row in report.used.items()} if args.used else None,
            "used_groups": sorted(report.used_groups),
            "failures": report.failures, "pass": not report.failures,
        }
        Path(args.json).write_text(json.dumps(summary, indent=1) + "\n")

    print()
    for failure in report.failures:
        print(f"FAIL {failure}")
    verdict = "FAIL" if report.failures else "PASS"
    print(f"spare_report: {verdict} ({len(report.failures)} failures, {len(report.complete)} of {len(groups)} "
          f"groups complete) {args.def_file} in {time.monotonic() - start:.1f} s")
    sys.exit(1 if report.failures else 0)


if __name__ == "__main__":
    main()
