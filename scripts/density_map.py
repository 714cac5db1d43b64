#!/usr/bin/env python3
"""Cell density map

density_map.py DEF --out PREFIX [--lef FILE ...] [--bin-sites 185] [--bin-rows 37]
               [--empty 0.25] [--least-rows 0.1] [--scale 4]

Bins the core of a placed DEF into squares of bin-sites sites by bin-rows rows (9.99 um
in ASAP7) from the lowest row's origin, and gives each bin its standard-cell area over its
free row area, the row area clear of macros, their halos and hard placement blockages.
Logic cells, flops, clock cells and buffers count; fill and decap cells (CORE SPACER) do
not, and taps and endcaps are counted on their own. Writes PREFIX.png (heat map with the
macros, halos, notch and empty regions drawn), PREFIX.tsv (one line per bin) and
PREFIX.txt (overall density, bin counts, the area split and the empty regions, which are
groups of edge-connected bins under the empty density that hold at least least-rows of a
bin in free rows). Cell sizes come from the kit's LEF views under PLATFORM_DIR/lef: the
28 nm-track L and SL libraries and the fakeram and fakeregfile memories, and any --lef.
Exits 1 on a DEF that it cannot read in full: a missing DIEAREA or UNITS, no ROWS, a
master with no LEF size, an unplaced cell, or a section cut short.
"""
import argparse
import glob
import math
import os
import re
import struct
import sys
import zlib

import numpy

COLOURS = [(0.0, (68, 1, 84)), (0.25, (59, 82, 139)), (0.5, (33, 145, 140)),
           (0.75, (94, 201, 98)), (1.0, (253, 231, 37))]
MACRO = (90, 90, 90)
HALO = (185, 185, 185)
NO_ROWS = (225, 225, 225)
NOTCH = (150, 150, 150)
REGION = (230, 30, 30)
INK = (0, 0, 0)


class Unreadable(Exception):
    pass


def kit_lefs(extra):
    kit = os.environ.get("PLATFORM_DIR", os.path.join(os.environ.get("FLOW_HOME", ""), "platforms/asap7"))
    folder = os.path.join(kit, "lef")
    files = []
    for pattern in ("asap7sc7p5t_28_L_*.lef", "asap7sc7p5t_28_SL_*.lef", "fakeram_*.lef", "fakeregfile_*.lef"):
        found = sorted(glob.glob(os.path.join(folder, pattern)))
        if not found:
            raise Unreadable(f"no {pattern} under {folder} (set PLATFORM_DIR)")
        files += found
    return files + list(extra)


def read_lefs(files):
    """Return {master: (width, height, class)} and {site: (width, height)} in microns."""
    masters = {}
    sites = {}
    for path in files:
        name = None
        kind = None
        size = None
        clazz = None
        for line in open(path):
            words = line.split()
            if not words:
                continue
            if words[0] in ("MACRO", "SITE") and len(words) == 2:
                kind, name, size, clazz = words[0], words[1], None, None
            elif name and words[0] == "SIZE" and size is None and len(words) >= 4:
                size = (float(words[1]), float(words[3]))
            elif name and words[0] == "CLASS" and clazz is None and len(words) >= 2:
                clazz = " ".join(words[1:]).rstrip(" ;")
            elif name and words[0] == "END" and len(words) >= 2 and words[1] == name:
                if size is None:
                    raise Unreadable(f"{path}: {kind} {name} has no SIZE")
                if kind == "MACRO":
                    masters.setdefault(name, (size[0], size[1], clazz or "CORE"))
                else:
                    sites.setdefault(name, size)
                name = None
    return masters, sites


def section(text, name, path):
    start = re.search(rf"^\s*{name}\s+(\d+)\s*;", text, re.M)
    if not start:
        return None, 0
    end = text.find(f"END {name}", start.end())
    if end < 0:
        raise Unreadable(f"{path}: {name} has no END {name}")
    return text[start.end():end], int(start.group(1))


def read_def(path, masters, sites):
    text = open(path).read()
    if not re.search(r"^\s*END DESIGN", text, re.M):
        raise Unreadable(f"{path}: no END DESIGN, the file is cut short")
    design = re.search(r"^\s*DESIGN\s+(\S+)\s*;", text, re.M)
    units = re.search(r"^\s*UNITS DISTANCE MICRONS\s+(\d+)\s*;", text, re.M)
    if not units:
        raise Unreadable(f"{path}: no UNITS DISTANCE MICRONS")
    unit = int(units.group(1))
    area = re.search(r"^\s*DIEAREA\s+([^;]*);", text, re.M)
    if not area:
        raise Unreadable(f"{path}: no DIEAREA")
    die = [(int(x), int(y)) for x, y in re.findall(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)", area.group(1))]
    if len(die) == 2:
        (x0, y0), (x1, y1) = die
        die = [(x0, y0), (x0, y1), (x1, y1), (x1, y0)]
    if len(die) < 4:
        raise Unreadable(f"{path}: DIEAREA has {len(die)} points")

    # rows, one per site row
    rows = []
    for line in re.findall(r"^\s*ROW\s[^;]*;", text, re.M):
        match = re.match(r"\s*ROW\s+\S+\s+(\S+)\s+(-?\d+)\s+(-?\d+)\s+\S+\s+DO\s+(\d+)\s+BY\s+(\d+)"
                         r"(?:\s+STEP\s+(\d+)\s+(\d+))?\s*;", line)
        if not match:
            raise Unreadable(f"{path}: cannot read {line.strip()}")
        site, x, y, count, lines, step_x, step_y = match.groups()
        if site not in sites:
            raise Unreadable(f"{path}: row site {site} is in no LEF")
        width, height = (round(v * unit) for v in sites[site])
        step_x = int(step_x) if step_x else width
        step_y = int(step_y) if step_y else height
        for k in range(int(lines)):
            if int(count) == 1 or int(lines) > 1:
                rows.append((int(x), int(y) + k * step_y, int(x) + int(count) * width, height, width))
            else:
                rows.append((int(x), int(y), int(x) + (int(count) - 1) * step_x + width, height, step_x))
    if not rows:
        raise Unreadable(f"{path}: no ROWS")

    # components, by class
    body, declared = section(text, "COMPONENTS", path)
    if body is None:
        raise Unreadable(f"{path}: no COMPONENTS")
    cells, taps, macros = [], [], []
    unknown, unplaced = set(), []
    fill = 0
    count = 0
    for match in re.finditer(r"^\s*-\s+(\S+)\s+(\S+)([^;]*);", body, re.M):
        count += 1
        name, master, rest = match.groups()
        if master not in masters:
            unknown.add(master)
            continue
        width, height, clazz = masters[master]
        if clazz.startswith("CORE SPACER"):
            fill += 1
            continue
        place = re.search(r"\+\s*(PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", rest)
        if not place:
            unplaced.append(name)
            continue
        x, y = int(place.group(2)), int(place.group(3))
        width, height = round(width * unit), round(height * unit)
        if place.group(4) in ("E", "W", "FE", "FW"):
            width, height = height, width
        box = (x, y, x + width, y + height)
        if clazz.startswith(("BLOCK", "PAD", "RING")):
            halo = re.search(r"\+\s*HALO\s+(?:SOFT\s+)?(\d+)\s+(\d+)\s+(\d+)\s+(\d+)", rest)
            left, bottom, right, top = (int(v) for v in halo.groups()) if halo else (0, 0, 0, 0)
            macros.append((name, master, box, (box[0] - left, box[1] - bottom, box[2] + right, box[3] + top)))
        elif clazz.startswith(("CORE WELLTAP", "ENDCAP")):
            taps.append(box)
        else:
            cells.append((name, box))
    if unknown:
        raise Unreadable(f"{path}: masters without a LEF size ({len(unknown)}): " + ", ".join(sorted(unknown)[:5]))
    if unplaced:
        raise Unreadable(f"{path}: unplaced components ({len(unplaced)}): " + ", ".join(unplaced[:5]))
    if count != declared:
        raise Unreadable(f"{path}: COMPONENTS declares {declared} and {count} were read")

    # hard placement blockages
    blockages = []
    body, declared = section(text, "BLOCKAGES", path)
    for entry in (body or "").split(";"):
        if not re.match(r"\s*-\s+PLACEMENT", entry):
            continue
        if re.search(r"\+\s*(SOFT|PARTIAL)", entry):
            continue
        if "POLYGON" in entry:
            raise Unreadable(f"{path}: placement blockage polygons are not read: {entry.strip()}")
        for box in re.findall(r"RECT\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", entry):
            x0, y0, x1, y1 = (int(v) for v in box)
            blockages.append((min(x0, x1), min(y0, y1), max(x0, x1), max(y0, y1)))

    return {"design": design.group(1) if design else "design", "unit": unit, "die": die, "rows": rows,
            "cells": cells, "taps": taps, "macros": macros, "blockages": blockages, "fill": fill}


def overlap(a0, a1, b0, b1):
    return max(0, min(a1, b1) - max(a0, b0))


def spread(box, grid, origin, size, shape):
    """Add the area of a box to the bins that it overlaps (dbu squared)."""
    x0, y0, x1, y1 = box
    for column in range(max(0, (x0 - origin[0]) // size[0]), min(shape[1], (x1 - 1 - origin[0]) // size[0] + 1)):
        left = origin[0] + column * size[0]
        dx = overlap(x0, x1, left, left + size[0])
        if not dx:
            continue
        for row in range(max(0, (y0 - origin[1]) // size[1]), min(shape[0], (y1 - 1 - origin[1]) // size[1] + 1)):
            bottom = origin[1] + row * size[1]
            grid[row, column] += dx * overlap(y0, y1, bottom, bottom + size[1])


def subtract(span, cuts):
    """Return the parts of an interval outside a list of intervals."""
    parts = [span]
    for c0, c1 in sorted(cuts):
        kept = []
        for p0, p1 in parts:
            if c1 <= p0 or c0 >= p1:
                kept.append((p0, p1))
                continue
            if c0 > p0:
                kept.append((p0, c0))
            if c1 < p1:
                kept.append((c1, p1))
        parts = kept
    return parts


def union_area(boxes):
    """Area of a union of boxes, by sweeping the distinct x coordinates."""
    xs = sorted({b[0] for b in boxes} | {b[2] for b in boxes})
    total = 0
    for x0, x1 in zip(xs, xs[1:]):
        spans = sorted((b[1], b[3]) for b in boxes if b[0] <= x0 and b[2] >= x1)
        covered, top = 0, None
        for y0, y1 in spans:
            if top is None or y0 > top:
                covered += y1 - y0
                top = y1
            elif y1 > top:
                covered += y1 - top
                top = y1
        total += covered * (x1 - x0)
    return total


def inside_polygon(points, xs, ys):
    """Whether each point of the grid xs by ys lies inside a rectilinear polygon."""
    inside = numpy.zeros((len(ys), len(xs)), dtype=bool)
    for (x0, y0), (x1, y1) in zip(points, points[1:] + points[:1]):
        if x0 == x1:
            crosses = (ys[:, None] >= min(y0, y1)) & (ys[:, None] < max(y0, y1))
            inside ^= crosses & (xs[None, :] < x0)
    return inside


def keepout_in_core(design, grid):
    """Area of the halos inside the core, outside the macros, on the site and row grid."""
    step, height = grid["size"][0] / grid["bin"][0], grid["size"][1] / grid["bin"][1]
    left = min(p[0] for p in design["die"])
    bottom = min(p[1] for p in design["die"])
    xs = left + (numpy.arange(math.ceil((max(p[0] for p in design["die"]) - left) / step)) + 0.5) * step
    ys = bottom + (numpy.arange(math.ceil((max(p[1] for p in design["die"]) - bottom) / height)) + 0.5) * height
    outside = ~inside_polygon(design["die"], xs, ys)

    # erode the die by the row margins: a site is in the core if no site within the margin is outside
    reach_x = round((grid["origin"][0] - left) / step)
    reach_y = round((grid["origin"][1] - bottom) / height)
    padded = numpy.pad(outside, ((reach_y + 1, reach_y), (reach_x + 1, reach_x)), constant_values=True)
    total = padded.astype(int).cumsum(0).cumsum(1)
    window = (total[2 * reach_y + 1:, 2 * reach_x + 1:] - total[:-2 * reach_y - 1, 2 * reach_x + 1:]
              - total[2 * reach_y + 1:, :-2 * reach_x - 1] + total[:-2 * reach_y - 1, :-2 * reach_x - 1])
    core = window == 0

    halo = numpy.zeros_like(core)
    macro = numpy.zeros_like(core)
    for _, _, box, ring in design["macros"]:
        halo[numpy.ix_((ys > ring[1]) & (ys < ring[3]), (xs > ring[0]) & (xs < ring[2]))] = True
        macro[numpy.ix_((ys > box[1]) & (ys < box[3]), (xs > box[0]) & (xs < box[2]))] = True
    return (halo & ~macro & core).sum() * step * height, core.sum() * step * height


def polygon_area(points):
    return abs(sum(x0 * y1 - x1 * y0 for (x0, y0), (x1, y1) in zip(points, points[1:] + points[:1]))) / 2


def analyse(design, bin_sites, bin_rows):
    rows = design["rows"]
    step = min(r[4] for r in rows)
    height = min(r[3] for r in rows)
    origin = (min(r[0] for r in rows), min(r[1] for r in rows))
    size = (bin_sites * step, bin_rows * height)
    top = max(r[1] + r[3] for r in rows)
    right = max(r[2] for r in rows)
    shape = (math.ceil((top - origin[1]) / size[1]), math.ceil((right - origin[0]) / size[0]))

    # clip each row at macros, halos and hard blockages
    keepouts = [m[3] for m in design["macros"]] + design["blockages"]
    free = numpy.zeros(shape)
    for x0, y, x1, h, _ in rows:
        cuts = [(k[0], k[2]) for k in keepouts if k[1] < y + h and k[3] > y]
        for p0, p1 in subtract((x0, x1), cuts):
            spread((p0, y, p1, y + h), free, origin, size, shape)

    # cells and taps
    cells = numpy.zeros(shape)
    for _, box in design["cells"]:
        spread(box, cells, origin, size, shape)
    taps = numpy.zeros(shape)
    for box in design["taps"]:
        spread(box, taps, origin, size, shape)
    return {"origin": origin, "size": size, "bin": (bin_sites, bin_rows), "shape": shape, "free": free,
            "cells": cells, "taps": taps}


def find_regions(grid, empty, least_rows):
    free, cells = grid["free"], grid["cells"]
    whole = grid["size"][0] * grid["size"][1]
    density = numpy.divide(cells, free, out=numpy.zeros_like(cells), where=free > 0)
    low = (free >= least_rows * whole) & (density < empty)
    label = numpy.zeros(free.shape, dtype=int)
    regions = []
    for start in zip(*numpy.nonzero(low)):
        if label[start]:
            continue
        label[start] = len(regions) + 1
        members, stack = [], [start]
        while stack:
            row, column = stack.pop()
            members.append((row, column))
            for near in ((row + 1, column), (row - 1, column), (row, column + 1), (row, column - 1)):
                if 0 <= near[0] < free.shape[0] and 0 <= near[1] < free.shape[1] and low[near] and not label[near]:
                    label[near] = label[start]
                    stack.append(near)
        regions.append(sorted(members))
    return density, label, regions


def region_box(members, design, grid):
    """Box of the free rows inside a region's bins, in dbu."""
    origin, size = grid["origin"], grid["size"]
    keepouts = [m[3] for m in design["macros"]] + design["blockages"]
    box = None
    for row, column in members:
        left, bottom = origin[0] + column * size[0], origin[1] + row * size[1]
        for x0, y, x1, h, _ in design["rows"]:
            if y + h <= bottom or y >= bottom + size[1]:
                continue
            cuts = [(k[0], k[2]) for k in keepouts if k[1] < y + h and k[3] > y]
            for p0, p1 in subtract((max(x0, left), min(x1, left + size[0])), cuts):
                if p1 <= p0:
                    continue
                part = (p0, max(y, bottom), p1, min(y + h, bottom + size[1]))
                box = part if box is None else (min(box[0], part[0]), min(box[1], part[1]),
                                                max(box[2], part[2]), max(box[3], part[3]))
    return box


def neighbours(box, design, reach):
    near = []
    for name, master, _, halo in design["macros"]:
        if halo[0] - reach < box[2] and halo[2] + reach > box[0] and halo[1] - reach < box[3] and halo[3] + reach > box[1]:
            near.append(name)
    return near


# picture

GLYPHS = {
    "0": "01110 10001 10011 10101 11001 10001 01110", "1": "00100 01100 00100 00100 00100 00100 01110",
    "2": "01110 10001 00001 00010 00100 01000 11111", "3": "11111 00010 00100 00010 00001 10001 01110",
    "4": "00010 00110 01010 10010 11111 00010 00010", "5": "11111 10000 11110 00001 00001 10001 01110",
    "6": "00110 01000 10000 11110 10001 10001 01110", "7": "11111 00001 00010 00100 01000 01000 01000",
    "8": "01110 10001 10001 01110 10001 10001 01110", "9": "01110 10001 10001 01111 00001 00010 01100",
    ".": "00000 00000 00000 00000 00000 01100 01100", "%": "11000 11001 00010 00100 01000 10011 00011",
    "-": "00000 00000 00000 11111 00000 00000 00000", "(": "00010 00100 01000 01000 01000 00100 00010",
    ")": "01000 00100 00010 00010 00010 00100 01000", "_": "00000 00000 00000 00000 00000 00000 11111",
    ",": "00000 00000 00000 00000 01100 00100 01000", ":": "00000 01100 01100 00000 01100 01100 00000",
    "/": "00000 00001 00010 00100 01000 10000 00000", "<": "00010 00100 01000 10000 01000 00100 00010",
    ">": "01000 00100 00010 00001 00010 00100 01000", "=": "00000 00000 11111 00000 11111 00000 00000",
    "a": "00000 00000 01110 00001 01111 10001 01111", "b": "10000 10000 10110 11001 10001 10001 11110",
    "c": "00000 00000 01110 10000 10000 10001 01110", "d": "00001 00001 01101 10011 10001 10001 01111",
    "e": "00000 00000 01110 10001 11111 10000 01110", "f": "00110 01001 01000 11100 01000 01000 01000",
    "g": "00000 01111 10001 10001 01111 00001 01110", "h": "10000 10000 10110 11001 10001 10001 10001",
    "i": "00100 00000 01100 00100 00100 00100 01110", "j": "00010 00000 00110 00010 00010 10010 01100",
    "k": "10000 10000 10010 10100 11000 10100 10010", "l": "01100 00100 00100 00100 00100 00100 01110",
    "m": "00000 00000 11010 10101 10101 10001 10001", "n": "00000 00000 10110 11001 10001 10001 10001",
    "o": "00000 00000 01110 10001 10001 10001 01110", "p": "00000 00000 11110 10001 11110 10000 10000",
    "q": "00000 00000 01101 10011 01111 00001 00001", "r": "00000 00000 10110 11001 10000 10000 10000",
    "s": "00000 00000 01110 10000 01110 00001 11110", "t": "01000 01000 11100 01000 01000 01001 00110",
    "u": "00000 00000 10001 10001 10001 10011 01101", "v": "00000 00000 10001 10001 10001 01010 00100",
    "w": "00000 00000 10001 10001 10101 10101 01010", "x": "00000 00000 10001 01010 00100 01010 10001",
    "y": "00000 00000 10001 10001 01111 00001 01110", "z": "00000 00000 11111 00010 00100 01000 11111",
}


def text_width(text, zoom):
    return len(text) * 6 * zoom


def draw_text(image, text, x, y, colour, zoom=2):
    """Write text with its top-left corner at pixel x, y."""
    for k, char in enumerate(text.lower()):
        glyph = GLYPHS.get(char)
        if not glyph:
            continue
        for row, bits in enumerate(glyph.split()):
            for column, bit in enumerate(bits):
                if bit == "1":
                    top, left = y + row * zoom, x + (k * 6 + column) * zoom
                    image[max(0, top):top + zoom, max(0, left):left + zoom] = colour


def colour_of(value):
    value = min(1.0, max(0.0, value))
    for (v0, c0), (v1, c1) in zip(COLOURS, COLOURS[1:]):
        if value <= v1:
            t = (value - v0) / (v1 - v0)
            return tuple(round(a + t * (b - a)) for a, b in zip(c0, c1))
    return COLOURS[-1][1]


def write_png(path, image):
    height, width, _ = image.shape
    raw = b"".join(b"\x00" + image[row].astype(numpy.uint8).tobytes() for row in range(height))

    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)
    with open(path, "wb") as handle:
        handle.write(b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0))
                     + chunk(b"IDAT", zlib.compress(raw, 9)) + chunk(b"IEND", b""))


def draw_map(path, design, grid, density, regions, boxes, least_rows, scale):
    unit = design["unit"]
    xs = [p[0] for p in design["die"]]
    ys = [p[1] for p in design["die"]]
    left, right, bottom, top = 70, 190, 60, 50
    width = round((max(xs) - min(xs)) / unit * scale)
    height = round((max(ys) - min(ys)) / unit * scale)
    image = numpy.full((height + top + bottom, width + left + right, 3), 255, dtype=numpy.uint8)

    def px(x):
        return left + round((x - min(xs)) / unit * scale)

    def py(y):
        return top + height - round((y - min(ys)) / unit * scale)

    def fill(box, colour):
        image[py(box[3]):py(box[1]), px(box[0]):px(box[2])] = colour

    def frame(box, colour, thick=1):
        x0, x1, y0, y1 = px(box[0]), px(box[2]), py(box[3]), py(box[1])
        image[y0:y0 + thick, x0:x1] = colour
        image[y1 - thick:y1, x0:x1] = colour
        image[y0:y1, x0:x0 + thick] = colour
        image[y0:y1, x1 - thick:x1] = colour

    # die, and the notch hatched where the bounding box leaves the die
    centres_x = min(xs) + (numpy.arange(width) + 0.5) / scale * unit
    centres_y = max(ys) - (numpy.arange(height) + 0.5) / scale * unit
    inside = inside_polygon(design["die"], centres_x, centres_y)
    hatch = (numpy.add.outer(numpy.arange(height), numpy.arange(width)) % 8) < 2
    plot = image[top:top + height, left:left + width]
    plot[~inside & hatch] = NOTCH

    # bins, then halos and macros over them
    origin, size = grid["origin"], grid["size"]
    whole = size[0] * size[1]
    for (row, column), value in numpy.ndenumerate(density):
        box = (origin[0] + column * size[0], origin[1] + row * size[1],
               origin[0] + (column + 1) * size[0], origin[1] + (row + 1) * size[1])
        colour = colour_of(value) if grid["free"][row, column] >= least_rows * whole else NO_ROWS
        if grid["free"][row, column] > 0 or grid["cells"][row, column] > 0:
            x0, x1 = max(left, px(box[0])), min(left + width, px(box[2]))
            y0, y1 = max(top, py(box[3])), min(top + height, py(box[1]))
            patch = image[y0:y1, x0:x1]
            patch[inside[y0 - top:y1 - top, x0 - left:x1 - left]] = colour
    for _, _, box, halo in design["macros"]:
        x0, x1, y0, y1 = max(left, px(halo[0])), min(left + width, px(halo[2])), max(top, py(halo[3])), min(top + height, py(halo[1]))
        patch = image[y0:y1, x0:x1]
        patch[inside[y0 - top:y1 - top, x0 - left:x1 - left]] = HALO
    for _, _, box, halo in design["macros"]:
        fill(box, MACRO)
        frame(box, (255, 255, 255))
    for box in design["blockages"]:
        frame(box, NOTCH)

    # outline of the die
    edge = numpy.zeros_like(inside)
    edge[1:, :] |= inside[1:, :] != inside[:-1, :]
    edge[:, 1:] |= inside[:, 1:] != inside[:, :-1]
    edge[0, :] |= inside[0, :]
    edge[-1, :] |= inside[-1, :]
    edge[:, 0] |= inside[:, 0]
    edge[:, -1] |= inside[:, -1]
    thick = edge.copy()
    thick[1:, :] |= edge[:-1, :]
    thick[:, 1:] |= edge[:, :-1]
    plot[thick] = INK

    # empty regions, numbered
    for number, box in enumerate(boxes, 1):
        frame(box, REGION, 2)
        draw_text(image, str(number), px(box[0]) + 4, py(box[3]) + 4, REGION)

    # axes in microns
    for tick in range(0, int((max(xs) - min(xs)) / unit) + 1, 20):
        x = px(min(xs) + tick * unit)
        image[top + height:top + height + 6, x] = INK
        draw_text(image, str(tick), x - text_width(str(tick), 2) // 2, top + height + 10, INK)
    for tick in range(0, int((max(ys) - min(ys)) / unit) + 1, 20):
        y = py(min(ys) + tick * unit)
        image[y, left - 6:left] = INK
        draw_text(image, str(tick), left - 10 - text_width(str(tick), 2), y - 7, INK)
    draw_text(image, "x (um)", left + width // 2 - text_width("x (um)", 2) // 2, top + height + 34, INK)
    draw_text(image, "y (um)", 4, top - 22, INK)
    draw_text(image, f"{design['design']}: cell area / free row area in {size[0] / unit:.2f} um bins",
              left, 12, INK)

    # colour bar and keys
    bar_x = left + width + 30
    for k in range(height):
        image[top + k, bar_x:bar_x + 20] = colour_of(1 - k / max(1, height - 1))
    for value in (0, 25, 50, 80, 100):
        y = top + round((1 - value / 100) * (height - 1))
        image[y, bar_x + 20:bar_x + 26] = INK
        draw_text(image, f"{value}%", bar_x + 30, y - 7, INK)
    keys = [(MACRO, "macro"), (HALO, "halo"), (NO_ROWS, "no rows"), (NOTCH, "notch"), (REGION, "empty")]
    for k, (colour, label) in enumerate(keys):
        y = top + k * 22
        image[y:y + 14, bar_x + 84:bar_x + 98] = colour
        draw_text(image, label, bar_x + 102, y + 4, INK, 1)
    write_png(path, image)


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("def_file")
    parser.add_argument("--out", required=True, help="prefix of the .png, .tsv and .txt files")
    parser.add_argument("--lef", action="append", default=[], help="more LEF files")
    parser.add_argument("--bin-sites", type=int, default=185)
    parser.add_argument("--bin-rows", type=int, default=37)
    parser.add_argument("--empty", type=float, default=0.25)
    parser.add_argument("--least-rows", type=float, default=0.10)
    parser.add_argument("--scale", type=float, default=4.0, help="pixels per micron")
    options = parser.parse_args()

    try:
        print(f"density-map: reading the LEF views and {options.def_file}")
        masters, sites = read_lefs(kit_lefs(options.lef))
        design = read_def(options.def_file, masters, sites)
    except (Unreadable, OSError) as error:
        print(f"density-map: ERROR {error}", file=sys.stderr)
        return 1

    # bin the core
    grid = analyse(design, options.bin_sites, options.bin_rows)
    density, label, regions = find_regions(grid, options.empty, options.least_rows)
    unit2 = design["unit"] ** 2
    whole = grid["size"][0] * grid["size"][1]
    counted = grid["free"] >= options.least_rows * whole
    boxes = [region_box(members, design, grid) for members in regions]
    order = sorted(range(len(regions)), key=lambda k: -sum(grid["free"][m] for m in regions[k]))
    regions = [regions[k] for k in order]
    boxes = [boxes[k] for k in order]
    print(f"density-map: {len(design['cells'])} cells, {len(design['taps'])} taps, {len(design['macros'])} macros, "
          f"{design['fill']} fill and decap cells left out, {grid['shape'][0]} x {grid['shape'][1]} bins")

    # bins
    with open(options.out + ".tsv", "w") as handle:
        handle.write("# Cell density by bin, written by scripts/density_map.py from " + options.def_file + "\n")
        handle.write("row\tcolumn\tx0_um\ty0_um\tx1_um\ty1_um\tfree_row_um2\tcell_um2\ttap_um2\tdensity\tregion\n")
        for (row, column), value in numpy.ndenumerate(density):
            x0 = (grid["origin"][0] + column * grid["size"][0]) / design["unit"]
            y0 = (grid["origin"][1] + row * grid["size"][1]) / design["unit"]
            region = label[row, column]
            region = order.index(region - 1) + 1 if region else 0
            handle.write(f"{row}\t{column}\t{x0:.3f}\t{y0:.3f}\t{x0 + grid['size'][0] / design['unit']:.3f}\t"
                         f"{y0 + grid['size'][1] / design['unit']:.3f}\t{grid['free'][row, column] / unit2:.2f}\t"
                         f"{grid['cells'][row, column] / unit2:.2f}\t{grid['taps'][row, column] / unit2:.2f}\t"
                         f"{value:.4f}\t{region or ''}\n")

    # summary
    die = polygon_area(design["die"])
    xs = [p[0] for p in design["die"]]
    ys = [p[1] for p in design["die"]]
    margin_x, margin_y = grid["origin"][0] - min(xs), grid["origin"][1] - min(ys)
    edges = list(zip(design["die"], design["die"][1:] + design["die"][:1]))
    core = (die - sum(abs(b[0] - a[0]) for a, b in edges) * margin_y
            - sum(abs(b[1] - a[1]) for a, b in edges) * margin_x + 4 * margin_x * margin_y)
    macro_area = sum((b[2] - b[0]) * (b[3] - b[1]) for _, _, b, _ in design["macros"])
    keepout_area = union_area([m[3] for m in design["macros"]])
    halo_area, core_sites = keepout_in_core(design, grid)
    row_area = sum((r[2] - r[0]) * r[3] for r in design["rows"])
    free_area = grid["free"].sum()
    cell_area = grid["cells"].sum()
    tap_area = grid["taps"].sum()
    lines = [
        f"DEF\t{options.def_file}",
        f"die\t{(max(xs) - min(xs)) / design['unit']:.3f} x {(max(ys) - min(ys)) / design['unit']:.3f} um, "
        f"bounding box {(max(xs) - min(xs)) * (max(ys) - min(ys)) / unit2:.1f} um2, outline {die / unit2:.1f} um2",
        f"core\t{core / unit2:.1f} um2 (outline inset by {margin_x / design['unit']:.3f} and "
        f"{margin_y / design['unit']:.3f} um, {core_sites / unit2:.1f} um2 on the site grid)",
        f"bins\t{grid['size'][0] / design['unit']:.3f} x {grid['size'][1] / design['unit']:.3f} um "
        f"({options.bin_sites} sites by {options.bin_rows} rows) from ({grid['origin'][0] / design['unit']:.3f}, "
        f"{grid['origin'][1] / design['unit']:.3f}), {grid['shape'][1]} columns by {grid['shape'][0]} rows, "
        f"{int(counted.sum())} with at least {options.least_rows:.0%} of a bin in free rows",
        f"cells\t{len(design['cells'])}, {cell_area / unit2:.1f} um2 ({cell_area / core:.1%} of the core)",
        f"taps\t{len(design['taps'])}, {tap_area / unit2:.1f} um2 ({tap_area / core:.1%} of the core)",
        f"macros\t{len(design['macros'])}, {macro_area / unit2:.1f} um2 ({macro_area / core:.1%} of the core)",
        f"halos\t{halo_area / unit2:.1f} um2 inside the core ({halo_area / core:.1%} of the core), "
        f"{(keepout_area - macro_area) / unit2:.1f} um2 in all",
        f"rows\t{row_area / unit2:.1f} um2, of which {free_area / unit2:.1f} um2 free "
        f"({free_area / core:.1%} of the core)",
        f"fill\t{design['fill']} fill and decap cells left out",
        f"density\t{cell_area / free_area:.1%} overall (cell area over free row area)",
        f"below 20%\t{int((counted & (density < 0.2)).sum())} bins",
        f"below 50%\t{int((counted & (density < 0.5)).sum())} bins",
        f"above 80%\t{int((counted & (density > 0.8)).sum())} bins",
    ]
    low = counted & (density < options.empty)
    lines.append(f"below {options.empty:.0%}\t{int(low.sum())} bins, {grid['free'][low].sum() / unit2:.1f} um2 of free "
                 f"rows ({grid['free'][low].sum() / core:.1%} of the core) holding {grid['cells'][low].sum() / unit2:.1f}"
                 f" um2 of cells")
    lines.append(f"empty regions\t{len(regions)} (edge-connected bins below {options.empty:.0%})")
    lines.append("region\tbins\tx0_um\ty0_um\tx1_um\ty1_um\tfree_row_um2\tcell_um2\tdensity\tbeside")
    for number, (members, box) in enumerate(zip(regions, boxes), 1):
        free = sum(grid["free"][m] for m in members)
        cells = sum(grid["cells"][m] for m in members)
        near = neighbours(box, design, design["unit"])
        lines.append(f"{number}\t{len(members)}\t{box[0] / design['unit']:.2f}\t{box[1] / design['unit']:.2f}\t"
                     f"{box[2] / design['unit']:.2f}\t{box[3] / design['unit']:.2f}\t{free / unit2:.1f}\t"
                     f"{cells / unit2:.1f}\t{cells / free:.1%}\t{', '.join(near) or '-'}")
    with open(options.out + ".txt", "w") as handle:
        handle.write("\n".join(lines) + "\n")
    for line in lines:
        print("density-map: " + line.replace("\t", "  "))

    draw_map(options.out + ".png", design, grid, density, regions, boxes, options.least_rows, options.scale)
    print(f"density-map: wrote {options.out}.png, .tsv and .txt")
    return 0


if __name__ == "__main__":
    sys.exit(main())
