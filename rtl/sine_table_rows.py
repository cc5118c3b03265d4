#!/usr/bin/env python3
"""Write the case rows of the quarter-wave sine table into bsc_sine_table.sv.

Entry i holds T[i] = floor(32767 * sin(pi * i / 512) + 0.5) and the step
T[i+1] - T[i] (0 for the last entry). The rows replace everything between the
two marker comments in the SystemVerilog file.
"""
import math
import sys

BEGIN = "      // table rows begin"
END = "      // table rows end"


def table():
    values = [math.floor(32767 * math.sin(math.pi * i / 512) + 0.5) for i in range(257)]
    steps = [values[i + 1] - values[i] for i in range(256)] + [0]
    return values, steps


def rows():
    values, steps = table()
    out = []
    for i in range(257):
        out.append(f"      9'd{i}: entry = {{15'd{values[i]}, 8'd{steps[i]}}};")
    return out


def main(path):
    text = open(path).read().split("\n")
    start = text.index(BEGIN)
    stop = text.index(END)
    text = text[: start + 1] + rows() + text[stop:]
    open(path, "w").write("\n".join(text))


if __name__ == "__main__":
    main(sys.argv[1])
