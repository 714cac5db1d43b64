#!/usr/bin/env python3
"""Window table timing over the bench runs

window_timing.py --work DIR [--design FILE] [--directed] [--jobs N]

Runs every line of the bench's plusargs (and with --directed the RTL comparison's directed WINDOW write runs)
with tests/compare/window_probe.sv bound into the design of FILE (a
design.json, by default the work tree's) and measures, from the probe's events, how many core_clk edges separate
each block boundary from the next window weight load, and when each WINDOW write is taken, answered and applied.
It fails if a weight load falls within two edges after a boundary, if a WINDOW write is not answered at T + 3,
or if it is applied at another edge than the later of its answer edge E and the next boundary (or at the first
edge of a core reset after E, or not at all when the reset comes first). SIMULATE holds the simulator command.
"""
import argparse
import bisect
import concurrent.futures
import json
import os
import shlex
import subprocess
import sys
from pathlib import Path

from rtl_compare import DIRECTED

ROOT = Path(__file__).resolve().parent.parent
PROBE = "tests/compare/window_probe.sv"
TIME_LIMIT_S = 600
# E is at most two edges after a boundary at T + 1, so a load must come three or more edges after a boundary
LOAD_MARGIN = 3


def file_list(design, bench, work, name):
    files = [str(ROOT / name) for name in design["files"]]
    files += sorted(str(path) for path in (ROOT / "macros").glob("*.v"))
    files += sorted(str(path) for path in (ROOT / "tb/cells").glob("*.v"))
    files += [str(ROOT / PROBE)] + [str(ROOT / name) for name in bench["files"]]
    path = work / name
    path.write_text("".join(f"{name}\n" for name in files))
    return path


def simulate(command, plusargs, probe, log):
    try:
        result = subprocess.run(command + shlex.split(plusargs) + [f"+window_probe={probe}"], cwd=ROOT,
                                stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True, timeout=TIME_LIMIT_S)
    except subprocess.TimeoutExpired:
        log.write_text("time-out\n")
        return f"time-out after {TIME_LIMIT_S} s"
    log.write_text(result.stdout)
    lines = [line for line in result.stdout.splitlines() if line.startswith("BENCH ")]
    verdict = lines[-1] if lines else "no BENCH line"
    if result.returncode != 0:
        verdict += f" (exit {result.returncode})"
    return verdict


def read_events(path):
    """edge lists by event, with the core reset's spans"""
    events = {"sync": [], "idle": [], "load": [], "apply": [], "answer": [], "reset": [], "take": []}
    idle_from = None
    reset_from = None
    resets = []
    end = None
    for line in path.read_text().splitlines():
        fields = line.split()
        edge, kind = int(fields[0]), fields[1]
        if kind == "end":
            end = edge
        elif kind == "idle":
            idle_from = edge
        elif kind == "busy":
            if idle_from is not None:
                events["idle"].extend(range(idle_from, edge))
            idle_from = None
        elif kind == "reset":
            reset_from = edge if reset_from is None else reset_from
        elif kind == "reset-end":
            if reset_from is not None:
                resets.append((reset_from, edge))
            reset_from = None
        elif kind == "take":
            events["take"].append((edge, fields[2], int(fields[3], 16), len(fields) > 4))
        elif kind in events:
            events[kind].append(edge)
        else:
            raise ValueError(f"{path}: unknown event '{line}'")
    if end is None:
        raise ValueError(f"{path}: no end line")
    if idle_from is not None:
        events["idle"].extend(range(idle_from, end + 1))
    if reset_from is not None:
        resets.append((reset_from, end + 1))
    return events, resets, end


def in_reset(edge, resets):
    return any(first <= edge < last for first, last in resets)


def first_after(edges, edge):
    """the first edge of a sorted list after edge, or None"""
    index = bisect.bisect_right(edges, edge)
    return edges[index] if index < len(edges) else None


def last_at_or_before(edges, edge):
    index = bisect.bisect_right(edges, edge)
    return edges[index - 1] if index else None


def measure(events, resets, end):
    """figures of one run and the faults found in it"""
    faults = []
    loads = [edge for edge in events["load"] if not in_reset(edge, resets)]
    syncs = [edge for edge in events["sync"] if not in_reset(edge, resets)]
    idles = set(edge for edge in events["idle"] if not in_reset(edge, resets))
    boundaries = sorted(set(syncs) | idles)
    figures = {"syncs": len(syncs), "idle edges": len(idles), "loads": len(loads), "window writes": 0,
               "sync to load": None, "busy sync to load": None, "idle to load": None, "load to sync": None,
               "boundary offsets": {}, "apply after take": {}, "next take": None}

    def low(key, value):
        if value is not None and (figures[key] is None or value < figures[key]):
            figures[key] = value

    # each boundary to the next weight load, and the previous block's last load before a claim
    for boundary in boundaries:
        load = first_after(loads, boundary)
        if load is None or any(first <= load and boundary < last for first, last in resets):
            continue
        distance = load - boundary
        if boundary in idles:
            low("idle to load", distance)
        else:
            low("sync to load", distance)
            if boundary - 1 not in idles:
                low("busy sync to load", distance)
        if distance < LOAD_MARGIN:
            faults.append(f"weight load at edge {load}, {distance} edges after the boundary at {boundary}")
    for sync in syncs:
        previous = last_at_or_before(loads, sync)
        if previous is not None and sync - 1 not in idles:
            low("load to sync", sync - previous)

    # each WINDOW write: its answer, the next boundary, the apply edge and the next request
    takes = events["take"]
    applies = events["apply"]
    answers = events["answer"]
    window_takes = [take for take, kind, address, window in takes if window]
    for index, (take, kind, address, window) in enumerate(takes):
        if window and index + 1 < len(takes):
            low("next take", takes[index + 1][0] - take)
        if not window:
            continue
        figures["window writes"] += 1
        answer = take + 3
        next_window = first_after(window_takes, take)
        applied = first_after(applies, take)
        if applied is not None and next_window is not None and applied >= next_window:
            applied = None
        reset = next((first for first, last in resets if first > take), None)
        cut = reset is not None and reset <= answer
        boundary = first_after(boundaries, take)
        if cut:
            expected = None
        else:
            if first_after(answers, take) != answer:
                faults.append(f"WINDOW write taken at {take}: answered at {first_after(answers, take)}, "
                              f"expected {answer}")
            expected = max(answer, boundary) if boundary is not None else None
            if reset is not None and (expected is None or expected > reset):
                expected = reset
        if applied != expected:
            faults.append(f"WINDOW write taken at {take}: applied at {applied}, expected {expected}")
        if cut:
            key = "reset by E"
        elif boundary is not None and boundary <= answer:
            key = f"T+{boundary - take}"
        else:
            key = "later"
        figures["boundary offsets"][key] = figures["boundary offsets"].get(key, 0) + 1
        if applied is not None:
            key = f"T+{applied - take}"
            figures["apply after take"][key] = figures["apply after take"].get(key, 0) + 1
    return figures, faults


def run_one(index, plusargs, command, work):
    probe = work / f"run{index:02d}.probe"
    verdict = simulate(command, plusargs, probe, work / f"run{index:02d}.log")
    faults = [] if verdict == "BENCH PASS" else [f"bench: {verdict}"]
    try:
        events, resets, end = read_events(probe)
    except (OSError, ValueError) as error:
        return None, faults + [f"probe: {error}"]
    figures, found = measure(events, resets, end)
    return figures, faults + found


def merge(total, figures):
    for key, value in figures.items():
        if isinstance(value, dict):
            for name, count in value.items():
                total.setdefault(key, {})
                total[key][name] = total[key].get(name, 0) + count
        elif key in ("syncs", "idle edges", "loads", "window writes"):
            total[key] = total.get(key, 0) + value
        elif value is not None:
            total[key] = value if total.get(key) is None else min(total[key], value)


def describe(figures):
    parts = []
    for key, value in figures.items():
        if isinstance(value, dict):
            value = " ".join(f"{name}:{count}" for name, count in sorted(value.items())) or "none"
        parts.append(f"{key} {value if value is not None else '-'}")
    return ", ".join(parts)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--work", required=True)
    parser.add_argument("--design", default=str(ROOT / "design.json"))
    parser.add_argument("--directed", action="store_true")
    parser.add_argument("--jobs", type=int, default=4)
    args = parser.parse_args()
    simulate_command = os.environ.get("SIMULATE")
    if not simulate_command:
        print("window-timing: SIMULATE is not set")
        return 1
    work = Path(args.work).resolve()
    work.mkdir(parents=True, exist_ok=True)
    design = json.loads(Path(args.design).read_text())
    bench = json.loads((ROOT / "design.json").read_text())["bench"]
    simulator = shlex.split(simulate_command)
    command = simulator + [str(file_list(design, bench, work, "files.f")), "--top", bench["top"]]
    runs = [(plusargs, command) for plusargs in bench["plusargs"]]
    if args.directed:
        command = simulator + [str(file_list(design, DIRECTED, work, "directed.f")), "--top", DIRECTED["top"]]
        runs += [(plusargs, command) for plusargs in DIRECTED["plusargs"]]
    print(f"window-timing: {len(design['files'])} RTL files from {args.design}, {len(runs)} runs")

    failed = 0
    total = {}
    with concurrent.futures.ThreadPoolExecutor(args.jobs) as pool:
        jobs = {pool.submit(run_one, index, plusargs, command, work): plusargs
                for index, (plusargs, command) in enumerate(runs)}
        for job in concurrent.futures.as_completed(jobs):
            plusargs = jobs[job]
            figures, faults = job.result()
            if figures is not None:
                merge(total, figures)
            if faults:
                failed += 1
                print(f"window-timing: FAIL {plusargs}: {describe(figures) if figures else 'no figures'}")
                for fault in faults[:6]:
                    print(f"window-timing:   {fault}")
            else:
                print(f"window-timing: ok {plusargs}: {describe(figures)}")
    print(f"window-timing: all runs: {describe(total)}")
    print(f"window-timing: {len(runs) - failed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
