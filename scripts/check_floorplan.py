#!/usr/bin/env python3
"""Floorplan and scan check

check_floorplan.py --def PLACED.def --chains scan_chains.json --settings flow/settings [FOLDER..] --netlist SYNTH.v
                   [--limits LIMITS.toml] [--chain-spread N]

Holds a placed design and the flow's settings to the floorplan and scan targets:
outline and utilization of the L, keep-outs, macro places and orientations, pin
sides and layers, scan chains and their clocks, and routing layers, and the die's
bounding box against the die_area_um2 goal of the limits file where one is given, and the
synthesized cells and macros against the area ceiling of the core L. The core chains may
differ in length by one flop, or by --chain-spread after an ECO that stitched flops into
one link. Exits 1 on any failure. The kit's LEF views come from PLATFORM_DIR. Settings folders
are read in order, a later one adding to or overriding the first. CORE_PREFIX names the
instance under which a wrapping top holds kura_fcrx's units.
"""
import argparse
import collections
import fnmatch
import json
import os
import re
import sys

# ports by edge, as fnmatch-like prefixes
EDGES = {
    "notch": ["s_axis_"],
    "west": ["m_axis_"],
    "south": ["err_", "s_axil_", "core_clk", "axil_clk", "core_rst_n", "axil_rst_n",
              "scan_en", "test_mode", "scan_in", "scan_out"],
}
EDGE_LAYER = {"notch": "M4", "west": "M4", "south": "M5"}

# units by macro region
REGIONS = {"u_framer": "top arm, north edge", "u_fft": "foot", "u_bin": "bottom arm, west of the foot"}

# the placed utilization may exceed the floorplan's start by the repair buffers and taps
# (utilization_growth in a product's settings)
UTILIZATION_GROWTH = 0.08
FLUSH = 0.05
ROWS_BESIDE = 14.0

# The register file, contexts and timing loops are planned for the bottom arm and the rows under
# the framer row (the L west of the foot, below the framer row's halo), next to the units that they
# feed; at least this share of each unit's cells must stand there (register_region_share in a
# product's settings, where register_region_west_arm 1 adds the top arm west of the framer row).
REGISTER_UNITS = ["u_regs", "u_loops"]
REGISTER_REGION_SHARE = 0.90

# The foot's corner channel, between the notch's inner edge and stage 1's delay line, holds
# stage 1's five word registers and nothing else of the slices.
CORNER_REGISTERS = ["u_fft.pipe_corner", "u_fft.pipe_input", "u_fft.u_stage1.pipe_feed",
                    "u_fft.u_stage1.pipe_output", "u_fft.u_stage1.gen_sram_line.u_delay.pipe_feed_hold"]

CORE_PREFIX = os.environ.get("CORE_PREFIX", "")

failures = []


def fail(text):
    failures.append(text)
    print(f"check-floorplan: FAIL {text}")


def note(text):
    print(f"check-floorplan: {text}")


def core_names(text):
    """Return the text with kura_fcrx's names, the wrapping top's instance taken off."""
    return re.sub(rf"(?<=[\s(\"]){CORE_PREFIX}\\?\.", "", text) if CORE_PREFIX else text


def read_settings(folders):
    values = {}
    for folder, name in [(folder, name) for folder in folders for name in sorted(os.listdir(folder))]:
        if not name.endswith(".tcl"):
            continue
        for line in open(os.path.join(folder, name)):
            match = re.match(r"\s*set\s+(\w+)\s+(\{[^}]*\}|\S+)", line)
            if match:
                value = match.group(2).strip("{}")
                try:
                    values[match.group(1)] = float(value)
                except ValueError:
                    values[match.group(1)] = value
    return values


def read_lef():
    kit = os.environ.get("PLATFORM_DIR", os.path.join(os.environ.get("FLOW_HOME", ""), "platforms/asap7"))
    sizes = {}
    for name in sorted(os.listdir(os.path.join(kit, "lef"))):
        if not name.endswith(".lef"):
            continue
        macro = None
        for line in open(os.path.join(kit, "lef", name)):
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                macro = words[1]
            elif macro and len(words) >= 4 and words[0] == "SIZE":
                sizes[macro] = (float(words[1]), float(words[3]))
    return sizes


def section(text, name):
    start = re.search(rf"^{name} \d+ ;", text, re.M)
    if not start:
        return ""
    end = text.index(f"END {name}", start.end())
    return text[start.end():end]


class Design:
    def __init__(self, path):
        text = core_names(open(path).read())
        self.unit = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
        points = re.search(r"DIEAREA(.*?);", text, re.S).group(1)
        self.die = [(int(x) / self.unit, int(y) / self.unit) for x, y in re.findall(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)", points)]
        self.rows = []
        for match in re.finditer(r"^ROW \S+ \S+ (-?\d+) (-?\d+) \S+ DO (\d+) BY (\d+) STEP (\d+) (\d+)", text, re.M):
            x, y, count, _, step, _ = (int(v) for v in match.groups())
            self.rows.append((x / self.unit, y / self.unit, (x + count * step) / self.unit))
        self.components = {}
        for entry in section(text, "COMPONENTS").split(";"):
            match = re.match(r"\s*-\s+(\S+)\s+(\S+)(.*)", entry, re.S)
            if not match:
                continue
            name, master, rest = match.groups()
            place = re.search(r"\+\s+(PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", rest)
            halo = re.search(r"\+\s+HALO\s+(\d+)\s+(\d+)\s+(\d+)\s+(\d+)", rest)
            self.components[name] = {
                "master": master,
                "status": place.group(1) if place else "UNPLACED",
                "x": int(place.group(2)) / self.unit if place else None,
                "y": int(place.group(3)) / self.unit if place else None,
                "orient": place.group(4) if place else None,
                "halo": [int(v) / self.unit for v in halo.groups()] if halo else [0, 0, 0, 0],
            }
        self.pins = {}
        for entry in section(text, "PINS").split(";"):
            match = re.match(r"\s*-\s+(\S+)", entry)
            if not match:
                continue
            layer = re.search(r"\+\s+LAYER\s+(\S+)", entry)
            place = re.search(r"\+\s+(PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", entry)
            use = re.search(r"\+\s+USE\s+(\S+)", entry)
            direction = re.search(r"\+\s+DIRECTION\s+(\S+)", entry)
            self.pins[match.group(1)] = {
                "direction": direction.group(1) if direction else "INPUT",
                "layer": layer.group(1) if layer else None,
                "x": int(place.group(2)) / self.unit if place else None,
                "y": int(place.group(3)) / self.unit if place else None,
                "use": use.group(1) if use else "SIGNAL",
            }
        self.blockages = []
        for layer, x0, y0, x1, y1 in re.findall(
                r"-\s+(?:LAYER\s+(\S+)|PLACEMENT)[^;]*?RECT\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)",
                section(text, "BLOCKAGES")):
            self.blockages.append((layer or "placement",
                                   int(x0) / self.unit, int(y0) / self.unit, int(x1) / self.unit, int(y1) / self.unit))
        self.special = section(text, "SPECIALNETS")
        self.nets = {}
        self.net_of = {}
        self.wiring_layers = collections.Counter()
        for entry in section(text, "NETS").split(";\n"):
            match = re.match(r"\s*-\s+(\S+)", entry)
            if not match:
                continue
            name = match.group(1)
            head = entry.split("+")[0]
            terminals = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head)
            self.nets[name] = terminals
            for inst, pin in terminals:
                self.net_of[(inst, pin)] = name
            for layer in re.findall(r"(?:ROUTED|NEW)\s+(\S+)", entry):
                self.wiring_layers[layer] += 1


def synthesized_area(path, sizes):
    """Return the cell and macro area of a synthesized netlist, flops at their scan twins' size."""
    cells = macros = 0.0
    count = 0
    missing = set()
    for master in re.findall(r"^\s*(\w+)\s+(?:\\\S+|\w+)\s*\(", open(path).read(), re.M):
        if master == "module":
            continue
        scan = re.sub(r"^DFFHQNx(\d)_", r"SDFHx\1_", master)
        if scan not in sizes:
            missing.add(master)
            continue
        width, height = sizes[scan]
        if master.startswith("fake"):
            macros += width * height
        else:
            cells += width * height
            count += 1
    if missing:
        fail(f"{path}: no LEF size for " + ", ".join(sorted(missing)))
    if not count:
        fail(f"{path}: no standard cells")
    return cells, macros, count


def die_area_budget(file):
    """Return the max of the die_area_um2 goal in a limits file."""
    try:
        import tomllib
        with open(file, "rb") as handle:
            limits = tomllib.load(handle)
    except (OSError, ValueError) as error:
        fail(f"cannot read {file}: {error}")
        return 0.0
    for goal in limits.get("goal", []):
        if goal.get("figure") == "die_area_um2" and "max" in goal:
            return float(goal["max"])
    fail(f"{file} has no die_area_um2 goal")
    return 0.0


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--chains", required=True)
    parser.add_argument("--settings", required=True, nargs="+")
    parser.add_argument("--netlist", required=True, help="the synthesized netlist")
    parser.add_argument("--limits")
    parser.add_argument("--chain-spread", type=int, default=1, help="most flops between the longest and shortest core chain")
    args = parser.parse_args()

    settings = read_settings(args.settings)
    sizes = read_lef()
    note(f"reading {args.def_file}")
    design = Design(args.def_file)

    width = settings["die_width"]
    height = settings["die_height"]
    notch_x = settings["notch_x"]
    notch_y = settings["notch_y"]
    margin = settings["core_margin"]
    inner_x = notch_x - margin
    inner_y = notch_y - margin
    core_top = height - margin
    core_right = width - margin

    # outline: an L of the set size, proportions and notch
    expected = {(0, 0), (width, 0), (width, notch_y), (notch_x, notch_y), (notch_x, height), (0, height)}
    found = {(round(x, 3), round(y, 3)) for x, y in design.die}
    if found != {(round(x, 3), round(y, 3)) for x, y in expected}:
        fail(f"die {sorted(found)} is not the L of the settings")
    ratio = width / height
    if abs(ratio - settings["aspect_ratio"]) > 0.01 * settings["aspect_ratio"]:
        fail(f"bounding box is {ratio:.3f}:1, not {settings['aspect_ratio']}:1")
    notch_w = (width - notch_x) / width
    notch_h = (height - notch_y) / height
    if abs(notch_w - settings["notch_width_share"]) > 0.005 or abs(notch_h - settings["notch_height_share"]) > 0.005:
        fail(f"notch is {100 * notch_w:.1f}% x {100 * notch_h:.1f}% of the box")
    note(f"outline {width:.3f} x {height:.3f} um ({ratio:.3f}:1), notch {100 * notch_w:.1f}% x {100 * notch_h:.1f}%")
    if args.limits:
        budget = die_area_budget(args.limits)
        box = max(x for x, _ in design.die) * max(y for _, y in design.die)
        note(f"die bounding box {box:.0f} um2, budget {budget:.0f} um2")
        if box > budget:
            fail(f"die bounding box {box:.0f} um2 is over the budget of {budget:.0f} um2")

    def in_notch(x0, y0, x1, y1):
        return x1 > notch_x + 1e-6 and y1 > notch_y + 1e-6

    def in_core(x0, y0, x1, y1):
        inside_box = x0 >= margin - 1e-6 and y0 >= margin - 1e-6 and x1 <= core_right + 1e-6 and y1 <= core_top + 1e-6
        return inside_box and not (x1 > inner_x + 1e-6 and y1 > inner_y + 1e-6)

    # utilization of the core L: standard cells and macros, taps and endcaps aside
    core_area = (core_right - margin) * (core_top - margin) - (core_right - inner_x) * (core_top - inner_y)
    cells = macros_area = 0.0
    boxes = {}
    missing = set()
    for name, comp in design.components.items():
        if comp["master"] not in sizes:
            missing.add(comp["master"])
            continue
        w, h = sizes[comp["master"]]
        if comp["orient"] in ("E", "W", "FE", "FW"):
            w, h = h, w
        if comp["x"] is None:
            fail(f"{name} is not placed")
            continue
        boxes[name] = (comp["x"], comp["y"], comp["x"] + w, comp["y"] + h)
        if comp["master"].startswith("fake"):
            macros_area += w * h
        elif not re.match(r"(TAPCELL|FILLER|DECAP)", comp["master"]):
            cells += w * h
    if missing:
        fail("no LEF size for " + ", ".join(sorted(missing)))
    utilization = (cells + macros_area) / core_area
    target = settings["target_utilization"]
    growth = settings.get("utilization_growth", UTILIZATION_GROWTH)
    note(f"utilization of the L {100 * utilization:.1f}% (cells {cells:.0f} um2, macros {macros_area:.0f} um2, core {core_area:.0f} um2)")
    if utilization < target - 0.01 or utilization > target + growth:
        fail(f"utilization {100 * utilization:.1f}% is outside {100 * (target - 0.01):.1f}% to {100 * (target + growth):.1f}%")

    # area ceiling: the synthesized cells, flops as scan flops, and the macros in a share of the core L
    synth_cells, synth_macros, synth_count = synthesized_area(args.netlist, sizes)
    ceiling = settings["area_ceiling"] * core_area
    note(f"synthesized {synth_count} cells {synth_cells:.1f} um2 + macros {synth_macros:.1f} um2 = "
         f"{synth_cells + synth_macros:.1f} um2, ceiling {100 * settings['area_ceiling']:.1f}% of the core L "
         f"{core_area:.1f} um2 = {ceiling:.1f} um2")
    if synth_cells + synth_macros > ceiling:
        fail(f"synthesized cells and macros {synth_cells + synth_macros:.1f} um2 are over the ceiling of {ceiling:.1f} um2")

    # keep-outs: nothing in the notch, nothing in a macro's halo, every cell in the core
    for name, box in boxes.items():
        if in_notch(*box):
            fail(f"{name} lies in the notch")
        elif not in_core(*box):
            fail(f"{name} lies outside the core")
    for x0, y, x1 in design.rows:
        if in_notch(x0, y, x1, y + 0.27):
            fail(f"a row at y {y:.3f} reaches into the notch")
    for layer, x0, y0, x1, y1 in special_boxes(design):
        if in_notch(x0, y0, x1, y1):
            fail(f"a supply shape on {layer} at ({x0:.2f}, {y0:.2f}) lies in the notch")
            break
    # the notch is blocked on every layer; on the pin layer of its inner edge the blockages
    # may leave a window before each pin end, no deeper and no wider than the clearance
    clear = settings["notch_pin_clearance"]
    windows = [(notch_x, pin["y"] - 0.012 - clear, notch_x + clear, pin["y"] + 0.012 + clear)
               for port, pin in design.pins.items()
               if pin["x"] is not None and pin["layer"] == settings["vertical_edge_layer"]
               and abs(pin["x"] - notch_x) < 0.5 and pin["y"] > notch_y]
    for kind in ["placement"] + settings["notch_layers"].split():
        shapes = [box for layer, *box in design.blockages if layer == kind]
        allowed = windows if kind == settings["vertical_edge_layer"] else []
        gap = uncovered(shapes + allowed, (notch_x, notch_y, width, height))
        if gap:
            fail(f"the {kind} blockages leave ({gap[0]:.3f}, {gap[1]:.3f}) to ({gap[2]:.3f}, {gap[3]:.3f}) "
                 f"of the notch open")
    macros = {name: box for name, box in boxes.items() if design.components[name]["master"].startswith("fake")}
    for macro, box in macros.items():
        left, bottom, right, top = design.components[macro]["halo"]
        halo_box = (box[0] - left, box[1] - bottom, box[2] + right, box[3] + top)
        for name, other in boxes.items():
            if name in macros:
                continue
            if other[0] < halo_box[2] - 1e-6 and other[2] > halo_box[0] + 1e-6 and other[1] < halo_box[3] - 1e-6 and other[3] > halo_box[1] + 1e-6:
                fail(f"{name} lies in the halo of {macro}")
                break

    # macros: orientation, region, and flush or with 14 um of rows on each side, pins to a channel
    for macro, box in sorted(macros.items()):
        comp = design.components[macro]
        if comp["orient"] not in ("N", "FN"):
            fail(f"{macro} has orientation {comp['orient']}, not R0 or MY")
        if comp["status"] != "FIXED":
            fail(f"{macro} is not fixed")
        unit = macro.split(".")[0]
        x0, y0, x1, y1 = box
        if unit == "u_framer" and (abs(y1 - core_top) > FLUSH or x1 > inner_x + 1e-6):
            fail(f"{macro} is not on the north edge of the top arm")
        elif unit == "u_fft" and (x0 < inner_x or y1 > inner_y + 1e-6):
            fail(f"{macro} is not in the foot")
        elif unit.startswith("u_bin") and (x1 > inner_x or y1 > inner_y + 1e-6):
            fail(f"{macro} is not in the bottom arm")
        elif unit not in ("u_framer", "u_fft") and not unit.startswith("u_bin"):
            fail(f"{macro} belongs to no planned region")
        halo = comp["halo"]
        pin_side = "west" if comp["orient"] == "N" else "east"
        for side in ("west", "east", "south", "north"):
            gap, neighbour_halo = clearance(side, box, macros, design, margin, core_right, core_top, inner_x, inner_y)
            rows = gap - halo[("west", "south", "east", "north").index(side)] - neighbour_halo
            if side == pin_side and gap < ROWS_BESIDE - 1e-3:
                fail(f"{macro} has its pins on the {side} facing {gap:.2f} um")
            elif gap > FLUSH and rows < ROWS_BESIDE - 1e-3:
                fail(f"{macro} has {rows:.2f} um of rows on its {side} side, neither flush nor {ROWS_BESIDE:.0f} um")
    note(f"{len(macros)} macros checked")

    # the register units' region: the L west of the foot, below the framer row's halo
    framer_boxes = [box for name, box in macros.items() if name.startswith("u_framer")]
    if len(framer_boxes) != 4:
        fail(f"{len(framer_boxes)} framer SRAMs found, not 4")
    else:
        framer_bottom = min(box[1] for box in framer_boxes) - settings["macro_halo"]
        framer_west = min(box[0] for box in framer_boxes) - settings["macro_halo"]
        region_area = (inner_x - margin) * (framer_bottom - margin)
        west_arm_area = (framer_west - margin) * (core_top - framer_bottom)
        with_west_arm = settings.get("register_region_west_arm", 0) == 1
        region_share = settings.get("register_region_share", REGISTER_REGION_SHARE)
        note(f"register region: x {margin:.2f} to {inner_x:.2f}, y {margin:.2f} to {framer_bottom:.2f} um "
             f"({region_area:.0f} um2, macros and halos inside it included); top arm west of the framer row "
             f"{framer_west - margin:.2f} um wide ({west_arm_area:.0f} um2), "
             f"{'inside' if with_west_arm else 'outside'} the region")
        for unit in REGISTER_UNITS:
            cells = [box for name, box in boxes.items() if name.split(".")[0] == unit]
            if not cells:
                fail(f"no cell of {unit} is placed")
                continue
            inside = sum(1 for box in cells if (box[0] + box[2]) / 2 < inner_x and (box[1] + box[3]) / 2 < framer_bottom)
            west_arm = sum(1 for box in cells if (box[0] + box[2]) / 2 < framer_west and (box[1] + box[3]) / 2 >= framer_bottom)
            area = sum((box[2] - box[0]) * (box[3] - box[1]) for box in cells)
            share = (inside + (west_arm if with_west_arm else 0)) / len(cells)
            note(f"{unit}: {len(cells)} cells, {area:.0f} um2, {100 * share:.1f}% in the register region, "
                 f"{west_arm} in the top arm west of the framer row")
            if share < region_share:
                fail(f"{unit} has {100 * share:.1f}% of its cells in the register region, under {100 * region_share:.0f}%")

        # the state that a product's settings name for the top arm west of the framer row
        patterns = str(settings.get("west_arm_state", "")).split()
        if patterns:
            cells = [box for name, box in boxes.items()
                     if any(fnmatch.fnmatchcase(name.replace("\\", ""), pattern) for pattern in patterns)]
            west_arm = sum(1 for box in cells if (box[0] + box[2]) / 2 < framer_west and (box[1] + box[3]) / 2 >= framer_bottom)
            wanted = settings.get("west_arm_share", 1.0)
            share = west_arm / len(cells) if cells else 0.0
            note(f"top arm west of the framer row: {west_arm} of {len(cells)} cells of {' '.join(patterns)} "
                 f"({100 * share:.1f}%, at least {100 * wanted:.0f}%)")
            if not cells:
                fail(f"no cell matches {' '.join(patterns)}")
            elif share < wanted:
                fail(f"{100 * share:.1f}% of {' '.join(patterns)} stand in the top arm west of the framer row, under {100 * wanted:.0f}%")

    # the foot's corner channel: stage 1's five word registers, checked by name
    stage1 = [box for name, box in macros.items() if name.startswith("u_fft.u_stage1.")]
    if len(stage1) != 1:
        fail(f"{len(stage1)} stage 1 delay lines found, not 1")
    else:
        channel_east = stage1[0][0] - settings["macro_halo"]
        note(f"corner channel: x {inner_x:.2f} to {channel_east:.2f} um ({channel_east - inner_x:.2f} um of rows), "
             f"below y {inner_y:.2f}")
        for register in CORNER_REGISTERS:
            flops = [box for name, box in boxes.items()
                     if name.replace("\\", "").startswith(register + "[") and design.components[name]["master"].startswith(("SDFH", "DFFH"))]
            if not flops:
                fail(f"corner channel: no flop of {register} is placed")
                continue
            outside = [box for box in flops if box[0] < inner_x - 1e-6 or box[2] > channel_east + 1e-6 or box[3] > inner_y + 1e-6]
            note(f"corner channel: {register}: {len(flops)} flops, {len(flops) - len(outside)} inside")
            if outside:
                fail(f"corner channel: {len(outside)} flops of {register} lie outside it, the first at "
                     f"({outside[0][0]:.2f}, {outside[0][1]:.2f})")

    # pins: every port on its edge and layer
    for port, pin in sorted(design.pins.items()):
        if pin["use"] in ("POWER", "GROUND"):
            if pin["layer"] != "M9":
                fail(f"supply pin {port} is on {pin['layer']}, not M9")
            continue
        edge = next((edge for edge, prefixes in EDGES.items() if any(port.startswith(p) for p in prefixes)), None)
        if edge is None:
            fail(f"port {port} has no planned edge")
            continue
        if pin["x"] is None:
            fail(f"port {port} is not placed")
            continue
        at = {"notch": abs(pin["x"] - notch_x) < 0.5 and pin["y"] > notch_y,
              "west": pin["x"] < 0.5,
              "south": pin["y"] < 0.5}[edge]
        if not at:
            fail(f"port {port} at ({pin['x']:.2f}, {pin['y']:.2f}) is not on the {edge} edge")
        if pin["layer"] != EDGE_LAYER[edge]:
            fail(f"port {port} is on {pin['layer']}, not {EDGE_LAYER[edge]}")
    note(f"{len(design.pins)} pins checked")

    check_chains(args.chains, design, args.chain_spread)

    # routing layers: signals up to M7, supplies alone above
    low, high = (int(v) for v in re.match(r"M(\d+)-M(\d+)", settings["signal_layers"]).groups())
    if high > 7 or low < 1:
        fail(f"signal layers {settings['signal_layers']} leave M1 to M7")
    for layer, count in design.wiring_layers.items():
        if re.match(r"M\d+$", layer) and int(layer[1:]) > 7:
            fail(f"{count} signal wires on {layer}")
    note(f"signal layers {settings['signal_layers']}, signal wiring on {sorted(design.wiring_layers) or 'no layer yet'}")

    if failures:
        print(f"check-floorplan: {len(failures)} failures")
        sys.exit(1)
    print("check-floorplan: pass")


def uncovered(boxes, area):
    """Return a part of the area that no box covers, or None."""
    x0, y0, x1, y1 = area
    xs = sorted({x0, x1} | {v for b in boxes for v in (b[0], b[2]) if x0 < v < x1})
    ys = sorted({y0, y1} | {v for b in boxes for v in (b[1], b[3]) if y0 < v < y1})
    for left, right in zip(xs, xs[1:]):
        for bottom, top in zip(ys, ys[1:]):
            cx, cy = (left + right) / 2, (bottom + top) / 2
            if not any(b[0] <= cx <= b[2] and b[1] <= cy <= b[3] for b in boxes):
                return (left, bottom, right, top)
    return None


def special_boxes(design):
    """Boxes of the supply wiring: straps with their width and vias at their point."""
    boxes = []
    for match in re.finditer(r"(?:ROUTED|NEW)\s+(\S+)\s+(\d+)(.*?)(?=NEW|\Z|;)", design.special, re.S):
        layer, width, rest = match.group(1), int(match.group(2)) / design.unit, match.group(3)
        points = []
        for x, y in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", rest):
            last = points[-1] if points else (0, 0)
            points.append((last[0] if x == "*" else int(x) / design.unit, last[1] if y == "*" else int(y) / design.unit))
        if not points:
            continue
        xs = [p[0] for p in points]
        ys = [p[1] for p in points]
        half = width / 2
        boxes.append((layer, min(xs) - half, min(ys) - half, max(xs) + half, max(ys) + half))
    return boxes


def clearance(side, box, macros, design, margin, core_right, core_top, inner_x, inner_y):
    """Free distance from a macro side to the core edge or the next macro, and that macro's halo."""
    x0, y0, x1, y1 = box
    if side == "west":
        gap, halo = x0 - margin, 0.0
    elif side == "south":
        gap, halo = y0 - margin, 0.0
    elif side == "east":
        gap, halo = (inner_x if y1 > inner_y + 1e-6 else core_right) - x1, 0.0
    else:
        gap, halo = (inner_y if x1 > inner_x + 1e-6 else core_top) - y1, 0.0
    for name, other in macros.items():
        if other == box:
            continue
        ox0, oy0, ox1, oy1 = other
        other_halo = design.components[name]["halo"]
        if side in ("west", "east") and oy0 < y1 and oy1 > y0:
            distance = x0 - ox1 if side == "west" else ox0 - x1
            edge_halo = other_halo[2] if side == "west" else other_halo[0]
        elif side in ("south", "north") and ox0 < x1 and ox1 > x0:
            distance = y0 - oy1 if side == "south" else oy0 - y1
            edge_halo = other_halo[3] if side == "south" else other_halo[1]
        else:
            continue
        if -1e-6 <= distance < gap:
            gap, halo = max(distance, 0.0), edge_halo
    return gap, halo


def check_chains(path, design, spread):
    """Chains: count, clocks, order on the nets, balance, and every scan flop on one."""
    chains = json.loads(core_names(open(path).read()))["chains"]
    if len(chains) != 16:
        fail(f"{len(chains)} scan chains, not 16")
    drivers = {}
    for net, terminals in design.nets.items():
        for inst, pin in terminals:
            if inst == "PIN":
                if design.pins.get(pin, {}).get("direction") == "INPUT":
                    drivers[net] = (inst, pin)
            elif pin in ("QN", "Y", "GCLK", "Q", "H", "L"):
                drivers[net] = (inst, pin)
    flops = {name for name, comp in design.components.items() if comp["master"].startswith("SDF")}
    seen = set()
    core_lengths = []
    for chain in chains:
        index = chain["chain"]
        clock = "axil_clk" if index == 0 else "core_clk"
        if chain["clock"] != clock:
            fail(f"chain {index} is on {chain['clock']}, not {clock}")
        previous = ("PIN", chain["scan_in"])
        for cell in chain["cells"]:
            name = cell["instance"].replace("[", "\\[").replace("]", "\\]")
            if name not in flops:
                fail(f"chain {index}: {cell['instance']} is no scan flop of the design")
                break
            if name in seen:
                fail(f"chain {index}: {cell['instance']} is on two chains")
            seen.add(name)
            source = trace_back(design, drivers, design.net_of.get((name, "SI")))
            if source != previous:
                fail(f"chain {index}: SI of {cell['instance']} comes from {source}, not {previous}")
                break
            root = clock_root(design, drivers, design.net_of.get((name, "CLK")))
            if root != clock:
                fail(f"chain {index}: {cell['instance']} is clocked by {root}, not {clock}")
                break
            previous = (name, "QN")
        out_net = design.net_of.get(("PIN", chain["scan_out"]))
        if trace_back(design, drivers, out_net) != previous:
            fail(f"chain {index}: {chain['scan_out']} is not driven by the last flop")
        if index:
            core_lengths.append(len(chain["cells"]))
    if core_lengths and max(core_lengths) - min(core_lengths) > spread:
        fail(f"core chains range from {min(core_lengths)} to {max(core_lengths)} flops, more than {spread} apart")
    if flops - seen:
        fail(f"{len(flops - seen)} scan flops are on no chain")
    note(f"{len(chains)} chains, {len(seen)} scan flops, core chains of {min(core_lengths, default=0)} to {max(core_lengths, default=0)}")


def trace_back(design, drivers, net):
    """The driver of a net, through buffers and inverter pairs, clock inverters that repair used included."""
    inverted = False
    for _ in range(64):
        if net is None or net not in drivers:
            return None
        inst, pin = drivers[net]
        if inst == "PIN":
            return ("PIN", pin) if not inverted else ("inverted", "PIN", pin)
        master = design.components[inst]["master"]
        if re.match(r"(BUF|HB|INV|CKINV)", master):
            inverted ^= bool(re.match(r"(INV|CKINV)", master))
            net = design.net_of.get((inst, "A"))
            continue
        return (inst, pin) if not inverted else ("inverted", inst, pin)
    return None


def clock_root(design, drivers, net):
    """The clock port behind a clock pin, through clock gates, buffers and inverter pairs."""
    for _ in range(64):
        if net is None or net not in drivers:
            return None
        inst, pin = drivers[net]
        if inst == "PIN":
            return pin
        master = design.components[inst]["master"]
        if master.startswith("ICG"):
            net = design.net_of.get((inst, "CLK"))
        elif re.match(r"(BUF|INV|CKINV|HB)", master):
            net = design.net_of.get((inst, "A"))
        else:
            return inst
    return None


if __name__ == "__main__":
    main()
