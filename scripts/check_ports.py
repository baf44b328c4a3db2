#!/usr/bin/env python3
"""Port register check"""

import argparse
import re
import sys
from collections import defaultdict
from pathlib import Path

EXEMPT = ("clk_core", "clk_coder", "rst_core_n", "rst_coder_n", "scan_en", "scan_mode", "scan_in",
          "scan_out")
READY_INPUTS = ("re_ready",)
RESET_PORTS = ("rst_core_n", "rst_coder_n")
READY_LEVELS = 3

OUTPUT_PINS = {"Y", "QN", "Q", "GCLK", "H", "L", "CON", "SN", "rd_out"}
MACRO_INPUTS = {"addr_in", "ce_in", "clk", "wd_in", "we_in"}


class NetlistError(Exception):
    pass


def kind_of(cell):
    if cell.startswith(("DFF", "SDF", "ASYNC_DFF")):
        return "register"
    if cell.startswith(("DHL", "DLL")):
        return "latch"
    if cell.startswith("ICG"):
        return "clock_gate"
    if cell.startswith("fakeram"):
        return "macro"
    if cell.startswith(("BUF", "HB")):
        return "buffer"
    if cell.startswith("INV"):
        return "inverter"
    if cell.startswith(("TIEHI", "TIELO")):
        return "tie"
    if re.match(r"^[A-Z]+\d*\w*_ASAP7_75t_\w+$", cell):
        return "logic"
    raise NetlistError(f"unknown cell {cell}")


class Netlist:
    def __init__(self, path):
        self.ports = {}
        self.widths = {}
        self.cells = {}
        self.drivers = {}
        self.loads = defaultdict(list)
        self.read(path)

    # Split the text into statements and keep the line of each
    def read(self, path):
        text = Path(path).read_text()
        text = re.sub(r"/\*.*?\*/", lambda m: "\n" * m.group(0).count("\n"), text, flags=re.S)
        text = re.sub(r"//[^\n]*", "", text)
        modules = 0
        line = 1
        for raw in text.split(";"):
            start = line + raw[:len(raw) - len(raw.lstrip())].count("\n")
            line += raw.count("\n")
            statement = " ".join(raw.split())
            if not statement:
                continue
            if statement.startswith("endmodule"):
                statement = statement[len("endmodule"):].strip()
                if not statement:
                    continue
            if statement.startswith("module "):
                modules += 1
                if modules > 1:
                    raise NetlistError(f"line {start}: second module, the netlist is not flat")
                continue
            if not self.statement(statement):
                raise NetlistError(f"line {start}: unparsed: {statement[:100]}")
        if modules == 0:
            raise NetlistError("no module found")
        if not self.cells:
            raise NetlistError("no cell instances found")

    def statement(self, statement):
        match = re.match(r"^(input|output|inout|wire|reg)\s+(?:\[(\d+):(\d+)\]\s+)?(\\\S+|\w+)$", statement)
        if match:
            direction, high, low, name = match.groups()
            name = name.lstrip("\\")
            width = (int(high), int(low)) if high is not None else None
            if direction == "inout":
                raise NetlistError(f"inout port {name}")
            if direction in ("input", "output"):
                self.ports[name] = direction
            self.widths.setdefault(name, width)
            return True
        match = re.match(r"^assign\s+(\S+(?:\s*\[\d+\])?)\s*=\s*(\S+(?:\s*\[\d+\])?)$", statement)
        if match:
            target, source = (self.bits(part)[0] for part in match.groups())
            self.add_cell(f"assign {target}", "ASSIGN", {"A": [source], "Y": [target]})
            return True
        match = re.match(r"^(\w+)\s+(\\\S+|\w+)\s*\((.*)\)$", statement)
        if match:
            cell, name, body = match.groups()
            pins = {}
            pattern = r"\.(\w+)\(\s*((?:\{[^}]*\})|[^(){}]*?)\s*\)\s*(?:,|$)"
            for pin, net in re.findall(pattern, body):
                pins[pin] = self.bits(net)
            if re.sub(pattern, "", body).strip():
                return False
            self.add_cell(name.lstrip("\\"), cell, pins)
            return True
        return False

    # Expand a connection into single bits, most significant first
    def bits(self, text):
        text = text.strip()
        if not text:
            return []
        if text.startswith("{"):
            result = []
            for part in re.findall(r"\\\S+(?:\s*\[\d+\])?|[\w']+(?:\s*\[\d+\])?", text[1:-1]):
                result.extend(self.bits(part))
            return result
        if re.match(r"^\d+'[bh][01xz]+$", text):
            return [f"const:{text}"]
        match = re.match(r"^\\?(\S+?)\s*(\[\d+\])?$", text)
        if not match:
            raise NetlistError(f"unparsed connection {text}")
        name, index = match.groups()
        if index:
            return [f"{name}{index}"]
        width = self.widths.get(name)
        if width is None:
            return [name]
        high, low = width
        step = -1 if high >= low else 1
        return [f"{name}[{bit}]" for bit in range(high, low + step, step)]

    def add_cell(self, name, cell, pins):
        kind = "assign" if cell == "ASSIGN" else kind_of(cell)
        self.cells[name] = (cell, kind, pins)
        for pin, nets in pins.items():
            for net in nets:
                if pin in OUTPUT_PINS:
                    if net in self.drivers:
                        raise NetlistError(f"net {net} has two drivers")
                    self.drivers[net] = (name, pin)
                else:
                    self.loads[net].append((name, pin))

    def port_bits(self, port):
        width = self.widths.get(port)
        if width is None:
            return [port]
        high, low = width
        step = -1 if high >= low else 1
        return [f"{port}[{bit}]" for bit in range(high, low + step, step)]

    def kind(self, name):
        return self.cells[name][1]

    def output_net(self, name):
        pins = self.cells[name][2]
        for pin in ("Y", "QN", "Q", "GCLK", "H", "L"):
            if pin in pins:
                return pins[pin][0]
        return None


def exempt(port):
    return port in EXEMPT or any(port.startswith(prefix) for prefix in ("scan_in", "scan_out"))


def through_buffers(netlist, net):
    """Follow a net forward through buffers and return the pins it finally reaches."""
    reached = []
    pending = [net]
    seen = set()
    while pending:
        current = pending.pop()
        if current in seen:
            continue
        seen.add(current)
        for name, pin in netlist.loads.get(current, []):
            if netlist.kind(name) in ("buffer", "assign"):
                pending.append(netlist.output_net(name))
            else:
                reached.append((name, pin))
        if netlist.ports.get(current) == "output":
            reached.append((current, "port"))
    return reached


def check_data_input(netlist, port):
    problems = []
    registers = set()
    for bit in netlist.port_bits(port):
        for name, pin in through_buffers(netlist, bit):
            if pin == "port":
                problems.append(f"{bit} reaches output port {name}")
            elif netlist.kind(name) == "register" and pin == "D":
                registers.add(name)
            else:
                problems.append(f"{bit} drives {name}/{pin} ({netlist.cells[name][0]})")
    return problems, f"{len(registers)} register D pins"


def check_ready_input(netlist, port):
    problems = []
    registers = set()
    deepest = 0
    for bit in netlist.port_bits(port):
        pending = [(bit, 0)]
        seen = {}
        while pending:
            net, levels = pending.pop()
            if seen.get(net, -1) >= levels:
                continue
            seen[net] = levels
            if netlist.ports.get(net) == "output":
                problems.append(f"{bit} reaches output port {net}")
            for name, pin in netlist.loads.get(net, []):
                kind = netlist.kind(name)
                if kind == "register" and pin == "D":
                    registers.add(name)
                    deepest = max(deepest, levels)
                elif kind in ("buffer", "inverter", "assign"):
                    pending.append((netlist.output_net(name), levels))
                elif kind == "logic":
                    if levels + 1 > READY_LEVELS:
                        problems.append(f"{bit} passes more than {READY_LEVELS} gates at {name}")
                    else:
                        pending.append((netlist.output_net(name), levels + 1))
                else:
                    problems.append(f"{bit} drives {name}/{pin} ({netlist.cells[name][0]})")
    return problems, f"{len(registers)} register D pins, at most {deepest} gates"


def back_through_buffers(netlist, net):
    """Follow a net backward through buffers and inverters to its driver."""
    seen = set()
    while net not in seen:
        seen.add(net)
        if netlist.ports.get(net) == "input":
            return ("port", net)
        if net.startswith("const:"):
            return ("const", net)
        if net not in netlist.drivers:
            return ("undriven", net)
        name, _ = netlist.drivers[net]
        if netlist.kind(name) not in ("buffer", "inverter", "assign"):
            return ("cell", name)
        net = netlist.cells[name][2]["A"][0]
    return ("loop", net)


def reset_cone(netlist, net, synchronizers, problems, what):
    """Check that only synchronized reset registers and scan_mode feed a reset gate input."""
    pending = [net]
    seen = set()
    found = set()
    while pending:
        current = pending.pop()
        if current in seen:
            continue
        seen.add(current)
        kind, name = back_through_buffers(netlist, current)
        if kind == "port":
            if name != "scan_mode":
                problems.append(f"{what}: port {name} reaches the reset gate")
        elif kind == "const":
            continue
        elif kind != "cell":
            problems.append(f"{what}: {kind} net {name} in the reset gate")
        elif name in synchronizers:
            found.add(name)
        elif netlist.kind(name) == "logic":
            for pin, nets in netlist.cells[name][2].items():
                if pin not in OUTPUT_PINS:
                    pending.extend(nets)
        else:
            problems.append(f"{what}: {name} ({netlist.cells[name][0]}) reaches the reset gate")
    if not found:
        problems.append(f"{what}: reset gate input has no synchronized reset register")
    return found


def check_output(netlist, port, synchronizers):
    problems = []
    sources = set()
    gates = 0
    for bit in netlist.port_bits(port):
        kind, name = back_through_buffers(netlist, bit)
        if kind != "cell":
            problems.append(f"{bit} is driven by {kind} {name}")
            continue
        cell_kind = netlist.kind(name)
        if cell_kind == "register":
            sources.add(name)
            continue
        if cell_kind != "logic":
            problems.append(f"{bit} is driven by {name} ({netlist.cells[name][0]})")
            continue

        # One gate: a single functional register, the rest synchronized reset
        gates += 1
        functional = []
        for pin, nets in netlist.cells[name][2].items():
            if pin in OUTPUT_PINS:
                continue
            source_kind, source = back_through_buffers(netlist, nets[0])
            if source_kind == "cell" and netlist.kind(source) == "register" \
                    and source not in synchronizers:
                functional.append(source)
            else:
                reset_cone(netlist, nets[0], synchronizers, problems, f"{bit} gate {name}/{pin}")
        if len(functional) != 1:
            problems.append(f"{bit} gate {name} has {len(functional)} register inputs besides the "
                            "reset, expected 1")
        sources.update(functional)
    detail = f"{len(sources)} registers" + (f", {gates} reset gates" if gates else "")
    return problems, detail


def find_synchronizers(netlist, instances):
    """Registers of the reset synchronizers whose clear pin is a reset port."""
    found = set()
    for name, (cell, kind, pins) in netlist.cells.items():
        if kind != "register" or not any(name.startswith(path + ".") for path in instances):
            continue
        clears = [net for pin in ("RESETN", "SETN") for net in pins.get(pin, [])]
        if any(net in RESET_PORTS for net in clears):
            found.add(name)
    return found


def main():
    parser = argparse.ArgumentParser(description="Check that every port has its register at the pin")
    parser.add_argument("netlist", help="flat synthesized netlist (synth.v)")
    parser.add_argument("--synchronizers", help="list of reset synchronizer instances "
                        "(default: reset_sync.txt beside the netlist)")
    args = parser.parse_args()

    path = Path(args.netlist)
    sync_list = Path(args.synchronizers) if args.synchronizers else path.parent / "reset_sync.txt"
    for required in (path, sync_list):
        if not required.is_file():
            print(f"PORTS FAIL: {required} not found")
            sys.exit(1)

    print(f"reading {path}")
    try:
        netlist = Netlist(path)
    except NetlistError as error:
        print(f"PORTS FAIL: {error}")
        sys.exit(1)
    instances = [line.strip() for line in sync_list.read_text().splitlines() if line.strip()]
    synchronizers = find_synchronizers(netlist, instances)
    print(f"{len(netlist.cells)} cells, {len(netlist.ports)} ports, "
          f"{len(synchronizers)} synchronized reset registers in {', '.join(instances)}")
    failures = 0
    if not synchronizers:
        print("FAIL    no reset synchronizer register with an asynchronous clear from a reset port")
        failures += 1

    # Check every port by its class
    for port, direction in netlist.ports.items():
        if exempt(port):
            print(f"exempt  {port}")
            continue
        if direction == "input" and port in READY_INPUTS:
            rule = "ready"
            problems, detail = check_ready_input(netlist, port)
        elif direction == "input":
            rule = "input"
            problems, detail = check_data_input(netlist, port)
        else:
            rule = "output"
            problems, detail = check_output(netlist, port, synchronizers)
        verdict = "FAIL" if problems else "PASS"
        print(f"{verdict:7s} {port} ({rule}): {detail}")
        for problem in problems[:8]:
            print(f"          {problem}")
        if len(problems) > 8:
            print(f"          and {len(problems) - 8} more")
        failures += bool(problems)

    if failures:
        print(f"PORTS FAIL: {failures} failures")
        sys.exit(1)
    print("PORTS PASS")


if __name__ == "__main__":
    main()
