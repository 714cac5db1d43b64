#!/usr/bin/env python3
"""WINDOW reset sweep, with the probe

run.py --work DIR [--rtl DIR] [--expect-fail] [--coverage report]

Runs the bench's reset runs of design.json, with the RTL files taken from the folder given by
--rtl in place of rtl/ (such as another release's RTL or a variant), in the simulator given by
SIMULATE, under the probe top window_sweep_probe, then classes every sweep point with coverage.py. Without --expect-fail every run must pass. With it,
each run must either pass or stop in the sweep after a wrong point, and at least one must
stop there, as on an RTL that the sweep is meant to reject. The coverage check must pass
too, unless --coverage report (for runs that may stop early).
"""
import argparse
import concurrent.futures
import json
import os
import re
import shlex
import subprocess
import sys
import time
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
HERE = Path(__file__).resolve().parent
TIME_LIMIT_S = 600
SUMMARY = re.compile(r"^window sweep of (\w+): (\d+) points, (\d+) wrong")
VERDICT = re.compile(r"^BENCH FAIL: window sweep of \w+: \d+ of \d+ points wrong")


def run(command, log):
    started = time.monotonic()
    try:
        result = subprocess.run(command, cwd=ROOT, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True,
                                timeout=TIME_LIMIT_S)
        output = result.stdout
    except subprocess.TimeoutExpired:
        output = "time-out\n"
    log.write_text(output)
    return output, time.monotonic() - started


def judge(output, expect_fail):
    lines = output.splitlines()
    fails = [line for line in lines if line.startswith("BENCH FAIL")]
    summary = next((match for line in lines if (match := SUMMARY.match(line))), None)
    if not fails:
        if lines and lines[-1] == "BENCH PASS" and summary and summary[3] == "0":
            return "pass", None
        return "fault", f"no verdict, last line: {lines[-1] if lines else '(no output)'}"
    if not expect_fail:
        return "fault", fails[0]
    # a wrong point can also leave the sweep behind its schedule, which stops the run before the verdict
    missed = any(line.startswith("window point MISS") for line in lines[:lines.index(fails[0])])
    if VERDICT.match(fails[0]) or (missed and fails[0].startswith("BENCH FAIL: window sweep")):
        return "rejected", fails[0]
    return "fault", f"stopped outside the sweep: {fails[0]}"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--rtl", default="rtl", help="folder that stands for rtl/")
    parser.add_argument("--work", required=True)
    parser.add_argument("--expect-fail", action="store_true")
    parser.add_argument("--coverage", choices=["require", "report"], default="require")
    args = parser.parse_args()
    simulate = os.environ.get("SIMULATE")
    if not simulate:
        print("window-sweep: SIMULATE is not set")
        return 1
    design_path = ROOT / "design.json"
    design = json.loads(design_path.read_text())
    rtl = Path(args.rtl).resolve()
    work = Path(args.work).resolve()
    work.mkdir(parents=True, exist_ok=True)

    # file list: the design with its RTL from --rtl, the SRAM and cell models, the bench and the probe
    files = [str(rtl / Path(name).relative_to("rtl")) if name.startswith("rtl/") else name for name in design["files"]]
    absent = [name for name in files if not (ROOT / name).is_file()]
    if absent:
        print(f"window-sweep: {len(absent)} design files missing, the first {absent[0]}")
        return 1
    print(f"window-sweep: {len(files)} RTL files from {rtl}")
    files += sorted(str(path.relative_to(ROOT)) for path in (ROOT / "macros").glob("*.v"))
    files += sorted(str(path.relative_to(ROOT)) for path in (ROOT / "tb/cells").glob("*.v"))
    files += design["bench"]["files"] + [str((HERE / "probe.sv").relative_to(ROOT))]
    file_list = work / "files.f"
    file_list.write_text("".join(f"{name}\n" for name in files))
    runs = [plusargs for plusargs in design["bench"]["plusargs"] if "+test=resets" in plusargs]
    if len(runs) != 3:
        print(f"window-sweep: {len(runs)} reset runs in {design_path}, expected 3")
        return 1

    # run the three reset runs side by side
    logs = {}
    faults = 0
    rejected = 0
    with concurrent.futures.ThreadPoolExecutor(3) as pool:
        jobs = {}
        for plusargs in runs:
            domain = re.search(r"\+domain=(\w+)", plusargs)[1]
            log = work / f"resets_{domain}.log"
            logs[domain] = log
            command = shlex.split(simulate) + [str(file_list), "--top", "window_sweep_probe"] + shlex.split(plusargs)
            jobs[pool.submit(run, command, log)] = (plusargs, log)
        for job in concurrent.futures.as_completed(jobs):
            plusargs, log = jobs[job]
            output, seconds = job.result()
            outcome, detail = judge(output, args.expect_fail)
            summary = next((line for line in output.splitlines() if SUMMARY.match(line)), detail or "no sweep summary")
            print(f"window-sweep: {outcome} {plusargs} ({seconds:.1f} s): {summary}")
            for line in output.splitlines():
                if line.startswith("window point MISS"):
                    print(f"  {line}")
            if outcome == "fault":
                faults += 1
                print(f"window-sweep: FAIL {plusargs}: {detail} ({log})")
            rejected += outcome == "rejected"
    if args.expect_fail and rejected == 0:
        faults += 1
        print("window-sweep: FAIL no run rejected the RTL")

    # extractor state at every point
    coverage = subprocess.run([sys.executable, str(HERE / "coverage.py"), "--table", str(work / "coverage.txt")] +
                              [str(logs[domain]) for domain in sorted(logs)], cwd=ROOT, stdout=subprocess.PIPE,
                              stderr=subprocess.STDOUT, text=True)
    (work / "coverage.log").write_text(coverage.stdout)
    # show the grids and the verdict, not the line of every point
    lines = coverage.stdout.splitlines()
    print("\n".join(lines[lines.index("") + 1:] if "" in lines else lines))
    if coverage.returncode != 0 and args.coverage == "require":
        faults += 1
    print(f"window-sweep: {'FAILED' if faults else 'passed'}, {rejected} of 3 runs rejected the RTL")
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
