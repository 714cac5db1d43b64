#!/usr/bin/env python3
"""Routing congestion map

congestion_map.py GUIDE DEF --out PREFIX [--tech-lef FILE] [--lef FILE ...]
                  [--layers M2-M7] [--route-log LOG] [--scale 3.5]

Reads the global router's guides (for each net its name, then "(", lines "x0 y0 x1 y1 LAYER"
in database units, then ")") and the globally routed DEF, and gives every gcell and routing
layer a demand and a capacity. The gcell pitch is read from the guides, whose rectangles
snap to the router's gcell grid, and the grid starts at the die's lower-left corner with the
last column and row running to the die edge.

Demand is the number of distinct nets whose guides cover the gcell on the layer, so a guide
that spans several gcells counts in each. Capacity is the number of the layer's
preferred-direction tracks (DEF TRACKS) that cross the gcell, each weighted by the share of
its length in the gcell that is free. A track is taken where an obstruction would leave a
minimum-width wire on it short of minimum spacing (the layer's WIDTH and SPACING in the
technology LEF). Obstructions are the cells' LEF OBS (the SRAMs' full blocks on M1 to M4 and
the flops' M2 shapes), the DEF's layer blockages (the notch), and the power grid's wires and
via metal from SPECIALNETS. Capacity is the raw track count, without the router's own layer
adjustments. A gcell whose centre lies outside the die is left out, and a layer's ratio is
only given where the gcell holds at least one free track. Demand over less than that (pin
access through macro OBS) is counted apart.

Writes PREFIX.png (the worst layer's demand over capacity per gcell above, and the sums of
the horizontal and of the vertical layers below, with the die, macros and notch drawn),
PREFIX.tsv (one line per gcell inside the die) and PREFIX.txt (gcell grid, per-layer totals
beside the router's own final congestion report when --route-log is given, the share of
gcells above 80% and 100%, and the ten tightest gcells near the macros and away from them).

The router's own demand counts the gcell edges that a net's wires cross, so the summary also
gives per layer the nets that cover both gcells of an edge along the layer's direction. Guides
cover whole gcells at every via and pin, which crosses no edge, so guide demand runs well
above the router's on M2 and M3, where the pins and the via stacks of short nets are.

Exits 1 on a guide, DEF or LEF that it cannot read in full: a guide line that does not parse,
a net left open at the end of the file, fewer nets than the route log's count of routed nets,
a layer that the LEF does not define, guides off the gcell grid, a DEF cut short or without
TRACKS for a layer, an unknown master or via, or a route log without the report.
"""
import argparse
import glob
import math
import os
import re
import sys
import time

import numpy

from density_map import draw_text, inside_polygon, text_width, write_png

WIRING = ("ROUTED", "NEW", "FIXED", "COVER", "SHIELD")
ORIENTS = ("N", "S", "E", "W", "FN", "FS", "FE", "FW")
COLOURS = [(0.0, (48, 18, 59)), (0.2, (62, 100, 214)), (0.4, (38, 188, 225)), (0.6, (71, 247, 130)),
           (0.8, (232, 216, 48)), (1.0, (250, 120, 30)), (1.25, (200, 20, 20))]
TOP = 1.25
NOTCH = (150, 150, 150)
EMPTY = (235, 235, 235)
INK = (0, 0, 0)
MACRO = (255, 255, 255)


class Unreadable(Exception):
    pass


# LEF

def lef_text(path):
    """Text of a LEF file without comments and quoted property strings."""
    lines = [line.split("#", 1)[0] for line in open(path)]
    return re.sub(r'"[^"]*"', " ", "\n".join(lines), flags=re.S)


def read_tech(path):
    """Return {layer: {type, direction, width, spacing}} in dbu and the LEF's dbu per micron, and its vias."""
    text = lef_text(path)
    units = re.search(r"DATABASE\s+MICRONS\s+(\d+)", text)
    if not units:
        raise Unreadable(f"{path}: no DATABASE MICRONS")
    unit = int(units.group(1))
    layers = {}
    for match in re.finditer(r"^\s*LAYER\s+(\S+)\s*$(.*?)^\s*END\s+\1\s*$", text, re.M | re.S):
        name, body = match.groups()
        kind = re.search(r"^\s*TYPE\s+(\S+)\s*;", body, re.M)
        layer = {"type": kind.group(1) if kind else "", "direction": None, "width": 0, "spacing": 0}
        if layer["type"] == "ROUTING":
            direction = re.search(r"^\s*DIRECTION\s+(HORIZONTAL|VERTICAL)\s*;", body, re.M)
            width = re.search(r"^\s*WIDTH\s+([\d.]+)\s*;", body, re.M)
            spacing = (re.search(r"^\s*SPACING\s+([\d.]+)\s*;", body, re.M)
                       or re.search(r"SPACINGTABLE\s+PARALLELRUNLENGTH[\s\d.]+WIDTH\s+[\d.]+\s+([\d.]+)", body))
            if not (direction and width):
                raise Unreadable(f"{path}: routing layer {name} lacks DIRECTION or WIDTH")
            layer.update(direction=direction.group(1), width=round(float(width.group(1)) * unit),
                         spacing=round(float(spacing.group(1)) * unit) if spacing else None)
        layers[name] = layer
    if not any(layer["type"] == "ROUTING" for layer in layers.values()):
        raise Unreadable(f"{path}: no routing layers")
    vias = {}
    for match in re.finditer(r"^\s*VIA\s+(\S+)[^\n]*$(.*?)^\s*END\s+\1\s*$", text, re.M | re.S):
        vias[match.group(1)] = lef_shapes(match.group(2), unit, path)
    return layers, unit, vias


def lef_shapes(body, unit, path):
    """LAYER and RECT statements of a LEF block as [(layer, x0, y0, x1, y1)] in dbu."""
    shapes = []
    layer = None
    for statement in body.split(";"):
        words = statement.split()
        if not words:
            continue
        if words[0] == "LAYER":
            layer = words[1]
        elif words[0] == "RECT":
            values = words[3:] if words[1] == "MASK" else words[1:]
            if len(values) != 4 or layer is None:
                raise Unreadable(f"{path}: cannot read RECT {' '.join(words[1:])}")
            x0, y0, x1, y1 = (round(float(v) * unit) for v in values)
            shapes.append((layer, min(x0, x1), min(y0, y1), max(x0, x1), max(y0, y1)))
        elif words[0] == "POLYGON":
            raise Unreadable(f"{path}: OBS polygons are not read (LAYER {layer})")
    return shapes


def read_masters(files, unit):
    """Return {master: (width, height, obstructions, class)} in dbu."""
    masters = {}
    for path in files:
        text = lef_text(path)
        for match in re.finditer(r"^\s*MACRO\s+(\S+)\s*$(.*?)^\s*END\s+\1\s*$", text, re.M | re.S):
            name, body = match.groups()
            size = re.search(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)\s*;", body, re.M)
            if not size:
                raise Unreadable(f"{path}: MACRO {name} has no SIZE")
            clazz = re.search(r"^\s*CLASS\s+(\S+)", body, re.M)
            obs = re.search(r"^\s*OBS\s*$(.*?)^\s*END\s*$", body, re.M | re.S)
            shapes = lef_shapes(obs.group(1), unit, path) if obs else []
            masters.setdefault(name, (round(float(size.group(1)) * unit), round(float(size.group(2)) * unit),
                                      shapes, clazz.group(1) if clazz else "CORE"))
    return masters


def kit_lefs(tech, extra):
    kit = os.environ.get("PLATFORM_DIR", os.path.join(os.environ.get("FLOW_HOME", ""), "platforms/asap7"))
    folder = os.path.join(kit, "lef")
    tech = tech or os.path.join(folder, "asap7_tech_1x_201209.lef")
    files = []
    for pattern in ("asap7sc7p5t_28_L_*.lef", "asap7sc7p5t_28_SL_*.lef", "fakeram_*.lef", "fakeregfile_*.lef"):
        found = sorted(glob.glob(os.path.join(folder, pattern)))
        if not found:
            raise Unreadable(f"no {pattern} under {folder} (set PLATFORM_DIR)")
        files += found
    return tech, files + list(extra)


# DEF

def section(text, name, path):
    start = re.search(rf"^\s*{name}\s+(\d+)\s*;", text, re.M)
    if not start:
        return None, 0
    end = text.find(f"END {name}", start.end())
    if end < 0:
        raise Unreadable(f"{path}: {name} has no END {name}")
    return text[start.end():end], int(start.group(1))


def place(box, origin, orient, width, height):
    """Move a master's box to a placed instance (DEF orientation, origin at the placed box's corner)."""
    x0, y0, x1, y1 = box
    if orient == "N":
        corners = (x0, y0, x1, y1)
    elif orient == "S":
        corners = (width - x1, height - y1, width - x0, height - y0)
    elif orient == "FN":
        corners = (width - x1, y0, width - x0, y1)
    elif orient == "FS":
        corners = (x0, height - y1, x1, height - y0)
    elif orient == "W":
        corners = (height - y1, x0, height - y0, x1)
    elif orient == "E":
        corners = (y0, width - x1, y1, width - x0)
    elif orient == "FW":
        corners = (y0, x0, y1, x1)
    else:
        corners = (height - y1, width - x1, height - y0, width - x0)
    return (origin[0] + corners[0], origin[1] + corners[1], origin[0] + corners[2], origin[1] + corners[3])


def def_vias(text, path, layers, lef_vias):
    """Metal shapes of the DEF's own vias and the LEF's vias: {via: [(layer, x0, y0, x1, y1)]}."""
    vias = {name: [s for s in shapes if s[0] in layers and layers[s[0]]["type"] == "ROUTING"]
            for name, shapes in lef_vias.items()}
    body, declared = section(text, "VIAS", path)
    count = 0
    for entry in (body or "").split(";"):
        if not entry.strip():
            continue
        match = re.match(r"\s*-\s+(\S+)(.*)", entry, re.S)
        if not match:
            raise Unreadable(f"{path}: cannot read via {entry.strip()[:80]}")
        count += 1
        name, rest = match.groups()
        shapes = []
        for layer, x0, y0, x1, y1 in re.findall(
                r"\+\s*RECT\s+(\S+)\s+(?:\+\s*MASK\s+\d+\s+)?\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", rest):
            shapes.append((layer, min(int(x0), int(x1)), min(int(y0), int(y1)), max(int(x0), int(x1)),
                           max(int(y0), int(y1))))
        if "VIARULE" in rest:
            fields = {}
            for key, value in re.findall(r"\+\s*(CUTSIZE|LAYERS|CUTSPACING|ENCLOSURE|ROWCOL|ORIGIN|OFFSET)\s+"
                                         r"([^+]*)", rest):
                fields[key] = value.split()
            if not all(k in fields for k in ("CUTSIZE", "LAYERS", "CUTSPACING", "ENCLOSURE")):
                raise Unreadable(f"{path}: via {name} lacks a VIARULE parameter")
            cut_x, cut_y = (int(v) for v in fields["CUTSIZE"])
            space_x, space_y = (int(v) for v in fields["CUTSPACING"])
            rows, columns = (int(v) for v in fields.get("ROWCOL", ["1", "1"]))
            bottom_x, bottom_y, top_x, top_y = (int(v) for v in fields["ENCLOSURE"])
            origin_x, origin_y = (int(v) for v in fields.get("ORIGIN", ["0", "0"]))
            offsets = [int(v) for v in fields.get("OFFSET", ["0", "0", "0", "0"])]
            half_x = (columns * cut_x + (columns - 1) * space_x) / 2
            half_y = (rows * cut_y + (rows - 1) * space_y) / 2
            bottom, _, top = fields["LAYERS"]
            for layer, ex, ey, dx, dy in ((bottom, bottom_x, bottom_y, offsets[0], offsets[1]),
                                          (top, top_x, top_y, offsets[2], offsets[3])):
                cx, cy = origin_x + dx, origin_y + dy
                shapes.append((layer, math.floor(cx - half_x - ex), math.floor(cy - half_y - ey),
                               math.ceil(cx + half_x + ex), math.ceil(cy + half_y + ey)))
        if "POLYGON" in rest:
            raise Unreadable(f"{path}: via {name} has polygons, which are not read")
        for shape in shapes:
            if shape[0] not in layers:
                raise Unreadable(f"{path}: via {name} is on layer {shape[0]}, which the LEF does not define")
        vias[name] = [s for s in shapes if layers[s[0]]["type"] == "ROUTING"]
    if count != declared:
        raise Unreadable(f"{path}: VIAS declares {declared} and {count} were read")
    return vias


def special_wires(text, path, layers, vias):
    """Metal shapes of the SPECIALNETS wiring and vias as [(layer, x0, y0, x1, y1)]."""
    body, declared = section(text, "SPECIALNETS", path)
    if body is None:
        raise Unreadable(f"{path}: no SPECIALNETS (the power grid)")
    shapes = []
    nets = 0
    for statement in body.split(";"):
        words = re.findall(r"[()]|[^\s()]+", statement)
        if not words:
            continue
        if words[0] != "-":
            raise Unreadable(f"{path}: cannot read special net {' '.join(words[:6])}")
        nets += 1
        k = 0
        while k < len(words):
            if words[k] in WIRING:
                if words[k] == "SHIELD":
                    k += 1
                layer, width = words[k + 1], words[k + 2]
                if layer not in layers:
                    raise Unreadable(f"{path}: special wire on layer {layer}, which the LEF does not define")
                width = int(width)
                k += 3
                points = []
                while k < len(words):
                    word = words[k]
                    if word == "+" and k + 1 < len(words) and words[k + 1] in ("SHAPE", "STYLE", "MASK"):
                        k += 3
                    elif word == "MASK":
                        k += 2
                    elif word == "(":
                        close = words.index(")", k)
                        values = words[k + 1:close]
                        if len(values) < 2:
                            raise Unreadable(f"{path}: cannot read point ( {' '.join(values)} )")
                        last = points[-1] if points else (None, None)
                        x = last[0] if values[0] == "*" else int(values[0])
                        y = last[1] if values[1] == "*" else int(values[1])
                        if x is None or y is None:
                            raise Unreadable(f"{path}: '*' in the first point of a special wire")
                        points.append((x, y))
                        k = close + 1
                    elif word in WIRING or word == "+":
                        break
                    else:
                        if word not in vias:
                            raise Unreadable(f"{path}: special net via {word} is defined in neither the DEF nor "
                                             "the LEF")
                        if k + 1 < len(words) and words[k + 1] == "DO":
                            raise Unreadable(f"{path}: via arrays (DO ... BY) in special wiring are not read")
                        if not points:
                            raise Unreadable(f"{path}: via {word} without a point")
                        x, y = points[-1]
                        shapes += [(layer_name, x + x0, y + y0, x + x1, y + y1)
                                   for layer_name, x0, y0, x1, y1 in vias[word]]
                        k += 1
                half = width // 2
                for (x0, y0), (x1, y1) in zip(points, points[1:]):
                    if x0 != x1 and y0 != y1:
                        raise Unreadable(f"{path}: diagonal special wire ({x0} {y0}) ({x1} {y1})")
                    if y0 == y1:
                        shapes.append((layer, min(x0, x1), y0 - half, max(x0, x1), y0 + width - half))
                    else:
                        shapes.append((layer, x0 - half, min(y0, y1), x0 + width - half, max(y0, y1)))
            elif words[k] == "+" and k + 1 < len(words) and words[k + 1] == "RECT":
                layer = words[k + 2]
                values = [int(v) for v in words[k + 3:k + 11] if v not in "()"]
                shapes.append((layer, min(values[0], values[2]), min(values[1], values[3]),
                               max(values[0], values[2]), max(values[1], values[3])))
                k += 10
            elif words[k] == "+" and k + 1 < len(words) and words[k + 1] == "POLYGON":
                raise Unreadable(f"{path}: special net polygons are not read")
            else:
                k += 1
    if nets != declared:
        raise Unreadable(f"{path}: SPECIALNETS declares {declared} and {nets} were read")
    return shapes


def read_def(path, layers, masters, lef_vias):
    text = open(path).read()
    if not re.search(r"^\s*END DESIGN", text, re.M):
        raise Unreadable(f"{path}: no END DESIGN, the file is cut short")
    design = re.search(r"^\s*DESIGN\s+(\S+)\s*;", text, re.M)
    units = re.search(r"^\s*UNITS DISTANCE MICRONS\s+(\d+)\s*;", text, re.M)
    if not units:
        raise Unreadable(f"{path}: no UNITS DISTANCE MICRONS")
    area = re.search(r"^\s*DIEAREA\s+([^;]*);", text, re.M)
    if not area:
        raise Unreadable(f"{path}: no DIEAREA")
    die = [(int(x), int(y)) for x, y in re.findall(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)", area.group(1))]
    if len(die) == 2:
        (x0, y0), (x1, y1) = die
        die = [(x0, y0), (x0, y1), (x1, y1), (x1, y0)]
    if len(die) < 4:
        raise Unreadable(f"{path}: DIEAREA has {len(die)} points")

    # tracks by layer, duplicates merged
    tracks = {}
    for line in re.findall(r"^\s*TRACKS\s[^;]*;", text, re.M):
        match = re.match(r"\s*TRACKS\s+([XY])\s+(-?\d+)\s+DO\s+(\d+)\s+STEP\s+(\d+)\s+(?:MASK\s+\d+\s+(?:SAMEMASK\s+)?)?"
                         r"LAYER\s+([^;]+);", line)
        if not match:
            raise Unreadable(f"{path}: cannot read {line.strip()}")
        axis, start, count, step, names = match.groups()
        for name in names.split():
            if name not in layers:
                raise Unreadable(f"{path}: TRACKS on layer {name}, which the LEF does not define")
            values = int(start) + int(step) * numpy.arange(int(count), dtype=numpy.int64)
            tracks.setdefault((name, axis), []).append(values)
    if not tracks:
        raise Unreadable(f"{path}: no TRACKS")
    tracks = {key: numpy.unique(numpy.concatenate(parts)) for key, parts in tracks.items()}

    # components and their obstructions
    body, declared = section(text, "COMPONENTS", path)
    if body is None:
        raise Unreadable(f"{path}: no COMPONENTS")
    obstructions = []
    macros = []
    unknown = set()
    count = 0
    for match in re.finditer(r"^\s*-\s+(\S+)\s+(\S+)([^;]*);", body, re.M):
        count += 1
        name, master, rest = match.groups()
        if master not in masters:
            unknown.add(master)
            continue
        width, height, shapes, clazz = masters[master]
        placed = re.search(r"\+\s*(PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", rest)
        if not placed:
            raise Unreadable(f"{path}: component {name} is not placed")
        orient = placed.group(4)
        if orient not in ORIENTS:
            raise Unreadable(f"{path}: component {name} has orientation {orient}")
        origin = (int(placed.group(2)), int(placed.group(3)))
        for layer, *box in shapes:
            obstructions.append((layer,) + place(box, origin, orient, width, height))
        if clazz == "BLOCK":
            macros.append((name, master, place((0, 0, width, height), origin, orient, width, height)))
    if unknown:
        raise Unreadable(f"{path}: masters in no LEF ({len(unknown)}): " + ", ".join(sorted(unknown)[:5]))
    if count != declared:
        raise Unreadable(f"{path}: COMPONENTS declares {declared} and {count} were read")

    # routing blockages, the notch among them
    blockages = []
    body, declared = section(text, "BLOCKAGES", path)
    count = 0
    for entry in (body or "").split(";"):
        if not entry.strip():
            continue
        count += 1
        match = re.match(r"\s*-\s+LAYER\s+(\S+)", entry)
        if not match:
            continue
        if "POLYGON" in entry:
            raise Unreadable(f"{path}: layer blockage polygons are not read: {entry.strip()[:80]}")
        layer = match.group(1)
        if layer not in layers:
            raise Unreadable(f"{path}: blockage on layer {layer}, which the LEF does not define")
        for box in re.findall(r"RECT\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", entry):
            x0, y0, x1, y1 = (int(v) for v in box)
            blockages.append((layer, min(x0, x1), min(y0, y1), max(x0, x1), max(y0, y1)))
    if count != declared:
        raise Unreadable(f"{path}: BLOCKAGES declares {declared} and {count} were read")

    # power grid
    vias = def_vias(text, path, layers, lef_vias)
    power = special_wires(text, path, layers, vias)

    # signal net names
    body, declared = section(text, "NETS", path)
    if body is None:
        raise Unreadable(f"{path}: no NETS")
    nets = set(re.findall(r"^\s*-\s+(\S+)", body, re.M))
    if len(nets) != declared:
        raise Unreadable(f"{path}: NETS declares {declared} and {len(nets)} were read")

    return {"design": design.group(1) if design else "design", "unit": int(units.group(1)), "die": die,
            "tracks": tracks, "obstructions": obstructions, "macros": macros, "blockages": blockages,
            "power": power, "nets": nets}


# guides

def read_guides(path, layers):
    """Return net names, and per rectangle the net index, layer name and box, from a guide file."""
    names = []
    rows = []
    layer_of = []
    with open(path) as handle:
        text = handle.read()
    if not text.strip():
        raise Unreadable(f"{path}: empty guide file")
    lines = text.split("\n")
    state = "name"
    for number, line in enumerate(lines, 1):
        words = line.split()
        if not words:
            continue
        if state == "name":
            if len(words) != 1 or words[0] in "()":
                raise Unreadable(f"{path}:{number}: expected a net name, read '{line.strip()[:80]}'")
            names.append(words[0])
            state = "open"
        elif state == "open":
            if words != ["("]:
                raise Unreadable(f"{path}:{number}: expected '(' after net {names[-1]}, read '{line.strip()[:80]}'")
            state = "rect"
        elif words == [")"]:
            state = "name"
        else:
            if len(words) != 5:
                raise Unreadable(f"{path}:{number}: cannot read guide '{line.strip()[:80]}'")
            try:
                rows.append((len(names) - 1, int(words[0]), int(words[1]), int(words[2]), int(words[3])))
            except ValueError:
                raise Unreadable(f"{path}:{number}: cannot read guide '{line.strip()[:80]}'") from None
            layer_of.append(words[4])
    if state != "name":
        raise Unreadable(f"{path}: ends inside net {names[-1]}, the file is cut short")
    if not rows:
        raise Unreadable(f"{path}: no guides")
    unknown = sorted(set(layer_of) - set(layers))
    if unknown:
        raise Unreadable(f"{path}: guides on layers that the LEF does not define: {', '.join(unknown)}")
    boxes = numpy.array(rows, dtype=numpy.int64)
    if numpy.any(boxes[:, 3] <= boxes[:, 1]) or numpy.any(boxes[:, 4] <= boxes[:, 2]):
        raise Unreadable(f"{path}: guides with no area")
    return names, boxes, numpy.array(layer_of)


def gcell_grid(boxes, die):
    """Infer the gcell pitch from the guide corners and return the gcell edges along x and y."""
    xs = [p[0] for p in die]
    ys = [p[1] for p in die]
    left, right, bottom, top = min(xs), max(xs), min(ys), max(ys)
    widths = numpy.concatenate([boxes[:, 3] - boxes[:, 1], boxes[:, 4] - boxes[:, 2]])
    values, counts = numpy.unique(widths, return_counts=True)
    pitch = int(values[numpy.argmax(counts)])
    if pitch <= 0:
        raise Unreadable("cannot infer the gcell pitch from the guides")
    edges = []
    for low, high in ((left, right), (bottom, top)):
        count = max(1, (high - low) // pitch)
        edges.append(numpy.append(low + pitch * numpy.arange(count, dtype=numpy.int64), high))
    corners = numpy.concatenate([boxes[:, 1], boxes[:, 3]]), numpy.concatenate([boxes[:, 2], boxes[:, 4]])
    off = sum(int((~numpy.isin(c, e)).sum()) for c, e in zip(corners, edges))
    if off:
        raise Unreadable(f"{off} guide corners are off the {pitch} dbu gcell grid from the die corner")
    return pitch, edges[0], edges[1]


# demand and capacity

def expand(first, count):
    """Indices first[k] .. first[k] + count[k] - 1 for every k, and the k of each."""
    owner = numpy.repeat(numpy.arange(len(first)), count)
    offset = numpy.arange(int(count.sum())) - numpy.repeat(numpy.cumsum(count) - count, count)
    return first[owner] + offset, owner


def count_demand(boxes, layer_of, layers, horizontal, x_edges, y_edges, nets):
    """Distinct nets per layer and gcell, the same over all layers, and per layer the nets that
    cover two neighbouring gcells along the preferred direction (the router's edge usage)."""
    columns, rows = len(x_edges) - 1, len(y_edges) - 1
    cells = columns * rows
    index = {name: k for k, name in enumerate(layers)}
    chosen = numpy.array([name in index for name in layer_of])
    boxes = boxes[chosen]
    layer = numpy.array([index[name] for name in layer_of[chosen]], dtype=numpy.int64)
    c0 = numpy.searchsorted(x_edges, boxes[:, 1], "right") - 1
    c1 = numpy.searchsorted(x_edges, boxes[:, 3], "left") - 1
    r0 = numpy.searchsorted(y_edges, boxes[:, 2], "right") - 1
    r1 = numpy.searchsorted(y_edges, boxes[:, 4], "left") - 1
    c0, r0 = numpy.clip(c0, 0, columns - 1), numpy.clip(r0, 0, rows - 1)
    c1, r1 = numpy.clip(c1, c0, columns - 1), numpy.clip(r1, r0, rows - 1)
    width = c1 - c0 + 1
    height = r1 - r0 + 1
    flat, owner = expand(numpy.zeros(len(boxes), dtype=numpy.int64), width * height)
    column = c0[owner] + flat % width[owner]
    row = r0[owner] + flat // width[owner]
    cell = row * columns + column
    net = boxes[owner, 0]
    by_layer = numpy.unique((layer[owner] * cells + cell) * nets + net)
    used = numpy.bincount(by_layer // nets, minlength=len(layers) * cells).reshape(len(layers), rows, columns)
    any_layer = numpy.unique(cell * nets + net)
    total = numpy.bincount(any_layer // nets, minlength=cells).reshape(rows, columns)

    # count the gcell edges crossed along each layer's direction
    crossing = []
    place = by_layer // nets % cells
    for k in range(len(layers)):
        mine = by_layer // (cells * nets) == k
        if horizontal[k]:
            step, edge = nets, place[mine] % columns < columns - 1
        else:
            step, edge = columns * nets, place[mine] // columns < rows - 1
        wanted = by_layer[mine][edge] + step
        found = numpy.searchsorted(by_layer, wanted)
        found = numpy.minimum(found, len(by_layer) - 1)
        crossing.append(int((by_layer[found] == wanted).sum()))
    return used, total, crossing, int(chosen.sum())


def track_capacity(tracks, cross_edges, along_edges, obstacles, margin, spacing):
    """Free share of every track summed per gcell, as an array [cross gcell, along gcell]."""
    lengths = numpy.diff(along_edges).astype(float)
    cross = numpy.searchsorted(cross_edges, tracks, "right") - 1
    inside = (cross >= 0) & (cross < len(cross_edges) - 1) & (tracks < cross_edges[-1])
    capacity = numpy.zeros((len(cross_edges) - 1, len(along_edges) - 1))
    counts = numpy.bincount(cross[inside], minlength=len(cross_edges) - 1)
    capacity += counts[:, None]
    if not len(obstacles):
        return capacity

    # tracks that each obstacle takes
    a0, b0, a1, b1 = (obstacles[:, k] for k in range(4))
    first = numpy.searchsorted(tracks, b0 - margin, "right")
    last = numpy.searchsorted(tracks, b1 + margin, "left")
    count = numpy.maximum(last - first, 0)
    track, owner = expand(first, count)
    start = numpy.maximum(a0[owner] - spacing, along_edges[0])
    end = numpy.minimum(a1[owner] + spacing, along_edges[-1])
    keep = (end > start) & inside[track]
    track, start, end = track[keep], start[keep], end[keep]
    if not len(track):
        return capacity

    # merge the blocked intervals of each track
    scale = int(along_edges[-1] - along_edges[0] + 2 * spacing + 2)
    key_start = track * scale + (start - along_edges[0])
    key_end = track * scale + (end - along_edges[0])
    order = numpy.argsort(key_start, kind="stable")
    key_start, key_end, track = key_start[order], key_end[order], track[order]
    reach = numpy.maximum.accumulate(key_end)
    fresh = numpy.ones(len(track), dtype=bool)
    fresh[1:] = key_start[1:] > reach[:-1]
    groups = numpy.flatnonzero(fresh)
    merged_track = track[groups]
    merged_start = key_start[groups] - merged_track * scale + along_edges[0]
    merged_end = numpy.maximum.reduceat(key_end, groups) - merged_track * scale + along_edges[0]

    # spread each merged interval over the gcells along the track
    c0 = numpy.searchsorted(along_edges, merged_start, "right") - 1
    c1 = numpy.searchsorted(along_edges, merged_end, "left") - 1
    column, owner = expand(c0, c1 - c0 + 1)
    overlap = (numpy.minimum(merged_end[owner], along_edges[column + 1])
               - numpy.maximum(merged_start[owner], along_edges[column]))
    row = cross[merged_track[owner]]
    blocked = numpy.bincount(row * len(lengths) + column, weights=overlap / lengths[column],
                             minlength=capacity.size).reshape(capacity.shape)
    return capacity - blocked


def capacities(design, tech, layers, x_edges, y_edges):
    """Capacity per layer and gcell [layer, row, column], and the number of tracks of each layer."""
    result = numpy.zeros((len(layers), len(y_edges) - 1, len(x_edges) - 1))
    counts = {}
    sources = {"cells": design["obstructions"], "blockages": design["blockages"], "power": design["power"]}
    for k, name in enumerate(layers):
        direction = tech[name]["direction"]
        axis = "Y" if direction == "HORIZONTAL" else "X"
        if (name, axis) not in design["tracks"]:
            raise Unreadable(f"no TRACKS {axis} for {name}, its preferred direction ({direction.lower()})")
        tracks = design["tracks"][(name, axis)]
        if tech[name]["spacing"] is None:
            raise Unreadable(f"the LEF gives no minimum spacing for {name}")
        margin = tech[name]["width"] / 2 + tech[name]["spacing"]
        spacing = tech[name]["spacing"]
        boxes = numpy.array([s[1:] for group in sources.values() for s in group if s[0] == name],
                            dtype=numpy.int64).reshape(-1, 4)
        if direction == "HORIZONTAL":
            result[k] = track_capacity(tracks, y_edges, x_edges, boxes, margin, spacing)
        else:
            result[k] = track_capacity(tracks, x_edges, y_edges, boxes[:, [1, 0, 3, 2]], margin, spacing).T
        counts[name] = len(tracks)
    return result, counts


# route log

def router_report(path):
    """Per layer (resource, demand, usage %) from the last final congestion report of a route log,
    and the number of nets that the router routed."""
    text = open(path).read()
    at = text.rfind("Final congestion report")
    if at < 0:
        raise Unreadable(f"{path}: no final congestion report of the global router")
    report = {}
    for line in text[at:].splitlines()[1:]:
        match = re.match(r"\s*(\S+)\s+(\d+)\s+(\d+)\s+([\d.]+)%", line)
        if match:
            report[match.group(1)] = (int(match.group(2)), int(match.group(3)), float(match.group(4)))
        elif report and not line.startswith("-"):
            break
    if not report:
        raise Unreadable(f"{path}: cannot read the final congestion report")
    routed = re.search(r"Routed nets:\s*(\d+)", text[at:])
    if not routed:
        raise Unreadable(f"{path}: no count of routed nets after the final congestion report")
    return report, int(routed.group(1))


# picture

def colour_of(value):
    value = min(TOP, max(0.0, value))
    for (v0, c0), (v1, c1) in zip(COLOURS, COLOURS[1:]):
        if value <= v1:
            t = (value - v0) / (v1 - v0)
            return tuple(round(a + t * (b - a)) for a, b in zip(c0, c1))
    return COLOURS[-1][1]


def paint(image, ratio, valid, design, x_edges, y_edges, left, top, scale, title):
    """Draw one map with its lower-left corner of the die at pixel (left, top + height)."""
    unit = design["unit"]
    xs = [p[0] for p in design["die"]]
    ys = [p[1] for p in design["die"]]
    width = round((max(xs) - min(xs)) / unit * scale)
    height = round((max(ys) - min(ys)) / unit * scale)
    centres_x = min(xs) + (numpy.arange(width) + 0.5) / scale * unit
    centres_y = max(ys) - (numpy.arange(height) + 0.5) / scale * unit
    inside = inside_polygon(design["die"], centres_x, centres_y)
    column = numpy.clip(numpy.searchsorted(x_edges, centres_x, "right") - 1, 0, len(x_edges) - 2)
    row = numpy.clip(numpy.searchsorted(y_edges, centres_y, "right") - 1, 0, len(y_edges) - 2)

    # gcells through a colour table
    steps = 256
    table = numpy.array([colour_of(TOP * k / (steps - 1)) for k in range(steps)], dtype=numpy.uint8)
    values = ratio[numpy.ix_(row, column)]
    level = numpy.clip(numpy.nan_to_num(values) / TOP * (steps - 1), 0, steps - 1).astype(int)
    plot = table[level]
    plot[~valid[numpy.ix_(row, column)]] = EMPTY
    hatch = (numpy.add.outer(numpy.arange(height), numpy.arange(width)) % 8) < 2
    plot[~inside] = 255
    plot[~inside & hatch] = NOTCH
    image[top:top + height, left:left + width] = plot

    def px(x):
        return left + round((x - min(xs)) / unit * scale)

    def py(y):
        return top + height - round((y - min(ys)) / unit * scale)

    # macros
    for _, _, box in design["macros"]:
        x0, x1, y0, y1 = px(box[0]), px(box[2]), py(box[3]), py(box[1])
        for a, b, c, d in ((y0, y0 + 1, x0, x1), (y1 - 1, y1, x0, x1), (y0, y1, x0, x0 + 1), (y0, y1, x1 - 1, x1)):
            image[a:b, c:d] = MACRO

    # die outline
    edge = numpy.zeros_like(inside)
    edge[1:, :] |= inside[1:, :] != inside[:-1, :]
    edge[:, 1:] |= inside[:, 1:] != inside[:, :-1]
    edge[0, :] |= inside[0, :]
    edge[-1, :] |= inside[-1, :]
    edge[:, 0] |= inside[:, 0]
    edge[:, -1] |= inside[:, -1]
    image[top:top + height, left:left + width][edge] = INK

    # axes in microns
    zoom = 2 if scale >= 3 else 1
    step = 20 if scale >= 3 else 40
    for tick in range(0, int((max(xs) - min(xs)) / unit) + 1, step):
        x = px(min(xs) + tick * unit)
        image[top + height:top + height + 5, x] = INK
        draw_text(image, str(tick), x - text_width(str(tick), zoom) // 2, top + height + 8, INK, zoom)
    for tick in range(0, int((max(ys) - min(ys)) / unit) + 1, step):
        y = py(min(ys) + tick * unit)
        image[y, left - 5:left] = INK
        draw_text(image, str(tick), left - 8 - text_width(str(tick), zoom), y - 3 * zoom, INK, zoom)
    draw_text(image, title, left, top - 9 * zoom - 4, INK, zoom)
    draw_text(image, "x (um)", left + width - text_width("x (um)", zoom), top + height + 10 + 9 * zoom, INK, zoom)
    draw_text(image, "y (um)", max(0, left - 8 - text_width("y (um)", zoom)), top + height + 10 + 9 * zoom, INK,
              zoom)
    return width, height


def draw_maps(path, design, worst, horizontal, vertical, valid, x_edges, y_edges, scale, pitch):
    unit = design["unit"]
    xs = [p[0] for p in design["die"]]
    ys = [p[1] for p in design["die"]]
    die_w, die_h = (max(xs) - min(xs)) / unit, (max(ys) - min(ys)) / unit
    small = scale * 0.5
    left, gap, bar = 96, 60, 150
    big_w, big_h = round(die_w * scale), round(die_h * scale)
    small_w, small_h = round(die_w * small), round(die_h * small)
    width = max(left + big_w, 2 * (left + small_w) + gap - left) + bar
    height = 40 + big_h + 50 + 30 + small_h + 40
    image = numpy.full((height, width, 3), 255, dtype=numpy.uint8)
    paint(image, worst, valid["any"], design, x_edges, y_edges, left, 40, scale,
          f"{design['design']}: worst layer demand / capacity, {pitch / unit:.2f} um gcells")
    lower = 40 + big_h + 80
    paint(image, horizontal, valid["horizontal"], design, x_edges, y_edges, left, lower, small,
          "horizontal layers (sum)")
    paint(image, vertical, valid["vertical"], design, x_edges, y_edges, left + small_w + gap, lower, small,
          "vertical layers (sum)")

    # colour bar
    bar_x = left + big_w + 30
    for k in range(big_h):
        image[40 + k, bar_x:bar_x + 20] = colour_of(TOP * (1 - k / max(1, big_h - 1)))
    for value in (0, 25, 50, 80, 100, 125):
        y = 40 + round((1 - value / 100 / TOP) * (big_h - 1))
        image[y, bar_x + 20:bar_x + 26] = INK
        if value == 100:
            image[y - 1:y + 2, bar_x - 4:bar_x + 30] = INK
        draw_text(image, f"{value}%", bar_x + 32, y - 7, INK)
    keys = [(NOTCH, "notch"), (EMPTY, "no track"), (MACRO, "macro edge")]
    for k, (colour, label) in enumerate(keys):
        y = 40 + big_h + 80 + k * 22
        image[y:y + 14, bar_x:bar_x + 14] = colour
        image[y, bar_x:bar_x + 14] = INK
        image[y + 13, bar_x:bar_x + 14] = INK
        image[y:y + 14, bar_x] = INK
        image[y:y + 14, bar_x + 13] = INK
        draw_text(image, label, bar_x + 20, y + 4, INK, 1)
    write_png(path, image)


# report

def layer_range(text, tech):
    routing = [name for name, layer in tech.items() if layer["type"] == "ROUTING"]
    if "-" in text:
        first, last = text.split("-")
        if first not in routing or last not in routing:
            raise Unreadable(f"--layers {text}: not routing layers of the LEF")
        return routing[routing.index(first):routing.index(last) + 1]
    names = text.split(",")
    for name in names:
        if name not in routing:
            raise Unreadable(f"--layers: {name} is not a routing layer of the LEF")
    return names


def near_macros(box, macros, reach):
    near = []
    for name, _, m in macros:
        gap = max(m[0] - box[2], box[0] - m[2], 0), max(m[1] - box[3], box[1] - m[3], 0)
        if max(gap) <= reach:
            near.append(name.rsplit(".", 1)[0] if name.endswith(".u_macro") else name)
    return near


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("guide_file")
    parser.add_argument("def_file")
    parser.add_argument("--out", required=True, help="prefix of the .png, .tsv and .txt files")
    parser.add_argument("--tech-lef", help="technology LEF (default: the kit's)")
    parser.add_argument("--lef", action="append", default=[], help="more cell or macro LEF files")
    parser.add_argument("--layers", default="M2-M7")
    parser.add_argument("--route-log", help="route log with the global router's final congestion report")
    parser.add_argument("--scale", type=float, default=3.5, help="pixels per micron of the upper map")
    options = parser.parse_args()
    started = time.time()

    # inputs
    try:
        tech_path, files = kit_lefs(options.tech_lef, options.lef)
        print(f"congestion-map: reading {tech_path} and {len(files)} cell LEFs")
        tech, lef_unit, lef_vias = read_tech(tech_path)
        masters = read_masters(files, lef_unit)
        layers = layer_range(options.layers, tech)
        print(f"congestion-map: reading {options.def_file}")
        design = read_def(options.def_file, tech, masters, lef_vias)
        if design["unit"] != lef_unit:
            raise Unreadable(f"DEF has {design['unit']} dbu per micron and the LEF {lef_unit}")
        print(f"congestion-map: reading {options.guide_file}")
        names, boxes, layer_of = read_guides(options.guide_file, tech)
        missing = [name for name in names if name not in design["nets"]]
        if len(missing) > 0.01 * len(names):
            raise Unreadable(f"{len(missing)} of {len(names)} guide nets are not in the DEF "
                             f"(e.g. {missing[0]}), so guides and DEF do not belong together")
        pitch, x_edges, y_edges = gcell_grid(boxes, design["die"])
        router = None
        if options.route_log:
            router, routed = router_report(options.route_log)
            if routed != len(names):
                raise Unreadable(f"{options.guide_file} holds {len(names)} nets and the router routed {routed}, "
                                 "so the guides are cut short or come from another run")
    except (Unreadable, OSError) as error:
        print(f"congestion-map: ERROR {error}", file=sys.stderr)
        return 1
    unit = design["unit"]
    columns, rows = len(x_edges) - 1, len(y_edges) - 1
    print(f"congestion-map: {len(names)} nets, {len(boxes)} guides, gcell pitch {pitch} dbu "
          f"({pitch / unit:.3f} um), {columns} x {rows} gcells")

    # demand and capacity
    horizontal = [tech[name]["direction"] == "HORIZONTAL" for name in layers]
    used, nets_per_cell, crossing, counted = count_demand(boxes, layer_of, layers, horizontal, x_edges, y_edges,
                                                          len(names))
    try:
        capacity, raw = capacities(design, tech, layers, x_edges, y_edges)
    except Unreadable as error:
        print(f"congestion-map: ERROR {error}", file=sys.stderr)
        return 1
    centres_x = (x_edges[:-1] + x_edges[1:]) / 2
    centres_y = (y_edges[:-1] + y_edges[1:]) / 2
    inside = inside_polygon(design["die"], centres_x, centres_y)
    open_track = (capacity >= 1.0) & inside[None]
    ratio = numpy.full(capacity.shape, numpy.nan)
    ratio[open_track] = used[open_track] / capacity[open_track]
    stranded = (used > 0) & ~open_track & inside[None]
    worst = numpy.where(numpy.isnan(ratio), -1.0, ratio).max(axis=0)
    worst_layer = numpy.where(numpy.isnan(ratio), -1.0, ratio).argmax(axis=0)
    valid = {"any": worst >= 0}
    sums = {}
    for direction in ("HORIZONTAL", "VERTICAL"):
        picked = [k for k, name in enumerate(layers) if tech[name]["direction"] == direction]
        supply = numpy.where(inside, capacity[picked].clip(min=0).sum(axis=0), 0)
        need = used[picked].sum(axis=0)
        sums[direction] = numpy.divide(need, supply, out=numpy.full(supply.shape, numpy.nan), where=supply >= 1.0)
        valid[direction.lower()] = supply >= 1.0

    # gcells
    with open(options.out + ".tsv", "w") as handle:
        handle.write(f"# Routing congestion by gcell, written by scripts/congestion_map.py from {options.guide_file} "
                     f"and {options.def_file}\n")
        handle.write("row\tcolumn\tx0_um\ty0_um\tx1_um\ty1_um\tnets\t"
                     + "\t".join(f"{n}_demand\t{n}_capacity" for n in layers)
                     + "\tworst_layer\tworst_ratio\thorizontal_ratio\tvertical_ratio\n")
        for row, column in zip(*numpy.nonzero(inside)):
            fields = [str(row), str(column)] + [f"{v / unit:.3f}" for v in
                                                (x_edges[column], y_edges[row], x_edges[column + 1], y_edges[row + 1])]
            fields.append(str(nets_per_cell[row, column]))
            for k in range(len(layers)):
                fields += [str(used[k, row, column]), f"{capacity[k, row, column]:.2f}"]
            if worst[row, column] >= 0:
                fields += [layers[worst_layer[row, column]], f"{worst[row, column]:.3f}"]
            else:
                fields += ["-", "-"]
            for direction in ("HORIZONTAL", "VERTICAL"):
                value = sums[direction][row, column]
                fields.append("-" if numpy.isnan(value) else f"{value:.3f}")
            handle.write("\t".join(fields) + "\n")

    # summary
    cells_inside = int(inside.sum())
    lines = [
        f"guides\t{options.guide_file}: {len(names)} nets, {len(boxes)} rectangles, {counted} on {options.layers}",
        f"DEF\t{options.def_file}",
        f"gcells\t{pitch} dbu ({pitch / unit:.3f} um) from the guide rectangles, {columns} columns by {rows} rows, "
        f"last column {(x_edges[-1] - x_edges[-2]) / unit:.3f} um and last row {(y_edges[-1] - y_edges[-2]) / unit:.3f}"
        f" um wide, {cells_inside} inside the die",
        f"obstructions\t{len(design['obstructions'])} cell OBS shapes, {len(design['blockages'])} layer blockages, "
        f"{len(design['power'])} power grid shapes",
        "",
        "Per layer (demand: nets per gcell, summed; capacity: free tracks per gcell, summed; crossing: nets on "
        "both sides of a gcell edge along the layer's direction, which is what the router's demand counts)",
    ]
    head = "layer\tdirection\ttracks\tdemand\tcapacity\tusage\tabove_80%\tabove_100%\tdemand_without_track\tcrossing"
    if router:
        head += "\trouter_resource\trouter_demand\trouter_usage"
    lines.append(head)
    totals = [0, 0.0, 0, 0, 0]
    for k, name in enumerate(layers):
        total_used = int(used[k][inside].sum())
        total_capacity = float(capacity[k][inside].clip(min=0).sum())
        counted_cells = open_track[k].sum()
        above_80 = (ratio[k][open_track[k]] > 0.8).sum()
        above_100 = (ratio[k][open_track[k]] > 1.0).sum()
        line = (f"{name}\t{tech[name]['direction'].lower()}\t{raw[name]}\t{total_used}\t{total_capacity:.0f}\t"
                f"{total_used / max(total_capacity, 1):.2%}\t{above_80 / max(counted_cells, 1):.2%}\t"
                f"{above_100 / max(counted_cells, 1):.2%}\t{int(stranded[k].sum())} gcells, "
                f"{int(used[k][stranded[k]].sum())} nets\t{crossing[k]}")
        if router:
            resource, need, usage = router.get(name, (0, 0, 0.0))
            line += f"\t{resource}\t{need}\t{usage:.2f}%"
            totals[2] += resource
            totals[3] += need
        totals[0] += total_used
        totals[1] += total_capacity
        totals[4] += crossing[k]
        lines.append(line)
    line = f"total\t\t\t{totals[0]}\t{totals[1]:.0f}\t{totals[0] / max(totals[1], 1):.2%}\t\t\t\t{totals[4]}"
    if router:
        line += f"\t{totals[2]}\t{totals[3]}\t{totals[3] / max(totals[2], 1):.2%}"
    lines.append(line)
    any_cells = valid["any"] & inside
    lines += [
        "",
        f"worst layer above 80%\t{(worst[any_cells] > 0.8).sum()} of {any_cells.sum()} gcells "
        f"({(worst[any_cells] > 0.8).mean():.2%})",
        f"worst layer above 100%\t{(worst[any_cells] > 1.0).sum()} gcells ({(worst[any_cells] > 1.0).mean():.2%})",
    ]
    for direction in ("HORIZONTAL", "VERTICAL"):
        picked = valid[direction.lower()] & inside
        values = sums[direction][picked]
        lines.append(f"{direction.lower()} sum above 80%\t{(values > 0.8).sum()} gcells ({(values > 0.8).mean():.2%}), "
                     f"above 100% {(values > 1.0).sum()}, highest {values.max():.1%}")

    # tightest gcells
    lines += ["", "Tightest gcells (worst layer)",
              "rank\tx0_um\ty0_um\tx1_um\ty1_um\tlayer\tdemand\tcapacity\tratio\tnets\tnear (within 2 um)"]
    flat = numpy.where(any_cells, worst, -1.0).ravel()
    for rank, index in enumerate(numpy.argsort(-flat, kind="stable")[:10], 1):
        row, column = divmod(int(index), columns)
        k = worst_layer[row, column]
        box = (x_edges[column], y_edges[row], x_edges[column + 1], y_edges[row + 1])
        near = near_macros(box, design["macros"], 2 * unit)
        lines.append(f"{rank}\t{box[0] / unit:.2f}\t{box[1] / unit:.2f}\t{box[2] / unit:.2f}\t{box[3] / unit:.2f}\t"
                     f"{layers[k]}\t{used[k, row, column]}\t{capacity[k, row, column]:.2f}\t"
                     f"{worst[row, column]:.1%}\t{nets_per_cell[row, column]}\t{', '.join(near) or '-'}")
    lines += ["", "Tightest gcells more than 2 um from every macro (worst layer)",
              "rank\tx0_um\ty0_um\tx1_um\ty1_um\tlayer\tdemand\tcapacity\tratio\tnets"]
    rank = 0
    for index in numpy.argsort(-flat, kind="stable"):
        row, column = divmod(int(index), columns)
        box = (x_edges[column], y_edges[row], x_edges[column + 1], y_edges[row + 1])
        if flat[index] < 0 or near_macros(box, design["macros"], 2 * unit):
            continue
        rank += 1
        k = worst_layer[row, column]
        lines.append(f"{rank}\t{box[0] / unit:.2f}\t{box[1] / unit:.2f}\t{box[2] / unit:.2f}\t{box[3] / unit:.2f}\t"
                     f"{layers[k]}\t{used[k, row, column]}\t{capacity[k, row, column]:.2f}\t"
                     f"{worst[row, column]:.1%}\t{nets_per_cell[row, column]}")
        if rank == 10:
            break
    with open(options.out + ".txt", "w") as handle:
        handle.write("# Routing congestion summary, written by scripts/congestion_map.py\n")
        handle.write("\n".join(lines) + "\n")
    for line in lines:
        print("congestion-map: " + line.replace("\t", "  ") if line else "congestion-map:")

    draw_maps(options.out + ".png", design, worst, sums["HORIZONTAL"], sums["VERTICAL"], valid, x_edges, y_edges,
              options.scale, pitch)
    print(f"congestion-map: wrote {options.out}.png, .tsv and .txt in {time.time() - started:.1f} s")
    return 0


if __name__ == "__main__":
    sys.exit(main())
