#!/usr/bin/env python3
# ----------------------------------------------------------------------
# size_growth.py: instance counts by kind at every layout stage
# ----------------------------------------------------------------------

"""Instance counts by kind from the synthesized netlist to the final DEF."""

import argparse
import collections
import os
import re
import sys

STAGES = ("floorplan", "scan", "place", "cts", "route", "final")

# Kinds in table order
KINDS = (
    ("macro", "SRAM macros"),
    ("logic", "synthesized logic"),
    ("flop", "synthesized flops"),
    ("clock_gate", "synthesized clock gates"),
    ("tie", "synthesized tie cells"),
    ("lockup", "scan lockup latches"),
    ("port_buffer", "port buffers (input, output)"),
    ("tie_copy", "tie copies, one for each load"),
    ("load_slew", "placement repair: load_slew"),
    ("rebuffer_place", "placement repair: rebuffer"),
    ("remap_place", "placement repair: remap"),
    ("clock_tree", "clock tree buffers (clkbuf)"),
    ("rebuffer_cts", "clock tree stage: rebuffer"),
    ("remap_cts", "clock tree stage: remap"),
    ("hold_cts", "clock tree stage: hold"),
    ("rebuffer_route", "global route repair: rebuffer"),
    ("remap_route", "global route repair: remap"),
    ("hold_route", "global route repair: hold"),
    ("load_slew_final", "routed repair: load_slew"),
    ("rebuffer_final", "routed repair: rebuffer"),
    ("hold_final", "routed repair: hold"),
    ("unclassified", "unclassified"),
    ("tap", "tap and edge cells (physical)"),
    ("decap", "decap cells (physical)"),
    ("fill", "fill cells (physical)"),
)
PHYSICAL = {"tap", "decap", "fill"}

# Kind of each repair prefix by the stage where the instance first appears.
# The route stage is the repair on global routes.
REPAIR_PREFIXES = {
    "load_slew": {"place": "load_slew", "final": "load_slew_final"},
    "rebuffer": {"place": "rebuffer_place", "cts": "rebuffer_cts",
                 "route": "rebuffer_route", "final": "rebuffer_final"},
    "remap": {"place": "remap_place", "cts": "remap_cts", "route": "remap_route"},
    "hold": {"cts": "hold_cts", "route": "hold_route", "final": "hold_final"},
}

FLOP_MASTER = re.compile(r"^(DFF|SDF|DHL|DLL|ASYNC_DFF)")
HOLD_MASTER = re.compile(r"^HB\d")
FLAVOUR = re.compile(r"_ASAP7_75t_(L|R|SL)$")


def fail(message):
    print(f"FAIL size_growth: {message}")
    sys.exit(1)


def unescape(name):
    return name.replace("\\", "")


def read_def_components(path, locations=None):
    """Instance to master, in order, from the COMPONENTS section."""
    if not os.path.isfile(path):
        fail(f"no DEF at {path}")
    components = {}
    declared = None
    inside = False
    with open(path) as stream:
        for number, line in enumerate(stream, 1):
            if not inside:
                match = re.match(r"^COMPONENTS\s+(\d+)\s*;", line)
                if match:
                    declared = int(match.group(1))
                    inside = True
                continue
            if line.startswith("END COMPONENTS"):
                break
            stripped = line.strip()
            if not stripped or stripped.startswith("+"):
                continue
            match = re.match(r"^-\s+(\S+)\s+(\S+)", stripped)
            if not match:
                fail(f"{path}:{number}: component line not understood: {stripped[:80]}")
            components[unescape(match.group(1))] = match.group(2)
            if locations is not None:
                place = re.search(r"\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", stripped)
                if place:
                    locations[unescape(match.group(1))] = (int(place.group(1)), int(place.group(2)))
        else:
            fail(f"{path}: no COMPONENTS section or no END COMPONENTS")
    if declared != len(components):
        fail(f"{path}: {len(components)} components read, {declared} declared")
    return components


def read_def_nets(path):
    """Net name to its (instance, pin) pairs; PIN stands for a port."""
    nets = {}
    inside = False
    text = []
    with open(path) as stream:
        for line in stream:
            if not inside:
                if re.match(r"^NETS\s+\d+\s*;", line):
                    inside = True
                continue
            if line.startswith("END NETS"):
                break
            text.append(line)
            if not line.rstrip().endswith(";"):
                continue
            statement = " ".join(text)
            text = []
            match = re.match(r"^\s*-\s+(\S+)(.*)$", statement, re.S)
            if not match:
                fail(f"{path}: net statement not understood: {statement[:80]}")
            body = match.group(2).split("+", 1)[0]
            pins = [(unescape(inst), pin) for inst, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", body)]
            nets[unescape(match.group(1))] = pins
        else:
            fail(f"{path}: no NETS section")
    return nets


def read_netlist_cells(path):
    """Instance to master of the synthesized top module."""
    if not os.path.isfile(path):
        fail(f"no netlist at {path}")
    cells = {}
    pattern = re.compile(r"^\s*([A-Za-z][A-Za-z0-9_]*)\s+(\\\S+|[A-Za-z_][A-Za-z0-9_$]*)\s*\(\s*$")
    keywords = {"module", "input", "output", "inout", "wire", "assign", "endmodule"}
    with open(path) as stream:
        for line in stream:
            match = pattern.match(line)
            if match and match.group(1) not in keywords:
                cells[unescape(match.group(2))] = match.group(1)
    if not cells:
        fail(f"{path}: no cell instances found")
    return cells


def read_lef_masters(paths):
    """Master to (class, area in um2, output pins)."""
    masters = {}
    for path in paths:
        if not os.path.isfile(path):
            fail(f"no LEF at {path}")
        with open(path) as stream:
            text = stream.read()
        for match in re.finditer(r"^\s*MACRO\s+(\S+)\s*$(.*?)^\s*END\s+\1\b", text, re.M | re.S):
            body = match.group(2)
            size = re.search(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", body, re.M)
            kind = re.search(r"^\s*CLASS\s+([^;]+);", body, re.M)
            outputs = set(re.findall(r"^\s*PIN\s+(\S+)\s*$(?:(?!^\s*END\b).)*?DIRECTION\s+OUTPUT",
                                     body, re.M | re.S))
            if size and kind:
                masters[match.group(1)] = (" ".join(kind.group(1).split()),
                                           float(size.group(1)) * float(size.group(2)), outputs)
    if not masters:
        fail("no masters in the LEFs")
    return masters


def base_master(master):
    return FLAVOUR.sub("", master)


def classify(name, master, origin, synthesized, lef):
    kind_class = lef[master][0]
    if kind_class.startswith("BLOCK"):
        return "macro"
    if kind_class == "CORE WELLTAP" or master.startswith("TAPCELL"):
        return "tap"
    if master.startswith("DECAP"):
        return "decap"
    if master.startswith("FILLER"):
        return "fill"
    prefix = re.match(r"^(load_slew|rebuffer|remap|hold)\d+$", name)
    if prefix:
        kind = REPAIR_PREFIXES[prefix.group(1)].get(origin)
        return kind or "unclassified"
    if name in synthesized:
        if master.startswith("ICG"):
            return "clock_gate"
        if FLOP_MASTER.match(master):
            return "flop"
        if master.startswith("TIE"):
            return "tie"
        return "logic"
    if name.startswith("scan_lockup_"):
        return "lockup"
    if name.startswith("clkbuf_") or name in ("clk_root", "ring_clk_root"):
        return "clock_tree"
    if re.match(r"^(input|output)\d+$", name):
        return "port_buffer"
    if master.startswith("TIE") and origin == "place":
        return "tie_copy"
    return "unclassified"


def repair_trees(nets, components, lef, transparent, locations):
    """Buffer trees by root driver: root, buffers, loads, main load, buffers by kind, span."""
    driver_of = {}
    for net, pins in nets.items():
        for inst, pin in pins:
            if inst == "PIN":
                continue
            master = components.get(inst)
            if master is None:
                fail(f"net {net} names an unknown instance {inst}")
            if pin in lef[master][2]:
                driver_of[net] = (inst, pin)
    output_net = {}
    for net, (inst, pin) in driver_of.items():
        output_net[inst] = net
    roots = collections.defaultdict(lambda: [0, 0, collections.Counter(), collections.Counter(), []])
    for net, pins in nets.items():
        driver = driver_of.get(net)
        if driver and driver[0] in transparent:
            continue
        if driver:
            root = f"{driver[0]}/{driver[1]} ({base_master(components[driver[0]])})"
        else:
            ports = [pin for inst, pin in pins if inst == "PIN"]
            root = f"port {ports[0] if ports else net}"
        stack = [net]
        seen = set()
        if driver and driver[0] in locations:
            roots[root][4].append(locations[driver[0]])
        while stack:
            current = stack.pop()
            if current in seen:
                continue
            seen.add(current)
            for inst, pin in nets.get(current, ()):
                if inst == "PIN" or (driver_of.get(current) == (inst, pin)):
                    continue
                if inst in transparent:
                    if transparent[inst]:
                        roots[root][0] += 1
                        roots[root][3][transparent[inst]] += 1
                    if inst in output_net:
                        stack.append(output_net[inst])
                else:
                    roots[root][1] += 1
                    if inst in locations:
                        roots[root][4].append(locations[inst])
                    roots[root][2][f"{base_master(components[inst])}/{pin}"] += 1
    found = []
    for root, (buffers, sinks, loads, kinds, points) in roots.items():
        if buffers:
            load, count = loads.most_common(1)[0] if loads else ("none", 0)
            span = 0.0
            if points:
                xs = [x for x, _ in points]
                ys = [y for _, y in points]
                span = (max(xs) - min(xs) + max(ys) - min(ys)) / 1000.0
            found.append((root, buffers, sinks, f"{load} {100 * count // max(sinks, 1)}%", kinds, span))
    return sorted(found, key=lambda item: -item[1])


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--netlist", required=True)
    for stage in STAGES:
        parser.add_argument(f"--{stage}", required=True, metavar="DEF")
    parser.add_argument("--top", type=int, default=15)
    parser.add_argument("--rst", help="file that receives the tables as reStructuredText")
    parser.add_argument("lef_files", nargs="+")
    arguments = parser.parse_args()

    lef = read_lef_masters(arguments.lef_files)
    synthesized = read_netlist_cells(arguments.netlist)
    place_locations = {}
    stages = {stage: read_def_components(getattr(arguments, stage), place_locations if stage == "place" else None)
              for stage in STAGES}
    for stage, components in stages.items():
        unknown = {master for master in components.values() if master not in lef}
        if unknown:
            fail(f"{stage}: masters not in the LEFs: {' '.join(sorted(unknown)[:5])}")

    # Stage of first appearance
    origin = {}
    for stage in STAGES:
        for name in stages[stage]:
            origin.setdefault(name, stage)

    # Counts and final area by kind
    counts = {stage: collections.Counter() for stage in STAGES}
    examples = collections.defaultdict(list)
    final_area = collections.Counter()
    for stage in STAGES:
        for name, master in stages[stage].items():
            kind = classify(name, master, origin[name], synthesized, lef)
            counts[stage][kind] += 1
            if kind == "unclassified" and len(examples[stage]) < 5:
                examples[stage].append(f"{name} {master}")
            if stage == "final":
                final_area[kind] += lef[master][1]

    # Synthesized cells that the layout never read
    missing = [name for name in synthesized if name not in stages["floorplan"]]

    hold_masters = {stage: sum(1 for master in stages[stage].values() if HOLD_MASTER.match(master))
                    for stage in STAGES}

    tables = []

    def table(title, header, rows):
        """Print one table as text and keep it for the reStructuredText copy."""
        widths = [max(len(str(cell)) for cell in column) for column in zip(header, *rows)]
        print(title)
        for row in [header] + rows:
            print("  ".join(str(cell).ljust(width) if index == 0 else str(cell).rjust(width)
                            for index, (cell, width) in enumerate(zip(row, widths))))
        print()
        tables.append((title, header, rows, widths))

    print(f"size growth: netlist {arguments.netlist}, {len(synthesized)} cells")
    for stage in STAGES:
        print(f"  {stage:<9} {getattr(arguments, stage)}")
    print()

    # Instances present at each stage
    netlist_counts = collections.Counter(
        classify(name, master, "netlist", synthesized, lef) for name, master in synthesized.items())

    def total(stage_counts, skip):
        return sum(value for kind, value in stage_counts.items() if kind not in skip)

    rows = []
    for kind, label in KINDS:
        row = [netlist_counts.get(kind, 0)] + [counts[stage][kind] for stage in STAGES]
        if any(row):
            rows.append([label] + [f"{value:,}" for value in row] + [f"{final_area[kind]:,.1f}"])
    for label, skip in (("standard cells", PHYSICAL | {"macro"}),
                        ("all but fill and decap", {"fill", "decap"}),
                        ("all instances", set())):
        rows.append([label, f"{total(netlist_counts, skip):,}"]
                    + [f"{total(counts[stage], skip):,}" for stage in STAGES]
                    + [f"{sum(area for kind, area in final_area.items() if kind not in skip):,.1f}"])
    rows.append(["HB delay cells, any name", "0"] + [f"{hold_masters[stage]:,}" for stage in STAGES] + [""])
    table("Table 1. Instances present at each stage, by kind",
          ["kind", "netlist"] + list(STAGES) + ["final um2"], rows)

    # Master changes and removals between stages
    rows = []
    removed_by_kind = {}
    for previous, stage in zip(STAGES, STAGES[1:]):
        before, after = stages[previous], stages[stage]
        added = sum(1 for name in after if name not in before)
        removed = [name for name in before if name not in after]
        resized = 0
        flavour = 0
        for name, master in before.items():
            other = after.get(name)
            if other is None or other == master:
                continue
            if base_master(other) == base_master(master):
                flavour += 1
            else:
                resized += 1
        removed_by_kind[stage] = collections.Counter(
            classify(name, before[name], origin[name], synthesized, lef) for name in removed)
        rows.append([f"{previous} to {stage}", f"{added:,}", f"{len(removed):,}", f"{resized:,}", f"{flavour:,}"])
    table("Table 2. Changes between stages (same name, other master: resized or Vt swap)",
          ["step", "added", "removed", "resized", "Vt swap"], rows)

    print("Removed instances by kind")
    for stage, removed in removed_by_kind.items():
        if removed:
            print(f"  to {stage:<9} " + ", ".join(f"{kind} {value}" for kind, value in removed.most_common()))
    print()

    # Scan swaps: flops whose master changes at the scan stage
    swaps = sum(1 for name, master in stages["floorplan"].items()
                if FLOP_MASTER.match(master) and stages["scan"].get(name, master) != master)
    print(f"scan swaps: {swaps} flops change master from floorplan to scan")
    print(f"synthesized cells absent from the floorplan: {len(missing)}"
          + (f" (such as {' '.join(missing[:3])})" if missing else ""))
    for stage, names in examples.items():
        print(f"unclassified at {stage}: {counts[stage]['unclassified']} (such as {'; '.join(names)})")
    print()

    # Placement repair buffers by the net that they serve
    place_nets = read_def_nets(arguments.place)
    place = stages["place"]
    transparent = {}
    for name, master in place.items():
        kind = classify(name, master, origin[name], synthesized, lef)
        if kind in ("load_slew", "rebuffer_place"):
            transparent[name] = kind
        elif kind == "port_buffer":
            transparent[name] = None
    trees = repair_trees(place_nets, place, lef, transparent, place_locations)
    counted = sum(tree[1] for tree in trees)
    repair_count = sum(1 for kind in transparent.values() if kind)
    rows = [[root, f"{buffers:,}", f"{kinds['load_slew']:,}", f"{kinds['rebuffer_place']:,}", f"{sinks:,}",
             f"{span:.0f}", load]
            for root, buffers, sinks, load, kinds, span in trees[:arguments.top]]
    table(f"Table 3. Placement repair buffers by root net, top {arguments.top} of {len(trees):,} nets",
          ["root driver", "buffers", "load_slew", "rebuffer", "fanout", "span um", "main load"], rows)

    rows = []
    for low, high in ((0, 2), (3, 8), (9, 32), (33, 256), (257, 10 ** 9)):
        group = [tree for tree in trees if low <= tree[2] <= high]
        spans = sorted(tree[5] for tree in group)
        rows.append([f"{low} to {high}" if high < 10 ** 9 else f"{low} and more", f"{len(group):,}",
                     f"{sum(tree[1] for tree in group):,}",
                     f"{sum(tree[4]['load_slew'] for tree in group):,}",
                     f"{sum(tree[4]['rebuffer_place'] for tree in group):,}",
                     f"{spans[len(spans) // 2]:.0f}" if spans else "0"])
    table("Table 4. Placement repair buffers by the fanout of their root net",
          ["fanout", "nets", "buffers", "load_slew", "rebuffer", "median span um"], rows)

    if counted != repair_count:
        fail(f"{repair_count - counted} placement repair buffers lie on no traced net")

    if arguments.rst:
        with open(arguments.rst, "w") as stream:
            for title, header, rows, widths in tables:
                rule = " ".join("=" * width for width in widths)
                stream.write(f".. table:: {title}\n\n   {rule}\n")
                stream.write("   " + " ".join(cell.ljust(width) for cell, width in zip(header, widths)).rstrip() + "\n")
                stream.write(f"   {rule}\n")
                for row in rows:
                    stream.write("   " + " ".join(str(cell).ljust(width)
                                                  for cell, width in zip(row, widths)).rstrip() + "\n")
                stream.write(f"   {rule}\n\n")
    print(f"size growth: {len(stages['final'])} final instances, "
          f"{total(counts['final'], {'fill', 'decap'})} without fill and decap")
    return 0


if __name__ == "__main__":
    sys.exit(main())
