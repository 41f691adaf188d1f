#!/usr/bin/env python3
# ----------------------------------------------------------------------
# hold_area.py: hold-buffer area as a share of cell area
# ----------------------------------------------------------------------

"""Hold-buffer area against standard-cell area, from a DEF."""

import argparse
import re
import sys

# Hold repair names its buffers hold<N>, and later resizing keeps the name.
# The HB delay cells are freed for hold repair alone, so every one counts.
# Cell area leaves out macros, fill, decap and tap cells.
HOLD_NAME = re.compile(r"^hold\d+$")
HOLD_MASTER = re.compile(r"^HB[1-4]xp67_ASAP7_75t_(L|R|SL)$")


def read_masters(paths):
    """Class and area in um2 of every LEF macro."""
    masters = {}
    for path in paths:
        with open(path) as stream:
            text = stream.read()
        for match in re.finditer(r"^\s*MACRO\s+(\S+)\s*$(.*?)^\s*END\s+\1\b", text, re.M | re.S):
            body = match.group(2)
            size = re.search(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", body, re.M)
            kind = re.search(r"^\s*CLASS\s+([^;]+);", body, re.M)
            if size and kind:
                masters[match.group(1)] = (" ".join(kind.group(1).split()),
                                           float(size.group(1)) * float(size.group(2)))
    return masters


def read_components(path):
    """(instance, master) of every component in the DEF."""
    with open(path) as stream:
        text = stream.read()
    section = re.search(r"^\s*COMPONENTS\s+\d+\s*;(.*?)^\s*END\s+COMPONENTS", text, re.M | re.S)
    if not section:
        return []
    return re.findall(r"^\s*-\s+(\S+)\s+(\S+)", section.group(1), re.M)


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--limit", type=float, default=0.07)
    parser.add_argument("def_file")
    parser.add_argument("lef_files", nargs="+")
    arguments = parser.parse_args()

    masters = read_masters(arguments.lef_files)
    components = read_components(arguments.def_file)

    cell_area = 0.0
    cells = 0
    hold_area = 0.0
    hold_by_master = {}
    unknown = set()
    for name, master in components:
        if master not in masters:
            unknown.add(master)
            continue
        kind, area = masters[master]
        if kind.startswith("BLOCK") or kind in ("CORE SPACER", "CORE WELLTAP"):
            continue
        cells += 1
        cell_area += area
        if HOLD_NAME.match(name.replace("\\", "")) or HOLD_MASTER.match(master):
            hold_area += area
            count, total = hold_by_master.get(master, (0, 0.0))
            hold_by_master[master] = (count + 1, total + area)

    hold_cells = sum(count for count, _ in hold_by_master.values())
    print(f"hold area: {cells} standard cells, {cell_area:.1f} um2 without macros, fill, decap and taps")
    print("%-24s %8s %10s" % ("master", "cells", "area um2"))
    for master, (count, total) in sorted(hold_by_master.items(), key=lambda item: -item[1][1]):
        print("%-24s %8d %10.1f" % (master, count, total))

    if unknown:
        print(f"FAIL hold_area: {len(unknown)} masters not in the LEFs ({' '.join(sorted(unknown)[:5])})")
        return 1
    if cells == 0:
        print(f"FAIL hold_area: no standard cells in {arguments.def_file}")
        return 1
    share = hold_area / cell_area
    verdict = "PASS" if share < arguments.limit else "FAIL"
    print(f"{verdict} hold_area: {hold_cells} hold cells, {hold_area:.1f} um2, "
          f"{100 * share:.2f}% of cell area, limit {100 * arguments.limit:.0f}%")
    return 0 if verdict == "PASS" else 1


if __name__ == "__main__":
    sys.exit(main())
