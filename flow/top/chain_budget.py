#!/usr/bin/env python3
"""Liberty view of the chain partition from its port budgets, for the floorplan stage."""

import argparse
import re
import sys
from pathlib import Path

# Partition ports, in the order of the interface document
PORTS = [
    ("clk", "input", 1), ("rst_n", "input", 1),
    ("in_valid", "input", 1), ("in_data", "input", 24),
    ("in_symbol", "input", 4), ("in_carrier", "input", 1),
    ("out_data", "output", 72),
    ("sol_sel", "input", 1), ("sol_req", "input", 1), ("sol_write", "input", 1),
    ("sol_addr", "input", 10), ("sol_wdata", "input", 32),
    ("sol_rdata", "output", 64),
    ("scan_en", "input", 1), ("scan_mode", "input", 1),
    ("scan_in", "input", 4), ("scan_out", "output", 4),
]

# Share of the period that the partition keeps for itself at each port: the
# rest of its port budget, as the partition's constraints give it
INTERNAL_SHARE = {
    "rst_n": 0.50, "in_": 0.40, "sol_rdata": 0.30, "sol_": 0.40,
    "out_data": 0.40, "scan_": 0.60,
}


def lef_size(path):
    text = Path(path).read_text()
    macro = re.search(r"^MACRO bsc_chain\b(.*?)^END bsc_chain", text, re.S | re.M)
    size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", macro.group(1)) if macro else None
    if not size:
        sys.exit(f"chain_budget: no size of bsc_chain in {path}")
    return float(size.group(1)), float(size.group(2))


def share(name):
    for prefix, value in INTERNAL_SHARE.items():
        if name.startswith(prefix):
            return value
    sys.exit(f"chain_budget: no budget for {name}")


def write_lib(path, width, height, period_ps):
    out = [
        "library (bsc_chain) {\n  delay_model : table_lookup ;\n",
        "  time_unit : \"1ps\" ;\n  voltage_unit : \"1V\" ;\n",
        "  current_unit : \"1mA\" ;\n  capacitive_load_unit (1, ff) ;\n",
        "  pulling_resistance_unit : \"1kohm\" ;\n  leakage_power_unit : \"1pW\" ;\n",
        "  nom_process : 1 ;\n  nom_temperature : 100 ;\n  nom_voltage : 0.63 ;\n",
        "  default_max_transition : 320 ;\n",
        "  input_threshold_pct_rise : 50 ;\n  input_threshold_pct_fall : 50 ;\n",
        "  output_threshold_pct_rise : 50 ;\n  output_threshold_pct_fall : 50 ;\n",
        "  slew_lower_threshold_pct_rise : 10 ;\n  slew_upper_threshold_pct_rise : 90 ;\n",
        "  slew_lower_threshold_pct_fall : 10 ;\n  slew_upper_threshold_pct_fall : 90 ;\n",
    ]
    widths = sorted({w for _, _, w in PORTS if w > 1})
    for w in widths:
        out.append(f"  type (bus{w}) {{\n    base_type : array ;\n    data_type : bit ;\n"
                   f"    bit_width : {w} ;\n    bit_from : {w - 1} ;\n    bit_to : 0 ;\n"
                   "    downto : true ;\n  }\n")
    out.append(f"  cell (bsc_chain) {{\n    area : {width * height:.3f} ;\n"
               "    interface_timing : true ;\n")

    def body(name, direction):
        internal = round(share(name) * period_ps, 1)
        setup_ps = output_ps = internal
        if direction == "input":
            return ("        direction : input ;\n        capacitance : 0.8 ;\n"
                    "        timing () {\n          related_pin : \"clk\" ;\n"
                    "          timing_type : setup_rising ;\n"
                    f"          rise_constraint (scalar) {{ values (\"{setup_ps}\") ; }}\n"
                    f"          fall_constraint (scalar) {{ values (\"{setup_ps}\") ; }}\n"
                    "        }\n        timing () {\n          related_pin : \"clk\" ;\n"
                    "          timing_type : hold_rising ;\n"
                    "          rise_constraint (scalar) { values (\"0\") ; }\n"
                    "          fall_constraint (scalar) { values (\"0\") ; }\n        }\n")
        return ("        direction : output ;\n        max_capacitance : 20 ;\n"
                "        timing () {\n          related_pin : \"clk\" ;\n"
                "          timing_type : rising_edge ;\n"
                f"          cell_rise (scalar) {{ values (\"{output_ps}\") ; }}\n"
                f"          cell_fall (scalar) {{ values (\"{output_ps}\") ; }}\n"
                "          rise_transition (scalar) { values (\"30\") ; }\n"
                "          fall_transition (scalar) { values (\"30\") ; }\n        }\n")

    for name, direction, w in PORTS:
        if name == "clk":
            out.append("    pin (clk) {\n      direction : input ;\n      clock : true ;\n"
                       "      capacitance : 1.5 ;\n    }\n")
        elif w == 1:
            out.append(f"    pin ({name}) {{\n" + body(name, direction) + "    }\n")
        else:
            out.append(f"    bus ({name}) {{\n      bus_type : bus{w} ;\n"
                       f"      pin ({name}[{w - 1}:0]) {{\n" + body(name, direction) + "      }\n    }\n")
    out.append("  }\n}\n")
    Path(path).write_text("".join(out))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--lef", required=True, help="the partition's LEF, for its area")
    parser.add_argument("--period", type=float, default=904.2, help="clk period in ps")
    parser.add_argument("--lib", required=True)
    args = parser.parse_args()
    write_lib(args.lib, *lef_size(args.lef), args.period)


if __name__ == "__main__":
    main()
