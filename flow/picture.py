#!/usr/bin/env python3
# ----------------------------------------------------------------------
# picture.py: layout picture with macros by role and cells by unit
# ----------------------------------------------------------------------

"""Draws a DEF as a small PNG: macros by role, standard cells by unit."""

import argparse
import re
import struct
import sys
import zlib

import numpy

# Units by instance name prefix, with their colours
UNITS = (
    ("walker pool", ("u_pool.",), (230, 120, 40)),
    ("banks", ("u_bank",), (60, 130, 220)),
    ("crossbar", ("u_xbar.",), (140, 80, 200)),
    ("snoop and fill", ("u_snoop.", "u_fill."), (40, 170, 90)),
    ("intake and invalidations", ("u_intake.", "u_invq."), (220, 60, 90)),
    ("ring and resets", ("u_ring", "u_core_reset", "u_top"), (200, 180, 40)),
)
OTHER = (150, 150, 150)
BACKGROUND = (250, 250, 250)

# Macros by master, with their colours
ROLES = (
    ("data", re.compile(r"u_data[0-3]"), (90, 90, 110)),
    ("lookup tag", re.compile(r"u_lookup_tag"), (120, 110, 70)),
    ("snoop tags", re.compile(r"u_snoop_(dup|map)"), (70, 110, 110)),
    ("queues", re.compile(r"u_(intake|invq)"), (120, 70, 90)),
)

PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")


def fail(message):
    print(f"FAIL picture: {message}")
    sys.exit(1)


def read_sizes(lef_files):
    sizes = {}
    for path in lef_files:
        try:
            text = open(path).read()
        except OSError as error:
            fail(f"{path}: {error}")
        for match in re.finditer(r"^MACRO (\S+)(.*?)^END \1", text, re.M | re.S):
            size = re.search(r"SIZE ([\d.]+) BY ([\d.]+)", match.group(2))
            if size:
                sizes[match.group(1)] = (float(size.group(1)), float(size.group(2)))
    return sizes


def read_def(path, sizes):
    try:
        text = open(path).read()
    except OSError as error:
        fail(f"{path}: {error}")
    units = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
    die = re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
    start = text.find("\nCOMPONENTS ")
    end = text.find("\nEND COMPONENTS")
    if not units or not die or start < 0 or end < 0:
        fail(f"{path}: no units, die area or components")
    dbu = float(units.group(1))
    width = int(die.group(3)) / dbu
    height = int(die.group(4)) / dbu
    placed = re.compile(r"^\s*- (\S+) (\S+)\s.*?\+ (?:PLACED|FIXED|FIRM) \( (-?\d+) (-?\d+) \) (\S+)")
    components = []
    for line in text[start:end].split(";"):
        line = line.strip()
        if not line.startswith("-"):
            continue
        match = placed.match(line.replace("\n", " "))
        if not match:
            continue
        name, master, x, y, orient = match.groups()
        if master not in sizes:
            fail(f"{path}: master {master} of {name} is in no LEF")
        w, h = sizes[master]
        if orient in ("E", "W", "FE", "FW"):
            w, h = h, w
        components.append((name.replace("\\", ""), master, int(x) / dbu, int(y) / dbu, w, h))
    if not components:
        fail(f"{path}: no placed component")
    return width, height, components


def colour_of(name):
    for _, prefixes, colour in UNITS:
        if name.startswith(prefixes):
            return colour
    return OTHER


def write_png(path, image):
    height, width, _ = image.shape
    raw = b"".join(b"\x00" + image[row].tobytes() for row in range(height))

    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data))

    with open(path, "wb") as out:
        out.write(b"\x89PNG\r\n\x1a\n")
        out.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        out.write(chunk(b"IDAT", zlib.compress(raw, 9)))
        out.write(chunk(b"IEND", b""))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file")
    parser.add_argument("png_file")
    parser.add_argument("lef_files", nargs="+")
    parser.add_argument("--scale", type=float, default=2.0, help="pixels per micron")
    args = parser.parse_args()

    sizes = read_sizes(args.lef_files)
    width, height, components = read_def(args.def_file, sizes)
    scale = args.scale
    image = numpy.empty((int(height * scale) + 1, int(width * scale) + 1, 3), dtype=numpy.uint8)
    image[:, :] = BACKGROUND

    def box(x, y, w, h):
        top = image.shape[0] - int((y + h) * scale)
        bottom = image.shape[0] - int(y * scale)
        return slice(max(top, 0), max(bottom, top + 1)), slice(int(x * scale), max(int((x + w) * scale), int(x * scale) + 1))

    cells = 0
    macros = 0
    for name, master, x, y, w, h in components:
        if PHYSICAL.match(master) or master.startswith("fake"):
            continue
        rows, columns = box(x, y, w, h)
        image[rows, columns] = colour_of(name)
        cells += 1
    for name, master, x, y, w, h in components:
        if not master.startswith("fake"):
            continue
        colour = next((c for _, pattern, c in ROLES if pattern.search(name)), OTHER)
        rows, columns = box(x, y, w, h)
        image[rows, columns] = colour
        image[rows.start, columns] = image[rows.stop - 1, columns] = (20, 20, 20)
        image[rows, columns.start] = image[rows, columns.stop - 1] = (20, 20, 20)
        macros += 1
    write_png(args.png_file, image)
    print(f"picture: {cells} cells and {macros} macros of {args.def_file} in {args.png_file}")


if __name__ == "__main__":
    main()
