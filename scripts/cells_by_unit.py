#!/usr/bin/env python3
"""Cells by unit

cells_by_unit.py NETLIST_OR_DEF

Counts the cells of a flat netlist (.v) or placed design (.def) by unit, the first
level of each instance name, with their area from the kit's LEF views, and the share
of SLVT cells.
"""
import collections
import os
import re
import sys


def lef_sizes():
    kit = os.environ.get("PLATFORM_DIR", os.path.join(os.environ.get("FLOW_HOME", ""), "platforms/asap7"))
    sizes = {}
    folder = os.path.join(kit, "lef")
    for name in sorted(os.listdir(folder)):
        if not name.endswith(".lef"):
            continue
        macro = None
        for line in open(os.path.join(folder, name)):
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                macro = words[1]
            elif macro and len(words) >= 4 and words[0] == "SIZE":
                sizes[macro] = float(words[1]) * float(words[3])
    return sizes


def instances(path):
    text = open(path).read()
    if path.endswith(".def"):
        body = text[text.index("\nCOMPONENTS"):text.index("END COMPONENTS")]
        for match in re.finditer(r"^\s*-\s+(\S+)\s+(\S+)", body, re.M):
            yield match.group(1).replace("\\", ""), match.group(2)
    else:
        for match in re.finditer(r"^\s*([A-Za-z]\w*)\s+(\\\S+|[A-Za-z_]\w*)\s*\(", text, re.M):
            cell, name = match.group(1), match.group(2)
            if cell in ("module", "input", "output", "wire", "assign", "inout"):
                continue
            yield name.lstrip("\\"), cell


# the derivative's top wraps kura_fcrx, whose units then sit below this instance
CORE_PATH = os.environ.get("CORE_PREFIX", "") and os.environ["CORE_PREFIX"] + "."


def unit_of(name):
    if CORE_PATH and name.startswith(CORE_PATH):
        name = name[len(CORE_PATH):]
    first = name.split(".")[0]
    return first if first.startswith("u_") else "top"


def main():
    if len(sys.argv) != 2:
        sys.exit(__doc__)
    sizes = lef_sizes()
    counts = collections.Counter()
    areas = collections.Counter()
    flops = collections.Counter()
    slvt = 0
    total = 0
    unknown = set()
    for name, cell in instances(sys.argv[1]):
        if cell not in sizes:
            unknown.add(cell)
            continue
        unit = unit_of(name)
        if re.match(r"(TAPCELL|FILLER|DECAP)", cell):
            unit = "taps"
        counts[unit] += 1
        areas[unit] += sizes[cell]
        if re.match(r"(DFF|SDF|ASYNC)", cell):
            flops[unit] += 1
        if not cell.startswith("fake"):
            total += 1
            slvt += cell.endswith("_SL")
    if unknown:
        sys.exit("cells_by_unit: no LEF size for " + ", ".join(sorted(unknown)))
    print(f"{'unit':<16} {'cells':>8} {'flops':>8} {'area um2':>10}")
    for unit in sorted(counts):
        print(f"{unit:<16} {counts[unit]:>8} {flops[unit]:>8} {areas[unit]:>10.1f}")
    print(f"{'total':<16} {sum(counts.values()):>8} {sum(flops.values()):>8} {sum(areas.values()):>10.1f}")
    print(f"SLVT cells: {slvt} of {total} standard cells ({100.0 * slvt / max(total, 1):.1f}%)")


if __name__ == "__main__":
    main()
