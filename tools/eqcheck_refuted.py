#!/usr/bin/env python3
"""Refutation of a planted fault, read from an equivalence run"""

import argparse
import json
import sys
from pathlib import Path


def fail(message):
    print(f"equivalence-negative: FAIL {message}")
    sys.exit(1)


def last_values(vcd_path, point):
    """Last value of the point in each scope of the trace."""
    codes = {}
    values = {}
    scopes = []
    with open(vcd_path) as vcd:
        for line in vcd:
            words = line.split()
            if not words:
                continue
            if words[0] == "$scope":
                scopes.append(words[2])
            elif words[0] == "$upscope":
                scopes.pop()
            elif words[0] == "$var" and words[4] == point and len(scopes) == 1:
                codes[words[3]] = scopes[0]
            elif len(words) == 1 and words[0][0] in "01xz" and words[0][1:] in codes:
                values[codes[words[0][1:]]] = words[0][0]
    return values


parser = argparse.ArgumentParser()
parser.add_argument("work", type=Path, help="working folder of the run")
parser.add_argument("point", help="compare point that the planted fault must be refuted at")
args = parser.parse_args()

# read the report
report_path = args.work / "report.json"
if not report_path.is_file():
    fail(f"no report in {args.work}: the checker did not run to its end")
try:
    report = json.loads(report_path.read_text())
except json.JSONDecodeError as error:
    fail(f"{report_path} does not parse: {error}")

verdict = report.get("verdict")
wall = (report.get("resources") or {}).get("wall_s")
wall_text = f"{wall:.0f} s" if isinstance(wall, (int, float)) else "unknown time"
print(f"equivalence-negative: verdict {verdict}, exit {report.get('exit_code')}, {wall_text}")
if verdict != "NOT-EQUIVALENT" or report.get("exit_code") != 1:
    fail(f"the checker did not refute the fault ({verdict}: {report.get('why') or report.get('claim', '')[:200]})")

# check the named points
comparison = report.get("comparison") or {}
differences = comparison.get("differences") or []
if comparison.get("difference_kind") != "refuted" or not differences:
    fail(f"no counterexample in the report (difference kind {comparison.get('difference_kind')!r})")
named = sorted({name for difference in differences for name in (difference.get("golden"), difference.get("candidate"))})
if named != [args.point]:
    fail(f"the difference is named at {', '.join(str(name) for name in named)}, not at {args.point}")
frames = differences[0].get("frames")
print(f"equivalence-negative: difference at {args.point} in frame {frames}")

# read the values from the trace
vcd_path = args.work / "difference.vcd"
if not vcd_path.is_file():
    fail(f"no trace of the difference ({vcd_path})")
values = last_values(vcd_path, args.point)
if set(values) != {"golden", "candidate"}:
    fail(f"the trace has no value of {args.point} in both designs")
if values["golden"] == values["candidate"] or "x" in values.values():
    fail(f"the trace does not show the difference: golden {values['golden']}, candidate {values['candidate']}")
print(f"equivalence-negative: {args.point} is {values['golden']} in the RTL and {values['candidate']} in the netlist")
print(f"equivalence-negative: PASS the fault is refuted at {args.point}")
