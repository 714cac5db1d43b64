#!/usr/bin/env python3
"""Slice displacement report

slice_report.py --sites slice_sites.tsv --def LAYOUT.def [--table SLICES.tsv]

Compares every sliced register bit of a layout with its scripted site. The bits of each
slice type, word and split, are counted apart: of each type at least 95% must lie within
1 um of their sites and none beyond 3 um, and a bit that is missing from the layout counts
as displaced without bound. Exits 1 if either type misses the rule or has no bits. With
--table, it also writes each slice's unit, register, type, bits and worst and mean
displacement.
"""
import argparse
import math
import re
import sys

WITHIN = 1.0
SHARE = 0.95
LIMIT = 3.0
TYPES = ("word", "split")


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
        table.write("unit\tregister\ttype\tbits\tworst_um\tmean_um\n")
        for (register, kind), distances in slices.items():
            worst = max(distances)
            mean = sum(distances) / len(distances)
            table.write(f"{register.split('.')[0]}\t{register}\t{kind}\t{len(distances)}\t{worst:.3f}\t{mean:.3f}\n")
    print(f"slice-report: {len(slices)} slices written to {path}")


def judge(kind, moves):
    """Print the figures of one slice type and return whether they keep the rule."""
    if not moves:
        print(f"slice-report: {kind}: no bits in the scripted sites")
        return False
    moves.sort(reverse=True)
    within = sum(1 for distance, _ in moves if distance <= WITHIN)
    beyond = sum(1 for distance, _ in moves if distance > LIMIT)
    missing = sum(1 for distance, _ in moves if math.isinf(distance))
    share = within / len(moves)
    finite = [d for d, _ in moves if not math.isinf(d)]
    print(f"slice-report: {kind}: {len(moves)} bits, {100 * share:.1f}% within {WITHIN} um "
          f"(at least {100 * SHARE:.0f}%), {beyond} beyond {LIMIT} um (none allowed), {missing} missing, "
          f"largest {max(finite, default=0):.3f} um")
    for distance, name in moves[:5]:
        if distance > 0:
            print(f"slice-report:   {distance:8.3f} um  {name}")
    return share >= SHARE and not beyond


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("--sites", required=True)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--table")
    args = parser.parse_args()

    sites = []
    for number, line in enumerate(open(args.sites), 1):
        if line.startswith("#") or line.startswith("instance\t"):
            continue
        fields = line.rstrip("\n").split("\t")
        if len(fields) != 7 or fields[6] not in TYPES:
            sys.exit(f"slice-report: {args.sites}:{number}: not a site line with a slice type")
        name, register, bit, x, y, _, kind = fields
        sites.append((name, register, int(bit), float(x), float(y), kind))
    if not sites:
        sys.exit("slice-report: no scripted sites")
    print(f"slice-report: {len(sites)} bits in {len({s[1] for s in sites})} slices, layout {args.def_file}")
    cells = placed_cells(args.def_file)

    moves = {kind: [] for kind in TYPES}
    slices = {}
    for name, register, bit, x, y, kind in sites:
        if name in cells:
            px, py = cells[name]
            distance = math.hypot(px - x, py - y)
        else:
            distance = math.inf
        moves[kind].append((distance, name))
        slices.setdefault((register, kind), []).append(distance)
    if args.table:
        write_table(args.table, slices)
    passed = [judge(kind, moves[kind]) for kind in TYPES]
    if not all(passed):
        print("slice-report: FAIL")
        sys.exit(1)
    print("slice-report: pass")


if __name__ == "__main__":
    main()
