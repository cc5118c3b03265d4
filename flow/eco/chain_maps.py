#!/usr/bin/env python3
"""Virus drop maps of the frozen and the ECO partition side by side, on one colour scale for each rail."""
import argparse
import sys
from pathlib import Path

import numpy as np

sys.path.insert(0, str(Path(__file__).resolve().parent.parent / "power"))
import ir_map  # noqa: E402


def pixels(x, y, drop, pitch, scale, extent):
    left, bottom, right, top = extent
    width = int((right - left) / pitch) + 1
    height = int((top - bottom) / pitch) + 1
    columns = ((x - left) / pitch).astype(int)
    rows = height - 1 - ((y - bottom) / pitch).astype(int)
    worst = np.full((height, width), -1.0)
    np.maximum.at(worst, (rows, columns), drop)
    share = np.clip(worst / scale, 0.0, 1.0) * (len(ir_map.RAMP) - 1)
    low = np.minimum(share.astype(int), len(ir_map.RAMP) - 2)
    part = (share - low)[..., None]
    image = ir_map.RAMP[low] * (1 - part) + ir_map.RAMP[low + 1] * part
    image[worst < 0] = ir_map.EMPTY
    return image


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--frozen", required=True, help="prefix of the frozen run's voltage files")
    parser.add_argument("--eco", required=True, help="prefix of the ECO run's voltage files")
    parser.add_argument("--supply", required=True, type=float)
    parser.add_argument("--pitch", required=True, type=float, help="side of a map pixel in um")
    parser.add_argument("--zoom", type=int, default=1, help="screen pixels to a map pixel")
    parser.add_argument("--out", required=True, help="prefix of the pictures, one for each rail")
    args = parser.parse_args()

    for net in ("VDD", "VSS"):
        runs = []
        for prefix in (args.frozen, args.eco):
            x, y, volts, names = ir_map.read_voltages(Path(f"{prefix}_{net.lower()}.csv"))
            runs.append((x, y, args.supply - volts if net == "VDD" else volts))
        # Both maps take the frozen run's worst drop as full red
        scale = max(runs[0][2].max(), 1e-9)
        extent = (min(run[0].min() for run in runs), min(run[1].min() for run in runs),
                  max(run[0].max() for run in runs), max(run[1].max() for run in runs))
        frozen, eco = (pixels(x, y, drop, args.pitch, scale, extent) for x, y, drop in runs)
        gap = np.full((frozen.shape[0], 4, 3), 255.0)
        image = np.concatenate([frozen, gap, eco], axis=1)
        path = Path(f"{args.out}_{net.lower()}.png")
        ir_map.write_png(path, np.repeat(np.repeat(image, args.zoom, axis=0), args.zoom, axis=1))
        print(f"maps: {path}, {net} frozen worst {1e3 * scale:.2f} mV, ECO worst {1e3 * runs[1][2].max():.2f} mV "
              f"on the same scale")


if __name__ == "__main__":
    main()
