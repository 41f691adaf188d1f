#!/usr/bin/env python3
# ----------------------------------------------------------------------
# scan_shift.py: scan chain trace, simulation inputs and verdict
# ----------------------------------------------------------------------

import argparse
import os
import re
import sys

CHAINS = 16

# Cells that pass the scan path on: input pin, output pin, inversion
PASS_CELLS = (
    (re.compile(r"^(BUF|HB)"), "A", "Y", 0),
    (re.compile(r"^(INV|CKINV)"), "A", "Y", 1),
    (re.compile(r"^SDF"), "SI", "QN", 1),
    (re.compile(r"^DLL"), "D", "Q", 0),
)

INSTANCE = re.compile(r"^\s*(\S+)\s+(\\\S+|\S+)\s*\((.*?)\);", re.S | re.M)
PIN = re.compile(r"\.(\w+)\s*\(\s*([^()]*?)\s*\)")
ASSIGN = re.compile(r"^\s*assign\s+(\S+(?:\s*\[\d+\])?)\s*=\s*(\S+(?:\s*\[\d+\])?)\s*;", re.M)
KEYWORDS = {"module", "input", "output", "wire", "assign", "endmodule", "inout", "reg"}


def squeeze(name):
    return re.sub(r"\s+", "", name)


# ----------------------------------------------------------------------
# Netlist
# ----------------------------------------------------------------------

def read_netlist(path):
    text = open(path).read()
    body = text.split(");", 1)[1]
    instances = []
    for match in INSTANCE.finditer(body):
        master, name, pins = match.group(1), match.group(2), match.group(3)
        if master in KEYWORDS:
            continue
        connections = {pin: squeeze(net) for pin, net in PIN.findall(pins)}
        instances.append((master, name, connections, match.start(3), match.end(3)))
    aliases = {squeeze(left): squeeze(right) for left, right in ASSIGN.findall(body)}
    return text, body, instances, aliases


def pass_rule(master):
    for pattern, input_pin, output_pin, inverts in PASS_CELLS:
        if pattern.match(master):
            return input_pin, output_pin, inverts
    return None


# Each scan input is followed through buffers, inverters, scan flip-flops
# and lockup latches to the scan output that it reaches. A fork, a loop or
# an open end stops the trace.
def trace_chains(instances, aliases):
    loads = {}
    for index, (master, _, connections, _, _) in enumerate(instances):
        rule = pass_rule(master)
        if rule is None:
            continue
        input_pin = rule[0]
        if input_pin in connections:
            loads.setdefault(connections[input_pin], []).append(index)
    outputs = {}
    for port, net in aliases.items():
        if port.startswith("scan_out["):
            outputs.setdefault(net, []).append(port)

    chains = []
    for chain in range(CHAINS):
        net = f"scan_in[{chain}]"
        target = f"scan_out[{chain}]"
        registers = []
        latches = 0
        inversions = 0
        seen = set()
        ending = "open"
        while True:
            # Scan pins and the output port reachable over buffers alone
            frontier = [(net, 0)]
            found = []
            reached_port = None
            visited = {net}
            while frontier:
                current, parity = frontier.pop()
                if target in outputs.get(current, []) or current == target:
                    reached_port = parity
                for index in loads.get(current, []):
                    master, _, connections, _, _ = instances[index]
                    _, output_pin, inverts = pass_rule(master)
                    if re.match(r"^(BUF|HB|INV|CKINV)", master):
                        following = connections.get(output_pin)
                        if following and following not in visited:
                            visited.add(following)
                            frontier.append((following, parity ^ inverts))
                    else:
                        found.append((index, parity))
            if not found:
                if reached_port is not None:
                    inversions += reached_port
                    ending = "port"
                break
            if len(found) > 1:
                ending = "fork"
                break
            index, parity = found[0]
            if index in seen:
                ending = "loop"
                break
            seen.add(index)
            master, name, connections, _, _ = instances[index]
            _, output_pin, inverts = pass_rule(master)
            inversions += parity + inverts
            if master.startswith("SDF"):
                registers.append(name)
            else:
                latches += 1
            net = connections.get(output_pin)
            if net is None:
                ending = "open"
                break
        chains.append({"registers": registers, "latches": latches,
                       "inversion": inversions % 2, "ending": ending})
    return chains


def read_report(path):
    lengths = {}
    for line in open(path):
        fields = line.split()
        if len(fields) >= 2 and fields[0].isdigit() and fields[1].isdigit():
            lengths[int(fields[0])] = int(fields[1])
    return lengths


# ----------------------------------------------------------------------
# Simulation inputs
# ----------------------------------------------------------------------

# Port names and directions of the kit's models
def cell_ports(model_files):
    ports = {}
    header = re.compile(r"^\s*module\s+(\w+)\s*\(([^)]*)\)\s*;(.*?)^\s*endmodule", re.S | re.M)
    for path in model_files:
        for match in header.finditer(open(path).read()):
            directions = {}
            for kind, names in re.findall(r"^\s*(input|output)\s+([^;]*);", match.group(3), re.M):
                for port in names.split(","):
                    directions[port.strip()] = kind
            order = [port.strip() for port in match.group(2).split(",") if port.strip()]
            ports[match.group(1)] = [(port, directions.get(port, "input")) for port in order]
    return ports


# The kit models RVT alone, so each LVT and SLVT name becomes a module
# that instantiates the RVT model of the same function
def write_cells(instances, kit_dir, output):
    model_files = sorted(os.path.join(kit_dir, name) for name in os.listdir(kit_dir)
                         if name.startswith("asap7sc7p5t_") and name.endswith(".v"))
    ports = cell_ports(model_files)
    masters = sorted({master for master, *_ in instances})
    lines = ["// Generated: LVT and SLVT names mapped onto the RVT models", "`timescale 1ns/10ps", ""]
    missing = []
    for master in masters:
        if master in ports:
            continue
        match = re.match(r"^(\w+_ASAP7_75t_)(L|SL)$", master)
        if not match:
            continue
        model = match.group(1) + "R"
        if master.startswith(("TAPCELL", "FILLER", "DECAP")):
            lines += [f"module {master};", "endmodule", ""]
            continue
        if model not in ports:
            missing.append(master)
            continue
        pins = ports[model]
        lines.append(f"module {master} ({', '.join(port for port, _ in pins)});")
        for port, kind in pins:
            lines.append(f"  {kind} {port};")
        connections = ", ".join(f".{port}({port})" for port, _ in pins)
        lines.append(f"  {model} u_cell ({connections});")
        lines += ["endmodule", ""]
    with open(output, "w") as handle:
        handle.write("\n".join(lines))
    return model_files, missing


# ----------------------------------------------------------------------
# Broken copy for the failing case
# ----------------------------------------------------------------------

def swap_scan_inputs(text, body, instances, chains, case_path, output):
    settings = {}
    for line in open(case_path):
        line = line.split("#", 1)[0].strip()
        if line:
            key, *values = line.split()
            settings[key] = [int(value) for value in values]
    chain = settings["chain"][0]
    first, second = settings["positions"]
    names = [chains[chain]["registers"][first], chains[chain]["registers"][second]]
    found = {}
    for master, name, connections, start, end in instances:
        if name in names:
            found[name] = (start, end, connections["SI"])
    (start_a, end_a, net_a), (start_b, end_b, net_b) = found[names[0]], found[names[1]]
    offset = len(text) - len(body)
    pieces = []
    last = 0
    for start, end, old, new in sorted([(start_a, end_a, net_a, net_b), (start_b, end_b, net_b, net_a)]):
        pins = body[start:end]
        changed = re.sub(r"\.SI\s*\(\s*" + re.escape(old) + r"\s*\)", lambda _: f".SI({new})", pins, count=1)
        pieces += [body[last:start], changed]
        last = end
    pieces.append(body[last:])
    with open(output, "w") as handle:
        handle.write(text[:offset] + "".join(pieces))
    print(f"scan case: chain {chain}, scan inputs of {names[0]} (position {first}) "
          f"and {names[1]} (position {second}) swapped")


# ----------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------

def judge(log_path, lengths, chains):
    inputs = []
    outputs = []
    for line in open(log_path):
        fields = line.split()
        if len(fields) == 4 and fields[0] == "shift":
            inputs.append(fields[2][::-1])
            outputs.append(fields[3][::-1])
    cycles = len(inputs)
    failures = 0
    print(f"{'chain':>5} {'expected':>8} {'traced':>6} {'measured':>8} {'inverted':>8} {'latches':>7}  result")
    for chain in range(CHAINS):
        expected = lengths.get(chain)
        traced = chains[chain]
        seen_in = [row[chain] for row in inputs]
        seen_out = [row[chain] for row in outputs]

        # Length: first cycle with a known output, then the delay and
        # inversion under which every known output matches the input
        known = [cycle for cycle, bit in enumerate(seen_out) if bit in "01"]
        measured = None
        inverted = None
        if known:
            for delay in range(cycles):
                for inversion in (0, 1):
                    if all(seen_out[cycle] in "01"
                           and int(seen_out[cycle]) == int(seen_in[cycle - delay]) ^ inversion
                           for cycle in range(delay, cycles)):
                        measured, inverted = delay, inversion
                        break
                if measured is not None:
                    break
        reasons = []
        if expected is None:
            reasons.append("no length in the chain report")
        elif expected + 64 > cycles:
            reasons.append("too few cycles for this length")
        if measured is None:
            reasons.append("output never follows the input")
        elif measured != expected:
            reasons.append(f"length {measured}, {expected} expected")
        elif inverted != traced["inversion"]:
            reasons.append("inversion differs from the netlist trace")
        if measured is not None and known and known[0] != measured:
            reasons.append(f"output known from cycle {known[0]}")
        if traced["ending"] != "port" or len(traced["registers"]) != expected:
            reasons.append(f"trace: {len(traced['registers'])} registers, ends {traced['ending']}")
        result = "PASS" if not reasons else "FAIL " + "; ".join(reasons)
        failures += bool(reasons)
        print(f"{chain:>5} {expected if expected is not None else '-':>8} {len(traced['registers']):>6} "
              f"{measured if measured is not None else '-':>8} {inverted if inverted is not None else '-':>8} "
              f"{traced['latches']:>7}  {result}")
    if cycles == 0:
        print("FAIL scan shift: the simulation printed no cycles")
        return 1
    total = sum(len(chain["registers"]) for chain in chains)
    if failures:
        print(f"FAIL scan shift: {failures} of {CHAINS} chains wrong ({cycles} cycles, {total} registers traced)")
        return 1
    print(f"PASS scan shift: {CHAINS} chains, {total} registers, {cycles} cycles")
    return 0


# ----------------------------------------------------------------------
# Command line
# ----------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("step", choices=["prepare", "judge"])
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--report", required=True)
    parser.add_argument("--work", required=True)
    parser.add_argument("--kit", help="folder of the kit's cell models")
    parser.add_argument("--case", help="swap two scan inputs as this file says")
    parser.add_argument("--log")
    arguments = parser.parse_args()
    root = os.path.normpath(os.path.join(os.path.dirname(os.path.abspath(__file__)), ".."))
    os.makedirs(arguments.work, exist_ok=True)

    text, body, instances, aliases = read_netlist(arguments.netlist)
    chains = trace_chains(instances, aliases)
    netlist = os.path.abspath(arguments.netlist)

    if arguments.step == "prepare":
        if arguments.case:
            netlist = os.path.join(os.path.abspath(arguments.work), "netlist_case.v")
            swap_scan_inputs(text, body, instances, chains, arguments.case, netlist)
        cells = os.path.join(os.path.abspath(arguments.work), "cells.v")
        model_files, missing = write_cells(instances, arguments.kit, cells)
        if missing:
            print("FAIL scan shift: no model for " + " ".join(missing))
            return 1
        macros = sorted(os.path.join(root, "models", name)
                        for name in os.listdir(os.path.join(root, "models")) if name.endswith(".v"))
        with open(os.path.join(arguments.work, "files.f"), "w") as handle:
            handle.write("\n".join(model_files + [cells] + macros + [netlist,
                         os.path.join(root, "checks", "scan_shift_tb.sv")]) + "\n")
        lengths = read_report(arguments.report)
        print(f"scan shift: {len(instances)} instances, longest chain {max(lengths.values())}")
        with open(os.path.join(arguments.work, "cycles"), "w") as handle:
            handle.write(f"{max(lengths.values()) + 200}\n")
        return 0

    return judge(arguments.log, read_report(arguments.report), chains)


if __name__ == "__main__":
    sys.exit(main())
