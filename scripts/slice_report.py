#!/usr/bin/env python3
"""Slice displacement report

slice_report.py --sites slice_sites.tsv --def LAYOUT.def [--table SLICES.tsv]

Compares every sliced register bit of a layout with its scripted site. At least 95%
of them must lie within 1 um of it and none beyond 3 um; a bit that is missing from
the layout counts as displaced without bound. Exits 1 otherwise. With --table, it
also writes each slice's unit, register, bits and worst and mean displacement.
"""
import argparse
import math
import re
import sys

WITHIN = 1.0
SHARE = 0.95
LIMIT = 3.0


def placed_cells(path):
    text = open(path).read()
    unit = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    start = re.search(r"^COMPONENTS \d+ ;", text, re.M).end()
    body = text[start:text.index("END COMPONENTS", start)]
    cells = {}
    for match in re.finditer(r"^\s*-\s+(\S+)\s+\S+[^;]*?\+\s+(?:PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", body, re.M):
        cells[match.group(1)] = (int(match.group(2)) / unit, int(match.group(3)) / unit)
    return cells


def write_table(path, slices):
    """Write one line a slice, in the order of the scripted sites."""
    with open(path, "w") as table:
        table.write("# Slice displacement of the layout, written by scripts/slice_report.py\n")
        table.write("unit\tregister\tbits\tworst_um\tmean_um\n")
        for register, distances in slices.items():
            worst = max(distances)
            mean = sum(distances) / len(distances)
            table.write(f"{register.split('.')[0]}\t{register}\t{len(distances)}\t{worst:.3f}\t{mean:.3f}\n")
    print(f"slice-report: {len(slices)} slices written to {path}")


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("--sites", required=True)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--table")
    args = parser.parse_args()

    sites = []
    for line in open(args.sites):
        if line.startswith("#") or line.startswith("instance\t"):
            continue
        name, register, bit, x, y, _ = line.rstrip("\n").split("\t")
        sites.append((name, register, int(bit), float(x), float(y)))
    if not sites:
        sys.exit("slice-report: no scripted sites")
    print(f"slice-report: {len(sites)} bits in {len({s[1] for s in sites})} slices, layout {args.def_file}")
    cells = placed_cells(args.def_file)

    moves = []
    slices = {}
    for name, register, bit, x, y in sites:
        if name in cells:
            px, py = cells[name]
            distance = math.hypot(px - x, py - y)
        else:
            distance = math.inf
        moves.append((distance, name))
        slices.setdefault(register, []).append(distance)
    if args.table:
        write_table(args.table, slices)
    moves.sort(reverse=True)
    within = sum(1 for distance, _ in moves if distance <= WITHIN)
    beyond = [m for m in moves if m[0] > LIMIT]
    missing = sum(1 for distance, _ in moves if math.isinf(distance))
    share = within / len(moves)
    finite = [d for d, _ in moves if not math.isinf(d)]
    print(f"slice-report: {100 * share:.1f}% within {WITHIN} um (at least {100 * SHARE:.0f}%), "
          f"{len(beyond)} beyond {LIMIT} um (none allowed), {missing} missing, largest {max(finite, default=0):.3f} um")
    for distance, name in moves[:10]:
        if distance > 0:
            print(f"slice-report:   {distance:8.3f} um  {name}")
    if share < SHARE or beyond:
        print("slice-report: FAIL")
        sys.exit(1)
    print("slice-report: pass")


if __name__ == "__main__":
    main()
