#!/usr/bin/env python3
"""Extractor state at each point of the WINDOW reset sweep

coverage.py LOG.. [--table FILE]

Each LOG is the output of one reset run with the probe (window_sweep_probe), which
prints the edges at which the register file takes a WINDOW write, the extractor
fetches a block's first context (blk_sync) and extractor_idle changes. Every sweep
point is classed by the extractor at its T: a boundary at T + k (k = 0 to 3), else
idle or busy. T is the probe's take edge where the core domain took the write, else
the point's planned T.

Fails when a log holds no sweep point, when a port-derived T differs from the probe's
take, when a point taken before its reset acted is not in the state that the sweep
meant, or when a reset kind lacks a taken point that is idle, busy, or has its
boundary at T + 1 or at T + 2.
"""
import argparse
import bisect
import re
import sys
from collections import defaultdict
from pathlib import Path

POINT = re.compile(r"^window point (?P<kind>core|axil|both) (?P<state>\S+) (?P<offset>-?\d+): planned T (?P<planned>\d+), "
                   r"T (?P<port>-|\d+), reset after (?P<reset>\d+), (?P<answer>[^,]+), reads (?P<read>\w+), "
                   r"old (?P<old>\w+), written (?P<new>\w+), expected (?P<expected>\w+)$")
MISS = re.compile(r"^window point MISS (?P<kind>\S+) (?P<state>\S+) (?P<offset>-?\d+): (?P<reason>.*)$")
TAKE = re.compile(r"^probe take (\d+) ([0-9a-f]+)$")
SYNC = re.compile(r"^probe sync (\d+)$")
IDLE = re.compile(r"^probe idle (\d+) (\S)$")
NEEDED = ["idle", "busy", "boundary+1", "boundary+2"]
SHORT = {"idle": "I", "busy": "B", "boundary+0": "+0", "boundary+1": "+1", "boundary+2": "+2", "boundary+3": "+3"}


def read_log(path):
    points = []
    misses = {}
    takes = set()
    syncs = []
    idle = []
    for line in path.read_text(errors="replace").splitlines():
        if match := POINT.match(line):
            points.append(match.groupdict())
        elif match := MISS.match(line):
            misses[(match["kind"], match["state"], int(match["offset"]))] = match["reason"]
        elif match := TAKE.match(line):
            takes.add(int(match[1]))
        elif match := SYNC.match(line):
            syncs.append(int(match[1]))
        elif match := IDLE.match(line):
            idle.append((int(match[1]), match[2]))
    return points, misses, takes, sorted(syncs), sorted(idle)


def classify(edge, syncs, idle):
    synced = set(syncs)
    for offset in range(4):
        if edge + offset in synced:
            return f"boundary+{offset}"
    position = bisect.bisect_right(idle, (edge, "~")) - 1
    return "idle" if position >= 0 and idle[position][1] == "1" else "busy"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("logs", nargs="+")
    parser.add_argument("--table", help="write the coverage table here too")
    args = parser.parse_args()

    faults = []
    rows = []
    seen = defaultdict(set)
    for name in args.logs:
        path = Path(name)
        if not path.is_file():
            faults.append(f"{name}: no such log")
            continue
        points, misses, takes, syncs, idle = read_log(path)
        if not points:
            faults.append(f"{name}: no sweep point")
            continue
        if not syncs or not idle:
            faults.append(f"{name}: no probe lines")
            continue
        for point in points:
            kind, state, offset = point["kind"], point["state"], int(point["offset"])
            reset = int(point["reset"])
            port = None if point["port"] == "-" else int(point["port"])
            taken = port is not None and port in takes
            edge = port if taken else int(point["planned"])
            actual = classify(edge, syncs, idle)
            # the core domain takes every request up to C2, and with an axil reset alone every one whose beats were taken
            if port is not None and not taken and (kind == "axil" or port <= reset + 2):
                faults.append(f"{kind} {state} {offset}: T {port} from the ports, but the probe saw no take there")
            # a core reset acts on the datapath at C3, so only a take at C0 or earlier keeps its state up to E
            settled = taken and (kind == "axil" or port <= reset)
            if settled and actual != state:
                faults.append(f"{kind} {state} {offset}: meant {state}, but the extractor at T {edge} is {actual}")
            if taken:
                seen[kind].add(actual)
            miss = misses.get((kind, state, offset), "")
            rows.append((kind, state, offset, edge, edge - reset, taken, actual, point["answer"], point["read"],
                         point["expected"], miss))

    # table: one line per point, then the states reached by taken points
    lines = ["kind  state       offset  T        C0-T  taken  extractor   answer            reads  expected  miss"]
    for kind, state, offset, edge, reset_offset, taken, actual, answer, read, expected, miss in rows:
        lines.append(f"{kind:5} {state:11} {offset:6}  {edge:<8} {-reset_offset:+5}  {'yes' if taken else 'no':5}  "
                     f"{actual:11} {answer:17} {read:6} {expected:9} {miss}")
    lines.append("")
    for kind in sorted({row[0] for row in rows}):
        grid = defaultdict(dict)
        for row in rows:
            if row[0] == kind:
                grid[row[1]][row[2]] = SHORT.get(row[6], "?") + ("" if row[5] else "*")
        offsets = sorted({offset for cells in grid.values() for offset in cells})
        lines.append(f"{kind}: extractor at T by offset (* where the core domain did not take the write)")
        lines.append("  state       " + " ".join(f"{offset:>3}" for offset in offsets))
        for state in NEEDED:
            if state in grid:
                lines.append(f"  {state:11} " + " ".join(f"{grid[state].get(offset, '-'):>3}" for offset in offsets))
        lacking = [state for state in NEEDED if state not in seen[kind]]
        lines.append(f"  taken points reach: {', '.join(sorted(seen[kind]))}")
        if lacking:
            faults.append(f"{kind}: no taken point {', '.join(lacking)}")
    text = "\n".join(lines)
    print(text)
    if args.table:
        Path(args.table).write_text(text + "\n")

    for fault in faults:
        print(f"window-coverage: FAIL {fault}")
    print(f"window-coverage: {len(rows)} points in {len(args.logs)} logs, {len(faults)} faults")
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
