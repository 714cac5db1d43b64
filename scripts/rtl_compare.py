#!/usr/bin/env python3
"""RTL comparison with an earlier release over the bench runs

rtl_compare.py --work DIR [--reference COMMIT] [--reference-bench] [--directed] [--jobs N] [--self-test]

Simulates the bench's plusargs lines on the RTL of the work tree and on the RTL of the reference
commit, each with tests/compare/kura_trace.sv bound in, and requires the two traces of every run to
be equal: every output port of kura_fcrx at each edge of core_clk, and every access of the nine
SRAMs at the wrapper pins on core_clk edges and at the macro pins on the macro clock's edges.
Faults that the trace itself finds (a missing or extra macro clock edge, scan_en high) fail too.
SIMULATE holds the simulator command, which takes a file list, then --top and the plusargs.
--reference-bench runs the reference commit's testbench and plusargs on both sides, for a reference
whose RTL the current testbench is meant to reject. --directed adds the runs of tests/compare/window_boundary_tb.sv,
which take a WINDOW write one or two edges before a block boundary.
--self-test runs planted differences instead, and requires each to fail the comparison, the window
buffer's among them with --directed.
"""
import argparse
import concurrent.futures
import json
import os
import shlex
import shutil
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
TRACE = "tests/compare/kura_trace.sv"
TIME_LIMIT_S = 600

# WINDOW writes taken one or two core_clk edges before a block boundary: blk_sync while the extractor is
# busy (workload, 512 bins), the idle extractor's claim, and the extractor turning idle (window, 256 bins).
# +lead delays the ingress by a cycle where the take must move to the other phase of axil_clk.
DIRECTED = {
    "top": "window_boundary_tb",
    "files": ["tests/compare/window_boundary_tb.sv"],
    "plusargs": [
        "+boundary=busy +offset=1 +lead=1 +case=workload +period_ns=0.9",
        "+boundary=busy +offset=2 +lead=0 +case=workload +period_ns=0.9",
        "+boundary=claim +offset=1 +lead=1 +case=window +period_ns=0.9",
        "+boundary=idle +offset=1 +lead=1 +case=window +period_ns=0.9",
        "+boundary=idle +offset=2 +lead=0 +case=window +period_ns=0.9",
    ],
}


def git_show(commit, path):
    return subprocess.run(["git", "show", f"{commit}:{path}"], cwd=ROOT, check=True, stdout=subprocess.PIPE).stdout


def git_files(commit, folder, suffix):
    listing = subprocess.run(["git", "ls-tree", "--name-only", f"{commit}:{folder}"], cwd=ROOT, check=True,
                             stdout=subprocess.PIPE, text=True).stdout.split()
    return [f"{folder}/{name}" for name in sorted(listing) if name.endswith(suffix)]


def design_sources(design, tree):
    files = list(design["files"])
    files += sorted(str(path.relative_to(tree)) for path in (tree / "macros").glob("*.v"))
    files += sorted(str(path.relative_to(tree)) for path in (tree / "tb/cells").glob("*.v"))
    return [tree / name for name in files]


def reference_tree(commit, work):
    """the reference commit's design files, models, cells and bench, written below work"""
    tree = work / "reference"
    shutil.rmtree(tree, ignore_errors=True)
    design = json.loads(git_show(commit, "design.json"))
    names = list(design["files"]) + git_files(commit, "macros", ".v") + git_files(commit, "tb/cells", ".v")
    names += design["bench"]["files"]
    for name in names:
        path = tree / name
        path.parent.mkdir(parents=True, exist_ok=True)
        path.write_bytes(git_show(commit, name))
    return tree, design


def design_path(design, name):
    """the design file that stands for rtl/NAME"""
    matches = [path for path in design["files"] if path == name or path.endswith("/" + name)]
    if len(matches) != 1:
        raise SystemExit(f"rtl-compare: {name} is not one file of the design")
    return matches[0]


def copy_tree(design, work, name):
    """a copy of the design files, models and cells"""
    tree = work / name
    shutil.rmtree(tree, ignore_errors=True)
    for path in design_sources(design, ROOT):
        target = tree / path.relative_to(ROOT)
        target.parent.mkdir(parents=True, exist_ok=True)
        shutil.copy(path, target)
    return tree


def file_list(design, tree, bench, path):
    files = [str(name) for name in design_sources(design, tree)]
    files += [str(ROOT / TRACE)] + [str(ROOT / name) for name in bench["files"]]
    path.write_text("".join(f"{name}\n" for name in files))
    return path


def simulate(command, plusargs, log):
    """one bench run; returns the bench's verdict line"""
    try:
        result = subprocess.run(command + shlex.split(plusargs), cwd=ROOT, stdout=subprocess.PIPE,
                                stderr=subprocess.STDOUT, text=True, timeout=TIME_LIMIT_S)
    except subprocess.TimeoutExpired:
        log.write_text("time-out\n")
        return f"time-out after {TIME_LIMIT_S} s"
    log.write_text(result.stdout)
    lines = [line for line in result.stdout.splitlines() if line.startswith("BENCH ")]
    verdict = lines[-1] if lines else "no BENCH line"
    if result.returncode != 0:
        verdict += f" (exit {result.returncode})"
    return verdict


def read_trace(path):
    """sorted access and port lines, the end line, the fault lines and the access counts"""
    entries = []
    faults = []
    end = None
    counts = {"writes": 0, "reads": 0, "pin writes": 0, "pin reads": 0}
    if not path.exists():
        return None, ["no trace written"], None, counts
    for line in path.read_text().splitlines():
        if line.startswith("end "):
            end = line
            continue
        time, rest = line.split(" ", 1)
        if rest.startswith("FAULT"):
            faults.append(line)
            continue
        entries.append((int(time), rest))
        if rest.startswith("port"):
            continue
        kind = rest.split()[1]
        pin = ".u_macro." in rest.split()[0]
        counts[("pin " if pin else "") + ("writes" if kind == "write" else "reads")] += 1
    entries.sort()
    if end is None:
        faults.append("the trace has no end line")
    return entries, faults, end, counts


def first_unmatched(left, right):
    """the earliest line of two sorted traces that the other lacks, with its side (0 or 1)"""
    i = j = 0
    while i < len(left) and j < len(right):
        if left[i] == right[j]:
            i += 1
            j += 1
        elif left[i] < right[j]:
            return 0, left[i]
        else:
            return 1, right[j]
    if i < len(left):
        return 0, left[i]
    if j < len(right):
        return 1, right[j]
    return None


def compare_run(index, plusargs, sides, work):
    """the two traces of one run; returns (fault list, figures)"""
    verdicts = {}
    for side, command in sides.items():
        log = work / side / f"run{index:02d}.log"
        trace = work / side / f"run{index:02d}.trace"
        extra = " +trace_gated" if side != "reference" else ""
        verdicts[side] = simulate(command, f"{plusargs} +trace={trace}{extra}", log)
    reference, reference_faults, reference_end, _ = read_trace(work / "reference" / f"run{index:02d}.trace")
    candidate_side = [side for side in sides if side != "reference"][0]
    candidate, candidate_faults, candidate_end, counts = read_trace(work / candidate_side / f"run{index:02d}.trace")
    faults = []
    figures = {"cycles": 0, **counts}
    if reference is not None and candidate is not None:
        missing = first_unmatched(reference, candidate)
        if missing:
            side, (time, rest) = missing
            side = "reference" if side == 0 else candidate_side
            faults.append(f"first line in the {side} trace alone: '{time} {rest}'")
        if reference_end != candidate_end:
            faults.append(f"end lines differ: reference '{reference_end}', {candidate_side} '{candidate_end}'")
        if candidate_end:
            figures["cycles"] = int(candidate_end.split()[2])
    faults += [f"reference: {line}" for line in reference_faults]
    faults += [f"{candidate_side}: {line}" for line in candidate_faults]
    trace_faults = len(faults)
    for side, verdict in verdicts.items():
        if verdict != "BENCH PASS":
            faults.append(f"{side} bench: {verdict}")
    figures["trace faults"] = trace_faults
    return faults, figures


def run_all(runs, sides, work, jobs, label):
    """compare every run; returns the number of failed runs"""
    for side in sides:
        (work / side).mkdir(parents=True, exist_ok=True)
    failed = 0
    unseen = 0
    totals = {}
    with concurrent.futures.ThreadPoolExecutor(jobs) as pool:
        jobs_by_run = {pool.submit(compare_run, index, plusargs, sides, work): plusargs
                       for index, plusargs in runs}
        for job in concurrent.futures.as_completed(jobs_by_run):
            plusargs = jobs_by_run[job]
            faults, figures = job.result()
            for key, value in figures.items():
                totals[key] = totals.get(key, 0) + value
            summary = ", ".join(f"{value} {key}" for key, value in figures.items())
            if faults:
                failed += 1
                unseen += figures["trace faults"] == 0
                print(f"{label}: FAIL {plusargs}: {summary}")
                for fault in faults[:6]:
                    print(f"{label}:   {fault}")
            else:
                print(f"{label}: equal {plusargs}: {summary}")
    summary = ", ".join(f"{value} {key}" for key, value in totals.items())
    print(f"{label}: {len(runs) - failed} of {len(runs)} runs equal; compared {summary}")
    return failed, unseen


def plant(tree, name, old, new):
    path = tree / name
    text = path.read_text()
    if text.count(old) != 1:
        raise SystemExit(f"rtl-compare: the planted change does not match once in {name}: {old!r}")
    path.write_text(text.replace(old, new))


# planted differences: (name, file, text, replacement, what it shows)
PLANTED = [
    ("lost-write", "rtl/regfile_2p_64x64.sv", ".en      (wen),", ".en      (wen && waddr != 6'd5),",
     "a write gate closed for one address, so writes of it are lost"),
    ("open-gate", "rtl/regfile_2p_128x64.sv", ".en      (ren),", ".en      (1'b1),",
     "a read gate left open, which changes no data"),
    ("moved-words", "rtl/bin_buffer.sv", "we_half0 ? write_word : rd_bin[7:0];",
     "we_half0 ? ~write_word : ~rd_bin[7:0];", "SRAM addresses moved with the ports unchanged"),
    ("late-port", "rtl/kura_fcrx.sv", ".m_axis_tuser  (m_axis_tuser),", ".m_axis_tuser  (m_axis_tuser_early),",
     "m_axis_tuser delayed by one cycle"),
]

# planted in the window buffer and found by the directed runs alone
WINDOW_PLANTED = [
    ("window-boundary-forgotten", "rtl/reg_file.sv", "      window_seen <= window_seen | window_boundary;",
     "      window_seen <= 1'b0;",
     "a boundary at T + 1 or T + 2 not remembered, so the claimed block loads the old weight"),
]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--work", required=True)
    parser.add_argument("--reference", default="ac855f7")
    parser.add_argument("--reference-bench", action="store_true", help="run the reference commit's testbench")
    parser.add_argument("--directed", action="store_true", help="add the directed WINDOW write runs")
    parser.add_argument("--jobs", type=int, default=4)
    parser.add_argument("--self-test", action="store_true")
    args = parser.parse_args()
    simulate_command = os.environ.get("SIMULATE")
    if not simulate_command:
        print("rtl-compare: SIMULATE is not set")
        return 1
    work = Path(args.work).resolve()
    work.mkdir(parents=True, exist_ok=True)
    design = json.loads((ROOT / "design.json").read_text())
    bench = design["bench"]

    # the reference release's RTL
    reference, reference_design = reference_tree(args.reference, work)
    print(f"rtl-compare: reference {args.reference}, {len(reference_design['files'])} RTL files in {reference}")
    if args.reference_bench:
        bench = dict(reference_design["bench"])
        bench["files"] = [str(reference / name) for name in bench["files"]]
        print(f"rtl-compare: the testbench and plusargs of {args.reference} on both sides")
    command = shlex.split(simulate_command)
    benches = [("", bench, list(enumerate(bench["plusargs"])))]
    if args.directed:
        benches.append(("directed", DIRECTED, list(enumerate(DIRECTED["plusargs"]))))

    def sides_for(tree_design, tree, name, harness, folder):
        reference_list = file_list(reference_design, reference, harness, folder / "reference.f")
        tree_list = file_list(tree_design, tree, harness, folder / f"{name}.f")
        return {
            "reference": command + [str(reference_list), "--top", harness["top"]],
            name: command + [str(tree_list), "--top", harness["top"]],
        }

    if not args.self_test:
        failed = 0
        for folder, harness, runs in benches:
            (work / folder).mkdir(parents=True, exist_ok=True)
            sides = sides_for(design, ROOT, "current", harness, work / folder)
            failed += run_all(runs, sides, work / folder, args.jobs, "rtl-compare")[0]
        if len(benches) > 1:
            total = sum(len(runs) for _, _, runs in benches)
            print(f"rtl-compare: {total - failed} passed, {failed} failed")
        return 1 if failed else 0

    # Each planted difference must fail the comparison of the first run through its traces, not
    # only through the bench's own verdict. A window difference must fail a directed run.
    missed = 0
    planted = [(entry, benches[0][1], benches[0][2][:1]) for entry in PLANTED]
    if args.directed:
        planted += [(entry, DIRECTED, list(enumerate(DIRECTED["plusargs"]))) for entry in WINDOW_PLANTED]
    for (name, path, old, new, what), harness, runs in planted:
        tree = copy_tree(design, work, f"planted-{name}")
        path = design_path(design, path)
        plant(tree, path, old, new)
        if name == "late-port":
            plant(tree, path, "  // The flow stitches the scan chains",
                  "  logic [6:0] m_axis_tuser_early;\n\n"
                  "  always_ff @(posedge core_clk) m_axis_tuser <= m_axis_tuser_early;\n\n"
                  "  // The flow stitches the scan chains")
        print(f"rtl-compare-selftest: {name}: {what} ({path})")
        folder = work / f"run-{name}"
        folder.mkdir(parents=True, exist_ok=True)
        sides = sides_for(design, tree, name, harness, folder)
        failed, unseen = run_all(runs, sides, folder, args.jobs, f"rtl-compare-selftest {name}")
        if failed == 0 or unseen:
            missed += 1
            print(f"rtl-compare-selftest: MISSED {name}: the traces show no difference")
        else:
            print(f"rtl-compare-selftest: {name} fails the comparison as required")
    print(f"rtl-compare-selftest: {len(planted) - missed} passed, {missed} failed")
    return 1 if missed else 0


if __name__ == "__main__":
    sys.exit(main())
