#!/usr/bin/env python3
"""Failing endpoints by class

endpoint_classes.py --synth FAILING.txt --placed ENDPOINTS.tsv --outline OUTLINE.tcl [--out TABLE.rst]

Counts every endpoint with negative setup slack at synthesis (the synthesis report of
tools/synth.tcl, every failing endpoint at the constraints' period) and at placement
(scripts/endpoint_classes.tcl), and sorts each into one class, the first that fits:

  port        the path starts or ends at a port
  crossing    the path runs between core_clk and axil_clk
  sram        an FFT SRAM read to a butterfly register
  corner      the path turns the notch's corner (placement only: one end in the foot
              under the notch, the other in the arm beside it)
  multiplier  the endpoint is a register of a product (prod, product or sum registers of
              a multiplier, or the registers inside a split product)
  datapath    another pipeline register of the data (pipe_ registers, delay lines)
  control     any other register

Prints a table with the count and worst slack of each class at both stages, and the port
classes by prefix. Fails on a missing file or an unparsed line.
"""
import argparse
import re
import sys

CLASSES = ["port", "crossing", "sram", "corner", "multiplier", "datapath", "control"]
TITLES = {
    "port": "Ports",
    "crossing": "Crossings between core_clk and axil_clk",
    "sram": "SRAM read to butterfly",
    "corner": "Notch corner",
    "multiplier": "Multiplier",
    "datapath": "Other datapath registers",
    "control": "Control",
}
PORT_PREFIXES = ["s_axis_", "m_axis_", "err_", "s_axil_", "scan_", "test_mode", "core_rst_n", "axil_rst_n"]
MULTIPLIER = re.compile(r"(\.|^)(prod_\w+|product_\w+|sum_re|sum_im|split_\w+)(\[\d+\])*(\$|\[|/|$)")
DATAPATH = re.compile(r"(\.|^)(pipe_\w+|line|gen_flop_line\.u_delay\.line)(\[\d+\])*")
BUTTERFLY = re.compile(r"^u_fft[./]u_stage\d+\.(pipe_output|pipe_feed)\[")


def fail(message):
    print(f"endpoint-classes: FAIL: {message}")
    sys.exit(1)


def clean(name):
    # synthesis writes the unit as a path, u_unit/name; the layout as u_unit.name
    return name.replace("\\", "").replace("/", ".", 1) if name.count("/") > 1 else name.replace("\\", "")


def instance(pin):
    return pin.rsplit("/", 1)[0] if "/" in pin else ""


def port_prefix(pin):
    for prefix in PORT_PREFIXES:
        if pin.startswith(prefix):
            return prefix
    return "other port"


def classify(path, notch):
    start, end = path["start"], path["end"]
    if path["start_port"] or path["end_port"]:
        return "port"
    if path["start_clock"] != path["end_clock"]:
        return "crossing"
    if path["start_sram"] and start.startswith("u_fft") and BUTTERFLY.match(instance(end)):
        return "sram"
    if notch and path.get("start_xy") and path.get("end_xy"):
        notch_x, notch_y = notch
        foot = lambda xy: xy[0] > notch_x and xy[1] < notch_y
        arm = lambda xy: xy[1] > notch_y
        if (foot(path["start_xy"]) and arm(path["end_xy"])) or (foot(path["end_xy"]) and arm(path["start_xy"])):
            return "corner"
    if MULTIPLIER.search(instance(end)):
        return "multiplier"
    if DATAPATH.search(instance(end)):
        return "datapath"
    return "control"


def read_synth(file):
    """Endpoints of the synthesis report: 'Endpoint PIN, slack S' then 'Startpoint PIN, ... of CLOCK'."""
    try:
        lines = open(file).read().splitlines()
    except OSError:
        fail(f"missing {file}")
    paths = []
    current = None
    for number, line in enumerate(lines, 1):
        if line.startswith("Endpoint "):
            match = re.match(r"^Endpoint (\S+), slack (-?[\d.]+)$", line)
            if not match:
                fail(f"{file}:{number}: unparsed line")
            current = {"end": clean(match.group(1)), "slack": float(match.group(2))}
            paths.append(current)
        elif line.startswith("Startpoint "):
            match = re.match(r"^Startpoint (\S+), (rising|falling) edge of (\S+)$", line) or \
                re.match(r"^Startpoint (\S+)(), input port clocked by (\S+)$", line) or \
                re.match(r"^Startpoint (\S+)(), (.*)$", line)
            if not match or current is None:
                fail(f"{file}:{number}: unparsed line")
            current["start"] = clean(match.group(1))
            current["start_clock"] = match.group(3)
        elif re.match(r"^\s+-?[\d.]+\s+arrival at ", line):
            pass
    for path in paths:
        if "start" not in path:
            fail(f"{file}: endpoint {path['end']} has no startpoint")
        path["start_port"] = "/" not in path["start"]
        path["end_port"] = "/" not in path["end"]
        path["start_sram"] = bool(re.search(r"\.(u_ram|u_sram|u_mem)\w*/", path["start"])) or "fake" in path["start"]
        # a path that the report gives within one clock: the end clock is the start clock
        # unless one end is an axil_clk unit
        path["end_clock"] = path["start_clock"]
        if path["start"].startswith("u_axil") != path["end"].startswith("u_axil") and not (
                path["start_port"] or path["end_port"]):
            path["end_clock"] = "axil_clk" if path["end"].startswith("u_axil") else "core_clk"
    return paths


def read_placed(file):
    fields = ["startpoint", "endpoint", "slack_ps", "start_clock", "end_clock", "start_master", "start_x",
              "start_y", "end_master", "end_x", "end_y"]
    try:
        lines = open(file).read().splitlines()
    except OSError:
        fail(f"missing {file}")
    paths = []
    for number, line in enumerate(lines, 1):
        if line.startswith("#"):
            continue
        row = line.split("\t")
        if row == fields:
            continue
        if len(row) != len(fields):
            fail(f"{file}:{number}: unparsed line")
        data = dict(zip(fields, row))
        try:
            path = {
                "start": data["startpoint"], "end": data["endpoint"], "slack": float(data["slack_ps"]),
                "start_clock": data["start_clock"], "end_clock": data["end_clock"],
                "start_port": data["start_master"] == "port", "end_port": data["end_master"] == "port",
                "start_sram": data["start_master"].startswith(("fakeram", "fakeregfile")),
                "start_xy": None if data["start_x"] == "port" else (float(data["start_x"]), float(data["start_y"])),
                "end_xy": None if data["end_x"] == "port" else (float(data["end_x"]), float(data["end_y"])),
            }
        except ValueError:
            fail(f"{file}:{number}: unparsed line")
        paths.append(path)
    return paths


def read_notch(file):
    values = {}
    try:
        for line in open(file):
            match = re.match(r"^set (notch_x|notch_y) ([\d.]+)", line)
            if match:
                values[match.group(1)] = float(match.group(2))
    except OSError:
        fail(f"missing {file}")
    if set(values) != {"notch_x", "notch_y"}:
        fail(f"{file}: no notch_x and notch_y")
    return values["notch_x"], values["notch_y"]


def read_ports(file):
    rows = [("Port class", "Direction", "Ports", "Worst slack (ps)")]
    try:
        lines = open(file).read().splitlines()
    except OSError:
        fail(f"missing {file}")
    if not lines or lines[0].split("\t") != ["class", "direction", "ports", "worst_slack_ps"]:
        fail(f"{file}: no header")
    for number, line in enumerate(lines[1:], 2):
        row = line.split("\t")
        if len(row) != 4:
            fail(f"{file}:{number}: unparsed line")
        try:
            rows.append((row[0] + "*", row[1], str(int(row[2])), f"{float(row[3]):.1f}"))
        except ValueError:
            fail(f"{file}:{number}: unparsed line")
    if len(rows) < 2:
        fail(f"{file}: no port class")
    return rows


def summary(paths, notch):
    table = {name: [0, None] for name in CLASSES}
    ports = {}
    for path in paths:
        name = classify(path, notch)
        entry = table[name]
        entry[0] += 1
        entry[1] = path["slack"] if entry[1] is None else min(entry[1], path["slack"])
        if name == "port":
            pin = path["start"] if path["start_port"] else path["end"]
            key = port_prefix(pin) + (" in" if path["start_port"] else " out")
            count, worst = ports.get(key, (0, None))
            ports[key] = (count + 1, path["slack"] if worst is None else min(worst, path["slack"]))
    return table, ports


def cell(entry):
    count, worst = entry
    return f"{count}" if count == 0 else f"{count}, worst {worst:.1f}"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--synth", required=True)
    parser.add_argument("--placed", required=True)
    parser.add_argument("--outline", required=True)
    parser.add_argument("--ports", help="port classes written beside ENDPOINTS.tsv by the layout script")
    parser.add_argument("--out")
    args = parser.parse_args()
    notch = read_notch(args.outline)
    synth, synth_ports = summary(read_synth(args.synth), None)
    placed, placed_ports = summary(read_placed(args.placed), notch)
    rows = [("Class", "Synthesis: endpoints, worst slack (ps)", "Placement: endpoints, worst slack (ps)")]
    for name in CLASSES:
        synth_cell = "not located" if name == "corner" else cell(synth[name])
        rows.append((TITLES[name], synth_cell, cell(placed[name])))
    total = lambda table: [sum(entry[0] for entry in table.values()),
                           min((entry[1] for entry in table.values() if entry[1] is not None), default=0.0)]
    rows.append(("All", cell(total(synth)), cell(total(placed))))
    for key in sorted(set(synth_ports) | set(placed_ports)):
        rows.append((f"  port class {key}", cell(synth_ports.get(key, (0, None))),
                     cell(placed_ports.get(key, (0, None)))))
    widths = [max(len(row[i]) for row in rows) for i in range(3)]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(rows[0][i].ljust(widths[i]) for i in range(3)).rstrip(), rule]
    lines += ["  ".join(row[i].ljust(widths[i]) for i in range(3)).rstrip() for row in rows[1:]]
    lines.append(rule)
    if args.ports:
        port_rows = read_ports(args.ports)
        lines += ["", "Worst slack of each port class at placement, failing or not:", ""]
        widths = [max(len(row[i]) for row in port_rows) for i in range(4)]
        rule = "  ".join("=" * width for width in widths)
        lines += [rule, "  ".join(port_rows[0][i].ljust(widths[i]) for i in range(4)).rstrip(), rule]
        lines += ["  ".join(row[i].ljust(widths[i]) for i in range(4)).rstrip() for row in port_rows[1:]]
        lines.append(rule)
    text = "\n".join(lines)
    print(text)
    if args.out:
        with open(args.out, "w") as out:
            out.write(text + "\n")


if __name__ == "__main__":
    main()
