#!/usr/bin/env python3
"""Output arcs of a block's Liberty model

liberty_arcs.py LIBERTY..
"""
import os
import re
import sys

TOKEN = re.compile(r'\s+|/\*.*?\*/|\\\n|"(?:[^"\\]|\\.)*"|[{}();:,]|[^\s{}();:,"]+', re.S)
CLOCK_EDGES = {"rising_edge", "falling_edge"}


class Unreadable(Exception):
    pass


class Group:
    def __init__(self, kind, names):
        self.kind = kind
        self.names = names
        self.attributes = {}
        self.groups = []


def tokens(text):
    at = 0
    line = 1
    found = []
    while at < len(text):
        match = TOKEN.match(text, at)
        if not match:
            raise Unreadable(f"line {line}: unparsed text {text[at:at + 20]!r}")
        token = match.group(0)
        if not (token.isspace() or token.startswith("/*") or token == "\\\n"):
            found.append((token, line))
        line += token.count("\n")
        at = match.end()
    return found


def value(token):
    return token[1:-1] if token.startswith('"') else token


def parse(text):
    """Read the Liberty text into nested groups; anything off the grammar is an error."""
    stream = tokens(text)
    position = 0

    def expect(wanted):
        nonlocal position
        if position >= len(stream) or stream[position][0] != wanted:
            line = stream[position][1] if position < len(stream) else "end"
            raise Unreadable(f"line {line}: expected {wanted!r}")
        position += 1

    def statement(parent):
        nonlocal position
        name, line = stream[position]
        position += 1
        if position >= len(stream):
            raise Unreadable(f"line {line}: {name} ends the file")
        if stream[position][0] == ":":
            position += 1
            parts = []
            while position < len(stream) and stream[position][0] not in (";", "}"):
                parts.append(value(stream[position][0]))
                position += 1
            if not parts:
                raise Unreadable(f"line {line}: {name} has no value")
            if position < len(stream) and stream[position][0] == ";":
                position += 1
            parent.attributes.setdefault(name, []).append(" ".join(parts))
            return
        expect("(")
        arguments = []
        while position < len(stream) and stream[position][0] != ")":
            if stream[position][0] != ",":
                arguments.append(value(stream[position][0]))
            position += 1
        expect(")")
        if position < len(stream) and stream[position][0] == "{":
            position += 1
            group = Group(name, arguments)
            while position < len(stream) and stream[position][0] != "}":
                statement(group)
            expect("}")
            parent.groups.append(group)
            return
        if position < len(stream) and stream[position][0] == ";":
            position += 1
        parent.attributes.setdefault(name, []).append(" ".join(arguments))

    top = Group("file", [])
    while position < len(stream):
        statement(top)
    return top


def pins(cell):
    """Yield (name, group, enclosing bus or bundle) for each pin, bus and bundle of a cell."""
    for group in cell.groups:
        if group.kind == "pin":
            for name in group.names:
                yield name, group, group
        elif group.kind in ("bus", "bundle"):
            for name in group.names:
                yield name, group, group
            for member in group.groups:
                if member.kind == "pin":
                    for name in member.names:
                        yield name, member, group


def attribute(group, name, outer=None):
    for holder in (group, outer):
        if holder is not None and name in holder.attributes:
            return holder.attributes[name][-1]
    return None


def output_arcs(path):
    """Return the cell's name, its output pin count, arc count and the arcs not launched by a clock edge."""
    if not os.path.isfile(path):
        raise Unreadable("missing file")
    try:
        text = open(path, errors="strict").read()
    except (OSError, UnicodeDecodeError) as error:
        raise Unreadable(str(error))
    libraries = [group for group in parse(text).groups if group.kind == "library"]
    if len(libraries) != 1:
        raise Unreadable(f"{len(libraries)} library groups, not one")
    cells = [group for group in libraries[0].groups if group.kind == "cell"]
    if len(cells) != 1:
        raise Unreadable(f"{len(cells)} cells, not one")
    cell = cells[0]

    # directions and clocks of the pins
    direction = {}
    clocks = set()
    entries = list(pins(cell))
    for name, group, outer in entries:
        kind = attribute(group, "direction", outer)
        if kind is None:
            raise Unreadable(f"pin {name} has no direction")
        direction[name] = kind
        if attribute(group, "clock", outer) == "true":
            clocks.add(name)

    # every timing group of an output, by its related pins
    outputs = 0
    arcs = 0
    flagged = []
    for name, group, outer in entries:
        if direction[name] not in ("output", "inout"):
            continue
        if not any(member.kind == "pin" for member in group.groups):
            outputs += 1
        for timing in (member for member in group.groups if member.kind == "timing"):
            arcs += 1
            related = attribute(timing, "related_pin")
            kind = attribute(timing, "timing_type") or "combinational"
            if related is None:
                raise Unreadable(f"an arc of {name} has no related_pin")
            for source in related.split():
                if source not in direction:
                    raise Unreadable(f"arc of {name} from {source}, which is no pin of the cell")
                if direction[source] in ("input", "inout") and (source not in clocks or kind not in CLOCK_EDGES):
                    flagged.append((source, name, kind))
    if not outputs:
        raise Unreadable("no output pins")
    return cell.names[0], outputs, arcs, flagged


def main():
    if len(sys.argv) < 2:
        print("port-paths: usage: liberty_arcs.py LIBERTY..")
        return 2
    status = 0
    found = 0
    for path in sys.argv[1:]:
        label = os.path.basename(path)
        try:
            cell, outputs, arcs, flagged = output_arcs(path)
        except (Unreadable, RecursionError) as error:
            print(f"port-paths: {label}: unreadable: {error}")
            status = 2
            continue
        for source, output, kind in flagged:
            print(f"port-paths: {label}: arc {source} -> {output} ({kind})")
        print(f"port-paths: {label}: cell {cell}, {outputs} outputs with {arcs} arcs, "
              f"{len(flagged)} not from a clock edge")
        found += len(flagged)
        if flagged and status == 0:
            status = 1
    if status == 2:
        print("port-paths: FAIL, a Liberty file could not be read")
    elif found:
        print(f"port-paths: FAIL {found} output arcs not from a clock edge")
    else:
        print(f"port-paths: PASS every output arc of {len(sys.argv) - 1} Liberty files starts at a clock edge")
    return status


if __name__ == "__main__":
    sys.exit(main())
