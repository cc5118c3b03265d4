#!/usr/bin/env python3
"""Print the RTL files of a module and of every module below it, package first."""
import argparse
import re
import sys
from pathlib import Path

INSTANCE = re.compile(r"^\s*(\w+)\s*(?:#\s*\(.*?\)\s*)?(\w+)\s*\(", re.MULTILINE | re.DOTALL)
KEYWORDS = {"module", "if", "for", "case", "always", "always_ff", "always_comb", "assign",
            "function", "task", "return", "begin", "end", "else", "while", "foreach"}


def strip_comments(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.DOTALL)
    return re.sub(r"//[^\n]*", " ", text)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("top")
    parser.add_argument("--rtl", default="rtl")
    parser.add_argument("--package", action="append", default=[])
    args = parser.parse_args()

    rtl = Path(args.rtl)
    order = []
    pending = [args.top]
    while pending:
        name = pending.pop(0)
        path = rtl / f"{name}.sv"
        if path in order:
            continue
        if not path.exists():
            if name == args.top:
                sys.exit(f"rtl_files: no file for the top module {name} in {rtl}")
            continue
        order.append(path)
        for kind, _ in INSTANCE.findall(strip_comments(path.read_text())):
            if kind not in KEYWORDS and (rtl / f"{kind}.sv").exists():
                pending.append(kind)

    packages = [rtl / p for p in args.package]
    for path in packages:
        if not path.exists():
            sys.exit(f"rtl_files: missing package {path}")
    print("\n".join(str(p) for p in packages + sorted(set(order) - set(packages))))


if __name__ == "__main__":
    main()
