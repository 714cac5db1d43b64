#!/usr/bin/env python3
"""Inserted cells

inserted_cells.py --dumps DIR --out REPORT.rst [--json REPORT.json] [--synthesized N]

Reads the instance dumps of every stage (scripts/inserted_cells.tcl) and tables the
cells of the final routed layout that synthesis did not make, by class and by the
stage that added them, with the hold buffers by path kind and mode. Fails if a dump
is missing, a cell falls in no class, or the classes do not add up to the difference
between the routed and the synthesized cell counts.
"""
import argparse
import collections
import json
import os
import re
import sys

STAGES = [
    ("1_floorplan", "synthesis"),
    ("2_macros", "macros"),
    ("3_pdn", "power grid"),
    ("4_scan_swap", "scan swap"),
    ("5_slices", "slices"),
    ("6_global_place", "global placement"),
    ("7_scan_stitch", "scan stitching"),
    ("8_detail_place", "detailed placement"),
    ("cts", "clock tree"),
    ("route_global", "global route"),
    ("route", "detailed route"),
    ("finish", "finishing"),
    ("eco", "ECO"),
]
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP|ENDCAP)")
REPEATER = re.compile(r"^(BUF|INV|HB|CKINV)")

CLASSES = [
    ("clock_tree", "clock tree buffers and inverters"),
    ("clock_dummy", "clock tree dummy loads"),
    ("sram_clock_tree", "SRAM clock tree"),
    ("sram_clock_delay", "SRAM clock root and delay stages"),
    ("axil_clock_delay", "axil_clk delay stages"),
    ("scan_enable", "scan_en repeaters"),
    ("port_buffer", "port buffers"),
    ("repair_slew", "repair_design buffers, slew"),
    ("repair_capacitance", "repair_design buffers, capacitance"),
    ("repair_fanout", "repair_design buffers, fanout"),
    ("repair_length", "repair_design buffers, wire length"),
    ("placement_rebuffer", "timing-driven placement rebuffers"),
    ("setup_rebuffer", "setup repair buffers"),
    ("setup_remap", "setup repair remapped logic"),
    ("hold", "hold buffers"),
    ("tie", "tie cells"),
]
HOLD_KINDS = [
    ("scan_link", "scan links (SI)", "shift"),
    ("sram_input", "SRAM inputs", "func"),
    ("port", "from input ports", "func"),
    ("scan_enable", "scan_en (held in both modes)", "neither"),
    ("functional", "functional register to register", "func"),
]


def fail(message):
    print(f"inserted-cells: FAIL: {message}")
    sys.exit(1)


def read_dump(path):
    if not os.path.exists(path):
        fail(f"missing dump {path}")
    insts = {}
    traces = {}
    for number, line in enumerate(open(path), 1):
        fields = line.rstrip("\n").split("\t")
        if fields[0] == "inst" and len(fields) == 7:
            insts[fields[1]] = {"master": fields[2], "area": float(fields[3]), "status": fields[4]}
        elif fields[0] == "trace" and len(fields) == 7:
            leaves = fields[5].split()
            starts = fields[6].split()
            traces[fields[1]] = {
                "root": fields[2],
                "depth": int(fields[3]),
                "fanout": int(fields[4]),
                "leaves": {leaves[i]: int(leaves[i + 1]) for i in range(0, len(leaves), 2)},
                "starts": {starts[i]: int(starts[i + 1]) for i in range(0, len(starts), 2)},
            }
        else:
            fail(f"{path}:{number}: unparsed line")
    if not insts:
        fail(f"{path} holds no instances")
    return insts, traces


def logic_cells(insts):
    return {name: cell for name, cell in insts.items()
            if not PHYSICAL.match(cell["master"]) and not cell["master"].startswith(("fakeram", "fakeregfile"))}


def classify(name, cell, stage, trace):
    master = cell["master"]
    root = trace["root"] if trace else ""
    leaves = trace["leaves"] if trace else {}
    if master.startswith("TIE"):
        return "tie"
    if name.startswith("clkload"):
        return "clock_dummy"
    if name.startswith("sram_clock"):
        return "sram_clock_delay"
    if name.startswith("axil_clock_delay"):
        return "axil_clock_delay"
    if name.startswith("clkbuf"):
        return "sram_clock_tree" if set(leaves) == {"sram"} else "clock_tree"
    if name.startswith("port_buffer"):
        return "port_buffer"
    if name.startswith("hold"):
        return "hold"
    if REPEATER.match(master) and root == "port:scan_en":
        return "scan_enable"
    if name.startswith(("load_slew", "slew")):
        return "repair_slew"
    if name.startswith(("max_cap", "cap")):
        return "repair_capacitance"
    if name.startswith(("fanout", "max_fanout")):
        return "repair_fanout"
    if name.startswith(("wire", "max_length")):
        return "repair_length"
    if name.startswith(("rebuffer", "split")):
        return "placement_rebuffer" if stage == "6_global_place" else "setup_rebuffer"
    if name.startswith("remap"):
        return "setup_remap"
    return None


def hold_kind(trace):
    leaves = trace["leaves"]
    starts = trace["starts"]
    if "si" in leaves:
        return "scan_link"
    if "sram" in leaves:
        return "sram_input"
    if trace["root"] == "port:scan_en" or "se" in leaves:
        return "scan_enable"
    if "port" in starts:
        return "port"
    return "functional"


def base_name(master):
    return re.sub(r"_ASAP7_75t_(L|SL|R)$", "", master)


def rst_table(header, rows):
    widths = [max(len(str(row[i])) for row in [header] + rows) for i in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(str(header[i]).ljust(widths[i]) for i in range(len(header))).rstrip(), rule]
    for row in rows:
        lines.append("  ".join(str(row[i]).ljust(widths[i]) for i in range(len(header))).rstrip())
    lines.append(rule)
    return "\n".join(lines)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--dumps", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--json")
    parser.add_argument("--synthesized", type=int, required=True,
                        help="logic cells of the synthesized netlist, as sign-off recorded them (synth_cells)")
    args = parser.parse_args()

    # read every stage
    stages = {}
    for stage, _ in STAGES:
        stages[stage] = read_dump(os.path.join(args.dumps, f"{stage}.tsv"))
        print(f"inserted-cells: {stage}: {len(stages[stage][0])} instances")
    final_stage = STAGES[-1][0]
    final, traces = stages[final_stage]
    if not traces:
        fail(f"the {final_stage} dump holds no traces")

    # totals
    synthesized = logic_cells(stages["1_floorplan"][0])
    if len(synthesized) != args.synthesized:
        fail(f"synthesis made {len(synthesized)} logic cells, expected {args.synthesized}")
    routed = logic_cells(final)
    difference = len(routed) - len(synthesized)

    # the stage that added each cell
    added_by = {}
    for stage, _ in STAGES[1:]:
        for name in logic_cells(stages[stage][0]):
            if name not in synthesized and name not in added_by:
                added_by[name] = stage
    added = {name: added_by[name] for name in routed if name not in synthesized}

    # classify
    table = collections.defaultdict(lambda: collections.Counter())
    area = collections.Counter()
    unclassified = []
    hold_table = collections.defaultdict(lambda: collections.Counter())
    hold_area = collections.Counter()
    mixed = collections.Counter()
    for name, stage in added.items():
        cell = routed[name]
        trace = traces.get(name)
        kind = classify(name, cell, stage, trace)
        if kind is None:
            unclassified.append(f"{name} ({cell['master']}, {stage})")
            continue
        table[kind][stage] += 1
        area[kind] += cell["area"]
        if kind == "hold":
            if trace is None:
                fail(f"hold buffer {name} was not traced")
            path = hold_kind(trace)
            hold_table[path][stage] += 1
            hold_area[path] += cell["area"]
            if len(set(trace["leaves"]) & {"si", "sram", "d", "se"}) > 1:
                mixed[path] += 1
    if unclassified:
        for line in unclassified[:20]:
            print(f"inserted-cells: unclassified {line}")
        fail(f"{len(unclassified)} added cells fall in no class")

    # synthesized cells that repairs removed
    removed = collections.Counter()
    for name in synthesized:
        if name in routed:
            continue
        for stage, _ in STAGES[1:]:
            if name not in stages[stage][0]:
                removed[stage] += 1
                break
    total_added = sum(sum(counter.values()) for counter in table.values())
    if total_added - sum(removed.values()) != difference:
        fail(f"classes add {total_added} cells less {sum(removed.values())} removed, "
             f"but routed less synthesized is {difference}")

    # cells that a stage resized, and those it only moved to another threshold voltage
    resized = collections.OrderedDict()
    for (stage, _), (previous, _) in zip(STAGES[1:], STAGES):
        before = stages[previous][0]
        sizes = vts = 0
        for name, cell in stages[stage][0].items():
            if name in before and before[name]["master"] != cell["master"]:
                if base_name(before[name]["master"]) == base_name(cell["master"]):
                    vts += 1
                else:
                    sizes += 1
        if sizes or vts:
            resized[stage] = {"size": sizes, "vt": vts}

    # scan_en tree
    scan_tree = {name: traces[name] for name in traces if traces[name]["root"] == "port:scan_en"}
    depth_fanout = collections.defaultdict(list)
    for name, trace in scan_tree.items():
        depth_fanout[trace["depth"]].append(trace["fanout"])

    # report
    used = [stage for stage, _ in STAGES if any(table[kind][stage] for kind in table) or removed[stage]]
    titles = dict(STAGES)
    header = ["Class"] + [titles[stage] for stage in used] + ["Total", "Area (um2)"]
    rows = []
    for kind, title in CLASSES:
        if not table[kind]:
            continue
        rows.append([title] + [table[kind][stage] or "" for stage in used]
                    + [sum(table[kind].values()), f"{area[kind]:.2f}"])
    rows.append(["synthesized cells removed"] + [-removed[stage] if removed[stage] else "" for stage in used]
                + [-sum(removed.values()), ""])
    rows.append(["net change"] + [sum(table[kind][stage] for kind in table) - removed[stage] for stage in used]
                + [difference, f"{sum(area.values()):.2f}"])

    hold_header = ["Path kind", "Mode"] + [titles[stage] for stage in used if any(
        hold_table[kind][stage] for kind in hold_table)] + ["Total", "Area (um2)", "Also other leaves"]
    hold_stages = [stage for stage in used if any(hold_table[kind][stage] for kind in hold_table)]
    hold_rows = []
    for kind, title, mode in HOLD_KINDS:
        if not hold_table[kind]:
            continue
        hold_rows.append([title, mode] + [hold_table[kind][stage] or "" for stage in hold_stages]
                         + [sum(hold_table[kind].values()), f"{hold_area[kind]:.2f}", mixed[kind] or ""])
    by_mode = collections.Counter()
    for kind, _, mode in HOLD_KINDS:
        by_mode[mode] += sum(hold_table[kind].values())

    resize_rows = [[titles[stage], counts["size"], counts["vt"]] for stage, counts in resized.items()]
    scan_rows = [[depth, len(fanouts), max(fanouts), f"{sum(fanouts) / len(fanouts):.1f}"]
                 for depth, fanouts in sorted(depth_fanout.items())]

    text = []
    text.append("Inserted cells")
    text.append("==============")
    text.append("")
    text.append("Generated by scripts/inserted_cells.py from the stage databases; do not edit.")
    text.append("")
    text.append(f"Synthesis made {len(synthesized)} logic cells (SRAMs, taps and fillers left out). "
                f"The routed layout holds {len(routed)}, so {difference} more. "
                f"Of the {total_added} cells added, the classes below count each by the stage that placed it, "
                f"and {sum(removed.values())} synthesized cells were taken out by repairs.")
    text.append("")
    text.append(rst_table(header, rows))
    text.append("")
    text.append("Hold buffers")
    text.append("------------")
    text.append("")
    text.append("A hold buffer is a scan link when it leads to a scan input, an SRAM input when it leads to a "
                "memory, and comes from an input port when one of its paths starts at a port. "
                "Scan links are needed in shift mode, the others in func mode. "
                "The last column counts buffers whose loads are also of another kind.")
    text.append("")
    text.append(rst_table(hold_header, hold_rows))
    text.append("")
    text.append("By mode: " + ", ".join(f"{mode} {count}" for mode, count in by_mode.items()) + ".")
    text.append("")
    text.append("Resized cells")
    text.append("-------------")
    text.append("")
    text.append("Cells that kept their names and took another master: a new drive strength or function, "
                "or only another threshold voltage.")
    text.append("")
    text.append(rst_table(["Stage", "Resized", "Threshold voltage only"], resize_rows))
    text.append("")
    text.append("scan_en repeater tree")
    text.append("---------------------")
    text.append("")
    text.append(f"{len(scan_tree)} buffers and inverters have the scan_en port as their root, hold buffers included.")
    text.append("")
    text.append(rst_table(["Depth", "Repeaters", "Largest fanout", "Mean fanout"], scan_rows))
    text.append("")
    os.makedirs(os.path.dirname(os.path.abspath(args.out)), exist_ok=True)
    with open(args.out, "w") as out:
        out.write("\n".join(text))
    print("\n".join(text))

    if args.json:
        result = {
            "generator": "scripts/inserted_cells.py",
            "synthesized": len(synthesized),
            "routed": len(routed),
            "difference": difference,
            "added": total_added,
            "removed": dict(removed),
            "classes": {kind: {"stages": dict(table[kind]), "count": sum(table[kind].values()),
                               "area_um2": round(area[kind], 4)} for kind, _ in CLASSES if table[kind]},
            "hold": {kind: {"mode": mode, "stages": dict(hold_table[kind]), "count": sum(hold_table[kind].values()),
                            "area_um2": round(hold_area[kind], 4), "mixed": mixed[kind]}
                     for kind, _, mode in HOLD_KINDS if hold_table[kind]},
            "resized": resized,
            "scan_enable_tree": {str(depth): {"repeaters": len(fanouts), "max_fanout": max(fanouts)}
                                 for depth, fanouts in sorted(depth_fanout.items())},
        }
        with open(args.json, "w") as out:
            json.dump(result, out, indent=2)
    print(f"inserted-cells: {total_added} added, {sum(removed.values())} removed, difference {difference}: PASS")


if __name__ == "__main__":
    main()
