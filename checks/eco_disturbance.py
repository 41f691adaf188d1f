#!/usr/bin/env python3
# ----------------------------------------------------------------------
# eco_disturbance.py: cells an ECO added, resized or moved
# ----------------------------------------------------------------------

"""Cells that an ECO added, resized or moved, against the start layout."""

import argparse
import math
import re
import sys

# Fill and decap cells (LEF class CORE SPACER) are left out of the count
# and the base: the ECO removes them and fill places them again around
# the new cells, and they carry no logic. Taps are counted, and must stay.
SKIPPED_CLASS = "CORE SPACER"
WIRE_KEYS = ("ROUTED", "FIXED", "COVER", "SHIELD", "NEW")


class ParseError(Exception):
    pass


def read_classes(paths):
    """LEF class of every macro."""
    classes = {}
    for path in paths:
        with open(path) as stream:
            text = stream.read()
        for match in re.finditer(r"^\s*MACRO\s+(\S+)\s*$(.*?)^\s*END\s+\1\b", text, re.M | re.S):
            kind = re.search(r"^\s*CLASS\s+([^;]+);", match.group(2), re.M)
            if kind:
                classes[match.group(1)] = " ".join(kind.group(1).split())
    if not classes:
        raise ParseError("no macro class in the LEF files")
    return classes


def section(text, name, path):
    """Declared count and statements of one DEF section."""
    match = re.search(r"^\s*%s\s+(\d+)\s*;(.*?)^\s*END\s+%s\b" % (name, name), text, re.M | re.S)
    if not match:
        raise ParseError("%s: no %s section" % (path, name))
    statements = [" ".join(part.split()) for part in match.group(2).split(";")]
    statements = [part for part in statements if part]
    return int(match.group(1)), statements


def read_def(path):
    """Units, components, pins and special wiring of a DEF."""
    with open(path) as stream:
        text = stream.read()
    units = re.search(r"^\s*UNITS\s+DISTANCE\s+MICRONS\s+(\d+)\s*;", text, re.M)
    if not units:
        raise ParseError("%s: no UNITS DISTANCE MICRONS" % path)

    declared, statements = section(text, "COMPONENTS", path)
    components = {}
    for statement in statements:
        tokens = statement.split()
        if len(tokens) < 3 or tokens[0] != "-":
            raise ParseError("%s: unparsed component: %s" % (path, statement[:80]))
        place = re.search(r"\+\s+(PLACED|FIXED|COVER|UNPLACED)\b(?:\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+))?",
                          statement)
        if not place or (place.group(1) != "UNPLACED" and place.group(2) is None):
            raise ParseError("%s: component without a place: %s" % (path, statement[:80]))
        location = None if place.group(2) is None else (int(place.group(2)), int(place.group(3)))
        components[tokens[1]] = (tokens[2], place.group(1), location, place.group(4))
    if len(components) != declared:
        raise ParseError("%s: %d components read, %d declared" % (path, len(components), declared))

    _, pins = section(text, "PINS", path)

    # Special nets: their wiring, not the list of cell pins that global
    # connection adds for every new cell
    _, nets = section(text, "SPECIALNETS", path)
    wiring = {}
    for statement in nets:
        tokens = statement.split()
        if len(tokens) < 2 or tokens[0] != "-":
            raise ParseError("%s: unparsed special net: %s" % (path, statement[:80]))
        shapes = []
        for part in statement.split("+")[1:]:
            part = part.strip()
            if part.split(" ", 1)[0] in WIRE_KEYS:
                shapes.append(part)
        wiring[tokens[1]] = shapes
    return int(units.group(1)), components, sorted(pins), wiring


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--share", type=float, default=0.05)
    parser.add_argument("--move_um", type=float, default=5.0)
    parser.add_argument("start_def")
    parser.add_argument("eco_def")
    parser.add_argument("lef_files", nargs="+")
    arguments = parser.parse_args()

    try:
        classes = read_classes(arguments.lef_files)
        start_units, start, start_pins, start_wiring = read_def(arguments.start_def)
        eco_units, eco, eco_pins, eco_wiring = read_def(arguments.eco_def)
    except (OSError, ParseError) as error:
        print("FAIL eco_disturbance: %s" % error)
        return 1
    if start_units != eco_units:
        print("FAIL eco_disturbance: DEF units differ (%d and %d)" % (start_units, eco_units))
        return 1
    unknown = sorted({master for master, _, _, _ in list(start.values()) + list(eco.values())
                      if master not in classes})
    if unknown:
        print("FAIL eco_disturbance: %d masters not in the LEF files, first %s" % (len(unknown), unknown[0]))
        return 1

    def counted(master):
        return classes[master] != SKIPPED_CLASS

    base = sum(1 for master, _, _, _ in start.values() if counted(master))
    added = [name for name, (master, _, _, _) in eco.items() if name not in start and counted(master)]
    removed = [name for name, (master, _, _, _) in start.items() if name not in eco and counted(master)]
    resized = []
    moved = []
    macros_moved = []
    largest = (0.0, "")
    for name, (master, status, location, orient) in start.items():
        if name not in eco or not counted(master):
            continue
        new_master, new_status, new_location, new_orient = eco[name]
        if new_master != master:
            resized.append(name)
        if new_location != location or new_orient != orient:
            moved.append(name)
            if location and new_location:
                distance = math.hypot(new_location[0] - location[0],
                                      new_location[1] - location[1]) / start_units
            else:
                distance = math.inf
            if distance > largest[0]:
                largest = (distance, name)
        if classes[master].startswith("BLOCK") and (new_location, new_orient, new_status, new_master) != \
                (location, orient, status, master):
            macros_moved.append(name)

    changed_nets = sorted(name for name in set(start_wiring) | set(eco_wiring)
                          if sorted(start_wiring.get(name, [])) != sorted(eco_wiring.get(name, [])))

    # A cell both resized and moved counts once
    disturbed = len(added) + len(set(resized) | set(moved)) + len(removed)
    share = disturbed / base if base else math.inf
    print("eco disturbance: %d cells in the start layout, fill and decap left out" % base)
    print("%-10s %8s" % ("change", "cells"))
    for label, names in (("added", added), ("resized", resized), ("moved", moved), ("removed", removed)):
        print("%-10s %8d%s" % (label, len(names), "  e.g. %s" % names[0] if names else ""))
    print("%-10s %8d  %.2f%% of %d" % ("disturbed", disturbed, 100 * share, base))
    print("largest move %.3f um%s" % (largest[0], " (%s)" % largest[1] if largest[1] else ""))

    failed = False
    if base == 0:
        print("FAIL eco_disturbance: no counted cell in %s" % arguments.start_def)
        failed = True
    if share > arguments.share:
        print("FAIL eco_disturbance: %d cells disturbed, %.2f%% over %.0f%%" % (disturbed, 100 * share,
                                                                                 100 * arguments.share))
        failed = True
    if largest[0] > arguments.move_um:
        print("FAIL eco_disturbance: largest move %.3f um over %.1f um, %s" % (largest[0], arguments.move_um,
                                                                             largest[1]))
        failed = True
    if macros_moved:
        print("FAIL eco_disturbance: %d macros moved, first %s" % (len(macros_moved), macros_moved[0]))
        failed = True
    if changed_nets:
        print("FAIL eco_disturbance: special wiring changed on %s" % ", ".join(changed_nets))
        failed = True
    if start_pins != eco_pins:
        print("FAIL eco_disturbance: the PINS sections differ")
        failed = True
    if failed:
        return 1
    print("PASS eco_disturbance: %d cells disturbed, %.2f%% of %d, largest move %.3f um; "
          "macros, pins and special wiring unchanged" % (disturbed, 100 * share, base, largest[0]))
    return 0


if __name__ == "__main__":
    sys.exit(main())
