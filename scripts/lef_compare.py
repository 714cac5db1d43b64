#!/usr/bin/env python3
"""Pin compatibility of two LEF abstracts"""

import argparse
import sys
from collections import Counter
from decimal import Decimal, InvalidOperation
from pathlib import Path

# The flow's abstract has no OVERLAP shapes and carries the L shape as a corner free of every
# shape. A free corner counts as a notch only when it spans a tenth of the width and of the height,
# because the halos along the edges leave thin free strips at every corner.
NOTCH_SHARE = 10
OUTLINE_LAYER = "OVERLAP"
HEADER_KEYWORDS = ("VERSION", "BUSBITCHARS", "DIVIDERCHAR", "NAMESCASESENSITIVE")
CORNERS = (("north-east", True, True), ("north-west", False, True), ("south-east", True, False),
           ("south-west", False, False))


class LefError(Exception):
    pass


class Macro:
    def __init__(self, name):
        self.name = name
        self.fields = {}
        self.foreign = None
        self.pins = {}
        self.obstructions = []


class Pin:
    def __init__(self, name):
        self.name = name
        self.fields = {}
        self.ports = []


class Reader:
    def __init__(self, path):
        self.path = path
        self.words = []
        with open(path) as source:
            for number, line in enumerate(source, 1):
                line = line.split("#", 1)[0].replace(";", " ; ")
                self.words.extend((word, number) for word in line.split())
        self.position = 0

    def done(self):
        return self.position >= len(self.words)

    def line(self):
        if self.done():
            return self.words[-1][1] if self.words else 0
        return self.words[self.position][1]

    def error(self, message, line=None):
        return LefError(f"{self.path}:{line or self.line()}: {message}")

    def take(self):
        if self.done():
            raise self.error("unexpected end of file")
        word, number = self.words[self.position]
        self.position += 1
        return word, number

    def statement(self):
        start = self.line()
        words = []
        while True:
            if self.done():
                raise self.error("statement without its ';'", start)
            word, _ = self.take()
            if word == ";":
                return words
            words.append(word)

    def number(self, word, dbu, line):
        try:
            value = Decimal(word)
        except InvalidOperation:
            raise self.error(f"cannot read the number {word!r}", line) from None
        if not value.is_finite():
            raise self.error(f"cannot read the number {word!r}", line)
        if dbu is not None and (value * dbu) % 1 != 0:
            raise self.error(f"{word} lies off the database grid of 1/{dbu} um", line)
        return value


# read one abstract

def read_units(reader, units):
    while True:
        keyword, line = reader.take()
        if keyword == "END":
            word, _ = reader.take()
            if word != "UNITS":
                raise reader.error(f"END {word} closes UNITS", line)
            return
        words = reader.statement()
        if keyword != "DATABASE" or len(words) != 2 or words[0] != "MICRONS":
            raise reader.error(f"cannot parse {' '.join([keyword] + words)!r} in UNITS", line)
        value = reader.number(words[1], None, line)
        if value <= 0 or value % 1 != 0:
            raise reader.error(f"DATABASE MICRONS {words[1]} is not a positive integer", line)
        units["dbu"] = int(value)


def read_shape(reader, keyword, dbu, line):
    words = reader.statement()
    mask = None
    if words[:1] == ["MASK"]:
        if len(words) < 2:
            raise reader.error(f"{keyword} MASK without its number", line)
        mask = words[1]
        words = words[2:]
    values = [reader.number(word, dbu, line) for word in words]
    if keyword == "RECT":
        if len(values) != 4:
            raise reader.error(f"RECT with {len(values)} numbers, expected 4", line)
        x1, y1, x2, y2 = values
        return ("RECT", mask, (min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2)))
    if len(values) < 6 or len(values) % 2:
        raise reader.error(f"POLYGON with {len(values)} numbers, expected 3 points or more", line)
    points = list(zip(values[0::2], values[1::2]))
    first = points.index(min(points))
    return ("POLYGON", mask, tuple(points[first:] + points[:first]))


def read_geometry(reader, dbu, what):
    items = []
    layer = None
    while True:
        keyword, line = reader.take()
        if keyword == "END":
            return items
        if keyword == "LAYER":
            words = reader.statement()
            if len(words) != 1:
                raise reader.error(f"cannot parse 'LAYER {' '.join(words)}' in {what}", line)
            layer = words[0]
        elif keyword in ("RECT", "POLYGON"):
            if layer is None:
                raise reader.error(f"{keyword} before any LAYER in {what}", line)
            items.append((layer, read_shape(reader, keyword, dbu, line)))
        else:
            raise reader.error(f"cannot parse {keyword!r} in {what}", line)


def read_pin(reader, dbu):
    name, _ = reader.take()
    pin = Pin(name)
    while True:
        keyword, line = reader.take()
        if keyword == "END":
            word, _ = reader.take()
            if word != name:
                raise reader.error(f"END {word} closes PIN {name}", line)
            return pin
        if keyword in ("DIRECTION", "USE", "SHAPE"):
            if keyword in pin.fields:
                raise reader.error(f"second {keyword} in PIN {name}", line)
            pin.fields[keyword] = " ".join(reader.statement())
        elif keyword == "PORT":
            port = read_geometry(reader, dbu, f"a PORT of PIN {name}")
            if not port:
                raise reader.error(f"empty PORT in PIN {name}", line)
            pin.ports.append(tuple(sorted(port)))
        else:
            raise reader.error(f"cannot parse {keyword!r} in PIN {name}", line)


def read_macro(reader, dbu):
    name, _ = reader.take()
    macro = Macro(name)
    while True:
        keyword, line = reader.take()
        if keyword == "END":
            word, _ = reader.take()
            if word != name:
                raise reader.error(f"END {word} closes MACRO {name}", line)
            return macro
        if keyword in ("CLASS", "FOREIGN", "ORIGIN", "SIZE", "SYMMETRY", "SITE"):
            if keyword in macro.fields:
                raise reader.error(f"second {keyword} in MACRO {name}", line)
            words = reader.statement()
            if not words:
                raise reader.error(f"{keyword} without a value", line)
            if keyword == "FOREIGN":
                macro.foreign = words[0]
            macro.fields[keyword] = read_field(reader, keyword, words, dbu, line)
        elif keyword == "PIN":
            pin = read_pin(reader, dbu)
            if pin.name in macro.pins:
                raise reader.error(f"second PIN {pin.name}", line)
            macro.pins[pin.name] = pin
        elif keyword == "OBS":
            macro.obstructions.extend(read_geometry(reader, dbu, "OBS"))
        else:
            raise reader.error(f"cannot parse {keyword!r} in MACRO {name}", line)


def read_field(reader, keyword, words, dbu, line):
    if keyword == "SIZE":
        if len(words) != 3 or words[1] != "BY":
            raise reader.error(f"cannot parse 'SIZE {' '.join(words)}'", line)
        return (reader.number(words[0], dbu, line), reader.number(words[2], dbu, line))
    if keyword == "ORIGIN":
        if len(words) != 2:
            raise reader.error(f"cannot parse 'ORIGIN {' '.join(words)}'", line)
        return tuple(reader.number(word, dbu, line) for word in words)
    if keyword == "FOREIGN":
        if len(words) not in (1, 3, 4):
            raise reader.error(f"cannot parse 'FOREIGN {' '.join(words)}'", line)
        point = tuple(reader.number(word, dbu, line) for word in words[1:3]) or (Decimal(0), Decimal(0))
        return (point, words[3] if len(words) == 4 else "N")
    if keyword == "SYMMETRY":
        return tuple(sorted(words))
    return " ".join(words)


def read_abstract(path):
    if not Path(path).is_file():
        raise LefError(f"{path} is missing")
    reader = Reader(path)
    header = {}
    units = {}
    macros = []
    closed = False
    while not reader.done():
        keyword, line = reader.take()
        if closed:
            raise reader.error(f"{keyword!r} after END LIBRARY", line)
        if keyword in HEADER_KEYWORDS:
            header[keyword] = " ".join(reader.statement())
        elif keyword == "UNITS":
            read_units(reader, units)
        elif keyword == "MACRO":
            if "dbu" not in units:
                raise reader.error("MACRO before UNITS DATABASE MICRONS", line)
            macros.append(read_macro(reader, units["dbu"]))
        elif keyword == "END":
            word, _ = reader.take()
            if word != "LIBRARY":
                raise reader.error(f"cannot parse 'END {word}'", line)
            closed = True
        else:
            raise reader.error(f"cannot parse {keyword!r}", line)
    if not closed:
        raise LefError(f"{path}: no END LIBRARY, the file is cut short")
    if len(macros) != 1:
        names = ", ".join(macro.name for macro in macros) or "none"
        raise LefError(f"{path}: {len(macros)} MACROs ({names}), expected exactly one")
    if "SIZE" not in macros[0].fields:
        raise LefError(f"{path}: MACRO {macros[0].name} has no SIZE")
    return header, units["dbu"], macros[0]


# describe values

def text(value):
    return format(value.normalize(), "f")


def shape_text(shape):
    kind, mask, values = shape
    prefix = f"{kind} MASK {mask}" if mask else kind
    if kind == "RECT":
        return f"{prefix} {' '.join(text(value) for value in values)}"
    return f"{prefix} {' '.join(f'{text(x)} {text(y)}' for x, y in values)}"


def field_text(keyword, value):
    if value is None:
        return "none"
    if keyword == "SIZE":
        return f"{text(value[0])} BY {text(value[1])}"
    if keyword == "ORIGIN":
        return f"{text(value[0])} {text(value[1])}"
    if keyword == "FOREIGN":
        return f"{text(value[0][0])} {text(value[0][1])} {value[1]}"
    if keyword == "SYMMETRY":
        return " ".join(value)
    return value


# find the outline's notches

def bounding_box(shape):
    kind, _, values = shape
    if kind == "RECT":
        return values
    xs = [x for x, _ in values]
    ys = [y for _, y in values]
    return (min(xs), min(ys), max(xs), max(ys))


def notches(macro):
    width, height = macro.fields["SIZE"]
    origin_x, origin_y = macro.fields.get("ORIGIN", (Decimal(0), Decimal(0)))
    left, bottom = -origin_x, -origin_y
    right, top = left + width, bottom + height
    boxes = [bounding_box(shape) for pin in macro.pins.values() for port in pin.ports for _, shape in port]
    boxes += [bounding_box(shape) for _, shape in macro.obstructions]
    found = {}
    for corner, east, north in CORNERS:
        # measure each shape's clearance from the corner's two edges
        clearances = sorted(((right - x2) if east else (x1 - left), (top - y2) if north else (y1 - bottom))
                            for x1, y1, x2, y2 in boxes)
        spans = sorted({across for across, _ in clearances if 0 < across < width}) + [width]

        # widen the free corner shape by shape, keeping the largest area
        best = (Decimal(0), Decimal(0), Decimal(0))
        depth = height
        index = 0
        for span in spans:
            while index < len(clearances) and clearances[index][0] < span:
                depth = min(depth, clearances[index][1])
                index += 1
            free = max(depth, Decimal(0))
            if span * free > best[0]:
                best = (span * free, span, free)
        _, span, free = best
        if span * NOTCH_SHARE >= width and free * NOTCH_SHARE >= height:
            x1, x2 = (right - span, right) if east else (left, left + span)
            y1, y2 = (top - free, top) if north else (bottom, bottom + free)
            found[corner] = (x1, y1, x2, y2)
    return found


# compare the two abstracts

def shapes_on(counter, layer):
    return sorted(shape for (item_layer, shape), count in counter.items() if item_layer == layer
                  for _ in range(count))


def compare_pin(name, reference, derived):
    differences = []
    for keyword in ("DIRECTION", "USE", "SHAPE"):
        before, after = reference.fields.get(keyword), derived.fields.get(keyword)
        if before != after:
            differences.append(f"pin {name}: {keyword} {before or 'none'} in reference, {after or 'none'} in derived")
    if sorted(reference.ports) == sorted(derived.ports):
        return differences

    # match the shapes layer by layer
    before = Counter(item for port in reference.ports for item in port)
    after = Counter(item for port in derived.ports for item in port)
    if before == after:
        differences.append(f"pin {name}: same shapes, grouped into {len(reference.ports)} ports in reference "
                           f"and {len(derived.ports)} in derived")
        return differences
    layers_before = {layer for layer, _ in before}
    layers_after = {layer for layer, _ in after}
    if layers_before != layers_after:
        differences.append(f"pin {name}: layer {' '.join(sorted(layers_before))} in reference, "
                           f"{' '.join(sorted(layers_after))} in derived")
    for layer in sorted(layers_before & layers_after):
        missing = shapes_on(before - after, layer)
        added = shapes_on(after - before, layer)
        for old, new in zip(missing, added):
            differences.append(f"pin {name}: moved on {layer}: {shape_text(old)} -> {shape_text(new)}")
        for old in missing[len(added):]:
            differences.append(f"pin {name}: {layer} {shape_text(old)} missing in derived")
        for new in added[len(missing):]:
            differences.append(f"pin {name}: {layer} {shape_text(new)} added in derived")
    return differences


def compare(reference, derived):
    reference_header, reference_dbu, reference_macro = reference
    derived_header, derived_dbu, derived_macro = derived
    differences = []

    # header and units
    for keyword in ("BUSBITCHARS", "DIVIDERCHAR"):
        before, after = reference_header.get(keyword), derived_header.get(keyword)
        if before != after:
            differences.append(f"{keyword} {before or 'none'} in reference, {after or 'none'} in derived")
    if reference_dbu != derived_dbu:
        differences.append(f"DATABASE MICRONS {reference_dbu} in reference, {derived_dbu} in derived")

    # macro fields
    for keyword in ("CLASS", "FOREIGN", "ORIGIN", "SIZE", "SYMMETRY", "SITE"):
        default = (Decimal(0), Decimal(0)) if keyword == "ORIGIN" else None
        before = reference_macro.fields.get(keyword, default)
        after = derived_macro.fields.get(keyword, default)
        if before != after:
            differences.append(f"{keyword} {field_text(keyword, before)} in reference, "
                               f"{field_text(keyword, after)} in derived")
    for side, macro in (("reference", reference_macro), ("derived", derived_macro)):
        if macro.foreign is not None and macro.foreign != macro.name:
            differences.append(f"FOREIGN {macro.foreign} in {side}, not its own MACRO {macro.name}")

    # outline
    outline_before = sorted(shape for layer, shape in reference_macro.obstructions if layer == OUTLINE_LAYER)
    outline_after = sorted(shape for layer, shape in derived_macro.obstructions if layer == OUTLINE_LAYER)
    for shape in sorted(set(outline_before) - set(outline_after)):
        differences.append(f"outline: {OUTLINE_LAYER} {shape_text(shape)} missing in derived")
    for shape in sorted(set(outline_after) - set(outline_before)):
        differences.append(f"outline: {OUTLINE_LAYER} {shape_text(shape)} added in derived")
    notches_before, notches_after = notches(reference_macro), notches(derived_macro)
    for corner, _, _ in CORNERS:
        before, after = notches_before.get(corner), notches_after.get(corner)
        if before != after:
            differences.append(f"outline: {corner} notch {box_text(before)} in reference, {box_text(after)} in derived")

    # pins
    for name in sorted(set(reference_macro.pins) - set(derived_macro.pins)):
        differences.append(f"pin {name}: missing in derived")
    for name in sorted(set(derived_macro.pins) - set(reference_macro.pins)):
        differences.append(f"pin {name}: added in derived")
    for name in sorted(set(reference_macro.pins) & set(derived_macro.pins)):
        differences.extend(compare_pin(name, reference_macro.pins[name], derived_macro.pins[name]))
    return differences, notches_before, outline_before


def box_text(box):
    if box is None:
        return "none"
    x1, y1, x2, y2 = box
    return f"({text(x1)}, {text(y1)}) to ({text(x2)}, {text(y2)})"


def summary(side, path, abstract):
    header, dbu, macro = abstract
    supply = sum(1 for pin in macro.pins.values() if pin.fields.get("USE") in ("POWER", "GROUND"))
    internal = sum(1 for layer, _ in macro.obstructions if layer != OUTLINE_LAYER)
    layers = len({layer for layer, _ in macro.obstructions if layer != OUTLINE_LAYER})
    shapes = sum(len(port) for pin in macro.pins.values() for port in pin.ports)
    print(f"lef-compare: {side} {path}: MACRO {macro.name}, VERSION {header.get('VERSION', 'none')}, "
          f"{dbu} units an um, {len(macro.pins)} pins ({supply} supply) with {shapes} shapes")
    print(f"lef-compare: {side} internal obstructions (counted, not compared): {internal} shapes on {layers} layers")


def main():
    parser = argparse.ArgumentParser(description="Require a derivative's LEF abstract to be pin compatible "
                                     "with its reference: same outline and every pin with the same name, "
                                     "direction, use, layer and shapes. The macro names may differ.")
    parser.add_argument("--reference", required=True, help="LEF of the released block")
    parser.add_argument("--derived", required=True, help="LEF of the derivative")
    args = parser.parse_args()

    # read both abstracts
    abstracts = {}
    for side, path in (("reference", args.reference), ("derived", args.derived)):
        try:
            abstracts[side] = read_abstract(path)
        except (LefError, OSError, UnicodeDecodeError) as error:
            print(f"lef-compare: FAIL: {side}: {error}")
            return 1
        summary(side, path, abstracts[side])

    # compare and report
    differences, notches_found, outline = compare(abstracts["reference"], abstracts["derived"])
    macro = abstracts["reference"][2]
    print(f"lef-compare: reference CLASS {field_text('CLASS', macro.fields.get('CLASS'))}, "
          f"SIZE {field_text('SIZE', macro.fields['SIZE'])}, "
          f"ORIGIN {field_text('ORIGIN', macro.fields.get('ORIGIN', (Decimal(0), Decimal(0))))}, "
          f"SYMMETRY {field_text('SYMMETRY', macro.fields.get('SYMMETRY'))}, "
          f"SITE {field_text('SITE', macro.fields.get('SITE'))}")
    notch_text = ", ".join(f"{corner} {box_text(box)}" for corner, box in notches_found.items()) or "none"
    print(f"lef-compare: reference outline: {len(outline)} {OUTLINE_LAYER} shapes, notches free of every "
          f"shape: {notch_text}")
    for difference in differences:
        print(f"lef-compare: DIFF {difference}")
    if differences:
        print(f"lef-compare: FAIL, {len(differences)} difference{'s' if len(differences) > 1 else ''}")
        return 1
    print(f"lef-compare: PASS, {len(macro.pins)} pins, size and outline equal")
    return 0


if __name__ == "__main__":
    sys.exit(main())
