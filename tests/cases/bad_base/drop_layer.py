"""Writes a copy of a KLayout layer properties file without one named layer, which base_compare must reject."""
import argparse
import re
import sys
import xml.etree.ElementTree as ElementTree


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("layer_map")
    parser.add_argument("--layer", required=True, help="name as in the file, such as 'Gate drawing'")
    parser.add_argument("-o", "--output", required=True)
    args = parser.parse_args()

    tree = ElementTree.parse(args.layer_map)
    removed = 0
    for parent in list(tree.getroot().iter()):
        for entry in parent.findall("properties"):
            name = re.sub(r"^\d+\s*/\s*\d+\s+", "", (entry.findtext("name") or "").strip())
            if name == args.layer:
                parent.remove(entry)
                removed += 1
    if removed == 0:
        sys.exit(f"drop_layer: no layer {args.layer} in {args.layer_map}")

    tree.write(args.output, encoding="utf-8", xml_declaration=True)
    print(f"drop_layer: {args.layer} removed, written to {args.output}")


if __name__ == "__main__":
    main()
