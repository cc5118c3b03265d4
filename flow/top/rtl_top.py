#!/usr/bin/env python3
"""RTL files of a module without those of its hardened blocks, package first."""

import argparse
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent.parent))
from rtl_files import INSTANCE, KEYWORDS, strip_comments  # noqa: E402


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("top")
    parser.add_argument("--rtl", default="rtl")
    parser.add_argument("--package", action="append", default=[])
    parser.add_argument("--block", action="append", default=[],
                        help="a hardened module, read from its own views")
    args = parser.parse_args()

    rtl = Path(args.rtl)
    found = []
    pending = [args.top]
    while pending:
        name = pending.pop(0)
        path = rtl / f"{name}.sv"
        if name in args.block or path in found or not path.exists():
            if name == args.top and not path.exists():
                sys.exit(f"rtl_top: no file for the top module {name} in {rtl}")
            continue
        found.append(path)
        for kind, _ in INSTANCE.findall(strip_comments(path.read_text())):
            if kind not in KEYWORDS:
                pending.append(kind)

    packages = [rtl / p for p in args.package]
    print("\n".join(str(p) for p in packages + sorted(set(found) - set(packages))))


if __name__ == "__main__":
    main()
