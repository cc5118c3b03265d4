#!/usr/bin/env python3
"""Write the spare report's bad case for a metal revision that uses spares."""

import csv
from pathlib import Path

HERE = Path(__file__).resolve().parent
GENERATOR = "tests/cases/bad_spares_used/make_case.py"
SUFFIX = "_ASAP7_75t_L"

# Group members: name, cell, row of the pair, offset in the row (DEF units)
MEMBERS = [
    ("flop0", "SDFHx1", 0, 0), ("xor", "XOR2x1", 0, 1350), ("mux", "AO22x1", 0, 1998),
    ("aoi", "AOI21x1", 0, 2484), ("oai", "OAI21x1", 0, 2916), ("tie_low", "TIELOx1", 0, 3348),
    ("flop1", "SDFHx1", 1, 0), ("nand0", "NAND2x1", 1, 1350), ("nand1", "NAND2x1", 1, 1674),
    ("nor0", "NOR2x1", 1, 1998), ("nor1", "NOR2x1", 1, 2322), ("inv0", "INVx2", 1, 2646),
    ("inv1", "INVx4", 1, 2862), ("buf0", "BUFx2", 1, 3186), ("buf1", "BUFx4", 1, 3456),
    ("tie_high", "TIEHIx1", 1, 3834),
]
INPUTS = {
    "SDFHx1": ["D"], "XOR2x1": ["A", "B"], "AO22x1": ["A1", "A2", "B1", "B2"], "AOI21x1": ["A1", "A2", "B"],
    "OAI21x1": ["A1", "A2", "B"], "NAND2x1": ["A", "B"], "NOR2x1": ["A", "B"], "INVx2": ["A"], "INVx4": ["A"],
    "BUFx2": ["A"], "BUFx4": ["A"], "INVx1": ["A"], "OA331x1": ["A1", "A2", "A3", "B1", "B2", "B3", "C1"],
}
GROUP_WIDTH = 3996
ROW_HEIGHT = 270

# Three groups on a 30 x 3 um strip, each on a pair of rows
GROUPS = [("spare_g00", 1080, 0, "clk"), ("spare_g01", 13068, 4, "clk"), ("spare_g02", 25056, 8, "reg_clk")]
ROWS = 10
ROW_X, ROW_SITES, SITE_WIDTH = 108, 556, 54

# Logic that the revision connects, placed between the groups
LOGIC = [
    ("u_resend_n", "INVx1", 8100, 6, {"Y": "n_resend_n"}),
    ("u_decision_n", "INVx1", 8424, 6, {"Y": "n_decision_n"}),
    ("u_down", "AND2x2", 8748, 6, {"Y": "n_down"}),
    ("u_held", "OAI21x1", 9180, 6, {"Y": "n_held"}),
    ("u_busy", "INVx1", 9720, 6, {"Y": "n_busy"}),
    ("u_set_sink", "OA331x1", 10044, 7, {"A1": "core_reset_set", "B1": "core_reset_set"}),
    ("u_out_sink", "INVx1", 10800, 7, {"A": "out"}),
    ("u_stray", "INVx1", 11124, 7, {"A": "stray"}),
]

# The metal revision as its stage writes it: used spares and pin changes
USED = [
    ("spare_g01_aoi", "AOI21x1", "spare_g01", "mask_n"),
    ("spare_g01_inv0", "INVx2", "spare_g01", "mask"),
    ("spare_g01_mux", "AO22x1", "spare_g01", "set"),
    ("spare_g02_inv1", "INVx4", "spare_g02", "out"),
]
CHANGES = [
    ("spare_g01_aoi", "AOI21x1", "A1", "spare_g01_tied_low", "n_resend_n"),
    ("spare_g01_aoi", "AOI21x1", "A2", "spare_g01_tied_low", "n_decision_n"),
    ("spare_g01_aoi", "AOI21x1", "B", "spare_g01_tied_low", "n_down"),
    ("spare_g01_aoi", "AOI21x1", "Y", "-", "core_reset_mask_n"),
    ("spare_g01_inv0", "INVx2", "A", "spare_g01_tied_low", "core_reset_mask_n"),
    ("spare_g01_inv0", "INVx2", "Y", "-", "core_reset_mask"),
    ("spare_g01_mux", "AO22x1", "A1", "spare_g01_tied_low", "n_held"),
    ("spare_g01_mux", "AO22x1", "A2", "spare_g01_tied_low", "core_reset_mask"),
    ("spare_g01_mux", "AO22x1", "B1", "spare_g01_tied_low", "n_held"),
    ("spare_g01_mux", "AO22x1", "B2", "spare_g01_tied_low", "n_busy"),
    ("spare_g01_mux", "AO22x1", "Y", "-", "core_reset_set"),
    ("spare_g01_mux", "AO22x1", "B1", "n_held", "n_busy"),
    ("u_set_sink", "OA331x1", "A1", "n_held", "core_reset_set"),
    ("u_set_sink", "OA331x1", "B1", "n_held", "core_reset_set"),
    ("spare_g02_inv1", "INVx4", "A", "spare_g02_tied_low", "n_down"),
    ("spare_g02_inv1", "INVx4", "Y", "-", "out"),
    ("u_out_sink", "INVx1", "A", "-", "out"),
]

# Faults, each with the line that the report must print
FAULT_USED = [
    ("spare_g01_oai", "OAI21x1", "spare_g01", "hold"),
    ("spare_g01_nand9", "NAND2x1", "spare_g01", "spare"),
    ("spare_g01_buf0", "BUFx4", "spare_g01", "keep"),
    ("spare_g01_aoi", "AOI21x1", "spare_g01", "mask_m"),
]
FAULT_CHANGES = [
    ("spare_g01_buf0", "BUFx2", "A", "spare_g01_tied_low", "n_busy"),
    ("spare_g01_xor", "XOR2x1", "A", "spare_g01_tied_low", "n_down"),
    ("spare_g01_inv0", "INVx2", "B", "-", "n_busy"),
]
# Wiring that differs from the revision: B2 goes to the wrong net, an unused
# spare drives a load and the xor change never reached the layout
FAULT_PINS = {("spare_g01_mux", "B2"): "n_held", ("spare_g01_nand1", "Y"): "stray",
              ("spare_g01_xor", "A"): "spare_g01_tied_low"}
EXPECTED = [
    "FAIL spare_g01_mux/B2: on net n_held, the metal revision gives net n_busy",
    "FAIL spare_g01_nand1/Y: output on net stray drives u_stray/A",
    "FAIL spare_g01_oai: listed as used (hold), changes.csv changes none of its pins",
    "FAIL spare_g01_xor: changes.csv changes A, but it is not listed as used",
    "FAIL spare_g01_nand9: listed as used (spare), not in the spare list",
    "FAIL spare_g01_buf0: listed as used as BUFx4_ASAP7_75t_L in spare_g01, the spare list has "
    "BUFx2_ASAP7_75t_L in spare_g01",
    "FAIL spare_g01_inv0/B: in changes.csv, not a pin of INVx2_ASAP7_75t_L",
    "FAIL spare_g01_aoi: listed as used twice (mask_n and mask_m)",
    "FAIL distance: 27.22 um from (30.13, 2.97) to the nearest complete group (spare_g00), above 20 um, "
    "groups with used spares left out (spare_g01, spare_g02)",
    "Spares used by the metal revision: 6",
    "spare_g02_inv1      INVx4_ASAP7_75t_L       gate out",
    "Groups: 3, complete 1",
    "spare_report: FAIL (9 failures, 1 of 3 groups complete)",
]


def row_place(row):
    y = ROW_HEIGHT * (row + 1)
    return y, "N" if row % 2 == 0 else "FS"


def write_csv(name, header, rows):
    with open(HERE / name, "w", newline="") as handle:
        writer = csv.writer(handle, lineterminator="\n")
        writer.writerow(header)
        writer.writerows(rows)


def main():
    components, spare_rows, group_rows = [], [], []
    pins = {}

    # Spare groups, all inputs on the group's tie net
    for group, x, row, clock in GROUPS:
        for suffix, cell, pair, offset in MEMBERS:
            name = f"{group}_{suffix}"
            y, orient = row_place(row + pair)
            components.append((name, cell, x + offset, y, orient, "FIXED"))
            spare_rows.append((group, name, cell + SUFFIX, f"{(x + offset) / 1000:.3f}", f"{y / 1000:.3f}",
                               "R0" if orient == "N" else "MX"))
            for pin in INPUTS.get(cell, []):
                pins[(name, pin)] = f"{group}_tied_low"
        pins[(f"{group}_tie_low", "L")] = f"{group}_tied_low"
        for flop in ("flop0", "flop1"):
            pins[(f"{group}_{flop}", "CLK")] = clock
            pins[(f"{group}_{flop}", "SE")] = "scan_en"
        y, _ = row_place(row)
        group_rows.append((group, f"{x / 1000:.3f}", f"{y / 1000:.3f}", f"{(x + GROUP_WIDTH) / 1000:.3f}",
                           f"{(y + 2 * ROW_HEIGHT) / 1000:.3f}", f"{(x + GROUP_WIDTH / 2) / 1000:.3f}",
                           f"{(y + ROW_HEIGHT) / 1000:.3f}", clock))

    # Scan chain through every spare flop
    flops = [f"{group}_{flop}" for group, *_ in GROUPS for flop in ("flop0", "flop1")]
    pins[(flops[0], "SI")] = "scan_in[0]"
    for index, (flop, following) in enumerate(zip(flops, flops[1:])):
        pins[(flop, "QN")] = pins[(following, "SI")] = f"scan_link_{index}"
    pins[(flops[-1], "QN")] = "scan_out[0]"

    for name, cell, x, row, connections in LOGIC:
        y, orient = row_place(row)
        components.append((name, cell, x, y, orient, "PLACED"))
        for pin, net in connections.items():
            pins[(name, pin)] = net

    # The revision, then the faults; a pin that the cell lacks stays out of the layout
    for instance, cell, pin, _, new_net in CHANGES + FAULT_CHANGES:
        if pin not in INPUTS[cell] + ["Y"]:
            continue
        if new_net == "-":
            pins.pop((instance, pin), None)
        else:
            pins[(instance, pin)] = new_net
    pins.update(FAULT_PINS)

    nets = {}
    for (instance, pin), net in pins.items():
        nets.setdefault(net, []).append((instance, pin))
    ports = [("clk", "INPUT"), ("reg_clk", "INPUT"), ("scan_en", "INPUT"), ("scan_in[0]", "INPUT"),
             ("scan_out[0]", "OUTPUT")]
    for port, _ in ports:
        nets[port].insert(0, ("PIN", port))

    lines = [
        f"# Written by python3 {GENERATOR}; do not edit",
        "VERSION 5.8 ;", 'DIVIDERCHAR "/" ;', 'BUSBITCHARS "[]" ;', "DESIGN bsc ;",
        "UNITS DISTANCE MICRONS 1000 ;", "DIEAREA ( 0 0 ) ( 30240 3240 ) ;",
    ]
    for row in range(ROWS):
        y, orient = row_place(row)
        lines.append(f"ROW ROW_{row} asap7sc7p5t {ROW_X} {y} {orient} DO {ROW_SITES} BY 1 STEP {SITE_WIDTH} 0 ;")
    lines.append(f"COMPONENTS {len(components)} ;")
    for name, cell, x, y, orient, status in components:
        lines.append(f"    - {name} {cell}{SUFFIX} + {status} ( {x} {y} ) {orient} ;")
    lines += ["END COMPONENTS", f"PINS {len(ports)} ;"]
    for port, direction in ports:
        lines.append(f"    - {port} + NET {port} + DIRECTION {direction} + USE SIGNAL ;")
    lines += ["END PINS", f"NETS {len(nets)} ;"]
    for net, terms in nets.items():
        use = "CLOCK" if net in ("clk", "reg_clk") else "SIGNAL"
        lines.append(f"    - {net} " + " ".join(f"( {inst} {pin} )" for inst, pin in terms) + f" + USE {use} ;")
    lines += ["END NETS", "END DESIGN"]
    (HERE / "final.def").write_text("\n".join(lines) + "\n")

    write_csv("spares.csv", ["group", "instance", "cell", "x_um", "y_um", "orient"], spare_rows)
    write_csv("spare_groups.csv", ["group", "x_lo_um", "y_lo_um", "x_hi_um", "y_hi_um", "target_x_um",
                                   "target_y_um", "clock"], group_rows)
    write_csv("spares_used.csv", ["instance", "cell", "group", "gate"],
              [(name, cell + SUFFIX, group, gate) for name, cell, group, gate in USED + FAULT_USED])
    write_csv("changes.csv", ["instance", "cell", "pin", "old_net", "new_net"],
              [(name, cell + SUFFIX, *rest) for name, cell, *rest in CHANGES + FAULT_CHANGES])
    (HERE / "expected.txt").write_text("\n".join(EXPECTED) + "\n")


if __name__ == "__main__":
    main()
