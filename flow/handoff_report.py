#!/usr/bin/env python3
# ----------------------------------------------------------------------
# handoff_report.py: port timing and pin map of a revision
# ----------------------------------------------------------------------
#
# Usage: python3 flow/handoff_report.py REVISION_DIR [--rst DIR --first-table N]
#                                      [--period CLOCK=PS ...]
#
# Reads pwc_top_{ss,tt,ff}.lib and pwc_top.def of one hand-off folder. With
# --period it fails at the first corner whose model gives that clock a
# minimum period over the given one, or none.
# Constraint tables are read at the clock and data transition below and
# delay tables at the output load, the conditions of the block's closure.

import argparse
import os
import re
import sys

CORNERS = ["ss", "tt", "ff"]
INTERFACES = ["tlb_", "snp_", "axi_", "ring_data_", "scan_"]
CLOCKS = ["clk", "ring_clk"]
CLOCK_SLEW = 20.0
DATA_SLEW = 20.0
OUTPUT_LOAD = 4.0
RESERVED_LAYER = "M7"

# Pin groups of the map, in the order of the interface specification
PIN_GROUPS = [
    ("IOTLB requests", r"tlb_req_"),
    ("IOTLB completions", r"tlb_cpl_"),
    ("IOTLB invalidations", r"tlb_inv_"),
    ("fabric snoops", r"snp_req_"),
    ("snoop responses", r"snp_rsp_"),
    ("AXI4 read address", r"axi_ar"),
    ("AXI4 read data", r"axi_r"),
    ("register ring in", r"ring_data_in"),
    ("register ring out", r"ring_data_out"),
    ("scan in", r"scan_in"),
    ("scan out", r"scan_out"),
    ("scan and test controls", r"(scan_en|test_mode)$"),
    ("clocks and resets", r"(clk|rst_n|ring_clk|ring_rst_n)$"),
]


class ReportError(Exception):
    pass


# ----------------------------------------------------------------------
# Liberty reader
# ----------------------------------------------------------------------

TOKEN = re.compile(r'\s*(?:(/\*.*?\*/)|("(?:[^"\\]|\\.)*")|([{}();:,])|(\\\n)|([^\s{}();:,"]+))', re.S)


def tokens(text, path):
    position = 0
    line = 1
    while True:
        match = TOKEN.match(text, position)
        if match is None:
            if text[position:].strip():
                raise ReportError("%s:%d: unreadable text" % (path, line))
            return
        begin = match.start(match.lastindex)
        line += text.count("\n", position, begin)
        start = line
        line += text.count("\n", begin, match.end())
        position = match.end()
        if match.lastindex in (1, 4):
            continue
        yield match.group(match.lastindex), start


class Group:
    def __init__(self, kind, args):
        self.kind = kind
        self.args = args
        self.attributes = {}
        self.groups = []

    def children(self, kind):
        return [group for group in self.groups if group.kind == kind]


def parse_liberty(path):
    if not os.path.isfile(path):
        raise ReportError("%s: no such file" % path)
    with open(path) as handle:
        stream = list(tokens(handle.read(), path))
    index = 0

    def fail(message):
        line = stream[min(index, len(stream) - 1)][1] if stream else 0
        raise ReportError("%s:%d: %s" % (path, line, message))

    def take(expected=None):
        nonlocal index
        if index >= len(stream):
            fail("unexpected end of file")
        value = stream[index][0]
        if expected is not None and value != expected:
            fail("expected %r, found %r" % (expected, value))
        index += 1
        return value

    def body(group):
        while True:
            name = take()
            if name == "}":
                return
            if name in "{}();:,":
                fail("unexpected %r" % name)
            mark = take()
            if mark == ":":
                value = take()
                take(";")
                group.attributes[name] = value.strip('"')
            elif mark == "(":
                args = []
                while stream[index][0] != ")":
                    value = take()
                    if value != ",":
                        args.append(value.strip('"'))
                take(")")
                if stream[index][0] == "{":
                    take("{")
                    child = Group(name, args)
                    body(child)
                    group.groups.append(child)
                else:
                    take(";")
                    group.attributes[name] = args
            else:
                fail("unexpected %r after %s" % (mark, name))

    take("library")
    take("(")
    name = take()
    take(")")
    take("{")
    library = Group("library", [name])
    body(library)
    if index != len(stream):
        fail("text after the library")
    return library


def numbers(text):
    return [float(value) for value in ",".join(text).replace(" ", "").split(",") if value]


def interpolate(axis, values, point):
    if len(axis) == 1:
        return values[0]
    for position in range(len(axis) - 1):
        low, high = axis[position], axis[position + 1]
        if point <= high or position == len(axis) - 2:
            share = (point - low) / (high - low)
            return values[position] + share * (values[position + 1] - values[position])
    raise ReportError("empty table axis")


def table_value(table, templates, point):
    """Value of a one- or two-axis table at {variable: value}."""
    template = templates.get(table.args[0]) if table.args else None
    if table.args and table.args[0] == "scalar":
        return numbers(table.attributes["values"])[0]
    if template is None:
        raise ReportError("table %s has no template" % table.kind)
    axes = []
    for number in ("1", "2"):
        variable = template.attributes.get("variable_" + number)
        if variable is None:
            continue
        index = table.attributes.get("index_" + number, template.attributes.get("index_" + number))
        if variable not in point:
            raise ReportError("table %s: no value given for %s" % (table.kind, variable))
        axes.append((numbers(index), point[variable]))
    rows = [numbers([row]) for row in table.attributes["values"]]
    if len(axes) == 1:
        flat = rows[0] if len(rows) == 1 else [row[0] for row in rows]
        return interpolate(axes[0][0], flat, axes[0][1])
    first, second = axes
    column = [interpolate(second[0], row, second[1]) for row in rows]
    return interpolate(first[0], column, first[1])


def cell_pins(library):
    cells = library.children("cell")
    if len(cells) != 1:
        raise ReportError("expected one cell in library %s, found %d" % (library.args[0], len(cells)))
    templates = {group.args[0]: group for group in library.children("lu_table_template")}
    pins = {}
    for pin in cells[0].children("pin"):
        pins[pin.args[0]] = pin
    for bus in cells[0].children("bus"):
        for pin in bus.children("pin"):
            pins[pin.args[0]] = pin
    return templates, pins


# ----------------------------------------------------------------------
# Figures of one corner
# ----------------------------------------------------------------------

def corner_figures(path):
    templates, pins = cell_pins(parse_liberty(path))
    # The clock's transition stands for input_net_transition too, since
    # every output arc starts at a clock pin
    point = {"related_pin_transition": CLOCK_SLEW, "constrained_pin_transition": DATA_SLEW,
             "input_net_transition": CLOCK_SLEW, "total_output_net_capacitance": OUTPUT_LOAD}

    clocks = {}
    for name in CLOCKS:
        if name not in pins:
            raise ReportError("%s: no clock pin %s" % (path, name))
        figures = {}
        for timing in pins[name].children("timing"):
            kind = timing.attributes.get("timing_type")
            tables = {table.kind: table_value(table, templates, point) for table in timing.groups}
            if kind in ("min_clock_tree_path", "max_clock_tree_path"):
                figures[kind] = tables["cell_rise"]
            elif kind == "minimum_period":
                figures[kind] = max(tables.values())
        for needed in ("min_clock_tree_path", "max_clock_tree_path"):
            if needed not in figures:
                raise ReportError("%s: %s has no %s" % (path, name, needed))
        clocks[name] = figures

    interfaces = {}
    for prefix in INTERFACES:
        ports = sorted(name for name in pins if name.startswith(prefix))
        if not ports:
            raise ReportError("%s: no port starts with %s" % (path, prefix))
        entry = {"ports": len(ports), "clocks": set(), "untimed": [],
                 "setup": None, "hold": None, "late": None, "early": None, "slew": None}
        for name in ports:
            timed = False
            for timing in pins[name].children("timing"):
                kind = timing.attributes.get("timing_type")
                related = timing.attributes.get("related_pin")
                if related not in CLOCKS:
                    continue
                timed = True
                entry["clocks"].add(related)
                if kind in ("setup_rising", "hold_rising"):
                    value = max(table_value(table, templates, point) for table in timing.groups)
                    key = kind.split("_")[0]
                    entry[key] = value if entry[key] is None else max(entry[key], value)
                elif kind == "rising_edge":
                    delays = [table_value(table, templates, point)
                              for table in timing.groups if table.kind in ("cell_rise", "cell_fall")]
                    slews = [table_value(table, templates, point)
                             for table in timing.groups if table.kind in ("rise_transition", "fall_transition")]
                    if "sdf_cond" in timing.attributes:
                        entry["early"] = min(delays) if entry["early"] is None else min(entry["early"], min(delays))
                    else:
                        entry["late"] = max(delays) if entry["late"] is None else max(entry["late"], max(delays))
                    if slews:
                        entry["slew"] = max(slews) if entry["slew"] is None else max(entry["slew"], max(slews))
                else:
                    raise ReportError("%s: %s has a timing type %s that this report does not read"
                                      % (path, name, kind))
            if not timed:
                entry["untimed"].append(name)
        if len(entry["untimed"]) == len(ports):
            raise ReportError("%s: no port of %s has a timing arc" % (path, prefix))
        interfaces[prefix] = entry
    return clocks, interfaces


# ----------------------------------------------------------------------
# Pin map from the DEF
# ----------------------------------------------------------------------

def pin_map(path):
    if not os.path.isfile(path):
        raise ReportError("%s: no such file" % path)
    units = None
    die = None
    pins = []
    stripes = []
    current = None
    with open(path) as handle:
        in_pins = False
        for number, line in enumerate(handle, 1):
            text = line.strip()
            if not in_pins:
                if text.startswith("- LAYER %s RECT" % RESERVED_LAYER):
                    values = [float(value) for value in re.findall(r"-?\d+", text.split("RECT")[1])]
                    stripes.append(values)
                if text.startswith("UNITS DISTANCE MICRONS"):
                    units = float(text.split()[3])
                elif text.startswith("DIEAREA"):
                    values = [float(value) for value in re.findall(r"-?\d+", text)]
                    die = (min(values[0::2]), min(values[1::2]), max(values[0::2]), max(values[1::2]))
                elif text.startswith("PINS "):
                    in_pins = True
                continue
            if text.startswith("END PINS"):
                in_pins = False
                continue
            if text.startswith("- "):
                current = {"name": text.split()[1], "use": "SIGNAL", "layers": [], "places": []}
                pins.append(current)
            if current is None:
                raise ReportError("%s:%d: text before the first pin" % (path, number))
            for value in re.findall(r"\+ USE (\S+)", text):
                current["use"] = value
            for layer, *corners in re.findall(r"\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text):
                current["layers"].append((layer, [float(value) for value in corners]))
            for x, y in re.findall(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", text):
                current["places"].append((float(x), float(y)))
    if in_pins or not pins:
        raise ReportError("%s: no complete PINS section" % path)
    if units is None or die is None:
        raise ReportError("%s: no units or die area" % path)

    rows = {}
    supplies = {}
    for pin in pins:
        if pin["use"] in ("POWER", "GROUND"):
            supplies.setdefault(pin["name"], set()).update(layer for layer, _ in pin["layers"])
            continue
        if len(pin["layers"]) != 1 or len(pin["places"]) != 1:
            raise ReportError("%s: pin %s has %d shapes" % (path, pin["name"], len(pin["layers"])))
        x, y = pin["places"][0]
        layer, (left, bottom, right, top) = pin["layers"][0]
        if x + left == die[0]:
            edge, along = "west", y
        elif x + right == die[2]:
            edge, along = "east", y
        elif y + bottom == die[1]:
            edge, along = "south", x
        elif y + top == die[3]:
            edge, along = "north", x
        else:
            raise ReportError("%s: pin %s is not on the die edge" % (path, pin["name"]))
        base = pin["name"].split("[")[0]
        group = next((label for label, pattern in PIN_GROUPS if re.match(pattern, base)), None)
        if group is None:
            raise ReportError("%s: pin %s belongs to no group" % (path, pin["name"]))
        key = (group, edge, layer)
        low, high, count = rows.get(key, (along, along, 0))
        rows[key] = (min(low, along), max(high, along), count + 1)
    order = [label for label, _ in PIN_GROUPS]
    table = [(group, edge, layer, count, low / units, high / units)
             for (group, edge, layer), (low, high, count) in rows.items()]
    table.sort(key=lambda row: (order.index(row[0]), row[2]))
    if not stripes:
        raise ReportError("%s: no %s blockages" % (path, RESERVED_LAYER))
    stripes.sort()
    widths = sorted({round((right - left) / units, 3) for left, _, right, _ in stripes})
    pitches = sorted({round((following[0] - current[0]) / units, 3)
                      for current, following in zip(stripes, stripes[1:])})
    spans = sorted({round((top - bottom) / units, 3) for _, bottom, _, top in stripes})
    reserved = {"count": len(stripes), "widths": widths, "pitches": pitches, "spans": spans,
                "first": stripes[0][0] / units, "last": stripes[-1][2] / units,
                "share": sum(right - left for left, _, right, _ in stripes) / (die[2] - die[0])}
    return table, supplies, len(pins), reserved


# ----------------------------------------------------------------------
# Output
# ----------------------------------------------------------------------

def text_table(header, rows):
    widths = [max(len(str(cell)) for cell in column) for column in zip(header, *rows)]
    lines = ["  ".join(str(cell).ljust(width) for cell, width in zip(line, widths)).rstrip()
             for line in [header] + rows]
    return "\n".join(lines)


def rst_table(title, header, rows):
    widths = [max(len(str(cell)) for cell in column) for column in zip(header, *rows)]
    rule = "   " + " ".join("=" * width for width in widths)
    body = ["   " + " ".join(str(cell).ljust(width) for cell, width in zip(line, widths)).rstrip()
            for line in rows]
    head = "   " + " ".join(str(cell).ljust(width) for cell, width in zip(header, widths)).rstrip()
    return "\n".join([".. table:: " + title, "", rule, head, rule] + body + [rule, ""])


def bus_ranges(names):
    """Port names with consecutive bits of a bus joined, as tlb_cpl_data[127:108]."""
    bits = {}
    singles = []
    for name in names:
        match = re.match(r"(.+)\[(\d+)\]$", name)
        if match:
            bits.setdefault(match.group(1), []).append(int(match.group(2)))
        else:
            singles.append(name)
    ranges = []
    for bus, values in bits.items():
        values.sort()
        start = previous = values[0]
        for value in values[1:] + [None]:
            if value is not None and value == previous + 1:
                previous = value
                continue
            ranges.append("%s[%d]" % (bus, start) if start == previous else "%s[%d:%d]" % (bus, previous, start))
            if value is not None:
                start = previous = value
    return sorted(ranges + singles)


def number(value):
    return "n/a" if value is None else "%.1f" % value


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("folder")
    parser.add_argument("--rst", help="folder for the generated tables")
    parser.add_argument("--first-table", type=int, default=1)
    parser.add_argument("--name", help="revision name in the tables' titles")
    parser.add_argument("--period", action="append", default=[], metavar="CLOCK=PS",
                        help="a clock's period, which every corner's model must meet")
    options = parser.parse_args()
    periods = {}
    for item in options.period:
        name, _, value = item.partition("=")
        if name not in CLOCKS:
            raise ReportError("--period %s: no clock %s" % (item, name))
        periods[name] = float(value)

    revision = options.name or os.path.basename(os.path.normpath(options.folder)).upper()
    clock_rows = []
    interface_rows = []
    untimed = {}
    for corner in CORNERS:
        clocks, interfaces = corner_figures(os.path.join(options.folder, "pwc_top_%s.lib" % corner))
        for name in CLOCKS:
            figures = clocks[name]
            if name in periods:
                needed = figures.get("minimum_period")
                if needed is None:
                    raise ReportError("%s model gives %s no minimum period" % (corner.upper(), name))
                if needed > periods[name]:
                    raise ReportError("%s model: %s needs %.1f ps, over its period of %.0f ps"
                                      % (corner.upper(), name, needed, periods[name]))
            clock_rows.append([name, corner.upper(), number(figures["min_clock_tree_path"]),
                               number(figures["max_clock_tree_path"]),
                               number(figures.get("minimum_period"))])
        for prefix in INTERFACES:
            entry = interfaces[prefix]
            interface_rows.append(["%s*" % prefix, corner.upper(), " ".join(sorted(entry["clocks"])),
                                   number(entry["setup"]), number(entry["hold"]),
                                   number(entry["late"]), number(entry["early"]), number(entry["slew"])])
            untimed.setdefault(prefix, set()).update(entry["untimed"])
    pins, supplies, pin_count, reserved = pin_map(os.path.join(options.folder, "pwc_top.def"))
    listed = lambda values: ", ".join("%.3f" % value for value in values)
    stripe_header = ["item", "value"]
    stripe_rows = [["layer", RESERVED_LAYER],
                   ["stripes", str(reserved["count"])],
                   ["width (um)", listed(reserved["widths"])],
                   ["pitch (um)", listed(reserved["pitches"])],
                   ["height (um)", listed(reserved["spans"])],
                   ["first stripe, west side (um)", "%.3f" % reserved["first"]],
                   ["last stripe, east side (um)", "%.3f" % reserved["last"]],
                   ["share of the die width", "%.1f%%" % (100 * reserved["share"])]]
    pin_rows = [[group, edge, layer, count, "%.3f" % low, "%.3f" % high]
                for group, edge, layer, count, low, high in pins]

    clock_header = ["clock", "corner", "insertion min (ps)", "insertion max (ps)", "min period (ps)"]
    interface_header = ["ports", "corner", "clock", "setup (ps)", "hold (ps)", "output max (ps)",
                        "output min (ps)", "output slew (ps)"]
    pin_header = ["group", "edge", "layer", "pins", "from (um)", "to (um)"]
    untimed_header = ["ports", "ports without a timing arc"]
    untimed_rows = [["%s*" % prefix, " ".join(bus_ranges(untimed[prefix]))]
                    for prefix in INTERFACES if untimed[prefix]]

    print("revision %s, %s" % (revision, os.path.abspath(options.folder)))
    print("clock slew %.0f ps, data slew %.0f ps, output load %.0f fF\n" % (CLOCK_SLEW, DATA_SLEW, OUTPUT_LOAD))
    print(text_table(clock_header, clock_rows) + "\n")
    print(text_table(interface_header, interface_rows) + "\n")
    for prefix in INTERFACES:
        if untimed[prefix]:
            print("ports without arcs, %s*: %s" % (prefix, " ".join(bus_ranges(untimed[prefix]))))
    print("\n" + text_table(pin_header, pin_rows))
    print("\n" + text_table(stripe_header, stripe_rows))
    print("\n%d pins; supplies %s" % (pin_count, ", ".join(
        "%s on %s" % (name, " ".join(sorted(layers))) for name, layers in sorted(supplies.items()))))

    if options.rst:
        os.makedirs(options.rst, exist_ok=True)
        source = os.path.relpath(os.path.abspath(options.folder))
        with open(os.path.join(options.folder, "sources.sha256")) as handle:
            database = next(line.split() for line in handle if line.split()[1].endswith(".odb"))
        source += ", database %s (sha256 %s)" % (database[1], database[0][:16])
        stem = revision.lower()
        tables = [
            ("pins", "%s pin map" % revision, pin_header, pin_rows),
            ("clocks", "%s clock insertion delay" % revision, clock_header, clock_rows),
            ("timing", "%s interface timing" % revision, interface_header, interface_rows),
            ("untimed", "%s ports without timing arcs" % revision, untimed_header, untimed_rows),
            ("stripes", "%s reserved %s stripes" % (revision, RESERVED_LAYER), stripe_header, stripe_rows),
        ]
        for offset, (kind, title, header, rows) in enumerate(tables):
            path = os.path.join(options.rst, "%s_%s.rst" % (stem, kind))
            with open(path, "w") as handle:
                handle.write(".. %s\n" % ("-" * 70))
                handle.write(".. %s_%s.rst: %s, generated\n" % (stem, kind, title))
                handle.write(".. %s\n\n" % ("-" * 70))
                handle.write(".. Written by flow/handoff_report.py from %s; not edited by hand.\n\n" % source)
                if kind in ("timing", "untimed"):
                    rows = [["``%s``" % row[0]] + row[1:] for row in rows]
                handle.write(rst_table("Table %d. %s" % (options.first_table + offset, title), header, rows))
            print("wrote %s" % path)

    if periods:
        given = ", ".join("%s %.0f ps" % item for item in sorted(periods.items()))
        print("PASS handoff period: every corner's model meets %s" % given)


if __name__ == "__main__":
    try:
        main()
    except (ReportError, KeyError, ValueError, IndexError) as error:
        print("FAIL handoff report: %s" % error, file=sys.stderr)
        sys.exit(1)
