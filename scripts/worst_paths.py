#!/usr/bin/env python3
"""Worst paths

worst_paths.py --paths PATHS.tsv --out REPORT.rst [--json REPORT.json]

Classifies every path that scripts/worst_paths.tcl wrote by cause and tables the worst
setup and hold paths of the final layout, the worst path of each cause, and the worst
paths of the two known risks: the notch's corner with the SRAM reads, and the context
registers' fan-out. Fails on a missing section or an unparsed line.
"""
import argparse
import collections
import json
import os
import re
import sys

# the L outline: the notch's corner, from the outline settings
def notch_corner(file=os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "flow", "settings", "outline.tcl")):
    values = {}
    for line in open(file):
        match = re.match(r"^set (notch_x|notch_y) ([\d.]+)", line)
        if match:
            values[match.group(1)] = float(match.group(2))
    if set(values) != {"notch_x", "notch_y"}:
        print(f"worst-paths: FAIL: {file} has no notch_x and notch_y")
        sys.exit(1)
    return values["notch_x"], values["notch_y"]


NOTCH_X, NOTCH_Y = notch_corner()

FIELDS = ["section", "mode", "scene", "startpoint", "endpoint", "slack_ps", "logic", "buffers", "start_clock",
          "end_clock", "start_master", "end_master", "start_x", "start_y", "end_x", "end_y"]
CAUSES = [
    ("crossing", "core_clk/axil_clk crossing"),
    ("port", "port"),
    ("sram_butterfly", "SRAM read to butterfly"),
    ("context", "context fan-out"),
    ("corner", "notch corner turn"),
    ("other", "other"),
]
CLOCKS = {"core_clk", "axil_clk"}
BUTTERFLY = re.compile(r"^u_fft\.u_stage\d+\.(pipe_output|pipe_feed)\[")
CONTEXT = re.compile(r"^u_regs\.(active\[|g_context\[\d+\]\.shadow_q|read_context\[)")
CONTEXT_LOADS = re.compile(r"^u_(extractor|rotator|ifft)\.")


def fail(message):
    print(f"worst-paths: FAIL: {message}")
    sys.exit(1)


def instance(pin):
    return pin.rsplit("/", 1)[0] if "/" in pin else ""


def causes(path):
    found = []
    start, end = path["startpoint"], path["endpoint"]
    if path["start_clock"] in CLOCKS and path["end_clock"] in CLOCKS and path["start_clock"] != path["end_clock"] \
            and "port" not in (path["start_master"], path["end_master"]):
        found.append("crossing")
    if path["start_master"] == "port" or path["end_master"] == "port":
        found.append("port")
    if path["start_master"].startswith(("fakeram", "fakeregfile")) and start.startswith("u_fft") \
            and BUTTERFLY.match(instance(end)):
        found.append("sram_butterfly")
    if CONTEXT.match(start) and CONTEXT_LOADS.match(end):
        found.append("context")
    if path["start_x"] is not None and path["end_x"] is not None:
        foot = lambda x, y: x > NOTCH_X and y < NOTCH_Y
        arm = lambda x, y: y > NOTCH_Y
        if (foot(path["start_x"], path["start_y"]) and arm(path["end_x"], path["end_y"])) or \
                (foot(path["end_x"], path["end_y"]) and arm(path["start_x"], path["start_y"])):
            found.append("corner")
    return found


def read_paths(file):
    if not os.path.exists(file):
        fail(f"missing {file}")
    paths = []
    source = ""
    for number, line in enumerate(open(file), 1):
        if line.startswith("#"):
            source = line[1:].strip()
            continue
        fields = line.rstrip("\n").split("\t")
        if fields == FIELDS:
            continue
        if len(fields) != len(FIELDS):
            fail(f"{file}:{number}: unparsed line")
        path = dict(zip(FIELDS, fields))
        try:
            path["slack_ps"] = float(path["slack_ps"])
            path["logic"] = int(path["logic"])
            path["buffers"] = int(path["buffers"])
            for key in ("start_x", "start_y", "end_x", "end_y"):
                path[key] = None if path[key] == "port" else float(path[key])
        except ValueError:
            fail(f"{file}:{number}: unparsed line")
        if (path["start_x"] is None) != (path["start_master"] == "port") or \
                (path["end_x"] is None) != (path["end_master"] == "port"):
            fail(f"{file}:{number}: unlocated cell")
        found = causes(path)
        path["causes"] = found
        path["cause"] = next((cause for cause, _ in CAUSES if cause in found), "other")
        path["scan_link"] = path["endpoint"].endswith("/SI")
        paths.append(path)
    return source, paths


def rst_table(header, rows):
    widths = [max(len(str(row[i])) for row in [header] + rows) for i in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(str(header[i]).ljust(widths[i]) for i in range(len(header))).rstrip(), rule]
    for row in rows:
        lines.append("  ".join(str(row[i]).ljust(widths[i]) for i in range(len(header))).rstrip())
    lines.append(rule)
    return "\n".join(lines)


def merge_modes(paths):
    merged = collections.OrderedDict()
    for path in sorted(paths, key=lambda path: path["slack_ps"]):
        key = (path["startpoint"], path["endpoint"])
        if key in merged:
            if path["mode"] not in merged[key]["modes"]:
                merged[key]["modes"].append(path["mode"])
            continue
        merged[key] = dict(path, modes=[path["mode"]])
    return list(merged.values())


TITLES = dict(CAUSES)


def path_rows(paths, with_mode=False):
    rows = []
    for index, path in enumerate(paths, 1):
        row = [index]
        if with_mode:
            row.append(", ".join(path["modes"]))
        note = ", ".join(TITLES[cause] for cause in path["causes"] if cause != path["cause"])
        if path["scan_link"]:
            note = ", ".join(filter(None, ["scan link", note]))
        row += [f"``{path['startpoint']}``", f"``{path['endpoint']}``", f"{path['slack_ps']:.2f}",
                path["logic"], path["buffers"], TITLES[path["cause"]], note]
        rows.append(row)
    return rows


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--paths", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--json")
    args = parser.parse_args()

    source, paths = read_paths(args.paths)
    sections = collections.defaultdict(list)
    for path in paths:
        sections[path["section"]].append(path)
    for section in ("setup_func", "setup_shift", "hold", "context"):
        if not sections[section]:
            fail(f"no {section} paths")
    by_endpoint = {}
    for path in sorted(sections["setup_func"] + sections["context"], key=lambda path: path["slack_ps"]):
        by_endpoint.setdefault(path["endpoint"], path)
    setup_func = sorted(by_endpoint.values(), key=lambda path: path["slack_ps"])
    context_paths = sorted(sections["context"], key=lambda path: path["slack_ps"])
    setup_shift = sorted(sections["setup_shift"], key=lambda path: path["slack_ps"])
    hold = merge_modes(sections["hold"])

    header = ["#", "Startpoint", "Endpoint", "Slack (ps)", "Logic", "Buffers", "Cause", "Also"]
    text = ["Worst paths", "===========", "",
            "Generated by scripts/worst_paths.py from scripts/worst_paths.tcl; do not edit.", "",
            f"Timing of {source}. Slack is in ps. Logic counts the combinational cells of the data path, "
            "buffers and inverters apart. A path takes the first cause that fits in the order of the cause "
            f"table, and the other causes that fit are listed beside it. The notch's corner is at "
            f"({NOTCH_X}, {NOTCH_Y}) um, and a path turns it when one end lies east of it in the foot and the "
            "other north of it.", ""]
    text += ["Setup at SS, func mode", "----------------------", "",
             rst_table(header, path_rows(setup_func[:10])), ""]
    text += ["Setup at SS, shift mode", "-----------------------", "",
             rst_table(header, path_rows(setup_shift[:5])), ""]
    text += ["Hold at FF, both modes", "----------------------", "",
             "A path that both modes time is listed once.", "",
             rst_table(["#", "Mode"] + header[1:], path_rows(hold[:10], with_mode=True)), ""]

    # worst of each cause
    worst_rows = []
    summary = {}
    for section, title, chosen in (("setup_func", "setup func SS", setup_func),
                                   ("setup_shift", "setup shift SS", setup_shift), ("hold", "hold FF", hold)):
        summary[section] = {}
        for cause, cause_title in CAUSES:
            members = [path for path in chosen if path["cause"] == cause]
            if not members:
                continue
            worst = members[0]
            summary[section][cause] = {"count": len(members), "worst_ps": worst["slack_ps"],
                                       "startpoint": worst["startpoint"], "endpoint": worst["endpoint"]}
            worst_rows.append([title, cause_title, len(members), f"{worst['slack_ps']:.2f}",
                               f"``{worst['startpoint']}``", f"``{worst['endpoint']}``"])
    text += ["Worst path of each cause", "------------------------", "",
             f"Over all {len(setup_func)} func, {len(setup_shift)} shift setup endpoints and "
             f"{len(hold)} hold endpoints found.", "",
             rst_table(["Check", "Cause", "Paths", "Worst (ps)", "Startpoint", "Endpoint"], worst_rows), ""]

    # known risks, by every cause that fits
    risks = []
    risk_json = {}
    for label, cause in (("SRAM read to butterfly", "sram_butterfly"), ("turns the notch's corner", "corner"),
                         ("starts at a context register", "context")):
        for title, chosen in (("setup func SS", context_paths if cause == "context" else setup_func), ("hold FF", hold)):
            members = [path for path in chosen if cause in path["causes"]]
            if not members:
                risks.append([label, title, "not among those found", "", ""])
                continue
            worst = members[0]
            risks.append([label, title, f"{worst['slack_ps']:.2f}", f"``{worst['startpoint']}``",
                          f"``{worst['endpoint']}``"])
            risk_json.setdefault(cause, {})[title] = {"slack_ps": worst["slack_ps"], "paths": len(members),
                                                      "startpoint": worst["startpoint"],
                                                      "endpoint": worst["endpoint"]}
    context_any = [path for path in context_paths if CONTEXT.match(path["startpoint"])]
    if context_any:
        worst = context_any[0]
        risks.append(["starts at a context register, any load", "setup func SS", f"{worst['slack_ps']:.2f}",
                      f"``{worst['startpoint']}``", f"``{worst['endpoint']}``"])
        risk_json.setdefault("context_any", {})["setup func SS"] = {
            "slack_ps": worst["slack_ps"], "paths": len(context_any),
            "startpoint": worst["startpoint"], "endpoint": worst["endpoint"]}
    text += ["Known risks", "-----------", "",
             "The sliced datapath turns the notch's corner while each SRAM read reaches its butterfly in one "
             "cycle, and the context registers fan out to the extractor, the rotator and the IFFT.", "",
             rst_table(["Path", "Check", "Worst (ps)", "Startpoint", "Endpoint"], risks), ""]

    os.makedirs(os.path.dirname(os.path.abspath(args.out)), exist_ok=True)
    with open(args.out, "w") as out:
        out.write("\n".join(text))
    print("\n".join(text))
    if args.json:
        strip = lambda path: {key: path[key] for key in ("startpoint", "endpoint", "slack_ps", "logic", "buffers",
                                                         "cause", "causes", "scan_link")}
        result = {"generator": "scripts/worst_paths.py", "timing": source,
                  "setup_func_ss": [strip(path) for path in setup_func[:10]],
                  "setup_shift_ss": [strip(path) for path in setup_shift[:5]],
                  "hold_ff": [dict(strip(path), modes=path["modes"]) for path in hold[:10]],
                  "causes": summary, "risks": risk_json}
        with open(args.json, "w") as out:
            json.dump(result, out, indent=2)
    print(f"worst-paths: {len(paths)} paths classified: PASS")


if __name__ == "__main__":
    main()
