#!/usr/bin/env python3
"""Power of the sustained workload by unit, by class and for each SRAM.

Reads the instance table that sign-off's power check writes (power/instances.tsv in
its build folder: instance, cell, internal, switching, leakage and total power in W)
and the specification's fixed power per SRAM from the limits file ([power] macro_mw).
Prints three tables in mW and the total, which must equal the power check's figure
(power_mw in report.json beside it) within 0.01 mW when that report is there.

Classes:
  SRAM clock pins        internal power of the SRAM macros. Their Liberty puts the
                         energy of an access on the clock pins (1.345 pJ an edge for the
                         256x64 SRAM); each other input pin carries 0.013 pJ a
                         transition, which is counted here too.
  other SRAM power       the SRAMs' switching power and the specification's fixed
                         power per SRAM
  scan flops             SDF* cells
  clock gates            ICG* cells
  clock buffers and inverters
                         cells that the clock-tree script names: clkbuf_*, clkinv_*,
                         clkload*, sram_clock*
  other logic            every other cell (non-scan flops are counted and named)
  leakage                leakage of every cell, SRAMs included

Fails on a missing table, a line that it cannot parse, an unknown SRAM cell, or a
total that disagrees with the power check's figure.
"""
import argparse
import json
import math
import os
import re
import sys
import tomllib

CLASSES = ["SRAM clock pins", "other SRAM power", "scan flops", "clock gates",
           "clock buffers and inverters", "other logic", "leakage"]
CLOCK_TREE = re.compile(r"^(clkbuf_|clkinv_|clkload|sram_clock)")
PHYSICAL = re.compile(r"^(FILLER|TAPCELL|DECAP)")


def fail(message):
    print(f"power-table: FAIL: {message}")
    sys.exit(1)


def read_table(path):
    if not os.path.isfile(path):
        fail(f"{path} is missing")
    rows = []
    with open(path) as table:
        header = table.readline().rstrip("\n").split("\t")
        if header != ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]:
            fail(f"{path}: unexpected header {header}")
        for number, line in enumerate(table, start=2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 6:
                fail(f"{path}:{number}: {len(fields)} fields, expected 6: {line.strip()!r}")
            try:
                internal, switching, leakage, total = (float(x) for x in fields[2:])
            except ValueError:
                fail(f"{path}:{number}: not a number: {line.strip()!r}")
            if not all(math.isfinite(x) for x in (internal, switching, leakage, total)):
                fail(f"{path}:{number}: not a finite number: {line.strip()!r}")
            if abs(internal + switching + leakage - total) > 1e-9 + 1e-6 * abs(total):
                fail(f"{path}:{number}: parts do not add up to the total: {line.strip()!r}")
            rows.append((fields[0], fields[1], internal, switching, leakage))
    if not rows:
        fail(f"{path} has no instance")
    return rows


# the derivative's top wraps kura_fcrx, whose units then sit below this instance
CORE_PATH = os.environ.get("CORE_PREFIX", "") and os.environ["CORE_PREFIX"] + "."


def unit_of(instance):
    if CLOCK_TREE.match(instance):
        return "clock tree"
    if CORE_PATH and instance.startswith(CORE_PATH):
        instance = instance[len(CORE_PATH):]
    head = instance.split(".", 1)[0]
    if head.startswith("u_") and "." in instance:
        return head
    return "top level (ports, repair and hold buffers)"


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--signoff-dir", required=True, help="sign-off's build folder of the run")
    parser.add_argument("--limits", required=True, help="the limits file with [power] macro_mw")
    parser.add_argument("--tsv", help="write the three tables as TSV here")
    args = parser.parse_args()

    with open(args.limits, "rb") as f:
        limits = tomllib.load(f)
    macro_mw = limits.get("power", {}).get("macro_mw")
    if not macro_mw:
        fail(f"{args.limits} gives no [power] macro_mw")

    rows = read_table(os.path.join(args.signoff_dir, "power", "instances.tsv"))
    by_class = {name: 0.0 for name in CLASSES}
    by_unit = {}
    srams = []
    other_flops = {}
    for instance, cell, internal, switching, leakage in rows:
        if PHYSICAL.match(cell):
            if internal + switching + leakage != 0.0:
                by_class["other logic"] += (internal + switching) * 1e3
                by_class["leakage"] += leakage * 1e3
            continue
        mw = (internal + switching + leakage) * 1e3
        by_class["leakage"] += leakage * 1e3
        dynamic = (internal + switching) * 1e3
        unit = unit_of(instance)
        if cell.startswith("fake"):
            if cell not in macro_mw:
                fail(f"SRAM {instance} has cell {cell}, which [power] macro_mw does not name")
            fixed = macro_mw[cell]
            by_class["SRAM clock pins"] += internal * 1e3
            by_class["other SRAM power"] += switching * 1e3 + fixed
            srams.append((instance, cell, internal * 1e3, switching * 1e3, leakage * 1e3, fixed))
            mw += fixed
        elif cell.startswith("SDF"):
            by_class["scan flops"] += dynamic
        elif cell.startswith("ICG"):
            by_class["clock gates"] += dynamic
        elif CLOCK_TREE.match(instance) and re.match(r"^(BUF|INV|HB)", cell):
            by_class["clock buffers and inverters"] += dynamic
        else:
            if re.match(r"^(DFF|DHL|DLL|SDF)", cell):
                other_flops[cell] = other_flops.get(cell, 0) + 1
            by_class["other logic"] += dynamic
        by_unit[unit] = by_unit.get(unit, 0.0) + mw
    if len(srams) != 9:
        fail(f"{len(srams)} SRAMs in the table, expected 9")

    total = sum(by_class.values())
    if abs(total - sum(by_unit.values())) > 1e-6:
        fail("the unit and class tables disagree")
    report = os.path.join(args.signoff_dir, "report.json")
    checked = "no report.json beside the table, total not compared"
    if os.path.isfile(report):
        with open(report) as f:
            figure = json.load(f).get("figures", {}).get("power_mw")
        if figure is None:
            fail(f"{report} gives no power_mw")
        if abs(figure - total) > 0.01:
            fail(f"total {total:.3f} mW differs from the power check's {figure:.3f} mW")
        checked = f"equals the power check's power_mw {figure:.3f} mW"

    lines = [("table", "row", "mW")]
    print(f"power by unit (mW), {args.signoff_dir}")
    for unit, mw in sorted(by_unit.items(), key=lambda x: -x[1]):
        print(f"  {unit:<45} {mw:8.2f}")
        lines.append(("unit", unit, f"{mw:.3f}"))
    print("power by class (mW)")
    for name in CLASSES:
        print(f"  {name:<45} {by_class[name]:8.2f}")
        lines.append(("class", name, f"{by_class[name]:.3f}"))
    if other_flops:
        print("  (other logic holds non-scan storage cells: "
              + ", ".join(f"{n} {c}" for c, n in sorted(other_flops.items())) + ")")
    print("power of each SRAM (mW): Liberty internal, switching, leakage, fixed, total")
    for instance, cell, internal, switching, leakage, fixed in sorted(srams):
        sram_total = internal + switching + leakage + fixed
        print(f"  {instance:<58} {cell:<20} {internal:6.3f} {switching:6.3f} {leakage:6.3f} {fixed:5.2f} {sram_total:7.3f}")
        lines.append(("sram", instance, f"{sram_total:.3f}"))
    print(f"total {total:.2f} mW: {checked}")
    lines.append(("total", "all", f"{total:.3f}"))
    if args.tsv:
        with open(args.tsv, "w") as f:
            f.write("\n".join("\t".join(line) for line in lines) + "\n")


if __name__ == "__main__":
    main()
