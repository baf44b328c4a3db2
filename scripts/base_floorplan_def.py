#!/usr/bin/env python3
"""Floorplan DEF of the base for the final revision: die, rows, tracks, pins and macros"""
# The final revision's netlist differs from the base's, and read_def -floorplan_initialize stops on the base's
# cells and nets that it lacks. This keeps the parts that the final revision must take unchanged.
import re
import sys

KEPT_SECTIONS = ("PINS",)
DROPPED_SECTIONS = ("NETS", "SPECIALNETS", "REGIONS", "GROUPS", "BLOCKAGES", "VIAS", "NONDEFAULTRULES")


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: base_floorplan_def.py FLOORPLAN_DEF OUTPUT_DEF")
    with open(sys.argv[1]) as handle:
        text = handle.read()
    components = re.search(r"^COMPONENTS (\d+) ;\n(.*?)^END COMPONENTS\n", text, re.S | re.M)
    if not components:
        sys.exit(f"FAIL no COMPONENTS section in {sys.argv[1]}")
    macros = [entry.strip() + " ;" for entry in components.group(2).split(";")
              if re.match(r"\s*-\s+\S+\s+fakeram", entry)]
    if len(macros) != 11:
        sys.exit(f"FAIL {len(macros)} macros in {sys.argv[1]}, 11 expected")
    kept = "COMPONENTS %d ;\n%s\nEND COMPONENTS\n" % (len(macros), "\n".join("    " + m for m in macros))
    text = text[:components.start()] + kept + text[components.end():]
    for section in DROPPED_SECTIONS:
        text, count = re.subn(rf"^{section} \d+ ;\n.*?^END {section}\n", "", text, flags=re.S | re.M)
        if count:
            print(f"dropped {section}")
    if "PINS" not in text or "DIEAREA" not in text or "ROW " not in text:
        sys.exit("FAIL the floorplan DEF lacks pins, die area or rows")
    with open(sys.argv[2], "w") as handle:
        handle.write(text)
    print(f"wrote {sys.argv[2]}: die, rows, tracks, pins and {len(macros)} macros")


if __name__ == "__main__":
    main()
