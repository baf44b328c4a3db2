#!/usr/bin/env python3
"""Macro placement of a layout against the base floorplan"""

import argparse
import re
import sys


def macros(path):
    """Return {instance: (master, x, y, orientation)} for every fakeram instance of a DEF."""
    with open(path) as handle:
        text = handle.read()
    section = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.S | re.M)
    if not section:
        raise SystemExit(f"FAIL no COMPONENTS section in {path}")
    found = {}
    for entry in section.group(1).split(";"):
        match = re.match(r"\s*-\s+(\S+)\s+(fakeram\S*)(.*)", entry, re.S)
        if not match:
            continue
        name, master, rest = match.groups()
        place = re.search(r"\+\s+(FIXED|FIRM|PLACED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", rest)
        if not place:
            raise SystemExit(f"FAIL macro {name} in {path} has no placement")
        found[name] = (master, int(place.group(2)), int(place.group(3)), place.group(4))
    if not found:
        raise SystemExit(f"FAIL no macro found in {path}")
    return found


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("base", help="the base floorplan DEF")
    parser.add_argument("layout", help="a DEF of the layout to compare")
    args = parser.parse_args()

    base = macros(args.base)
    layout = macros(args.layout)
    failures = 0
    for name in sorted(set(base) | set(layout)):
        if name not in layout:
            print(f"FAIL {name}: missing from {args.layout}")
            failures += 1
        elif name not in base:
            print(f"FAIL {name}: not in the base floorplan")
            failures += 1
        elif base[name] != layout[name]:
            print(f"FAIL {name}: {layout[name]} against the base's {base[name]}")
            failures += 1
        else:
            print(f"same {name} {layout[name][0]} at ({layout[name][1]}, {layout[name][2]}) {layout[name][3]}")
    print(f"macro placement: {'FAIL' if failures else 'PASS'} ({len(base)} macros in the base, {failures} differ)")
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
