#!/usr/bin/env python3
"""Testbench runs in the simulator

bench_runs.py --work DIR [--jobs N] [--plusargs "+cases=DIR"] [--design FILE]

Runs every line of the bench's plusargs in design.json (or FILE, whose paths are relative
to the project's root) with the command in SIMULATE, which takes a file list, then --top
and the plusargs. The bench's defines go at the head of the file list. A run passes when its last line
is BENCH PASS; any other ending, a non-zero exit or a time-out fails it.
"""
import argparse
import concurrent.futures
import json
import os
import shlex
import subprocess
import sys
import time
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
TIME_LIMIT_S = 600


def file_list(design, work):
    defines = design["bench"].get("defines") or {}
    files = [f"+define+{name}={value}" for name, value in defines.items()]
    files += design["files"]
    files += sorted(str(path.relative_to(ROOT)) for path in (ROOT / "macros").glob("*.v"))
    files += sorted(str(path.relative_to(ROOT)) for path in (ROOT / "tb/cells").glob("*.v"))
    files += design["bench"]["files"]
    path = work / "files.f"
    path.write_text("".join(f"{name}\n" for name in files))
    return path


def run(command, plusargs, log):
    started = time.monotonic()
    try:
        result = subprocess.run(command + shlex.split(plusargs), cwd=ROOT, stdout=subprocess.PIPE,
                                stderr=subprocess.STDOUT, text=True, timeout=TIME_LIMIT_S)
    except subprocess.TimeoutExpired:
        log.write_text("time-out\n")
        return f"time-out after {TIME_LIMIT_S} s", TIME_LIMIT_S
    seconds = time.monotonic() - started
    log.write_text(result.stdout)
    lines = result.stdout.strip().splitlines()
    last = lines[-1] if lines else "(no output)"
    if result.returncode != 0:
        return f"exit {result.returncode}, last line: {last}", seconds
    if last != "BENCH PASS":
        return f"last line: {last}", seconds
    return None, seconds


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--work", required=True)
    parser.add_argument("--jobs", type=int, default=4)
    parser.add_argument("--plusargs", default="", help="added to every run")
    parser.add_argument("--design", default="design.json", help="design.json to run, from the project's root")
    args = parser.parse_args()
    simulate = os.environ.get("SIMULATE")
    if not simulate:
        print("bench-runs: SIMULATE is not set")
        return 1
    work = Path(args.work).resolve()
    work.mkdir(parents=True, exist_ok=True)
    design_path = ROOT / args.design
    if not design_path.is_file():
        print(f"bench-runs: {args.design} is missing")
        return 1
    design = json.loads(design_path.read_text())
    bench = design["bench"]
    files = file_list(design, work)
    command = shlex.split(simulate) + [str(files), "--top", bench["top"]]

    # run the plusargs lines side by side
    failed = 0
    with concurrent.futures.ThreadPoolExecutor(args.jobs) as pool:
        jobs = {}
        for index, plusargs in enumerate(bench["plusargs"]):
            log = work / f"run{index:02d}.log"
            jobs[pool.submit(run, command, f"{plusargs} {args.plusargs}", log)] = (plusargs, log)
        for job in concurrent.futures.as_completed(jobs):
            plusargs, log = jobs[job]
            fault, seconds = job.result()
            if fault:
                failed += 1
                print(f"bench-runs: FAIL {plusargs}: {fault} ({log}, {seconds:.1f} s)")
            else:
                print(f"bench-runs: pass {plusargs} ({seconds:.1f} s)")
    print(f"bench-runs: {len(bench['plusargs']) - failed} of {len(bench['plusargs'])} runs passed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
