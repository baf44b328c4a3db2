#!/usr/bin/env python3
"""Floorplan check"""

import argparse
import fnmatch
import json
import os
import re
import sys

MACRO_WIDTH = 16.72
MIN_CHANNEL = 10.0
# The final revision adds about 8% of logic in the same outline, so the placed base stays at or under 55%.
MAX_UTILIZATION = 0.55
ROUTING_LAYERS = ["M1", "M2", "M3", "M4", "M5", "M6", "M7", "M8", "M9"]
TOP_LAYER = "M7"
ROTATED = {"W", "E", "FW", "FE"}
FLIPS_X = {"FN", "S"}


def read_lef_sizes(paths):
    sizes, pin_edges = {}, {}
    for path in paths:
        macro = None
        in_pin = False
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    macro = words[1]
                    pin_edges[macro] = []
                elif words[0] == "SIZE" and macro:
                    sizes[macro] = (float(words[1]), float(words[3]))
                elif words[0] == "PIN":
                    in_pin = words[1] not in ("VDD", "VSS")
                elif words[0] == "END" and len(words) > 1 and in_pin:
                    in_pin = False
                elif words[0] == "RECT" and in_pin and macro:
                    pin_edges[macro].append(float(words[1]))
    return sizes, pin_edges


def read_def(path):
    design = {"components": {}, "pins": {}, "regions": {}, "groups": {}, "special": []}
    section = None
    statement = []
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if words[0] == "UNITS":
                design["dbu"] = float(words[3])
            elif words[0] == "DIEAREA":
                numbers = [float(value) for value in re.findall(r"-?\d+", line)]
                design["die"] = list(zip(numbers[0::2], numbers[1::2]))
            elif words[0] in ("COMPONENTS", "PINS", "REGIONS", "GROUPS", "SPECIALNETS"):
                section = words[0]
            elif words[0] == "END" and len(words) > 1 and words[1] == section:
                section = None
            elif section:
                statement.extend(words)
                if words[-1] == ";":
                    parse_statement(design, section, statement)
                    statement = []
    scale = design["dbu"]
    design["die"] = [(x / scale, y / scale) for x, y in design["die"]]
    for component in design["components"].values():
        if component["location"]:
            component["location"] = tuple(value / scale for value in component["location"])
    for pin in design["pins"].values():
        pin["box"] = tuple(value / scale for value in pin["box"]) if pin["box"] else None
    for name, boxes in design["regions"].items():
        design["regions"][name] = [tuple(value / scale for value in box) for box in boxes]
    design["special"] = [(layer, tuple(value / scale for value in box)) for layer, box in design["special"]]
    return design


def parse_statement(design, section, words):
    if words[0] != "-":
        return
    name = words[1].replace("\\", "")
    if section == "COMPONENTS":
        location, orient, status = None, "N", "UNPLACED"
        for index, word in enumerate(words):
            if word in ("PLACED", "FIXED", "COVER"):
                status = word
                location = (float(words[index + 2]), float(words[index + 3]))
                orient = words[index + 5]
        design["components"][name] = {"master": words[2], "location": location, "orient": orient, "status": status}
    elif section == "PINS":
        layer, rect, place, orient = None, None, None, "N"
        use = words[words.index("USE") + 1] if "USE" in words else "SIGNAL"
        for index, word in enumerate(words):
            if word == "LAYER":
                layer = words[index + 1]
                numbers = [float(value) for value in words[index + 2:index + 10] if re.fullmatch(r"-?\d+", value)]
                rect = numbers[:4]
            elif word in ("PLACED", "FIXED", "COVER"):
                place = (float(words[index + 2]), float(words[index + 3]))
                orient = words[index + 5]
        box = None
        if rect and place:
            x1, y1, x2, y2 = rect
            if orient in ("S", "FS"):
                y1, y2 = -y2, -y1
            if orient in ("S", "FN"):
                x1, x2 = -x2, -x1
            if orient in ROTATED:
                x1, y1, x2, y2 = -y2, x1, -y1, x2
            box = (place[0] + x1, place[1] + y1, place[0] + x2, place[1] + y2)
        design["pins"][name] = {"layer": layer, "box": box, "use": use}
    elif section == "REGIONS":
        numbers = [float(value) for value in words if re.fullmatch(r"-?\d+", value)]
        design["regions"][name] = [tuple(numbers[index:index + 4]) for index in range(0, len(numbers) - 3, 4)]
    elif section == "GROUPS":
        region = words[words.index("REGION") + 1] if "REGION" in words else None
        end = words.index("+") if "+" in words else len(words) - 1
        design["groups"][name] = {"patterns": [word.replace("\\", "") for word in words[2:end]], "region": region}
    elif section == "SPECIALNETS":
        parse_special(design, words)


def parse_special(design, words):
    index = 0
    while index < len(words):
        if words[index] in ("ROUTED", "NEW", "FIXED", "COVER") and index + 2 < len(words):
            layer, width = words[index + 1], words[index + 2]
            index += 3
            points, previous = [], None
            while index < len(words) and words[index] == "+":
                index += 2
            while index < len(words) and words[index] == "(":
                x, y = words[index + 1], words[index + 2]
                x = previous[0] if x == "*" else float(x)
                y = previous[1] if y == "*" else float(y)
                previous = (x, y)
                points.append(previous)
                index += 4 if words[index + 3] == ")" else 5
            if re.fullmatch(r"-?\d+", width) and points:
                half = float(width) / 2
                xs = [point[0] for point in points]
                ys = [point[1] for point in points]
                if len(set(xs)) == 1:
                    box = (xs[0] - half, min(ys), xs[0] + half, max(ys))
                else:
                    box = (min(xs), ys[0] - half, max(xs), ys[0] + half)
                design["special"].append((layer, box))
            elif points:
                design["special"].append((layer, (points[0][0], points[0][1], points[0][0], points[0][1])))
        else:
            index += 1


def box_of(component, sizes):
    width, height = sizes[component["master"]]
    if component["orient"] in ROTATED:
        width, height = height, width
    x, y = component["location"]
    # Round to the 1 nm database unit, so that sums of LEF sizes compare exactly.
    return tuple(round(value, 3) for value in (x, y, x + width, y + height))


def overlaps(first, second):
    return first[0] < second[2] and second[0] < first[2] and first[1] < second[3] and second[1] < first[3]


def inside(box, outer):
    return box[0] >= outer[0] and box[1] >= outer[1] and box[2] <= outer[2] and box[3] <= outer[3]


def area(box):
    return (box[2] - box[0]) * (box[3] - box[1])


class Checker:
    def __init__(self):
        self.failed = 0

    def report(self, name, problems, detail=""):
        if problems:
            self.failed += 1
            print(f"FAIL  {name}: {len(problems)} problem(s)")
            for problem in problems[:10]:
                print(f"        {problem}")
            if len(problems) > 10:
                print(f"        and {len(problems) - 10} more")
        else:
            print(f"PASS  {name}{': ' + detail if detail else ''}")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file", help="placed DEF")
    parser.add_argument("settings", help="floorplan.json written by the floorplan stage")
    parser.add_argument("--platform", default=os.path.join(os.environ.get("FLOW_HOME", ""), "platforms", "asap7"))
    arguments = parser.parse_args()

    lef_dir = os.path.join(arguments.platform, "lef")
    lefs = [os.path.join(lef_dir, name) for name in (
        "asap7sc7p5t_28_L_1x_220121a.lef", "asap7sc7p5t_28_R_1x_220121a.lef", "asap7sc7p5t_28_SL_1x_220121a.lef",
        "fakeram_256x64.lef", "fakeram7_128x64.lef")]
    print(f"Reading {arguments.def_file}")
    sizes, pin_edges = read_lef_sizes(lefs)
    design = read_def(arguments.def_file)
    with open(arguments.settings) as handle:
        settings = json.load(handle)
    checker = Checker()

    xs = [point[0] for point in design["die"]]
    ys = [point[1] for point in design["die"]]
    width, height = max(xs), max(ys)
    notch = (width / 2, height / 2, width, height)
    core_left, core_bottom, core_right, core_top = settings["core"]
    corner_x, corner_y = settings["inner_corner"]
    margin = settings["margin"]
    halo = settings["macro_halo"]

    components = design["components"]
    macros = {name: item for name, item in components.items() if item["master"].startswith("fakeram")}
    cells = {name: item for name, item in components.items() if name not in macros}
    missing = sorted({item["master"] for item in components.values() if item["master"] not in sizes})
    if missing:
        print(f"FAIL  masters without LEF size: {missing[:5]}")
        return 1

    # Outline
    problems = []
    if len(design["die"]) != 6:
        problems.append(f"the die has {len(design['die'])} vertices, not the six of an L")
    if abs(width - 2 * height) > 1e-3:
        problems.append(f"the die is {width} x {height} um, not 2:1")
    expected = {(0, 0), (width, 0), (width, height / 2), (width / 2, height / 2), (width / 2, height), (0, height)}
    if {(round(x, 3), round(y, 3)) for x, y in design["die"]} != {(round(x, 3), round(y, 3)) for x, y in expected}:
        problems.append(f"the die {design['die']} is not the 2:1 rectangle less its north-east quadrant")
    checker.report("outline is an L", problems, f"W = {width:g} um, H = {height:g} um")

    # Utilization
    cell_area = sum(area(box_of(item, sizes)) for item in cells.values() if item["location"])
    macro_area = sum(area(box_of(item, sizes)) for item in macros.values())
    core_area = (width - 2 * margin) * (height / 2 - 2 * margin) + (height - 2 * margin) * height / 2
    utilization = cell_area / (core_area - macro_area)
    target = settings["utilization_target"]
    problems = []
    if utilization > MAX_UTILIZATION:
        problems.append(f"{100 * utilization:.1f}% of the core outside the macros, above {100 * MAX_UTILIZATION:.0f}%")
    checker.report("utilization over the L", problems,
                   f"{cell_area:.0f} um2 of cells and taps on {core_area - macro_area:.0f} um2, "
                   f"{100 * utilization:.1f}% (target {100 * target:.0f}%)")

    # Unplaced
    problems = [name for name, item in components.items() if not item["location"]]
    checker.report("every instance placed", problems, f"{len(components)} instances")

    # Notch
    problems = [f"instance {name}" for name, item in components.items()
                if item["location"] and overlaps(box_of(item, sizes), notch)]
    problems += [f"pin {name}" for name, pin in design["pins"].items() if pin["box"] and overlaps(pin["box"], notch)]
    problems += [f"{layer} supply shape at {box}" for layer, box in design["special"] if overlaps(box, notch)]
    checker.report("notch empty", problems)

    # Macros inside the core and apart
    problems = []
    names = sorted(macros)
    boxes = {name: box_of(macros[name], sizes) for name in names}
    for name in names:
        if macros[name]["status"] != "FIXED":
            problems.append(f"{name} is {macros[name]['status']}, not fixed")
        box = boxes[name]
        in_west_arm = inside(box, (core_left, core_bottom, corner_x, core_top))
        in_south_arm = inside(box, (core_left, core_bottom, core_right, corner_y))
        if not (in_west_arm or in_south_arm):
            problems.append(f"{name} at {box} lies outside the core")
    for first in range(len(names)):
        for second in range(first + 1, len(names)):
            if overlaps(boxes[names[first]], boxes[names[second]]):
                problems.append(f"{names[first]} overlaps {names[second]}")
    checker.report("macros inside the core", problems, f"{len(names)} macros")

    # Keep-outs
    problems = []
    for name, item in cells.items():
        if not item["location"]:
            continue
        box = box_of(item, sizes)
        for macro, macro_box in boxes.items():
            grown = (macro_box[0] - halo + 1e-3, macro_box[1] - halo + 1e-3, macro_box[2] + halo - 1e-3,
                     macro_box[3] + halo - 1e-3)
            if overlaps(box, grown):
                problems.append(f"{name} within {halo} um of {macro}")
    checker.report("macro keep-outs", problems, f"{halo} um around each macro")

    # Macro rows and pin channels
    def find(pattern):
        found = [name for name in names if re.search(pattern, name)]
        return found[0] if len(found) == 1 else None

    def pin_side(name):
        offsets = pin_edges[macros[name]["master"]]
        lef_width = sizes[macros[name]["master"]][0]
        west = all(offset < lef_width / 2 for offset in offsets)
        if macros[name]["orient"] in FLIPS_X:
            west = not west
        return "west" if west else "east"

    problems = []
    north = [find(rf"u_rep_state\[{index}\]") for index in range(2)] + [find(rf"u_cw_bank\[{index}\]") for index in range(3)]
    south = [find(rf"u_cw_bank\[{index}\]") for index in range(3, 8)]
    context = find(r"u_context")
    if None in north + south or context is None:
        problems.append("expected u_rep_state[0..1], u_cw_bank[0..7] and u_context, one macro each")
    else:
        for row, edge_y, label in ((north, core_top, "north row"), (south, corner_y, "south row")):
            row_boxes = [boxes[name] for name in row]
            for name, box in zip(row, row_boxes):
                if abs(box[3] - edge_y) > 0.5:
                    problems.append(f"{name} top at {box[3]:.2f} um, not at the {label} edge {edge_y:.2f} um")
                if abs((box[2] - box[0]) - MACRO_WIDTH) > 1e-3:
                    problems.append(f"{name} does not stand with its {MACRO_WIDTH} um side along the edge")
            if [box[0] for box in row_boxes] != sorted(box[0] for box in row_boxes):
                problems.append(f"{label} is not in order west to east: {row}")
        if any(boxes[name][2] > corner_x + 1e-3 for name in north):
            problems.append("the north row reaches past the inner corner")
        if any(boxes[name][0] < corner_x - 1e-3 for name in south):
            problems.append("the south row starts west of the inner corner")
        if abs(boxes[south[-1]][2] - core_right) > 0.5:
            problems.append(f"the south row ends at {boxes[south[-1]][2]:.2f} um, not at the east edge")
        context_box = boxes[context]
        centre = ((context_box[0] + context_box[2]) / 2, (context_box[1] + context_box[3]) / 2)
        if not (centre[0] < corner_x and centre[1] < corner_y and context_box[3] <= corner_y + 0.5):
            problems.append(f"{context} at {context_box} is not south-west of the inner corner")

        # Each pin side faces a channel of at least MIN_CHANNEL that is free of macros
        for name in north + south + [context]:
            box = boxes[name]
            if pin_side(name) == "east":
                probe = (box[2], box[1], box[2] + MIN_CHANNEL, box[3])
            else:
                probe = (box[0] - MIN_CHANNEL, box[1], box[0], box[3])
            blockers = [other for other in names if other != name and overlaps(boxes[other], probe)]
            if blockers:
                problems.append(f"the pin side of {name} faces {blockers[0]} across less than {MIN_CHANNEL} um")

        # Count mirrored pairs, pin sides facing across one channel
        pairs = []
        for left in names:
            for right in names:
                gap = boxes[right][0] - boxes[left][2]
                level = min(boxes[left][3], boxes[right][3]) - max(boxes[left][1], boxes[right][1])
                if pin_side(left) == "east" and pin_side(right) == "west" and MIN_CHANNEL <= gap <= 3 * MIN_CHANNEL \
                        and level > 0:
                    pairs.append((left, right))
        if len(pairs) < 4:
            problems.append(f"{len(pairs)} mirrored pairs share a pin channel, four or more expected")
        detail = f"{len(pairs)} mirrored pairs, every pin side on a channel of at least {MIN_CHANNEL} um"
    checker.report("macro rows and orientation", problems, "" if problems else detail)

    # Signal pins by edge
    problems = []
    pins = {name: pin for name, pin in design["pins"].items() if pin["use"] not in ("POWER", "GROUND")}
    west = {name: pin for name, pin in pins.items() if pin["box"] and pin["box"][0] <= 1e-3}
    south_pins = {name: pin for name, pin in pins.items() if pin["box"] and pin["box"][1] <= 1e-3}
    for name, pin in pins.items():
        if name not in west and name not in south_pins:
            problems.append(f"{name} at {pin['box']} is on neither the west nor the south edge")

    def centre_y(name):
        return (pins[name]["box"][1] + pins[name]["box"][3]) / 2

    def centre_x(name):
        return (pins[name]["box"][0] + pins[name]["box"][2]) / 2

    groups = {
        "command": lambda name: name.startswith("cmd_") or name == "rst_core_n",
        "core clock": lambda name: name == "clk_core",
        "codeword": lambda name: name.startswith("cw_") or name in ("clk_coder", "rst_coder_n"),
        "scan input": lambda name: name in ("scan_en", "scan_mode") or name.startswith("scan_in"),
        "RE bus": lambda name: name.startswith("re_"),
        "scan output": lambda name: name.startswith("scan_out"),
    }
    members = {label: [name for name in pins if test(name)] for label, test in groups.items()}
    for label in ("command", "codeword", "scan input"):
        problems += [f"{name} ({label}) is not on the west edge" for name in members[label] if name not in west]
    for label in ("RE bus", "scan output", "core clock"):
        problems += [f"{name} ({label}) is not on the south edge" for name in members[label] if name not in south_pins]
    if not problems:
        problems += [f"{name} is below H/2" for name in members["command"] if centre_y(name) < height / 2]
        problems += [f"{name} is above H/2" for name in members["codeword"] if centre_y(name) > height / 2]
        scan = [centre_y(name) for name in members["scan input"]]
        if min(scan) < max(centre_y(name) for name in members["codeword"]) or \
                max(scan) > min(centre_y(name) for name in members["command"]):
            problems.append("the scan inputs are not between the codeword and command pins")
        problems += [f"{name} is west of the inner corner" for name in members["RE bus"] if centre_x(name) < width / 2]
        first_bus = min(centre_x(name) for name in members["RE bus"])
        problems += [f"{name} is not west of the RE bus" for name in members["scan output"] if centre_x(name) > first_bus]
        first_scan = min(centre_x(name) for name in members["scan output"])
        problems += [f"{name} is not west of the scan outputs" for name in members["core clock"]
                     if centre_x(name) > first_scan]
    checker.report("pins on their edges", problems, f"{len(west)} west, {len(south_pins)} south")

    # Fence
    problems = []
    pattern = settings["window_pattern"]
    window = [name for name in cells if fnmatch.fnmatchcase(name, pattern)]
    fences = [(name, group) for name, group in design["groups"].items() if group["region"] in design["regions"]]
    if not window:
        problems.append(f"no instance matches {pattern}")
    if len(fences) != 1:
        problems.append(f"{len(fences)} fenced groups, one expected")
    else:
        group_name, group = fences[0]
        region = design["regions"][group["region"]]
        explicit = {member for member in group["patterns"] if "*" not in member}
        wildcards = [member for member in group["patterns"] if "*" in member]
        members_set = {name for name in cells
                       if name in explicit or any(fnmatch.fnmatchcase(name, member) for member in wildcards)}
        problems += [f"{name} is not in the fence group" for name in window if name not in members_set]
        for name in members_set:
            box = box_of(cells[name], sizes)
            if not any(inside(box, rect) for rect in region):
                problems.append(f"{name} lies outside the fence")
        for name, item in cells.items():
            if name in members_set or item["master"].startswith("TAPCELL"):
                continue
            box = box_of(item, sizes)
            if any(overlaps(box, rect) for rect in region):
                problems.append(f"{name} is inside the fence but not in the window")
        detail = f"{len(members_set)} window cells inside {region[0]}"
    checker.report("window fence", problems, "" if problems else detail)

    # Routing layers
    problems = []
    allowed = settings["routing_layers"].split("-")
    if allowed[-1] != TOP_LAYER:
        problems.append(f"the flow routes signals up to {allowed[-1]}, not {TOP_LAYER}")
    top = ROUTING_LAYERS.index(TOP_LAYER)
    problems += [f"pin {name} on {pin['layer']}" for name, pin in design["pins"].items()
                 if pin["layer"] in ROUTING_LAYERS[top + 1:]]
    problems += [f"supply shape on {layer}" for layer, _ in design["special"] if layer in ROUTING_LAYERS[top + 1:]]
    checker.report("routing layers", problems, f"signals on {settings['routing_layers']}, nothing above {TOP_LAYER}")

    # Scan flops, reset synchronizers aside
    synchronizers = tuple(path + "." for path in settings["reset_synchronizers"])
    plain = [name for name, item in cells.items() if item["master"].startswith("DFFHQN") and not name.startswith(synchronizers)]
    scan = [name for name, item in cells.items() if item["master"].startswith("SDFH")]
    checker.report("scan flops", [f"{name} is not a scan flop" for name in plain],
                   f"{len(scan)} SDFH flops, reset synchronizers in {', '.join(settings['reset_synchronizers'])} kept")

    print(f"{checker.failed} check(s) failed" if checker.failed else "All floorplan checks passed")
    return 1 if checker.failed else 0


if __name__ == "__main__":
    sys.exit(main())
