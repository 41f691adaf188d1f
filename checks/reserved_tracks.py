#!/usr/bin/env python3
# ----------------------------------------------------------------------
# reserved_tracks.py: net shapes on the reserved M7 stripes
# ----------------------------------------------------------------------

"""Shapes of nets on the reserved stripes of a routed DEF."""

import argparse
import bisect
import re
import sys
import time


# ----------------------------------------------------------------------
# Geometry
# ----------------------------------------------------------------------

# DEF orientation of a point about the origin
ORIENTATIONS = {
    "N": lambda x, y: (x, y),
    "S": lambda x, y: (-x, -y),
    "W": lambda x, y: (-y, x),
    "E": lambda x, y: (y, -x),
    "FN": lambda x, y: (-x, y),
    "FS": lambda x, y: (x, -y),
    "FW": lambda x, y: (y, x),
    "FE": lambda x, y: (-y, -x),
}


def oriented(rect, orient):
    """Rectangle turned by a DEF orientation about the origin."""
    turn = ORIENTATIONS[orient]
    x0, y0 = turn(rect[0], rect[1])
    x1, y1 = turn(rect[2], rect[3])
    return (min(x0, x1), min(y0, y1), max(x0, x1), max(y0, y1))


def moved(rect, dx, dy):
    return (rect[0] + dx, rect[1] + dy, rect[2] + dx, rect[3] + dy)


# ----------------------------------------------------------------------
# LEF: layers, vias and cell geometry
# ----------------------------------------------------------------------

class Library:
    def __init__(self, layer):
        self.layer = layer
        self.layer_width = {}
        self.via_layers = {}
        self.via_rects = {}
        self.cell_size = {}
        self.cell_rects = {}
        self.lef_units = 1000.0

    def read_lef(self, path):
        with open(path) as stream:
            text = stream.read()
        text = re.sub(r"#[^\n]*", "", text)
        units = re.search(r"DATABASE\s+MICRONS\s+([\d.]+)", text)
        if units:
            self.lef_units = float(units.group(1))

        # Default widths of routing layers
        for match in re.finditer(r"^\s*LAYER\s+(\S+)\s*$(.*?)^\s*END\s+\1\b", text, re.M | re.S):
            width = re.search(r"^\s*WIDTH\s+([\d.]+)\s*;", match.group(2), re.M)
            if width and re.search(r"TYPE\s+ROUTING", match.group(2)):
                self.layer_width[match.group(1)] = float(width.group(1))

        # Fixed vias in microns, scaled to DEF units when the DEF is read
        for match in re.finditer(r"^\s*VIA\s+(\S+)[^\n]*$(.*?)^\s*END\s+\1\b", text, re.M | re.S):
            name, body = match.group(1), match.group(2)
            layers = []
            rects = []
            current = None
            for statement in body.split(";"):
                words = statement.split()
                if not words:
                    continue
                if words[0] == "LAYER":
                    current = words[1]
                    layers.append(current)
                elif words[0] == "RECT" and current is not None:
                    values = [float(word) for word in words[1:5]]
                    rects.append((current, tuple(values)))
            self.via_layers[name] = layers
            self.via_rects[name] = rects

        # Cells: size, and pin and obstruction rectangles on the reserved layer
        for match in re.finditer(r"^\s*MACRO\s+(\S+)\s*$(.*?)^\s*END\s+\1\b", text, re.M | re.S):
            name, body = match.group(1), match.group(2)
            size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", body)
            if size:
                self.cell_size[name] = (float(size.group(1)), float(size.group(2)))
            rects = []
            current = None
            for line in body.splitlines():
                words = line.replace(";", " ").split()
                if not words:
                    continue
                if words[0] == "LAYER":
                    current = words[1]
                elif words[0] in ("RECT", "POLYGON") and current == self.layer:
                    values = [float(word) for word in words[1:] if NUMBER.match(word)]
                    if words[1] == "MASK":
                        values = values[1:]
                    rects.append((min(values[0::2]), min(values[1::2]), max(values[0::2]), max(values[1::2])))
                elif words[0] in ("PORT", "OBS", "PIN", "END"):
                    current = None
            if rects:
                self.cell_rects[name] = rects


# ----------------------------------------------------------------------
# DEF reader
# ----------------------------------------------------------------------

STATEMENT_START = re.compile(r"(?:\+\s*(?:ROUTED|FIXED|COVER|NOSHIELD|SHIELD\s+\S+)|\bNEW)\s+")
NUMBER = re.compile(r"^-?\d+(?:\.\d+)?$")


class Checker:
    def __init__(self, library, show):
        self.library = library
        self.layer = library.layer
        self.show = show
        self.units = 1000
        self.die = None
        self.stripes = []
        self.stripe_starts = []
        self.via_layers = {}
        self.via_rects = {}
        self.rule_width = {}
        self.faults = []
        self.counts = {"wire": 0, "via": 0, "supply wire": 0, "supply via": 0, "pin": 0, "cell": 0, "fill": 0}
        self.checked = dict.fromkeys(self.counts, 0)
        self.reserved_vias = set()
        self.reserved_via_pattern = None

    # Stripes ------------------------------------------------------------

    def on_stripe(self, rect):
        """Index of a stripe that the rectangle overlaps, or None."""
        index = bisect.bisect_right(self.stripe_starts, rect[2]) - 1
        while index >= 0:
            x0, y0, x1, y1 = self.stripes[index]
            if x1 <= rect[0]:
                return None
            if rect[0] < x1 and x0 < rect[2] and rect[1] < y1 and y0 < rect[3]:
                return index
            index -= 1
        return None

    def judge(self, kind, owner, rect):
        self.checked[kind] += 1
        stripe = self.on_stripe(rect)
        if stripe is None:
            return
        self.counts[kind] += 1
        self.faults.append((kind, owner, rect, stripe))

    # Vias ---------------------------------------------------------------

    def add_lef_vias(self):
        for name, rects in self.library.via_rects.items():
            self.via_layers[name] = self.library.via_layers[name]
            self.via_rects[name] = [(layer, tuple(round(value * self.units) for value in rect))
                                    for layer, rect in rects]

    def add_def_via(self, statement):
        words = statement.replace("(", " ").replace(")", " ").split()
        name = words[1]
        fields = {}
        rects = []
        index = 2
        while index < len(words):
            if words[index] != "+":
                index += 1
                continue
            key = words[index + 1]
            if key == "RECT":
                layer = words[index + 2]
                if words[index + 3] == "+" and words[index + 4] == "MASK":
                    index += 3
                values = [int(float(word)) for word in words[index + 3:index + 7]]
                rects.append((layer, (min(values[0], values[2]), min(values[1], values[3]),
                                      max(values[0], values[2]), max(values[1], values[3]))))
                index += 7
            elif key == "POLYGON":
                layer = words[index + 2]
                values = []
                cursor = index + 3
                while cursor < len(words) and words[cursor] != "+":
                    if NUMBER.match(words[cursor]):
                        values.append(int(float(words[cursor])))
                    cursor += 1
                xs, ys = values[0::2], values[1::2]
                rects.append((layer, (min(xs), min(ys), max(xs), max(ys))))
                index = cursor
            else:
                cursor = index + 2
                while cursor < len(words) and words[cursor] != "+":
                    cursor += 1
                fields[key] = words[index + 2:cursor]
                index = cursor
        if "VIARULE" in fields:
            bottom, _, top = fields["LAYERS"]
            cut_width, cut_height = (int(value) for value in fields["CUTSIZE"])
            space_x, space_y = (int(value) for value in fields["CUTSPACING"])
            bottom_x, bottom_y, top_x, top_y = (int(value) for value in fields["ENCLOSURE"])
            rows, columns = (int(value) for value in fields.get("ROWCOL", ["1", "1"]))
            origin_x, origin_y = (int(value) for value in fields.get("ORIGIN", ["0", "0"]))
            offsets = [int(value) for value in fields.get("OFFSET", ["0", "0", "0", "0"])]
            half_width = (columns * cut_width + (columns - 1) * space_x) / 2.0
            half_height = (rows * cut_height + (rows - 1) * space_y) / 2.0
            for layer, enclose_x, enclose_y, shift_x, shift_y in (
                    (bottom, bottom_x, bottom_y, offsets[0], offsets[1]),
                    (top, top_x, top_y, offsets[2], offsets[3])):
                rect = (-half_width - enclose_x, -half_height - enclose_y,
                        half_width + enclose_x, half_height + enclose_y)
                rects.append((layer, moved(tuple(round(value) for value in rect),
                                           origin_x + shift_x, origin_y + shift_y)))
            layers = [bottom, fields["LAYERS"][1], top]
        else:
            layers = []
            for layer, _ in rects:
                if layer not in layers:
                    layers.append(layer)
        self.via_layers[name] = layers
        self.via_rects[name] = rects

    def finish_vias(self):
        self.reserved_vias = {name for name, layers in self.via_layers.items() if self.layer in layers}
        names = sorted(self.reserved_vias, key=len, reverse=True)
        words = [r"\b" + re.escape(self.layer) + r"\b"] + [r"(?<![\w.])" + re.escape(name) + r"(?![\w.])" for name in names]
        self.reserved_via_pattern = re.compile("|".join(words))

    def via_shapes(self, name, x, y, orient="N"):
        if name not in self.via_rects:
            raise ValueError(f"via {name} is defined nowhere")
        for layer, rect in self.via_rects[name]:
            if layer == self.layer:
                yield moved(oriented(rect, orient), x, y)

    def other_layer(self, name, layer):
        """The metal layer that a path continues on after a via."""
        layers = self.via_layers.get(name, [])
        metals = [layers[0], layers[-1]] if layers else []
        if layer in metals:
            return metals[1] if layer == metals[0] else metals[0]
        return metals[-1] if metals else layer

    # Wiring statements ---------------------------------------------------

    def wiring(self, statement, owner, special, width_rule):
        """One routing statement: a layer, then points, vias and patches."""
        words = statement.replace("(", " ( ").replace(")", " ) ").split()
        if not words:
            return
        layer = words[0]
        index = 1
        width = None
        if special:
            width = int(words[1])
            index = 2
        else:
            width = width_rule.get(layer) if width_rule else None
            if width is None:
                width = self.default_width(layer)
        wire_kind, via_kind = ("supply wire", "supply via") if special else ("wire", "via")

        # Special wires end flush with their points, as the rails end exactly
        # on the rows. Regular wires extend by half their width unless the
        # point gives its own extension.
        previous = None
        extension_previous = None
        virtual = False
        while index < len(words):
            word = words[index]
            if word == "(":
                close = words.index(")", index)
                values = words[index + 1:close]
                x = previous[0] if values[0] == "*" else int(values[0])
                y = previous[1] if values[1] == "*" else int(values[1])
                if special:
                    extension = 0
                else:
                    extension = int(values[2]) if len(values) > 2 and values[2] != "*" else width // 2
                if previous is not None and layer == self.layer and not virtual:
                    self.judge(wire_kind, owner, self.segment(previous, (x, y), width,
                                                              extension_previous, extension))
                previous = (x, y)
                extension_previous = extension
                virtual = False
                index = close + 1
            elif word == "+":
                # + SHAPE, + MASK, + STYLE and the like on special wiring
                index += 3 if index + 1 < len(words) and words[index + 1] in ("SHAPE", "MASK", "STYLE") else 2
            elif word in ("MASK", "STYLE"):
                index += 2
            elif word in ("TAPER",):
                width = self.default_width(layer)
                index += 1
            elif word == "TAPERRULE":
                index += 2
            elif word == "VIRTUAL":
                virtual = True
                index += 1
            elif word == "RECT":
                values = [int(value) for value in words[index + 2:index + 6]]
                if layer == self.layer and previous is not None:
                    self.judge(wire_kind, owner, (previous[0] + min(values[0], values[2]),
                                                  previous[1] + min(values[1], values[3]),
                                                  previous[0] + max(values[0], values[2]),
                                                  previous[1] + max(values[1], values[3])))
                index += 7
            else:
                # A via at the last point, with an optional orientation and,
                # on special wiring, an array: DO n BY m STEP dx dy
                after = index + 1
                orient = "N"
                if after < len(words) and words[after] in ORIENTATIONS:
                    orient = words[after]
                    after += 1
                columns, rows, step_x, step_y = 1, 1, 0, 0
                if after + 6 < len(words) and words[after] == "DO":
                    columns, rows = int(words[after + 1]), int(words[after + 3])
                    step_x, step_y = int(words[after + 5]), int(words[after + 6])
                    after += 7
                if previous is None:
                    raise ValueError(f"via {word} without a point in {owner}")
                for column in range(columns):
                    for row in range(rows):
                        for rect in self.via_shapes(word, previous[0] + column * step_x,
                                                    previous[1] + row * step_y, orient):
                            self.judge(via_kind, owner, rect)
                layer = self.other_layer(word, layer)
                index = after

    def segment(self, start, end, width, extension_start, extension_end):
        half = width // 2
        (x0, y0), (x1, y1) = start, end
        if (x1, y1) < (x0, y0):
            (x0, y0), (x1, y1) = (x1, y1), (x0, y0)
            extension_start, extension_end = extension_end, extension_start
        if y0 == y1 and x0 != x1:
            return (x0 - extension_start, y0 - half, x1 + extension_end, y0 + half)
        if x0 == x1 and y0 != y1:
            return (x0 - half, y0 - extension_start, x0 + half, y1 + extension_end)
        if x0 == x1 and y0 == y1:
            reach = max(half, extension_start, extension_end)
            return (x0 - reach, y0 - reach, x0 + reach, y0 + reach)
        # Diagonal: its bounding box, widened
        return (min(x0, x1) - half, min(y0, y1) - half, max(x0, x1) + half, max(y0, y1) + half)

    def default_width(self, layer):
        width = self.library.layer_width.get(layer)
        if width is None:
            raise ValueError(f"layer {layer} has no width in the LEF")
        return round(width * self.units)

    # Sections -----------------------------------------------------------

    def read(self, path):
        with open(path) as stream:
            text = stream.read()
        units = re.search(r"^\s*UNITS\s+DISTANCE\s+MICRONS\s+(\d+)\s*;", text, re.M)
        if not units:
            raise ValueError("no UNITS DISTANCE MICRONS")
        self.units = int(units.group(1))
        die = re.search(r"^\s*DIEAREA\s+([^;]*);", text, re.M)
        if not die:
            raise ValueError("no DIEAREA")
        values = [int(value) for value in re.findall(r"-?\d+", die.group(1))]
        self.die = (min(values[0::2]), min(values[1::2]), max(values[0::2]), max(values[1::2]))
        self.add_lef_vias()

        sections = {}
        for match in re.finditer(r"^\s*(VIAS|NONDEFAULTRULES|COMPONENTS|PINS|BLOCKAGES|SPECIALNETS|NETS|FILLS)\b[^\n]*;\s*$"
                                 r"(.*?)^\s*END\s+\1\b", text, re.M | re.S):
            sections[match.group(1)] = match.group(2)
        del text

        for statement in sections.get("VIAS", "").split(";"):
            if statement.strip().startswith("-"):
                self.add_def_via(statement.strip())
        self.finish_vias()
        self.read_rules(sections.get("NONDEFAULTRULES", ""))
        self.read_stripes(sections.get("BLOCKAGES", ""))
        if not self.stripes:
            raise ValueError(f"no full-height {self.layer} obstruction in BLOCKAGES")

        self.read_pins(sections.get("PINS", ""))
        self.read_components(sections.get("COMPONENTS", ""))
        self.read_fills(sections.get("FILLS", ""))
        self.read_nets(sections.get("SPECIALNETS", ""), special=True)
        self.read_nets(sections.get("NETS", ""), special=False)

    def read_rules(self, section):
        for statement in section.split(";"):
            match = re.match(r"\s*-\s*(\S+)(.*)", statement, re.S)
            if not match:
                continue
            widths = {layer: int(width) for layer, width in re.findall(r"\+\s*LAYER\s+(\S+)\s+WIDTH\s+(\d+)", match.group(2))}
            self.rule_width[match.group(1)] = widths

    def read_stripes(self, section):
        for statement in section.split(";"):
            match = re.match(r"\s*-\s*LAYER\s+(\S+)(.*)", statement, re.S)
            if not match or match.group(1) != self.layer:
                continue
            for rect in re.findall(r"RECT\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", match.group(2)):
                x0, y0, x1, y1 = (int(value) for value in rect)
                box = (min(x0, x1), min(y0, y1), max(x0, x1), max(y0, y1))
                if box[1] <= self.die[1] and box[3] >= self.die[3]:
                    self.stripes.append(box)
        self.stripes.sort()
        self.stripe_starts = [stripe[0] for stripe in self.stripes]

    def read_pins(self, section):
        for statement in section.split(";"):
            match = re.match(r"\s*-\s*(\S+)(.*)", statement, re.S)
            if not match:
                continue
            name = match.group(1)
            # Each port: shapes, then its placement
            for port in re.split(r"\+\s*PORT\b", match.group(2)):
                placed = re.search(r"\+\s*(?:PLACED|FIXED|COVER)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\S+)", port)
                if not placed:
                    continue
                x, y, orient = int(placed.group(1)), int(placed.group(2)), placed.group(3)
                for layer, body in re.findall(r"\+\s*LAYER\s+(\S+)((?:\s+(?:MASK|SPACING|DESIGNRULEWIDTH)\s+\d+)?"
                                              r"\s*\(\s*-?\d+\s+-?\d+\s*\)\s*\(\s*-?\d+\s+-?\d+\s*\))", port):
                    if layer != self.layer:
                        continue
                    values = [int(value) for value in re.findall(r"-?\d+", body.split("(", 1)[1])]
                    rect = (min(values[0], values[2]), min(values[1], values[3]),
                            max(values[0], values[2]), max(values[1], values[3]))
                    self.judge("pin", name, moved(oriented(rect, orient), x, y))
                for layer, body in re.findall(r"\+\s*POLYGON\s+(\S+)([^+]*)", port):
                    if layer != self.layer:
                        continue
                    values = [int(value) for value in re.findall(r"-?\d+", body)]
                    rect = (min(values[0::2]), min(values[1::2]), max(values[0::2]), max(values[1::2]))
                    self.judge("pin", name, moved(oriented(rect, orient), x, y))
                for via, vx, vy in re.findall(r"\+\s*VIA\s+(\S+)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", port):
                    for rect in self.via_shapes(via, int(vx), int(vy)):
                        self.judge("pin", name, moved(oriented(rect, orient), x, y))

    def read_components(self, section):
        if not self.library.cell_rects:
            return
        scale = self.units / self.library.lef_units
        for statement in section.split(";"):
            match = re.match(r"\s*-\s*(\S+)\s+(\S+)(.*)", statement, re.S)
            if not match or match.group(2) not in self.library.cell_rects:
                continue
            placed = re.search(r"\+\s*(?:PLACED|FIXED|COVER)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\S+)", match.group(3))
            if not placed:
                continue
            x, y, orient = int(placed.group(1)), int(placed.group(2)), placed.group(3)
            width, height = (round(value * scale) for value in self.library.cell_size[match.group(2)])
            outline = oriented((0, 0, width, height), orient)
            for rect in self.library.cell_rects[match.group(2)]:
                box = oriented(tuple(round(value * scale) for value in rect), orient)
                self.judge("cell", match.group(1), moved(box, x - outline[0], y - outline[1]))

    def read_fills(self, section):
        for statement in section.split(";"):
            match = re.match(r"\s*-\s*LAYER\s+(\S+)(.*)", statement, re.S)
            if not match or match.group(1) != self.layer:
                continue
            for rect in re.findall(r"RECT\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", match.group(2)):
                x0, y0, x1, y1 = (int(value) for value in rect)
                self.judge("fill", "fill", (min(x0, x1), min(y0, y1), max(x0, x1), max(y0, y1)))

    def read_nets(self, section, special):
        # Nets start at a line that begins with "-"; most never touch the
        # reserved layer and are passed over on one search.
        for net in re.split(r"\n\s*-\s+", "\n" + section):
            if not net.strip():
                continue
            if not self.reserved_via_pattern.search(net):
                continue
            name = net.split(None, 1)[0]
            rule = re.search(r"\+\s*NONDEFAULTRULE\s+(\S+)", net)
            widths = self.rule_width.get(rule.group(1), {}) if rule else {}
            # Special wiring: + RECT and + POLYGON shapes
            if special:
                for layer, values in re.findall(r"\+\s*RECT\s+(\S+)\s*((?:\(\s*-?\d+\s+-?\d+\s*\)\s*){2})", net):
                    if layer == self.layer:
                        numbers = [int(value) for value in re.findall(r"-?\d+", values)]
                        self.judge("supply wire", name, (min(numbers[0], numbers[2]), min(numbers[1], numbers[3]),
                                                         max(numbers[0], numbers[2]), max(numbers[1], numbers[3])))
                for layer, values in re.findall(r"\+\s*POLYGON\s+(\S+)\s*((?:\(\s*-?\d+\s+-?\d+\s*\)\s*)+)", net):
                    if layer == self.layer:
                        numbers = [int(value) for value in re.findall(r"-?\d+", values)]
                        self.judge("supply wire", name, (min(numbers[0::2]), min(numbers[1::2]),
                                                         max(numbers[0::2]), max(numbers[1::2])))
                net = re.sub(r"\+\s*(?:RECT|POLYGON)\s+\S+\s*(?:\(\s*-?\d+\s+-?\d+\s*\)\s*)+", " ", net)
            pieces = STATEMENT_START.split(net)
            for piece in pieces[1:]:
                # Connections and net attributes after the wiring
                piece = re.split(r"\s\+\s*(?:USE|SOURCE|WEIGHT|PROPERTY|ORIGINAL|PATTERN|ESTCAP|FIXEDBUMP|FREQUENCY"
                                 r"|NONDEFAULTRULE|SUBNET|VOLTAGE|SHIELDNET|VPIN|XTALK|SHIELD)\b", piece)[0]
                if not self.reserved_via_pattern.search(piece):
                    continue
                self.wiring(piece.rstrip(" ;\n"), name, special, widths)

    # Report -------------------------------------------------------------

    def report(self):
        pitch = ""
        if len(self.stripes) > 1:
            pitch = " on a %.2f um pitch" % ((self.stripes[1][0] - self.stripes[0][0]) / self.units)
        width = (self.stripes[0][2] - self.stripes[0][0]) / self.units
        print(f"reserved {self.layer}: {len(self.stripes)} full-height stripes of {width:.2f} um{pitch}")
        print("shapes on %s checked: %s" % (self.layer, ", ".join(f"{count} {kind}"
                                                                  for kind, count in self.checked.items())))
        if not self.faults:
            print(f"PASS reserved_{self.layer.lower()}: no shape of any net on a reserved stripe")
            return 0
        by_owner = {}
        for kind, owner, rect, stripe in self.faults:
            by_owner.setdefault((kind, owner), []).append((rect, stripe))
        print("%-12s %-40s %6s  first shape (um)" % ("kind", "net or instance", "shapes"))
        for (kind, owner), shapes in sorted(by_owner.items(), key=lambda item: -len(item[1]))[:self.show]:
            rect, stripe = shapes[0]
            print("%-12s %-40s %6d  (%.3f %.3f) (%.3f %.3f) on stripe %d" % (
                kind, owner, len(shapes), *(value / self.units for value in rect), stripe))
        summary = ", ".join(f"{count} {kind}" for kind, count in self.counts.items() if count)
        print(f"FAIL reserved_{self.layer.lower()}: {len(self.faults)} shapes of {len(by_owner)} nets or instances "
              f"on reserved stripes ({summary})")
        return 1


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--layer", default="M7")
    parser.add_argument("--show", type=int, default=20)
    parser.add_argument("def_file")
    parser.add_argument("lef_files", nargs="+")
    arguments = parser.parse_args()

    start = time.time()
    library = Library(arguments.layer)
    checker = Checker(library, arguments.show)
    try:
        for path in arguments.lef_files:
            library.read_lef(path)
        checker.read(arguments.def_file)
    except (OSError, ValueError, IndexError, KeyError) as error:
        print(f"FAIL reserved_{arguments.layer.lower()}: cannot read the layout: {error}")
        return 1
    status = checker.report()
    print("reserved %s: %.1f s" % (arguments.layer, time.time() - start))
    return status


if __name__ == "__main__":
    sys.exit(main())
