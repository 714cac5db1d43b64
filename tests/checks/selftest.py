#!/usr/bin/env python3
"""Self-tests of the project's checks"""

import argparse
import json
import os
import re
import shlex
import shutil
import subprocess
import sys
import time
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]


def say(text):
    print(f"check-selftest: {text}", flush=True)


class Case:
    def __init__(self, check, name, make, expected):
        self.check = check
        self.name = name
        self.make = make
        self.expected = expected


# DEF copies

def read_def(build):
    return (build / "8_detail_place.def").read_text()


def def_unit(text):
    return int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))


def def_name(instance):
    return instance.replace("[", "\\[").replace("]", "\\]")


def macros(text):
    return re.findall(r"^\s*- (\S+) (fake\w+) \+ FIXED \( (-?\d+) (-?\d+) \) (\w+)", text, re.M)


def flip_macro(build, work):
    """Turn the first macro upside down (FS), which no macro may have."""
    text = read_def(build)
    name, master, x, y, orient = macros(text)[0]
    old = f"- {name} {master} + FIXED ( {x} {y} ) {orient} "
    return write(work / "macro_flipped.def", text.replace(old, f"- {name} {master} + FIXED ( {x} {y} ) FS ", 1))


def move_macro(build, work):
    """Move the first framer macro 10 um down, off the north edge of the top arm."""
    text = read_def(build)
    name, master, x, y, orient = next(m for m in macros(text) if m[0].startswith("u_framer."))
    old = f"- {name} {master} + FIXED ( {x} {y} ) {orient} "
    new = f"- {name} {master} + FIXED ( {x} {int(y) - 10 * def_unit(text)} ) {orient} "
    return write(work / "macro_moved.def", text.replace(old, new, 1))


def scatter_loops(build, work):
    """Move every fifth cell of the timing loops to the west end of the top arm, out of the register region."""
    text = read_def(build)
    count = 0
    def moved(match):
        nonlocal count
        count += 1
        if count % 5:
            return match.group(0)
        return f"{match.group(1)}( {5 * def_unit(text)} {120 * def_unit(text)} ){match.group(4)}"
    text = re.sub(r"(- u_loops\.\S+ \S+ \+ (?:SOURCE \S+ \+ )?PLACED )\( (-?\d+) (-?\d+) \)( \w+ ;)", moved, text)
    if count < 100:
        raise RuntimeError(f"only {count} placed cells of u_loops in the DEF")
    return write(work / "loops_scattered.def", text)


def corner_flop_out(build, work):
    """Move one flop of the corner register out of the foot's corner channel, 20 um west."""
    text = read_def(build)
    match = re.search(r"- (u_fft\.pipe_corner\\\[0\\\]\S*) (\S+) \+ FIXED \( (-?\d+) (-?\d+) \) (\w+) ;", text)
    if not match:
        raise RuntimeError("no fixed flop u_fft.pipe_corner[0] in the DEF")
    name, master, x, y, orient = match.groups()
    new = f"- {name} {master} + FIXED ( {int(x) - 20 * def_unit(text)} {y} ) {orient} ;"
    return write(work / "corner_flop_out.def", text.replace(match.group(0), new, 1))


def move_port(build, work):
    """Move scan_en from the south edge to 50 um up the west edge."""
    text = read_def(build)
    match = re.search(r"^\s*- scan_en \+ NET scan_en .*?\+ (?:FIXED|PLACED) \( (-?\d+) (-?\d+) \) (\w+) ;", text, re.M | re.S)
    start, end = match.span()
    entry = match.group(0)
    placed = f"( {match.group(1)} {match.group(2)} ) {match.group(3)} ;"
    entry = entry.replace(placed, f"( 0 {50 * def_unit(text)} ) {match.group(3)} ;")
    return write(work / "port_moved.def", text[:start] + entry + text[end:])


def mix_clocks(build, work):
    """Move the clock pin of chain 1's first flop onto the net that clocks chain 0's first flop."""
    text = read_def(build)
    chains = json.loads((build / "scan_chains.json").read_text())["chains"]
    core_flop = def_name(chains[1]["cells"][0]["instance"])
    axil_flop = def_name(chains[0]["cells"][0]["instance"])
    start = re.search(r"^NETS \d+ ;", text, re.M).end()
    end = text.index("END NETS", start)
    nets = text[start:end]
    core_pin = f" ( {core_flop} CLK )"
    if core_pin not in nets:
        raise RuntimeError(f"no clock pin of {core_flop} in the nets")
    nets = nets.replace(core_pin, "", 1)
    axil_net = re.search(rf"^\s*- (\S+) [^;]*\( {re.escape(axil_flop)} CLK \)", nets, re.M)
    head = axil_net.start(1) + len(axil_net.group(1))
    nets = nets[:head] + core_pin + nets[head:]
    return write(work / "clocks_mixed.def", text[:start] + nets + text[end:])


def sliced_bits(build, kind):
    return [line.split("\t")[0] for line in (build / "slice_sites.tsv").read_text().splitlines()
            if line and not line.startswith("#") and not line.startswith("instance\t")
            and line.split("\t")[-1] == kind]


def move_bits(text, names, distance):
    unit = def_unit(text)
    for name in names:
        match = re.search(rf"^(\s*- {re.escape(name)} \S+ [^;]*?\+ (?:PLACED|FIXED) \( )(-?\d+)", text, re.M)
        text = text[:match.start(2)] + str(int(match.group(2)) + round(distance * unit)) + text[match.end(2):]
    return text


def move_slices(build, work):
    """Move the first five bits of word slices 4 um east."""
    text = move_bits(read_def(build), sliced_bits(build, "word")[:5], 4)
    return write(work / "slices_moved.def", text)


def move_split(build, work):
    """Move the first bit of a split slice 5 um east; the word slices stay in place."""
    names = sliced_bits(build, "split")[:1]
    if not names:
        raise RuntimeError("no split slice in slice_sites.tsv")
    return write(work / "split_moved.def", move_bits(read_def(build), names, 5))


def write(path, text):
    path.write_text(text)
    return path


# check_floorplan.py on bad copies

def floorplan_command(build, def_file=None, chains=None, settings=None, limits=None):
    return [str(ROOT / "scripts/check_floorplan.py"), "--def", str(def_file or build / "8_detail_place.def"),
            "--chains", str(chains or build / "scan_chains.json"), "--settings", str(settings or ROOT / "flow/settings"),
            "--netlist", str(build / "synth/kura_fcrx.v"),
            "--limits", str(limits or ROOT / "signoff/kura_fcrx_900ps_compact.limits.toml")]


def floorplan_def(maker):
    def make(build, work):
        return floorplan_command(build, def_file=maker(build, work)), {}
    return make


def declared_clock(build, work):
    chains = json.loads((build / "scan_chains.json").read_text())
    chains["chains"][1]["clock"] = "axil_clk"
    path = write(work / "chain_clock.json", json.dumps(chains))
    return floorplan_command(build, chains=path), {}


def small_budget(build, work):
    text = (ROOT / "signoff/kura_fcrx_900ps_compact.limits.toml").read_text()
    if not re.search(r'^max = 30400\.0$', text, re.M):
        raise RuntimeError("no die area budget of 30400 in the limits")
    path = write(work / "small_budget.toml", re.sub(r'^max = 30400\.0$', "max = 30000.0", text, flags=re.M))
    return floorplan_command(build, limits=path), {}


def low_ceiling(build, work):
    settings = work / "settings_ceiling"
    shutil.rmtree(settings, ignore_errors=True)
    shutil.copytree(ROOT / "flow/settings", settings)
    floorplan = settings / "floorplan.tcl"
    text = floorplan.read_text()
    if not re.search(r"^set area_ceiling 0\.62$", text, re.M):
        raise RuntimeError("no area_ceiling 0.62 in flow/settings/floorplan.tcl")
    floorplan.write_text(re.sub(r"^set area_ceiling 0\.62$", "set area_ceiling 0.58", text, flags=re.M))
    return floorplan_command(build, settings=settings), {}


def high_layers(build, work):
    settings = work / "settings_m8"
    shutil.rmtree(settings, ignore_errors=True)
    shutil.copytree(ROOT / "flow/settings", settings)
    floorplan = settings / "floorplan.tcl"
    text = floorplan.read_text()
    if not re.search(r"^set signal_layers M2-M7$", text, re.M):
        raise RuntimeError("no signal_layers M2-M7 in flow/settings/floorplan.tcl")
    floorplan.write_text(re.sub(r"^set signal_layers M2-M7$", "set signal_layers M2-M8", text, flags=re.M))
    return floorplan_command(build, settings=settings), {}


# slice_report.py

def slices_moved(build, work):
    return [str(ROOT / "scripts/slice_report.py"), "--sites", str(build / "slice_sites.tsv"),
            "--def", str(move_slices(build, work))], {}


def split_moved(build, work):
    return [str(ROOT / "scripts/slice_report.py"), "--sites", str(build / "slice_sites.tsv"),
            "--def", str(move_split(build, work))], {}


# flow_checks.tcl: a run folder with the stitched database of BUILD, since the script reads build/flow

def layout_folder(work, name, database_links, constraints=None):
    folder = work / name
    shutil.rmtree(folder, ignore_errors=True)
    (folder / "build/flow").mkdir(parents=True)
    for entry in ("flow", "scripts", "tests", "macros"):
        (folder / entry).symlink_to(ROOT / entry)
    (folder / "constraints").symlink_to(constraints or ROOT / "constraints")
    for target, source in database_links.items():
        link = folder / "build/flow" / target
        link.parent.mkdir(parents=True, exist_ok=True)
        link.symlink_to(source.resolve())
    return folder


def layout_command(script):
    return shlex.split(os.environ["LAYOUT"]) + [str(ROOT / "tests/checks/four_threads.tcl")], {"CHECK_SCRIPT": script}


def flow_checks(edit):
    def make(build, work):
        name = edit.__name__
        constraints = work / f"{name}_constraints"
        shutil.rmtree(constraints, ignore_errors=True)
        shutil.copytree(ROOT / "constraints", constraints)
        edit(constraints)
        folder = layout_folder(work, f"{name}_run", {"7_scan_stitch.odb": build / "7_scan_stitch.odb"}, constraints)
        command, env = layout_command("scripts/flow_checks.tcl")
        env["SDC_FILE"] = "constraints/func.sdc"
        return command, env, folder
    return make


def unmatched_query(constraints):
    """A false path from a port that the design does not have."""
    with open(constraints / "func.sdc", "a") as sdc:
        sdc.write("set_false_path -from [get_ports s_axis_tkeep]\n")


def output_delay_missing(constraints):
    """The ingress ready without its output delays."""
    interfaces = constraints / "interfaces.sdc"
    lines = interfaces.read_text().splitlines(keepends=True)
    kept = [line for line in lines if not line.startswith("set_output_delay") or "$ingress_out" not in line]
    if len(kept) != len(lines) - 2:
        raise RuntimeError("interfaces.sdc has not two output delays on $ingress_out")
    interfaces.write_text("".join(kept))


def input_delay_missing(constraints):
    """The egress ready without its input delays."""
    interfaces = constraints / "interfaces.sdc"
    lines = interfaces.read_text().splitlines(keepends=True)
    kept = [line for line in lines if not line.startswith("set_input_delay") or "$egress_in" not in line]
    if len(kept) != len(lines) - 2:
        raise RuntimeError("interfaces.sdc has not two input delays on $egress_in")
    interfaces.write_text("".join(kept))


# model/test_model.py on a perturbed copy of the committed cases

MODEL_RUNNER = """
import sys
sys.path.insert(0, {model!r})
import gen_cases
import test_model
gen_cases.CASES_DIR = {cases!r}
test_model.CHECKS[:] = [test_model.cases_are_current]
sys.exit(test_model.main())
"""


def cases_changed(build, work):
    cases = work / "cases"
    shutil.rmtree(cases, ignore_errors=True)
    shutil.copytree(ROOT / "tests/cases", cases)
    expected = cases / "workload/expected.hex"
    lines = expected.read_text().splitlines(keepends=True)
    first = lines[0].rstrip("\n")
    lines[0] = ("1" if first[0] != "1" else "2") + first[1:] + "\n"
    expected.write_text("".join(lines))
    return [sys.executable, "-c", MODEL_RUNNER.format(model=str(ROOT / "model"), cases=str(cases))], {}


# scan_shift: two chains swap their scan inputs in the middle

def final_netlist(build):
    return build / "final/kura_fcrx.v"


def set_pin(text, instance, pin, net):
    """Connect one pin of an instance of a netlist to a net, and return the old net."""
    found = re.search(rf"^\s*\w+\s+\\?{re.escape(instance)}\s*\(", text, re.M)
    if not found:
        raise RuntimeError(f"no instance {instance} in the netlist")
    at = found.start()
    end = text.index(");", at)
    cell = text[at:end]
    match = re.search(rf"\.{pin}\(([^()]*)\)", cell)
    old = match.group(1)
    cell = cell[:match.start(1)] + net + cell[match.end(1):]
    return text[:at] + cell + text[end:], old


def chains_swapped(build, work):
    chains = json.loads((build / "cts/scan_chains.json").read_text())["chains"]
    first = chains[1]["cells"][chains[1]["length"] // 2]["instance"]
    second = chains[2]["cells"][chains[2]["length"] // 2]["instance"]
    text = final_netlist(build).read_text()
    text, first_net = set_pin(text, first, "SI", "SWAP")
    text, second_net = set_pin(text, second, "SI", first_net)
    text, _ = set_pin(text, first, "SI", second_net)
    netlist = write(work / "chains_swapped.v", text)
    return [str(ROOT / "scripts/scan_shift"), "--netlist", str(netlist), "--chains", str(build / "cts/scan_chains.json"),
            "--work", str(work / "chains_swapped")], {}


# reset_x: the write response valid loses its synchronous reset

def netlist_cells(text):
    cells = {}
    driver = {}
    for master, name, body in re.findall(r"^\s*(\w+)\s+(\\\S+ |\w+)\s*\((.*?)\);", text, re.M | re.S):
        pins = {pin: net.strip() for pin, net in re.findall(r"\.(\w+)\(([^()]*)\)", body)}
        cells[name.strip().lstrip("\\")] = (master, pins)
        for pin, net in pins.items():
            if pin in ("Y", "QN", "Q", "GCLK", "CON", "SN"):
                driver[net] = name.strip().lstrip("\\")
    return cells, driver


def reset_tied(build, work):
    """Tie the synchronized AXI4-Lite reset inactive wherever it enters the next state of bvalid_q."""
    text = final_netlist(build).read_text()
    cells, driver = netlist_cells(text)
    flop = next(name for name in cells if name.startswith("u_axil.bvalid_q"))
    reset = cells["u_axil_reset.u_sync_select"][1]["Y"]
    ties = []
    queue = [cells[flop][1]["D"]]
    seen = set()
    while queue:
        net = queue.pop()
        if net in seen or net not in driver:
            continue
        seen.add(net)
        name = driver[net]
        master, pins = cells[name]
        if re.match(r"(SDF|DFF|ASYNC|ICG)", master):
            continue
        for pin, source in pins.items():
            if pin == "Y":
                continue
            if source == reset:
                ties.append((name, pin))
            else:
                queue.append(source)
    if not ties:
        raise RuntimeError(f"the reset {reset} does not reach {flop}")
    for name, pin in ties:
        text, _ = set_pin(text, name, pin, "1'b1")
    netlist = write(work / "reset_tied.v", text)
    return [str(ROOT / "scripts/reset_x"), "--netlist", str(netlist), "--work", str(work / "reset_tied")], {}


# vt_share.tcl on an SLVT-heavy copy of the final layout

def slvt_database(build, work):
    database = work / "slvt.odb"
    command, env = layout_command("tests/checks/slvt_database.tcl")
    env.update(LAYOUT_DB=str(build / "final/kura_fcrx.odb"), SLVT_DB=str(database))
    run(command, env, work / "slvt_database.log", ROOT)
    command, env = layout_command("scripts/vt_share.tcl")
    env["LAYOUT_DB"] = str(database)
    return command, env


# clock_report.tcl: it judges the clock-path slew against the constraints' limit, so a
# copy of the constraints with a far tighter limit must fail it

def si_inverted(build, work):
    """On the routed DEF, turn an inverter that drives a scan input into a buffer, or else a buffer
    into an inverter, so that the chain's polarity flips."""
    text = (build / "final/kura_fcrx.def").read_text()
    masters = dict(re.findall(r"^\s*- (\S+) (\S+) \+", text, re.M))
    swaps = [("INVx1_", "BUFx2_"), ("BUFx2_", "INVx2_"), ("BUFx4_", "INVx4_")]
    for before, after in swaps:
        for net in re.finditer(r"^\s*- \S+ ((?:\( \S+ \S+ \) )+)", text, re.M):
            terminals = re.findall(r"\( (\S+) (\S+) \)", net.group(1))
            driver = next(((inst, pin) for inst, pin in terminals if pin == "Y"), None)
            if driver and masters.get(driver[0], "").startswith(before) and any(pin == "SI" for _, pin in terminals):
                inst = driver[0]
                master = masters[inst]
                old = f"- {inst} {master} +"
                text = text.replace(old, f"- {inst} {master.replace(before, after)} +", 1)
                path = write(work / "si_inverted.def", text)
                command = floorplan_command(build, def_file=path, chains=build / "cts/scan_chains.json")
                return command, {}
    raise RuntimeError("no INVx1, BUFx2 or BUFx4 drives a scan input in the routed DEF")


def slew_limit_tightened(build, work):
    constraints = work / "tight_constraints"
    shutil.rmtree(constraints, ignore_errors=True)
    shutil.copytree(ROOT / "constraints", constraints)
    clocks = constraints / "clocks.sdc"
    text = clocks.read_text()
    if "set_max_transition -clock_path 60 " not in text:
        raise RuntimeError("no clock-path slew limit of 60 ps in clocks.sdc")
    clocks.write_text(text.replace("set_max_transition -clock_path 60 ", "set_max_transition -clock_path 20 "))
    folder = layout_folder(work, "slew_limit_run", {}, constraints)
    command, env = layout_command("scripts/clock_report.tcl")
    env.update(MODE="func", LAYOUT_DB=str((build / "final/kura_fcrx.odb").resolve()))
    return command, env, folder


def weak_sram_gate(build, work):
    """The clock gate of one SRAM clock pin swapped to ICGx2, whose output slew is about 148 ps."""
    database = work / "weak_gate.odb"
    command, env = layout_command("tests/checks/weak_gate_database.tcl")
    env.update(LAYOUT_DB=str(build / "final/kura_fcrx.odb"), WEAK_GATE_DB=str(database))
    run(command, env, work / "weak_gate_database.log", ROOT)
    folder = layout_folder(work, "weak_gate_run", {})
    command, env = layout_command("scripts/clock_report.tcl")
    env.update(MODE="func", LAYOUT_DB=str(database))
    return command, env, folder


def late_sram_gate(build, work):
    """Three delay buffers ahead of the clock gate of one SRAM clock pin, which take its lead far
    below the tolerance."""
    database = work / "late_gate.odb"
    command, env = layout_command("tests/checks/late_gate_database.tcl")
    env.update(LAYOUT_DB=str(build / "final/kura_fcrx.odb"), LATE_GATE_DB=str(database))
    run(command, env, work / "late_gate_database.log", ROOT)
    folder = layout_folder(work, "late_gate_run", {})
    command, env = layout_command("scripts/clock_report.tcl")
    env.update(MODE="func", LAYOUT_DB=str(database))
    return command, env, folder


def check_derate_removed(build, work):
    """The SRAM check derate taken out of a copy of the constraints, which leaves the SRAM views'
    typical setup and hold times without a derate."""
    constraints = work / "check_derate_constraints"
    shutil.rmtree(constraints, ignore_errors=True)
    shutil.copytree(ROOT / "constraints", constraints)
    interfaces = constraints / "interfaces.sdc"
    lines = interfaces.read_text().splitlines(keepends=True)
    kept = [line for line in lines if not (line.startswith("set_timing_derate") and "-cell_check" in line)]
    if len(lines) - len(kept) != 2:
        raise RuntimeError(f"interfaces.sdc holds {len(lines) - len(kept)} SRAM check derate lines, not 2")
    interfaces.write_text("".join(kept))
    folder = layout_folder(work, "check_derate_run", {}, constraints)
    command, env = layout_command("scripts/sram_checks.tcl")
    env.update(CORNER="ff", LAYOUT_DB=str((build / "final/kura_fcrx.odb").resolve()),
               SPEF=str((build / "views/kura_fcrx_ff.spef").resolve()), REPORT=str(work / "sram_checks_ff.tsv"))
    return command, env, folder


# integration_figures.tcl: every figure it reports must be found, so a sign-off folder whose
# report lacks the SRAM power must fail it

def figure_missing(build, work):
    signoff = build.parent / "signoff/kura_fcrx_900ps_compact"
    folder = work / "signoff_run"
    shutil.rmtree(folder, ignore_errors=True)
    folder.mkdir(parents=True)
    for entry in signoff.iterdir():
        if entry.name != "report.json":
            (folder / entry.name).symlink_to(entry.resolve())
    text = (signoff / "report.json").read_text()
    cut = re.sub(r'\s*"macro_power_mw": [^,]+,', "", text, count=1)
    if cut == text:
        raise RuntimeError("no macro_power_mw in sign-off's report.json")
    write(folder / "report.json", cut)
    command, env = layout_command("scripts/integration_figures.tcl")
    env.update(RUN="selftest", SIGNOFF_RUN=str(folder))
    return command, env


# port_paths.tcl: a netlist whose s_axis_tready port buffer takes core_rst_n, as release 1.0's
# reset gating did, must fail it, and so must a views folder with that netlist, whose Liberty
# models carry no such arc. A copy of the SS model with a combinational arc added must fail
# the Liberty part.

def port_paths(netlist="", views=""):
    command, env = layout_command("scripts/port_paths.tcl")
    env.update(NETLIST=netlist, SDC="constraints/func.sdc", VIEWS=views)
    return command, env


def reset_to_ready(text):
    """Feed the buffer that drives s_axis_tready from core_rst_n."""
    found = re.search(r"^\s*(\w+)\s+(\S+)\s*\(([^;]*?)\.Y\(s_axis_tready\)\);", text, re.M | re.S)
    if not found:
        raise RuntimeError("no cell drives s_axis_tready in the netlist")
    text, _ = set_pin(text, found.group(2).lstrip("\\"), "A", "core_rst_n")
    return text


def reset_netlist(build, work):
    netlist = write(work / "reset_to_ready.v", reset_to_ready(final_netlist(build).read_text()))
    return port_paths(netlist=str(netlist))


def reset_views(build, work):
    views = work / "reset_views"
    shutil.rmtree(views, ignore_errors=True)
    views.mkdir(parents=True)
    for view in (build / "views").iterdir():
        if view.name != "kura_fcrx.v":
            (views / view.name).symlink_to(view.resolve())
    write(views / "kura_fcrx.v", reset_to_ready((build / "views/kura_fcrx.v").read_text()))
    return port_paths(views=str(views))


def arc_added(build, work):
    """Give s_axil_awready a combinational arc from s_axil_awvalid in a copy of the SS model."""
    text = (build / "views/kura_fcrx_ss.lib").read_text()
    head = re.search(r'^( *)pin\("s_axil_awready"\) \{\n', text, re.M)
    if not head:
        raise RuntimeError("no pin s_axil_awready in kura_fcrx_ss.lib")
    indent = head.group(1) + "  "
    arc = "".join(f"{indent}{line}\n" for line in (
        "timing() {",
        '  related_pin : "s_axil_awvalid";',
        "  timing_sense : positive_unate;",
        "  timing_type : combinational;",
        '  cell_rise(scalar) { values("100"); }',
        '  cell_fall(scalar) { values("100"); }',
        '  rise_transition(scalar) { values("20"); }',
        '  fall_transition(scalar) { values("20"); }',
        "}"))
    path = write(work / "kura_fcrx_ss.lib", text[:head.end()] + arc + text[head.end():])
    return [sys.executable, str(ROOT / "scripts/liberty_arcs.py"), str(path)], {}


PLACED = [
    Case("check_floorplan", "macro-flipped", floorplan_def(flip_macro), r"has orientation FS, not R0 or MY"),
    Case("check_floorplan", "macro-moved", floorplan_def(move_macro), r"is not on the north edge of the top arm"),
    Case("check_floorplan", "port-wrong-edge", floorplan_def(move_port), r"port scan_en at .* is not on the south edge"),
    Case("check_floorplan", "loops-out-of-region", floorplan_def(scatter_loops),
         r"u_loops has [\d.]+% of its cells in the register region, under 90%"),
    Case("check_floorplan", "corner-flop-out", floorplan_def(corner_flop_out),
         r"corner channel: 1 flops of u_fft\.pipe_corner lie outside it"),
    Case("check_floorplan", "chain-mixed-clocks", floorplan_def(mix_clocks), r"chain 1: \S+ is clocked by axil_clk, not core_clk"),
    Case("check_floorplan", "chain-declared-clock", declared_clock, r"chain 1 is on axil_clk, not core_clk"),
    Case("check_floorplan", "signal-layer-m8", high_layers, r"signal layers M2-M8 leave M1 to M7"),
    Case("check_floorplan", "die-over-budget", small_budget, r"die bounding box \d+ um2 is over the budget of 30000 um2"),
    Case("check_floorplan", "area-over-ceiling", low_ceiling,
         r"synthesized cells and macros [\d.]+ um2 are over the ceiling of [\d.]+ um2"),
    Case("slice_report", "slices-moved", slices_moved, r"slice-report: word: .* [1-9]\d* beyond 3\.0 um"),
    Case("slice_report", "split-moved", split_moved, r"slice-report: split: .* 1 beyond 3\.0 um"),
    Case("flow_checks", "unmatched-query", flow_checks(unmatched_query), r"get_ports s_axis_tkeep matches nothing"),
    Case("flow_checks", "output-delay-missing", flow_checks(output_delay_missing), r"func\.sdc: unconstrained endpoints"),
    Case("flow_checks", "input-delay-missing", flow_checks(input_delay_missing), r"input m_axis_tready has no input delay"),
    Case("test_model", "expected-changed", cases_changed, r"expected\.hex differs from the generator"),
]

BACKEND = [
    Case("scan_shift", "chains-swapped", chains_swapped, r"scan-shift: chain 1: .*, [1-9]\d* mismatches"),
    Case("reset_x", "bvalid-reset-tied", reset_tied, r"reset-x: after release cycle \d+: s_axil_bvalid is [xX]"),
    Case("vt_share", "slvt-database", slvt_database, r"vt-share: SLVT [\d.]+% of \d+ cells, over 28%"),
    Case("clock_report", "slew-limit-tightened", slew_limit_tightened, r"clock-report: \d+ clock pins over their slew limit"),
    Case("clock_report", "weak-sram-gate", weak_sram_gate,
         r"clock-report: SRAM clock slew over the limit in [1-9]\d* pin and corner pairs"),
    Case("clock_report", "late-sram-gate", late_sram_gate,
         r"clock-report: SRAM clock lead outside 80 \+/- 10 ps at SS in [1-9]\d* pins"),
    Case("check_floorplan", "si-inverted", si_inverted, r"chain \d+: SI of \S+ comes from \('inverted', "),
    Case("sram_checks", "check-derate-removed", check_derate_removed,
         r"sram-checks: FAIL library hold time 50\.00 ps at \S+ in func_ff, not 1\.10 times the view's 50\.00 ps"),
    Case("integration_figures", "figure-missing", figure_missing, r"integration: \S+ has no figure macro_power_mw"),
    Case("port_paths", "reset-to-ready-netlist", reset_netlist, r"port-paths: netlist: core_rst_n -> s_axis_tready through \d+ cells"),
    Case("port_paths", "reset-to-ready-views", reset_views,
         r"port-paths: views netlist: core_rst_n -> s_axis_tready .*\(no arc in kura_fcrx_ss\.lib or kura_fcrx_ff\.lib\)"),
    Case("port_paths", "liberty-arc-added", arc_added, r"port-paths: kura_fcrx_ss\.lib: arc s_axil_awvalid -> s_axil_awready \(combinational\)"),
]


def run(command, env, log, folder):
    with open(log, "w") as out:
        return subprocess.run(command, stdout=out, stderr=subprocess.STDOUT, cwd=folder,
                              env={**os.environ, **env}).returncode


def main():
    parser = argparse.ArgumentParser(description="Run each project check on bad inputs and require it to fail.")
    parser.add_argument("group", choices=["placed", "backend"])
    parser.add_argument("--build", required=True, help="build folder of the flow, such as build/flow")
    parser.add_argument("--work", required=True, help="folder for the bad inputs and the logs")
    parser.add_argument("--case", action="append", help="run only this case (check/case), can repeat")
    args = parser.parse_args()

    build = Path(args.build).resolve()
    work = Path(args.work).resolve() / args.group
    work.mkdir(parents=True, exist_ok=True)
    cases = PLACED if args.group == "placed" else BACKEND
    if args.case:
        cases = [case for case in cases if f"{case.check}/{case.name}" in args.case]
    os.environ.setdefault("PLATFORM_DIR", str(Path(os.environ.get("FLOW_HOME", "")) / "platforms/asap7"))

    failed = 0
    for case in cases:
        began = time.time()
        folder = work / f"{case.check}_{case.name}"
        folder.mkdir(exist_ok=True)
        log = folder / "check.log"
        try:
            made = case.make(build, folder)
        except Exception as error:
            failed += 1
            say(f"{case.check} {case.name}: FAIL, no bad input: {error}")
            continue
        command, env = made[:2]
        status = run(command, env, log, made[2] if len(made) > 2 else ROOT)
        text = log.read_text(errors="replace")
        seen = re.search(case.expected, text)
        if status != 0 and seen:
            say(f"{case.check} {case.name}: failed as expected ({time.time() - began:.0f} s)")
            line_start = text.rfind("\n", 0, seen.start()) + 1
            line_end = text.find("\n", seen.end())
            say(f"    {text[line_start:line_end if line_end >= 0 else len(text)].strip()}")
            continue
        failed += 1
        reason = "exit 0" if status == 0 else f"exit {status} without /{case.expected}/"
        say(f"{case.check} {case.name}: FAIL, {reason} ({log})")
        for line in text.splitlines()[-10:]:
            say(f"    {line}")
    say(f"{len(cases) - failed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
