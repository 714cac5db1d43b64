#!/usr/bin/env python3
"""Outline of the block's LEF abstract"""

import argparse
import re
import sys


def die_polygon(def_file):
    """Return the DIEAREA of a DEF as a list of (x, y) in microns."""
    units = 1000.0
    with open(def_file) as text:
        for line in text:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = float(line.split()[3])
            if line.startswith("DIEAREA"):
                points = [(int(x) / units, int(y) / units) for x, y in re.findall(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)", line)]
                if len(points) == 2:
                    (x0, y0), (x1, y1) = points
                    points = [(x0, y0), (x0, y1), (x1, y1), (x1, y0)]
                return points
    raise SystemExit(f"lef-outline: no DIEAREA in {def_file}")


def inside(polygon, x, y):
    """Point in a rectilinear polygon, by ray casting."""
    result = False
    for (x0, y0), (x1, y1) in zip(polygon, polygon[1:] + polygon[:1]):
        if (y0 > y) != (y1 > y) and x < x0 + (y - y0) * (x1 - x0) / (y1 - y0):
            result = not result
    return result


def outside_boxes(polygon):
    """Return the parts of the polygon's bounding box that lie outside it, as boxes."""
    xs = sorted({x for x, _ in polygon})
    ys = sorted({y for _, y in polygon})
    boxes = []
    for x0, x1 in zip(xs, xs[1:]):
        for y0, y1 in zip(ys, ys[1:]):
            if not inside(polygon, (x0 + x1) / 2, (y0 + y1) / 2):
                boxes.append((x0, y0, x1, y1))
    return boxes


def subtract(box, hole):
    """Return box less hole as up to four boxes."""
    x0, y0, x1, y1 = box
    h0, k0, h1, k1 = hole
    if h0 >= x1 or h1 <= x0 or k0 >= y1 or k1 <= y0:
        return [box]
    parts = []
    if x0 < h0:
        parts.append((x0, y0, h0, y1))
    if h1 < x1:
        parts.append((h1, y0, x1, y1))
    left, right = max(x0, h0), min(x1, h1)
    if y0 < k0:
        parts.append((left, y0, right, k0))
    if k1 < y1:
        parts.append((left, k1, right, y1))
    return parts


def main():
    parser = argparse.ArgumentParser(description="Free the area outside a rectilinear die in a LEF abstract, "
                                     "where the abstract writer puts obstructions.")
    parser.add_argument("--lef", required=True)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    polygon = die_polygon(args.def_file)
    holes = outside_boxes(polygon)
    lines = open(args.lef).read().splitlines()
    result = []
    in_obs = False
    layer = None
    removed = 0
    for line in lines:
        stripped = line.strip()
        if stripped == "OBS":
            in_obs = True
            result.append(line)
            continue
        if not in_obs:
            result.append(line)
            continue
        if stripped == "END":
            in_obs = False
            result.append(line)
            continue
        if stripped.startswith("LAYER"):
            # a layer is written only once a shape of it is left
            layer = line
            continue
        match = re.fullmatch(r"(\s*)RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;", line)
        if not match:
            raise SystemExit(f"lef-outline: cannot read the obstruction line: {stripped}")
        box = tuple(float(value) for value in match.groups()[1:])
        parts = [box]
        for hole in holes:
            parts = [piece for part in parts for piece in subtract(part, hole)]
        if parts != [box]:
            removed += 1
        for x0, y0, x1, y1 in parts:
            if x1 > x0 and y1 > y0:
                if layer is not None:
                    result.append(layer)
                    layer = None
                result.append(f"{match.group(1)}RECT  {x0:g} {y0:g} {x1:g} {y1:g} ;")
    with open(args.out, "w") as out:
        out.write("\n".join(result) + "\n")
    print(f"lef-outline: {len(holes)} areas outside the die freed, {removed} obstructions cut, {args.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
