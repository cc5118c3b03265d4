#!/usr/bin/env python3
"""Heat maps and worst drops of one IR run, from the tool's report and its voltage files."""
import argparse
import csv
import json
import re
import struct
import sys
import zlib
from pathlib import Path

import numpy as np

REPORT = {
    "net": re.compile(r"^Net\s*:\s*(\S+)"),
    "power": re.compile(r"^Total power\s*:\s*(\S+) W"),
    "worst": re.compile(r"^Worstcase IR drop\s*:\s*(\S+) V"),
    "average": re.compile(r"^Average IR drop\s*:\s*(\S+) V"),
}
# Sum of the instance powers handed to the run, which the tool rounds
LISTED = re.compile(r"^ir: ([0-9.]+) mW in (\d+) instances$")
# Blue through green and yellow to red, from no drop to the worst
RAMP = np.array([[0, 0, 160], [0, 150, 255], [0, 200, 80], [255, 230, 0], [230, 0, 0]], dtype=float)
EMPTY = (40, 40, 40)


def fail(message):
    print(f"ir: {message}", file=sys.stderr)
    raise SystemExit(1)


def read_log(path):
    """{net: {power, worst, average}} from the tool's IR reports."""
    if not path.exists():
        fail(f"{path}: no log, so the IR run is missing")
    reports = {}
    current = None
    for line in path.read_text().splitlines():
        if match := LISTED.match(line):
            reports["listed_power_w"] = 1e-3 * float(match.group(1))
        for key, pattern in REPORT.items():
            match = pattern.match(line)
            if not match:
                continue
            if key == "net":
                current = reports.setdefault(match.group(1), {})
            elif current is not None:
                current[key] = float(match.group(1))
    return reports


def read_voltages(path):
    if not path.exists():
        fail(f"{path}: no voltage file")
    with open(path) as handle:
        rows = list(csv.DictReader(handle))
    if not rows:
        fail(f"{path}: no voltages")
    x = np.array([float(row["X location"]) for row in rows])
    y = np.array([float(row["Y location"]) for row in rows])
    volts = np.array([float(row["Voltage"]) for row in rows])
    names = [row["Instance"] for row in rows]
    return x, y, volts, names


def write_png(path, pixels):
    height, width, _ = pixels.shape
    raw = b"".join(b"\x00" + pixels[row].astype(np.uint8).tobytes() for row in range(height))

    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data))

    Path(path).write_bytes(b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0))
                           + chunk(b"IDAT", zlib.compress(raw, 9)) + chunk(b"IEND", b""))


def heat_map(path, x, y, drop, pitch, zoom, scale):
    """Worst drop in each pixel, with y upwards, scaled to the given drop."""
    left, bottom = x.min(), y.min()
    width = int((x.max() - left) / pitch) + 1
    height = int((y.max() - bottom) / pitch) + 1
    columns = ((x - left) / pitch).astype(int)
    rows = (height - 1 - ((y - bottom) / pitch).astype(int))
    worst = np.full((height, width), -1.0)
    np.maximum.at(worst, (rows, columns), drop)
    share = np.clip(worst / scale, 0.0, 1.0) * (len(RAMP) - 1)
    low = np.minimum(share.astype(int), len(RAMP) - 2)
    part = (share - low)[..., None]
    pixels = RAMP[low] * (1 - part) + RAMP[low + 1] * part
    pixels[worst < 0] = EMPTY
    write_png(path, np.repeat(np.repeat(pixels, zoom, axis=0), zoom, axis=1))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--log", required=True, type=Path)
    parser.add_argument("--prefix", required=True, help="prefix of the voltage files, as given to the IR run")
    parser.add_argument("--supply", required=True, type=float)
    parser.add_argument("--pitch", type=float, required=True, help="side of a map pixel in um")
    parser.add_argument("--zoom", type=int, default=1, help="screen pixels to a map pixel")
    parser.add_argument("--json", required=True, type=Path)
    args = parser.parse_args()

    reports = read_log(args.log)
    result = {}
    for net in ("VDD", "VSS"):
        report = reports.get(net)
        if not report or set(report) != {"power", "worst", "average"}:
            fail(f"{args.log}: no full IR report for {net}")
        x, y, volts, names = read_voltages(Path(f"{args.prefix}_{net.lower()}.csv"))
        drop = args.supply - volts if net == "VDD" else volts
        worst = int(np.argmax(drop))
        # The voltage file and the tool's report must agree on the worst drop
        if abs(drop[worst] - report["worst"]) > 0.01 * report["worst"] + 1e-5:
            fail(f"{net}: worst drop {drop[worst]:.6f} V in the voltage file, {report['worst']:.6f} V in the report")
        png = Path(f"{args.prefix}_{net.lower()}.png")
        heat_map(png, x, y, drop, args.pitch, args.zoom, max(drop[worst], 1e-9))
        result[net] = {
            "power_w": reports.get("listed_power_w", report["power"]),
            "worst_v": float(drop[worst]),
            "worst_share": float(drop[worst] / args.supply),
            "average_v": report["average"],
            "worst_at": [float(x[worst]), float(y[worst])],
            "worst_instance": names[worst],
            "pins": len(volts),
            "map": str(png),
            "map_pitch_um": args.pitch,
        }
        print(f"ir: {net} worst drop {1e3 * drop[worst]:.2f} mV ({100 * drop[worst] / args.supply:.2f}%) at "
              f"{x[worst]:.1f} {y[worst]:.1f} um ({names[worst]}), average {1e3 * report['average']:.2f} mV, "
              f"map {png}")
    args.json.write_text(json.dumps(result, indent=2) + "\n")


if __name__ == "__main__":
    main()
