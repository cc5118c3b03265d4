#!/usr/bin/env python3
"""Size the bsc_chain floorplan and place its SRAMs and pins."""
import argparse
import json
import math
import re
import sys
import tomllib
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import netlist_ports  # noqa: E402

ROW = 0.27
SITE = 0.054
M4_PITCH = 0.048
M5_PITCH = 0.048
M5_OFFSET = 0.012
SCAN_TWIN = re.compile(r"DFFHQNx(\d)_ASAP7_75t_(L|SL|R)")


def snap_up(value, grid):
    return math.ceil(round(value / grid, 6)) * grid


def snap(value, grid):
    return round(round(value / grid) * grid, 4)


def read_pin_order(path):
    pins = []
    for line in Path(path).read_text().splitlines():
        line = line.split("#")[0].strip()
        if line:
            name, group = line.split()
            pins.append((name, group))
    return pins


def strap_columns(grid, core_x0, core_x1):
    """x ranges of the M5 supply straps over the core."""
    columns = []
    x = core_x0 + grid["m5_offset"]
    while x < core_x1:
        columns.append((x, x + 2 * grid["m5_width"] + grid["m5_spacing"]))
        x += grid["m5_pitch"]
    return columns


def pin_tracks(die_width, core_x0, core_x1, settings, grid):
    pins = settings["pins"]
    columns = strap_columns(grid, core_x0, core_x1)
    clear = pins["strap_clearance"]
    tracks = []
    x = M5_OFFSET
    while x < die_width:
        if core_x0 <= x <= core_x1 and not any(a - clear <= x <= b + clear for a, b in columns):
            tracks.append(round(x, 4))
        x += M5_PITCH
    return tracks


def spread(tracks, count, low, high, pitch):
    """count tracks from those in [low, high], evenly spread by index and at least pitch apart."""
    usable = [t for t in tracks if low <= t <= high]
    if count == 0:
        return []
    step = len(usable) / count
    chosen = [usable[int(step * (i + 0.5))] for i in range(count)] if step >= 1 else []
    if not chosen or any(b - a < pitch - 1e-6 for a, b in zip(chosen, chosen[1:])):
        raise ValueError(f"no room for {count} pins between {low:.2f} and {high:.2f} um")
    return chosen


def place_pins(order, tracks, die_width, die_height, settings):
    pins = settings["pins"]
    pitch = pins["min_pitch"]
    groups = {g: [n for n, grp in order if grp == g] for g in ("west", "middle", "east")}
    centre = die_width / 2
    low, high = tracks[0], tracks[-1]

    # Widen the middle group until it fits between the strap columns
    middle_span = len(groups["middle"]) * pitch
    while True:
        mid_low = centre - middle_span / 2
        mid_high = centre + middle_span / 2
        try:
            middle = spread(tracks, len(groups["middle"]), mid_low, mid_high, pitch)
            break
        except ValueError:
            middle_span *= 1.1
            if middle_span > high - low:
                raise SystemExit("floorplan: the middle pin group does not fit on the edge")
    west = spread(tracks, len(groups["west"]), low, middle[0] - pitch, pitch)
    east = spread(tracks, len(groups["east"]), middle[-1] + pitch, high, pitch)
    names = groups["west"] + groups["middle"] + groups["east"]
    y = die_height - pins["depth"] / 2
    return [{"name": n, "layer": pins["layer"], "x": x, "y": round(y, 4),
             "width": pins["width"], "height": pins["depth"]}
            for n, x in zip(names, west + middle + east)]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--settings", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--top", default="bsc_chain")
    parser.add_argument("--pin-order", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--tcl", required=True)
    parser.add_argument("--json", required=True)
    args = parser.parse_args()

    settings = tomllib.loads(Path(args.settings).read_text())
    plan_fp = settings["floorplan"]
    macro = settings["macros"]
    grid = settings["grid"]

    sizes = netlist_ports.lef_sizes(args.lef)
    cells = netlist_ports.instances(args.netlist, args.top)
    missing = sorted({m for m, _ in cells if m not in sizes})
    if missing:
        raise SystemExit(f"floorplan: no LEF size for {', '.join(missing[:5])}")
    sram_names = sorted(n.lstrip("\\") for m, n in cells if m == macro["master"])
    if len(sram_names) != macro["count"]:
        raise SystemExit(f"floorplan: {len(sram_names)} instances of {macro['master']}, expected {macro['count']}")
    # Cells as placement starts: each flop but the synchronizer stages at the
    # size of the scan flop that replaces it after the floorplan
    cell_area = 0.0
    for master, name in cells:
        if sizes[master][2] == "BLOCK":
            continue
        flop = SCAN_TWIN.fullmatch(master)
        if flop and "sync_stage" not in name:
            master = f"SDFHx{flop.group(1)}_ASAP7_75t_{flop.group(2)}"
            if master not in sizes:
                raise SystemExit(f"floorplan: no LEF size for the scan flop {master}")
        cell_area += sizes[master][0] * sizes[master][1]
    sram_w, sram_h, _ = sizes[macro["master"]]
    sram_area = len(sram_names) * sram_w * sram_h

    # Die and core
    # The die, which the top abuts, is the rectangle of the set aspect ratio.
    # The core keeps the margin on the west, east and south sides, and its
    # height is cut to whole rows, so the north margin takes the remainder.
    used = cell_area + sram_area
    margin = plan_fp["core_margin"]
    aspect = plan_fp["aspect"]

    def outline(core_width):
        die_width = round(core_width + 2 * margin, 4)
        die_height = round(aspect * die_width, 4)
        core_height = math.floor(round((die_height - 2 * margin) / ROW, 6)) * ROW
        return die_width, die_height, core_height

    # Smallest core width whose core holds the cells at the set utilization
    width = snap_up(math.sqrt(used / plan_fp["utilization"] / aspect), SITE)
    while used / (width * outline(width)[2]) > plan_fp["utilization"]:
        width = round(width + SITE, 4)
    while used / ((width - SITE) * outline(width - SITE)[2]) <= plan_fp["utilization"]:
        width = round(width - SITE, 4)
    die_width, die_height, height = outline(width)
    core = [margin, margin, round(margin + width, 4), round(margin + height, 4)]
    die = [0.0, 0.0, die_width, die_height]

    # SRAMs: two columns at the south end, flush with the core's west and east edges
    bottom = core[1]
    top = snap(bottom + sram_h + macro["stack_gap"], M4_PITCH) if macro["stack_gap"] else bottom + sram_h
    west_x = core[0]
    east_x = round(core[2] - sram_w, 4)
    spots = [(west_x, bottom, macro["west_orient"]), (west_x, top, macro["west_orient"]),
             (east_x, bottom, macro["east_orient"]), (east_x, top, macro["east_orient"])]
    macros = [{"name": n, "x": x, "y": round(y, 4), "orient": o, "width": sram_w, "height": sram_h}
              for n, (x, y, o) in zip(sram_names, spots)]

    # M5 straps clear of the SRAMs' east and west edges, where a strap that
    # overhangs the M4 supply pins would get no via
    edges = [x - core[0] for m in macros for x in (m["x"], m["x"] + m["width"])]
    pair = 2 * grid["m5_width"] + grid["m5_spacing"]
    offset = grid["m5_offset"]
    while any((edge - offset) % grid["m5_pitch"] < pair + 0.2
              or (edge - offset) % grid["m5_pitch"] > grid["m5_pitch"] - 0.2 for edge in edges):
        offset = round(offset + M5_PITCH, 4)
        if offset > grid["m5_offset"] + grid["m5_pitch"]:
            raise SystemExit("floorplan: no M5 strap offset clears the SRAM edges")
    grid = dict(grid, m5_offset=offset)

    # Pins on the north edge
    order = read_pin_order(args.pin_order)
    ports = [n for n, _ in netlist_ports.ports(args.netlist, args.top)]
    if sorted(n for n, _ in order) != sorted(ports):
        extra = set(n for n, _ in order) ^ set(ports)
        raise SystemExit(f"floorplan: pin order and netlist ports differ: {', '.join(sorted(extra)[:8])}")
    tracks = pin_tracks(die[2], core[0], core[2], settings, grid)
    pins = place_pins(order, tracks, die[2], die[3], settings)

    plan = {
        "die": die, "core": core, "site": plan_fp["site"],
        "cell_area_um2": round(cell_area, 2), "sram_area_um2": round(sram_area, 2),
        "utilization": round((cell_area + sram_area) / (width * height), 4),
        "macros": macros, "halo": macro["halo"], "pins": pins,
        "orient": {"west": macro["west_orient"], "east": macro["east_orient"]},
        "per_column": macro["count"] // 2, "stack_gap": macro["stack_gap"],
        "pin_layers": [settings["pins"]["layer"]], "top_layer": settings["routing"]["top_layer"],
        "signal_layers": settings["routing"]["signal"], "supply_pin_layer": grid["pin_layer"],
        "row_height": ROW, "site_width": SITE,
        "check": {"utilization_min": plan_fp["utilization"], "utilization_max": settings["check"]["utilization_max"],
                  "start_min": settings["check"]["start_min"], "start_max": settings["check"]["start_max"],
                  "aspect": aspect, "aspect_tolerance": settings["check"]["aspect_tolerance"],
                  "slvt_max": settings["check"]["slvt_max"]},
        "grid": grid, "taps": settings["taps"], "place": settings["place"],
    }
    # JSON for the floorplan check, Tcl for the layout scripts
    Path(args.json).write_text(json.dumps(plan, indent=1) + "\n")

    tcl = [
        "# bsc_chain floorplan plan, written by flow/floorplan.py",
        f"set plan_die {{{' '.join(map(str, die))}}}",
        f"set plan_core {{{' '.join(map(str, core))}}}",
        f"set plan_site {plan_fp['site']}",
        f"set plan_halo {macro['halo']}",
        f"set plan_sram_master {macro['master']}",
        f"set plan_tap_master {settings['taps']['master']}",
        f"set plan_tap_distance {settings['taps']['distance']}",
        f"set plan_signal_layers {settings['routing']['signal']}",
        f"set plan_clock_layers {settings['routing']['clock']}",
        f"set plan_density {settings['place']['density']}",
        "set plan_grid [dict create " + " ".join(f"{k} {{{' '.join(v) if isinstance(v, list) else v}}}"
                                                  for k, v in grid.items()) + "]",
        "set plan_macros {",
        *[f"    {{{{{m['name']}}} {m['x']} {m['y']} {m['orient']}}}" for m in macros],
        "}",
        "set plan_pins {",
        *[f"    {{{{{p['name']}}} {p['layer']} {p['x']} {p['y']} {p['width']} {p['height']}}}" for p in pins],
        "}",
    ]
    Path(args.tcl).write_text("\n".join(tcl) + "\n")
    print(f"floorplan: cells {cell_area:.1f} um2, SRAMs {sram_area:.1f} um2, core {width:.3f} x {height:.3f} um, "
          f"die {die[2]:.3f} x {die[3]:.3f} um, utilization {plan['utilization']:.3f}, {len(pins)} pins")


if __name__ == "__main__":
    main()
