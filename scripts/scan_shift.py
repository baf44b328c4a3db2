#!/usr/bin/env python3
"""Scan shift check"""

import argparse
import glob
import os
import random
import re
import shutil
import subprocess
import sys
import time

SHIFT_PERIOD_NS = 10
CLOCK_TO_OUTPUT_NS = 0.05
EXTRA_BITS = 64
INSTANCE = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$\[\]]*)\s*\(")


def fail(message):
    print(f"FAIL: {message}")
    sys.exit(1)


def plain(name):
    return name[1:] if name.startswith("\\") else name


def read_chain_map(path):
    chains = {}
    chain = None
    with open(path) as handle:
        for line in handle:
            fields = line.split()
            if not fields or fields[0].startswith("#"):
                continue
            if fields[0] == "chain":
                chain = {"index": int(fields[1]), "clock": fields[2], "length": int(fields[3]), "flops": [], "inverts": 0}
                chains[chain["index"]] = chain
            else:
                chain["flops"].append(fields[1])
                chain["inverts"] += fields[2] == "inverting"
    for chain in chains.values():
        if len(chain["flops"]) != chain["length"]:
            fail(f"chain {chain['index']} lists {len(chain['flops'])} flops for a length of {chain['length']}")
    return chains


def read_netlist(path):
    with open(path) as handle:
        text = handle.read()
    cells = {}
    for line in text.splitlines():
        match = INSTANCE.match(line)
        if match and match.group(1) not in ("module", "input", "output", "wire", "assign"):
            cells[plain(match.group(2))] = match.group(1)
    return text, cells


def top_ports(text):
    ports = {}
    for direction, width, names in re.findall(r"^\s*(input|output)\s*(\[\d+:\d+\])?\s*([^;]+);", text, re.M):
        for name in names.split(","):
            ports[name.strip()] = (direction, width)
    return ports


def delay_flop_outputs(text):
    """Give each flop output a small clock-to-output delay.

    The cell models switch QN in zero time, so a flop behind more clock buffers or a clock gate
    would otherwise sample its neighbour's new value in the same time step.
    """
    wires = []
    assigns = []

    def rewrite(match):
        statement = match.group(0)
        pin = statement.find(".QN(")
        if pin < 0:
            return statement
        start = pin + 4
        if statement[start] == "\\":
            end = start
            while not statement[end].isspace():
                end += 1
            net = statement[start:end + 1]
            close = statement.index(")", end)
        else:
            close = statement.index(")", start)
            net = statement[start:close].strip()
        if not net:
            return statement
        delayed = f"scan_shift_q{len(wires)}"
        wires.append(f"  wire {delayed};")
        assigns.append(f"  assign #{CLOCK_TO_OUTPUT_NS} {net} = {delayed};")
        return statement[:start] + delayed + statement[close:]

    flop = re.compile(r"^\s*(SDFH|DFFHQN)\w*\s+(\\\S+|[A-Za-z_][\w$\[\]]*)\s*\(.*?\);", re.S | re.M)
    text = flop.sub(rewrite, text)
    header_end = re.search(r"module\s+\w+\s*\(.*?\);", text, re.S).end()
    body_end = text.rindex("endmodule")
    text = text[:header_end] + "\n" + "\n".join(wires) + "\n" + text[header_end:body_end] + "\n".join(assigns) + "\n" + text[body_end:]
    return text, len(wires)


def macro_stub(lef_path, name):
    pins = {}
    current = None
    direction = None
    with open(lef_path) as handle:
        for line in handle:
            fields = line.split()
            if len(fields) >= 2 and fields[0] == "PIN":
                current = fields[1]
                direction = None
            elif current and fields[:1] == ["DIRECTION"]:
                direction = fields[1].lower()
            elif current and fields[:1] == ["USE"] and fields[1] in ("POWER", "GROUND"):
                current = None
            elif current and fields[:1] == ["END"] and len(fields) > 1 and fields[1] == current:
                base, _, index = current.partition("[")
                width = int(index.rstrip("]")) + 1 if index else 0
                previous = pins.get(base, (direction, 0))
                pins[base] = (direction, max(previous[1], width))
                current = None
    lines = [f"module {name} ("]
    declarations = []
    for pin, (direction, width) in pins.items():
        bus = f" [{width - 1}:0]" if width else ""
        declarations.append(f"  {'input' if direction == 'input' else 'output'}{bus} {pin}")
    lines.append(",\n".join(declarations))
    lines.append(");")
    lines.append("endmodule")
    return "\n".join(lines) + "\n"


def chain_pattern(chain, total):
    """Known header, chain number, walking one and zero, then pseudo-random bits."""
    bits = [0, 0, 1, 1, 0, 1, 0, 1]
    bits += [(chain >> shift) & 1 for shift in range(4, -1, -1)]
    bits += [1] + [0] * 15 + [0] + [1] * 15
    generator = random.Random(chain + 1)
    while len(bits) < total:
        bits.append(generator.getrandbits(1))
    return bits[:total]


def write_testbench(path, top, ports, chains, edges, stimulus_file, strobe_file):
    clocks = {"clk_core": "core", "clk_coder": "coder"}
    lines = ["`timescale 1ns/1ps", "module scan_shift_tb;"]
    for name, (direction, width) in ports.items():
        lines.append(f"  {'reg' if direction == 'input' else 'wire'} {width or ''} {name};")
    width = max(chains) + 1
    lines.append(f"  reg [{width - 1}:0] stimulus [0:{max(edges.values()) - 1}];")
    lines.append("  integer strobes;")
    lines.append("  integer edge_core;")
    lines.append("  integer edge_coder;")
    lines.append(f"  {top} dut (")
    lines.append(",\n".join(f"    .{name}({name})" for name in ports))
    lines.append("  );")
    lines.append("")
    lines.append("  initial begin")
    lines.append(f'    $readmemb("{stimulus_file}", stimulus);')
    lines.append(f'    strobes = $fopen("{strobe_file}", "w");')
    for name, (direction, _) in ports.items():
        if direction == "input" and name not in clocks:
            value = "1'b1" if name in ("scan_en", "scan_mode", "rst_core_n", "rst_coder_n") else "0"
            lines.append(f"    {name} = {value};")
    lines.append("  end")
    half = SHIFT_PERIOD_NS / 2
    for offset, (clock, label) in enumerate(clocks.items()):
        members = [index for index, chain in chains.items() if chain["clock"] == clock]
        if not members:
            continue
        lines.append("")
        lines.append("  initial begin")
        lines.append(f"    {clock} = 1'b0;")
        lines.append(f"    #{1 + 2 * offset};")
        lines.append(f"    for (edge_{label} = 0; edge_{label} < {edges[clock]}; edge_{label} = edge_{label} + 1) begin")
        for index in members:
            lines.append(f"      scan_in[{index}] = stimulus[edge_{label}][{index}];")
        lines.append(f"      #{half} {clock} = 1'b1;")
        lines.append(f"      #{half - 1} $fwrite(strobes, \"{label} %0d{' %b' * len(members)}\\n\", edge_{label} + 1, "
                     + ", ".join(f"scan_out[{index}]" for index in members) + ");")
        lines.append(f"      #1 {clock} = 1'b0;")
        lines.append("    end")
        lines.append("  end")
    lines.append("")
    lines.append("  initial begin")
    lines.append(f"    #{(max(edges.values()) + 2) * SHIFT_PERIOD_NS};")
    lines.append("    $fclose(strobes);")
    lines.append("    $finish;")
    lines.append("  end")
    lines.append("endmodule")
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    build = os.environ.get("BUILD", "build/rsm")
    parser.add_argument("--map", default=os.path.join(build, "reports", "scan_chains.txt"))
    parser.add_argument("--netlist", default=os.path.join(build, "final.v"))
    parser.add_argument("--work", default=os.path.join(build, "scan_shift"))
    parser.add_argument("--top", default="rsm")
    arguments = parser.parse_args()

    # Check the inputs and tools
    for path in (arguments.map, arguments.netlist):
        if not os.path.isfile(path):
            fail(f"missing {path}")
    for tool in ("iverilog", "vvp"):
        if not shutil.which(tool):
            fail(f"missing tool {tool}")
    platform = os.environ.get("PLATFORM_DIR") or os.path.join(os.environ.get("FLOW_HOME", ""), "platforms", "asap7")
    models = sorted(glob.glob(os.path.join(platform, "verilog", "stdcell", "asap7sc7p5t_*_RVT_*.v")))
    models += glob.glob(os.path.join(platform, "verilog", "stdcell", "empty.v"))
    if len(models) < 6:
        fail(f"missing cell models under {platform}/verilog/stdcell")
    os.makedirs(arguments.work, exist_ok=True)

    # Read the chain map and the netlist
    print(f"Reading {arguments.map}")
    chains = read_chain_map(arguments.map)
    print(f"Reading {arguments.netlist}")
    text, cells = read_netlist(arguments.netlist)
    ports = top_ports(text)
    chain_count = int(ports["scan_in"][1].strip("[]").split(":")[0]) + 1 if "scan_in" in ports else 0
    missing = [index for index in range(chain_count) if index not in chains]
    if not chain_count or missing:
        fail(f"the map has no chain {missing or 'at all'} for {chain_count} scan inputs")
    print(f"{len(chains)} chains, {sum(chain['length'] for chain in chains.values())} flops in the map")

    # Check that the chains hold every scan flop once
    mapped = [flop for chain in chains.values() for flop in chain["flops"]]
    scan_flops = {name for name, cell in cells.items() if cell.startswith("SDFH")}
    problems = []
    if len(mapped) != len(set(mapped)):
        problems.append(f"{len(mapped) - len(set(mapped))} flops appear twice in the map")
    absent = set(mapped) - scan_flops
    if absent:
        problems.append(f"{len(absent)} mapped flops are not scan flops in the netlist, such as {sorted(absent)[0]}")
    unchained = scan_flops - set(mapped)
    if unchained:
        problems.append(f"{len(unchained)} scan flops are in no chain, such as {sorted(unchained)[0]}")
    for problem in problems:
        print(f"FAIL: {problem}")

    # Map every flavor onto the RVT models, which have the same function
    text = re.sub(r"_ASAP7_75t_(L|SL)\b", "_ASAP7_75t_R", text)
    text, delayed = delay_flop_outputs(text)
    print(f"Delayed {delayed} flop outputs by {CLOCK_TO_OUTPUT_NS} ns")
    netlist = os.path.join(arguments.work, "netlist.v")
    with open(netlist, "w") as handle:
        handle.write("`timescale 1ns/1ps\n" + text)

    # Write empty stubs of the SRAM macros
    stubs = os.path.join(arguments.work, "macros.v")
    with open(stubs, "w") as handle:
        for macro in sorted({cell for cell in cells.values() if cell.startswith("fakeram")}):
            lef = os.path.join(platform, "lef", f"{macro}.lef")
            if not os.path.isfile(lef):
                fail(f"missing {lef}")
            handle.write(macro_stub(lef, macro))

    # Write the stimulus, one word of scan inputs an edge
    edges = {}
    patterns = {}
    for index, chain in chains.items():
        patterns[index] = chain_pattern(index, chain["length"] + EXTRA_BITS)
        edges[chain["clock"]] = max(edges.get(chain["clock"], 0), 2 * chain["length"] + EXTRA_BITS)
    total = max(edges.values())
    stimulus_file = os.path.join(arguments.work, "stimulus.txt")
    with open(stimulus_file, "w") as handle:
        for edge in range(total):
            word = "".join(str(patterns[index][edge]) if edge < len(patterns[index]) else "0" for index in range(max(chains), -1, -1))
            handle.write(word + "\n")
    strobe_file = os.path.join(arguments.work, "strobes.txt")
    testbench = os.path.join(arguments.work, "testbench.v")
    write_testbench(testbench, arguments.top, ports, chains, edges, os.path.abspath(stimulus_file), os.path.abspath(strobe_file))

    # Compile and run
    print(f"Compiling with Icarus ({len(cells)} instances)")
    image = os.path.join(arguments.work, "shift.vvp")
    if os.path.exists(strobe_file):
        os.remove(strobe_file)
    compile_run = subprocess.run(["iverilog", "-g2005", "-o", image, "-s", "scan_shift_tb", testbench, netlist, stubs] + models,
                                 capture_output=True, text=True)
    with open(os.path.join(arguments.work, "compile.log"), "w") as handle:
        handle.write(compile_run.stdout + compile_run.stderr)
    if compile_run.returncode:
        print(compile_run.stderr[-3000:])
        fail("iverilog stopped")
    print(f"Shifting {', '.join(f'{edges[clock]} edges on {clock}' for clock in sorted(edges))}")
    started = time.time()
    simulation = subprocess.run(["vvp", "-n", image], capture_output=True, text=True)
    print(f"Simulation took {time.time() - started:.0f} s")
    with open(os.path.join(arguments.work, "simulation.log"), "w") as handle:
        handle.write(simulation.stdout + simulation.stderr)
    if simulation.returncode or not os.path.isfile(strobe_file):
        print(simulation.stderr[-3000:])
        fail("vvp stopped")

    # Collect what came out of each chain, one value an edge
    observed = {index: {} for index in chains}
    members = {clock: [index for index in sorted(chains) if chains[index]["clock"] == clock] for clock in edges}
    labels = {"core": "clk_core", "coder": "clk_coder"}
    with open(strobe_file) as handle:
        for line in handle:
            fields = line.split()
            edge = int(fields[1])
            for index, value in zip(members[labels[fields[0]]], fields[2:]):
                observed[index][edge] = value

    # Compare each chain against its pattern, delayed by its length
    failures = 0
    for index in sorted(chains):
        chain = chains[index]
        length = chain["length"]
        invert = chain["inverts"] % 2
        pattern = patterns[index]
        mismatches = []
        for position, bit in enumerate(pattern):
            expected = str(bit ^ invert)
            got = observed[index].get(position + length, "missing")
            if got != expected:
                mismatches.append((position, expected, got))
        if mismatches:
            failures += 1
            position, expected, got = mismatches[0]
            print(f"Chain {index:2d} {chain['clock']:9s} {length:5d} flops: FAIL, {len(mismatches)} of {len(pattern)} bits wrong, "
                  f"first at bit {position} (edge {position + length}): expected {expected}, got {got}")
        else:
            parity = "inverted" if invert else "not inverted"
            print(f"Chain {index:2d} {chain['clock']:9s} {length:5d} flops: pass, {len(pattern)} bits out after {length} edges, {parity}")

    if failures or problems:
        fail(f"{failures} of {len(chains)} chains wrong, {len(problems)} problems in the map")
    print(f"PASS: all {len(chains)} chains shift")


if __name__ == "__main__":
    main()
