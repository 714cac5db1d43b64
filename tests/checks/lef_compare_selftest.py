#!/usr/bin/env python3
"""Abstract comparison self-test"""

import argparse
import re
import shutil
import subprocess
import sys
from decimal import Decimal
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent.parent
COMPARE = ROOT / "scripts" / "lef_compare.py"
TIME_LIMIT_S = 300


def text(value):
    return format(value.normalize(), "f")


def pin_block(lines, name):
    start = lines.index(f"  PIN {name}")
    return start, lines.index(f"  END {name}", start) + 1


def rect_values(line):
    match = re.fullmatch(r"(\s*RECT\s+)(\S+) (\S+) (\S+) (\S+)( ;)", line)
    return match.group(1), [Decimal(value) for value in match.groups()[1:5]], match.group(6)


def rect_line(prefix, values, suffix):
    return prefix + " ".join(text(value) for value in values) + suffix


class Reference:
    def __init__(self, path):
        self.lines = Path(path).read_text().splitlines()
        self.name = next(line.split()[1] for line in self.lines if line.startswith("MACRO "))
        self.step = 1 / Decimal(next(line.split()[2] for line in self.lines if line.strip().startswith("DATABASE MICRONS")))
        size = next(line.split() for line in self.lines if line.strip().startswith("SIZE "))
        self.width, self.height = Decimal(size[1]), Decimal(size[3])
        self.pins = [line.split()[1] for line in self.lines if line.startswith("  PIN ")]
        self.signal_pins = [name for name in self.pins if name not in ("VDD", "VSS")]

    def renamed(self):
        renamed = f"{self.name}_c32"
        result = []
        for line in self.lines:
            if line == f"MACRO {self.name}":
                line = f"MACRO {renamed}"
            elif line.startswith(f"  FOREIGN {self.name} "):
                line = line.replace(f"FOREIGN {self.name} ", f"FOREIGN {renamed} ")
            elif line == f"END {self.name}":
                line = f"END {renamed}"
            result.append(line)
        return result


# planted faults, each on a renamed copy

def move_pin(lines, name, step, height):
    start, end = pin_block(lines, name)
    index = next(i for i in range(start, end) if lines[i].strip().startswith("RECT"))
    prefix, (x1, y1, x2, y2), suffix = rect_values(lines[index])
    # move along the edge that the pin stands on
    if y1 == 0 or y2 == height:
        x1, x2 = x1 + step, x2 + step
    else:
        y1, y2 = y1 + step, y2 + step
    lines[index] = rect_line(prefix, [x1, y1, x2, y2], suffix)
    return lines


def add_pin(lines, name, new_name, step, height):
    start, end = pin_block(lines, name)
    block = [line.replace(f"PIN {name}", f"PIN {new_name}").replace(f"END {name}", f"END {new_name}")
             for line in lines[start:end]]
    block = move_pin(block, new_name, 100 * step, height)
    return lines[:end] + block + lines[end:]


def remove_pin(lines, name):
    start, end = pin_block(lines, name)
    return lines[:start] + lines[end:]


def change_layer(lines, name):
    start, end = pin_block(lines, name)
    index = next(i for i in range(start, end) if lines[i].strip().startswith("LAYER"))
    layer = lines[index].split()[1]
    lines[index] = lines[index].replace(f"LAYER {layer} ", f"LAYER {'M3' if layer != 'M3' else 'M5'} ")
    return lines


def change_field(lines, name, keyword, old, new):
    start, end = pin_block(lines, name)
    index = next(i for i in range(start, end) if lines[i].strip() == f"{keyword} {old} ;")
    lines[index] = lines[index].replace(old, new)
    return lines


def shorten_stripe(lines, name, step):
    start, end = pin_block(lines, name)
    index = next(i for i in range(start, end) if lines[i].strip().startswith("RECT"))
    prefix, (x1, y1, x2, y2), suffix = rect_values(lines[index])
    lines[index] = rect_line(prefix, [x1, y1, x2, y2 - step], suffix)
    return lines


def change_size(lines, width, height, step):
    index = next(i for i, line in enumerate(lines) if line.strip().startswith("SIZE "))
    lines[index] = f"  SIZE {text(width + step)} BY {text(height)} ;"
    return lines


def fill_corner(lines, width, height):
    index = lines.index("  OBS")
    shape = [width - 2, height - 2, width - 1, height - 1]
    return lines[:index + 1] + ["    LAYER M2 ;", rect_line("     RECT  ", shape, " ;")] + lines[index + 1:]


def drop_obstruction_layer(lines, layer):
    start = lines.index("  OBS")
    result = lines[:start + 1]
    dropping = False
    for line in lines[start + 1:]:
        if line.strip().startswith("LAYER "):
            dropping = line.split()[1] == layer
        if not (dropping and line.strip().startswith(("LAYER", "RECT"))):
            result.append(line)
    return result


def garble_number(lines, name):
    start, end = pin_block(lines, name)
    index = next(i for i in range(start, end) if lines[i].strip().startswith("RECT"))
    lines[index] = lines[index].replace("RECT  ", "RECT  1O", 1)
    return lines


def add_statement(lines, name, statement):
    start, _ = pin_block(lines, name)
    return lines[:start + 1] + [f"    {statement}"] + lines[start + 1:]


def drop_macro(lines):
    start = next(i for i, line in enumerate(lines) if line.startswith("MACRO "))
    return lines[:start] + ["END LIBRARY"]


def build_cases(reference):
    step = reference.step
    first, last = reference.signal_pins[0], reference.signal_pins[-1]
    inputs = [name for name in reference.signal_pins
              if f"    DIRECTION INPUT ;" in reference.lines[slice(*pin_block(reference.lines, name))]]

    # name, expected verdict, text that its report must hold, number of differences
    return [
        ("clean", "pass", "PASS", 0, reference.renamed()),
        ("internal_obstructions", "pass", "PASS", 0, drop_obstruction_layer(reference.renamed(), "M2")),
        ("pin_moved", "fail", f"DIFF pin {first}: moved", 1, move_pin(reference.renamed(), first, step, reference.height)),
        ("pin_added", "fail", "DIFF pin spare_in: added", 1, add_pin(reference.renamed(), first, "spare_in", step, reference.height)),
        ("pin_removed", "fail", f"DIFF pin {last}: missing", 1, remove_pin(reference.renamed(), last)),
        ("pin_layer", "fail", f"DIFF pin {first}: layer", 1, change_layer(reference.renamed(), first)),
        ("pin_direction", "fail", f"DIFF pin {inputs[0]}: DIRECTION", 1,
         change_field(reference.renamed(), inputs[0], "DIRECTION", "INPUT", "OUTPUT")),
        ("supply_stripe", "fail", "DIFF pin VDD: moved on", 1, shorten_stripe(reference.renamed(), "VDD", step)),
        ("supply_use", "fail", "DIFF pin VSS: USE", 1, change_field(reference.renamed(), "VSS", "USE", "GROUND", "POWER")),
        ("size", "fail", "DIFF SIZE", 2, change_size(reference.renamed(), reference.width, reference.height, step)),
        ("notch_filled", "fail", "DIFF outline: north-east notch", 1,
         fill_corner(reference.renamed(), reference.width, reference.height)),
        ("garbled_number", "fail", "cannot read the number", None, garble_number(reference.renamed(), first)),
        ("unknown_statement", "fail", "cannot parse 'PROPERTY'", None,
         add_statement(reference.renamed(), first, "PROPERTY note 1 ;")),
        ("no_macro", "fail", "0 MACROs", None, drop_macro(reference.renamed())),
        ("cut_short", "fail", "FAIL: derived", None, reference.renamed()[:len(reference.lines) // 2]),
        ("missing_file", "fail", "is missing", None, None),
    ]


def run_case(work, reference_path, name, lines):
    derived = work / f"{name}.lef"
    if lines is not None:
        derived.write_text("\n".join(lines) + "\n")
    try:
        result = subprocess.run([sys.executable, str(COMPARE), "--reference", str(reference_path), "--derived", str(derived)],
                                capture_output=True, text=True, timeout=TIME_LIMIT_S)
    except subprocess.TimeoutExpired:
        return "time-out", ""
    output = result.stdout + result.stderr
    (work / f"{name}.log").write_text(output)
    return ("pass" if result.returncode == 0 else "fail"), output


def main():
    parser = argparse.ArgumentParser(description="Plant faults in renamed copies of a LEF abstract and require "
                                     "the comparison to catch each.")
    parser.add_argument("--reference", required=True)
    parser.add_argument("--work", required=True)
    args = parser.parse_args()

    # set up the work folder
    reference_path = Path(args.reference).resolve()
    if not reference_path.is_file():
        print(f"lef-compare-selftest: FAIL: reference {args.reference} is missing")
        return 1
    work = Path(args.work)
    shutil.rmtree(work, ignore_errors=True)
    work.mkdir(parents=True)
    reference = Reference(reference_path)
    print(f"lef-compare-selftest: reference {args.reference}, MACRO {reference.name}, {len(reference.pins)} pins, "
          f"grid step {text(reference.step)} um")

    # run every case and check verdict, report and count
    misses = 0
    cases = build_cases(reference)
    for name, expected, evidence, count, lines in cases:
        verdict, output = run_case(work, reference_path, name, lines)
        differences = sum(1 for line in output.splitlines() if line.startswith("lef-compare: DIFF"))
        problems = []
        if verdict != expected:
            problems.append(f"{verdict}, expected {expected}")
        if evidence not in output:
            problems.append(f"report lacks {evidence!r}")
        if count is not None and differences != count:
            problems.append(f"{differences} differences, expected {count}")
        first = next((line for line in output.splitlines()
                      if line.startswith(("lef-compare: DIFF", "lef-compare: FAIL", "lef-compare: PASS"))), "no verdict line")
        if problems:
            misses += 1
            print(f"lef-compare-selftest: {name}: MISS: {'; '.join(problems)} (log {work / name}.log)")
        else:
            print(f"lef-compare-selftest: {name}: {verdict} as expected ({first.removeprefix('lef-compare: ')})")
    if misses:
        print(f"lef-compare-selftest: FAIL, {misses} of {len(cases)} cases missed")
        return 1
    print(f"lef-compare-selftest: all {len(cases)} cases as expected")
    return 0


if __name__ == "__main__":
    sys.exit(main())
