#!/usr/bin/env python3
# Hand-off view check of sched

import argparse
import os
import re
import subprocess
import sys
import time
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

try:
    import klayout.db as db
except ImportError:
    db = None

ROOT = Path(__file__).resolve().parent.parent
VIEWS = Path(os.environ.get("VIEWS", ROOT / "build/views"))
BUILD = Path(os.environ.get("BUILD", ROOT / "build/sched"))
FLOW_HOME = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow"))
PLATFORM = FLOW_HOME / "platforms/asap7"
CORNERS = {"slow": "SS", "typical": "TT", "fast": "FF"}
MODES = ("func", "shift")
DIE_UM = (230.472, 154.440)
LIMIT_PS = 5.0
SLEW_LIMIT_PS = 15.0
DRIVES = ("ideal", "buffer")
GROUPS = ("files", "layout", "liberty", "chains", "timing")
# A grade's constraints views hold these files ahead of the mode's own
PRELUDE = [ROOT / name for name in os.environ.get("SDC_PRELUDE", "").split()]

# Port arcs compared with the block, one of each interface
ARCS = [
    ("dem_data[0]", "setup"),
    ("dem_data[96]", "setup"),
    ("dem_data[96]", "hold"),
    ("epoch_pulse", "hold"),
    ("sch_perm[0]", "output"),
    ("sch_perm[0]", "early"),
    ("sch_valid", "output"),
    ("ring_in_data[3]", "setup"),
    ("ring_in_data[3]", "hold"),
    ("ring_out_data[5]", "output"),
]

# Layers of the kit's layer map: die area, and metal and via layers
DIE_LAYER = (235, 0)
METAL_LAYERS = [(number, 0) for number in (19, 20, 30, 40, 50, 60, 70, 80, 90)]
VIA_LAYERS = [(number, 0) for number in (18, 21, 25, 35, 45, 55, 65, 75, 85, 95)]
LABEL_LAYERS = [(number, 2) for number in (19, 20, 30, 40, 50, 60, 70, 80, 90)]

problems = []


def say(message):
    print(f"check_views: {message}", flush=True)


def problem(message):
    problems.append(message)
    say(f"FAIL: {message}")


def number(text, where):
    try:
        return float(text)
    except ValueError:
        problem(f"can't read '{text}' as a number in {where}")
        return None


# Check that every view is there and can be read
def check_files():
    names = ["sched.gds", "sched.lef", "sched.v", "sched_scan_chains.txt"]
    names += [f"sched_{mode}.sdc" for mode in MODES]
    names += [f"sched_{corner}{kind}" for corner in CORNERS for kind in (".lib", "_early.lib", ".spef")]
    for name in names:
        path = VIEWS / name
        if not path.is_file():
            problem(f"no view {path}")
        elif path.stat().st_size == 0:
            problem(f"empty view {path}")
        else:
            try:
                with open(path, "rb") as channel:
                    channel.read(1)
            except OSError as error:
                problem(f"can't read {path}: {error}")
    say(f"{len(names)} views looked for in {VIEWS}")

    # Compare the constraints with the flow's own
    prelude = b""
    for path in PRELUDE:
        if path.is_file():
            prelude += path.read_bytes()
        else:
            problem(f"no constraints prelude {path}")
    if PRELUDE:
        say(f"constraints compared with {' and '.join(str(path) for path in PRELUDE)} ahead of each mode's")
    after = f" after {' and '.join(path.name for path in PRELUDE)}" if PRELUDE else ""
    for mode in MODES:
        view = VIEWS / f"sched_{mode}.sdc"
        source = ROOT / f"flow/sdc/{mode}.sdc"
        if not source.is_file():
            problem(f"no flow constraints {source}")
        elif view.is_file() and view.read_bytes() != prelude + source.read_bytes():
            problem(f"{view} differs from the flow's {mode} constraints{after}")

    # Check each parasitics header
    for corner in CORNERS:
        path = VIEWS / f"sched_{corner}.spef"
        if not path.is_file():
            continue
        with open(path, errors="replace") as channel:
            header = channel.read(4096)
        if '*DESIGN "sched"' not in header or "*T_UNIT" not in header:
            problem(f"{path} has no SPEF header for sched")


# Read the netlist's ports, one name a bit
def netlist_ports():
    path = VIEWS / "sched.v"
    if not path.is_file():
        return None
    with open(path, errors="replace") as channel:
        text = channel.read(1 << 20)
    header = re.search(r"module\s+sched\s*\((.*?)\);(.*?)\n\s*\n", text, re.S)
    if not header:
        problem(f"no module sched in {path}")
        return None
    ports = {}
    for direction, msb, lsb, name in re.findall(r"^\s*(input|output)\s+(?:\[(\d+):(\d+)\]\s+)?(\w+)\s*;",
                                                header.group(2), re.M):
        if msb:
            for index in range(min(int(msb), int(lsb)), max(int(msb), int(lsb)) + 1):
                ports[f"{name}[{index}]"] = direction
        else:
            ports[name] = direction
    if not ports:
        problem(f"no port declarations read from {path}")
    return ports


# Read an L-shaped outline from a region: the box and the lower-right notch
def outline_of(region):
    box = region.bbox()
    notch = (db.Region(box) - region).merged()
    shapes = list(notch.each())
    if len(shapes) != 1 or not shapes[0].is_box():
        return box, None
    cut = shapes[0].bbox()
    if cut.right != box.right or cut.bottom != box.bottom:
        return box, None
    return box, cut


def microns(box, dbu):
    return (box.left * dbu, box.bottom * dbu, box.right * dbu, box.top * dbu)


def check_layout(netlist):
    results = {}
    if db is None:
        problem(f"no klayout module in {sys.executable}")
        return results

    # Read the abstract
    lef = VIEWS / "sched.lef"
    layout = db.Layout()
    try:
        layout.read(str(lef))
    except RuntimeError as error:
        problem(f"KLayout can't read {lef}: {error}")
        return results
    cell = layout.cell("sched")
    if cell is None:
        problem(f"no macro sched in {lef}")
        return results
    dbu = layout.dbu
    obstructions = {}
    lef_pins = set()
    for index in layout.layer_indexes():
        name = layout.get_info(index).name
        if name.endswith(".OBS"):
            obstructions[name[:-4]] = db.Region(cell.shapes(index)).merged()
        elif name.endswith(".LABEL"):
            lef_pins.update(shape.text_string for shape in cell.shapes(index).each(db.Shapes.STexts))
    outline_layer = layout.find_layer(db.LayerInfo("OUTLINE"))
    size = cell.bbox() if outline_layer is None else db.Region(cell.shapes(outline_layer)).bbox()
    say(f"LEF: macro sched {size.width() * dbu:.3f} x {size.height() * dbu:.3f} um, {len(lef_pins)} pins, "
        f"obstructions on {len(obstructions)} layers")

    # Every metal obstruction must be the L
    lef_notch = None
    for metal in [f"M{index}" for index in range(1, 10)]:
        if metal not in obstructions:
            problem(f"LEF: no obstruction on {metal}")
            continue
        box, notch = outline_of(obstructions[metal])
        if notch is None:
            problem(f"LEF: the {metal} obstruction is not the box less one lower-right notch")
            continue
        if box != size:
            problem(f"LEF: the {metal} obstruction {microns(box, dbu)} is not the macro's size")
        if lef_notch is None:
            lef_notch = notch
        elif notch != lef_notch:
            problem(f"LEF: the {metal} notch {microns(notch, dbu)} differs from M1's {microns(lef_notch, dbu)}")
    results["lef_size"] = (size.width() * dbu, size.height() * dbu)
    results["lef_notch"] = microns(lef_notch, dbu) if lef_notch else None
    results["lef_pins"] = len(lef_pins)
    if abs(size.width() * dbu - DIE_UM[0]) > 1e-3 or abs(size.height() * dbu - DIE_UM[1]) > 1e-3:
        problem(f"LEF: size {size.width() * dbu:.3f} x {size.height() * dbu:.3f} um, not the die's "
                f"{DIE_UM[0]} x {DIE_UM[1]} um")

    # Read the layout
    gds = VIEWS / "sched.gds"
    stream = db.Layout()
    try:
        stream.read(str(gds))
    except RuntimeError as error:
        problem(f"KLayout can't read {gds}: {error}")
        return results
    top = stream.cell("sched")
    if top is None or len(stream.top_cells()) != 1:
        problem(f"{gds} does not hold sched as its only top cell")
        return results
    gds_dbu = stream.dbu
    die_layer = stream.find_layer(db.LayerInfo(*DIE_LAYER))
    if die_layer is None or top.shapes(die_layer).is_empty():
        problem(f"GDS: no die area on layer {DIE_LAYER[0]}/{DIE_LAYER[1]}")
        return results
    die = db.Region(top.shapes(die_layer)).bbox()
    results["gds_die"] = (die.width() * gds_dbu, die.height() * gds_dbu)
    gds_pins = set()
    for layer in LABEL_LAYERS:
        index = stream.find_layer(db.LayerInfo(*layer))
        if index is not None:
            gds_pins.update(shape.text_string for shape in top.shapes(index).each(db.Shapes.STexts))
    results["gds_pins"] = len(gds_pins)
    say(f"GDS: die {die.width() * gds_dbu:.3f} x {die.height() * gds_dbu:.3f} um, {len(gds_pins)} pin labels")
    if max(abs(a - b) for a, b in zip(microns(die, gds_dbu), microns(size, dbu))) > 1e-3:
        problem(f"GDS: die {microns(die, gds_dbu)} differs from the LEF size {microns(size, dbu)}")

    # Nothing of the block may reach into the notch, and the block must fill up to it
    # Metal and vias, the cells' own included, stand for the block's layout.
    if lef_notch is not None:
        left, bottom, right, top_edge = microns(lef_notch, dbu)
        inside = db.DBox(left + 0.01, bottom, right, top_edge - 0.01)
        west = db.DBox(left - 1.0, bottom, left, top_edge)
        north = db.DBox(left, top_edge, right, top_edge + 1.0)
        counts = {"inside": 0, "west": 0, "north": 0}
        for layer in METAL_LAYERS + VIA_LAYERS:
            index = stream.find_layer(db.LayerInfo(*layer))
            if index is None:
                continue
            for key, window in (("inside", inside), ("west", west), ("north", north)):
                search = window.to_itype(gds_dbu)
                shapes = db.Region(top.begin_shapes_rec_touching(index, search)) & db.Region(search)
                counts[key] += shapes.count()
        results["gds_notch"] = counts
        say(f"GDS: {counts['inside']} shapes inside the notch, {counts['west']} and {counts['north']} "
            "within 1 um of its inner edges")
        if counts["inside"]:
            problem(f"GDS: {counts['inside']} metal or via shapes inside the LEF notch {microns(lef_notch, dbu)}")
        if not counts["west"] or not counts["north"]:
            problem("GDS: no layout along the notch's inner edges, so the notch is larger than the LEF's")

    # The pins must agree by name with each other and with the netlist
    if lef_pins != gds_pins:
        problem(f"LEF and GDS pins differ: {len(lef_pins)} against {len(gds_pins)}, "
                f"LEF only {sorted(lef_pins - gds_pins)[:5]}, GDS only {sorted(gds_pins - lef_pins)[:5]}")
    if netlist is not None:
        signals = lef_pins - {"VDD", "VSS"}
        if signals != set(netlist):
            problem(f"LEF signal pins and netlist ports differ: {len(signals)} against {len(netlist)}, "
                    f"LEF only {sorted(signals - set(netlist))[:5]}, netlist only {sorted(set(netlist) - signals)[:5]}")
    results["netlist_ports"] = len(netlist) if netlist is not None else None
    return results


# Read the Liberty groups that the check needs
def read_liberty(path):
    text = path.read_text(errors="replace")
    library = re.search(r"^library\s*\(\s*\"?(\w+)\"?\s*\)", text, re.M)
    header = {key: value for key, value in re.findall(r"^\s*(nom_\w+)\s*:\s*([^;]+);", text, re.M)}
    cell = re.search(r"^\s*cell\s*\(\s*\"?(\w+)\"?\s*\)", text, re.M)
    buses = {name: (int(first), int(last)) for name, first, last in
             re.findall(r"type\s*\(\s*\"?(\w+)\"?\s*\)\s*\{[^}]*?bit_from\s*:\s*(\d+);\s*bit_to\s*:\s*(\d+);", text)}
    pins = {}
    directions = {}
    for match in re.finditer(r"^    pin\(\"?([^\")]+)\"?\)\s*\{(.*?)^    \}", text, re.M | re.S):
        direction = re.search(r"direction\s*:\s*(\w+)", match.group(2))
        directions[match.group(1)] = direction.group(1) if direction else None
        arcs = {}
        for timing in re.finditer(r"timing\(\)\s*\{(.*?)^      \}", match.group(2), re.M | re.S):
            kind = re.search(r"timing_type\s*:\s*(\w+)", timing.group(1))
            values = [value for group in re.findall(r"values\(([^)]*)\)", timing.group(1))
                      for value in re.findall(r"[^\s\",]+", group)]
            arcs[kind.group(1) if kind else "combinational"] = values
        pins[match.group(1)] = arcs
    for name, (first, last) in buses.items():
        for index in range(min(first, last), max(first, last) + 1):
            if f"{name}[{index}]" not in pins:
                problem(f"{path}: bus {name} has no pin {name}[{index}]")
    return {"library": library.group(1) if library else None, "cell": cell.group(1) if cell else None,
            "header": header, "pins": pins, "directions": directions}


def check_liberty(netlist):
    models = {}
    for corner, process in CORNERS.items():
        path = VIEWS / f"sched_{corner}.lib"
        if not path.is_file():
            continue
        model = read_liberty(path)
        models[corner] = model
        if model["library"] != f"sched_{corner}" or model["cell"] != "sched":
            problem(f"{path}: library {model['library']} cell {model['cell']}, not sched_{corner} and sched")

        # The model's operating point must be this corner's, not another loaded with it
        with subprocess.Popen(["zcat", str(PLATFORM / f"lib/NLDM/asap7sc7p5t_INVBUF_RVT_{process}_nldm_220122.lib.gz")],
                              stdout=subprocess.PIPE, text=True) as reader:
            kit = dict(re.findall(r"^\s*(nom_\w+)\s*:\s*([^;]+);", reader.stdout.read(20000), re.M))
        for key in ("nom_voltage", "nom_temperature"):
            ours = number(model["header"].get(key, "none"), f"{path} {key}")
            theirs = number(kit.get(key, "none"), f"the kit's {process} Liberty {key}")
            if ours is not None and theirs is not None and abs(ours - theirs) > 1e-6:
                problem(f"{path}: {key} {ours} is not the {process} corner's {theirs}")

        # Every netlist port is a model pin, and every value is a number
        if netlist is not None:
            missing = sorted(set(netlist) - set(model["pins"]))
            if missing:
                problem(f"{path}: {len(missing)} netlist ports without a pin, first {missing[:5]}")
        unread = [(pin, kind, value) for pin, arcs in model["pins"].items() for kind, values in arcs.items()
                  for value in values if not re.fullmatch(r"-?\d+(\.\d*)?(e[-+]?\d+)?", value)]
        if unread:
            problem(f"{path}: {len(unread)} values not read as numbers, first {unread[0]}")
        kinds = {"setup": "setup_rising", "hold": "hold_rising", "output": "rising_edge", "early": "rising_edge"}
        for port, kind in ARCS:
            if not model["pins"].get(port, {}).get(kinds[kind]):
                problem(f"{path}: no {kinds[kind]} arc at {port}")
        arcs = sum(len(arcs) for arcs in model["pins"].values())
        say(f"Liberty: {path.name}, {len(model['pins'])} pins, {arcs} arcs, "
            f"{model['header'].get('nom_voltage')} V {model['header'].get('nom_temperature')} C")

        # Check that the early model holds the late one's arcs, no clock to output value later
        early_path = VIEWS / f"sched_{corner}_early.lib"
        if not early_path.is_file():
            problem(f"no early model {early_path}")
            continue
        early = read_liberty(early_path)
        if early["library"] != f"sched_{corner}_early" or early["cell"] != "sched":
            problem(f"{early_path}: library {early['library']} cell {early['cell']}, not sched_{corner}_early and sched")
        if early["header"] != model["header"]:
            problem(f"{early_path}: operating point {early['header']} differs from {path.name}'s {model['header']}")
        moved = 0
        for pin, arcs in model["pins"].items():
            early_arcs = early["pins"].get(pin)
            if early_arcs is None or sorted(early_arcs) != sorted(arcs) \
                    or any(len(early_arcs[kind]) != len(values) for kind, values in arcs.items()):
                problem(f"{early_path}: the arcs of pin {pin} differ from {path.name}'s")
                continue
            for kind, values in arcs.items():
                pairs = [(number(late, f"{path} {pin}"), number(value, f"{early_path} {pin}"))
                         for late, value in zip(values, early_arcs[kind])]
                if any(None in pair for pair in pairs):
                    continue
                if kind != "rising_edge":
                    if any(abs(late - value) > 1e-3 for late, value in pairs):
                        problem(f"{early_path}: {kind} of pin {pin} differs from {path.name}'s")
                elif any(value > late + 1e-3 for late, value in pairs):
                    problem(f"{early_path}: clock to output of pin {pin} is later than in {path.name}")
                else:
                    moved += 1
        if len(early["pins"]) != len(model["pins"]):
            problem(f"{early_path}: {len(early['pins'])} pins, {path.name} {len(model['pins'])}")
        say(f"Liberty: {early_path.name}, {len(early['pins'])} pins, {moved} clock to output arcs "
            f"no later than {path.name}'s, the other arcs equal")
    return models


def check_chains():
    path = VIEWS / "sched_scan_chains.txt"
    netlist = VIEWS / "sched.v"
    if not path.is_file() or not netlist.is_file():
        return {}
    lines = path.read_text().splitlines()
    if not lines or "scripts/scan_shift.py" not in lines[0]:
        problem(f"{path} does not name its generator on its first line")
    chains = {}
    order = {}
    for line in lines:
        if line.startswith("#") or not line.strip():
            continue
        fields = line.split()
        if fields[0] == "chain" and len(fields) == 6 and fields[1].isdigit():
            chains[int(fields[1])] = (fields[2], fields[3], int(fields[4]))
        elif len(fields) == 3 and fields[0].isdigit() and fields[1].isdigit():
            order.setdefault(int(fields[0]), []).append((int(fields[1]), fields[2]))
        else:
            problem(f"{path}: can't read line '{line[:80]}'")
    # Leave out the spare flops, named spare_* with every input on a tie cell
    text = netlist.read_text(errors="replace")
    cells = re.findall(r"^\s*(\w+)\s+(\\\S+|\S+)\s*\((.*?)\);", text, re.M | re.S)
    tie_nets = set()
    for kind, name, pins in cells:
        if kind.startswith("TIE"):
            tie_nets.update(net.strip() for net in re.findall(r"\.\w+\(([^()]*)\)", pins))
    flops = set()
    spares = 0
    for kind, name, pins in cells:
        if not kind.startswith("SDFH"):
            continue
        name = re.sub(r"^\\", "", name)
        nets = dict((pin, net.strip()) for pin, net in re.findall(r"\.(\w+)\(([^()]*)\)", pins))
        if name.startswith("spare_") and all(nets.get(pin) in tie_nets for pin in ("D", "SI", "SE", "CLK")):
            spares += 1
            continue
        flops.add(name)
    listed = []
    for chain, (scan_in, scan_out, length) in sorted(chains.items()):
        positions = [position for position, _ in order.get(chain, [])]
        if scan_in != f"scan_in[{chain}]" or scan_out != f"scan_out[{chain}]":
            problem(f"{path}: chain {chain} runs from {scan_in} to {scan_out}")
        if positions != list(range(length)):
            problem(f"{path}: chain {chain} lists {len(positions)} flops out of order or not its length {length}")
        listed += [name for _, name in order.get(chain, [])]
    if sorted(chains) != list(range(9)):
        problem(f"{path}: chains {sorted(chains)}, not 0 to 8")
    unknown = [name for name in listed if name not in flops]
    if unknown:
        problem(f"{path}: {len(unknown)} flops not in the netlist, first {unknown[0]}")
    if len(set(listed)) != len(listed) or set(listed) != flops:
        problem(f"{path}: {len(set(listed))} distinct flops listed, the netlist has {len(flops)} scan flops")
    say(f"chains: {len(chains)} chains, {len(listed)} flops, {len(flops)} scan flops in the netlist, {spares} tied spares left out")
    return {"chains": len(chains), "flops": len(listed), "netlist_flops": len(flops)}


# Write a wrapper that holds the model as its only instance
def write_wrapper(model, path):
    ports = {}
    directions = {}
    for name, direction in model["directions"].items():
        if direction not in ("input", "output"):
            continue
        match = re.fullmatch(r"(\w+)\[(\d+)\]", name)
        base = match.group(1) if match else name
        if match:
            ports.setdefault(base, []).append(int(match.group(2)))
        else:
            ports[base] = None
        if directions.setdefault(base, direction) != direction:
            problem(f"model bus {base} mixes inputs and outputs")
    declarations = []
    for name, bits in sorted(ports.items()):
        width = f"[{max(bits)}:{min(bits)}] " if bits else ""
        declarations.append(f"  {directions[name]} {width}{name};")
    connections = ",\n".join(f"    .{name}({name})" for name in sorted(ports))
    path.write_text(f"module sched_wrapper ({', '.join(sorted(ports))});\n" + "\n".join(declarations) +
                    f"\n  sched u_sched (\n{connections}\n  );\nendmodule\n")


def run_session(side, corner, work, timeout):
    result = work / f"{side}_{corner}.txt"
    log = work / f"{side}_{corner}.log"
    result.unlink(missing_ok=True)
    environment = dict(os.environ, CHECK_SIDE=side, CORNER=corner, VIEWS=str(VIEWS), BUILD=str(BUILD),
                       CHECK_ARCS=str(work / "arcs.txt"), CHECK_RESULT=str(result),
                       CHECK_WRAPPER=str(work / f"wrapper_{corner}.v"), FLOW_HOME=str(FLOW_HOME))
    tool = "openroad" if side == "block" else "sta"
    command = [tool, "-no_init", "-no_splash", "-exit", "-threads", "1", str(ROOT / "scripts/check_views_timing.tcl")]
    say(f"timing: {side} at {corner} (log {log})")
    start = time.time()
    try:
        with open(log, "w") as channel:
            status = subprocess.run(command, cwd=ROOT, env=environment, stdout=channel, stderr=subprocess.STDOUT,
                                    timeout=timeout).returncode
    except subprocess.TimeoutExpired:
        return f"{side} session at {corner} timed out after {timeout} s, see {log}", []
    except FileNotFoundError:
        return f"{tool} is not installed", []
    say(f"timing: {side} at {corner} done in {time.time() - start:.0f} s")
    if status != 0 or not result.is_file():
        failure = [line for line in log.read_text(errors="replace").splitlines() if "FAIL" in line or "ERROR" in line]
        return f"{side} session at {corner} exited with {status}: {failure[-1] if failure else 'see ' + str(log)}", []
    return None, result.read_text().splitlines()


# Judge one arc at both drives
# The model's input arcs are scalars taken at an ideal transition, so behind a
# buffer the block reads more setup and less hold than the model on a long
# port wire. That difference is allowed up to SLEW_LIMIT_PS, in that direction.
def judge_arc(row):
    name = f"{row['port']} {row['kind']} at {row['corner']}"
    block, model, difference = row["ideal"]
    if abs(difference) > LIMIT_PS:
        problem(f"timing: {name} with ideal drive: model {model:.1f} ps, block {block:.1f} ps")
    block, model, difference = row["buffer"]
    if abs(difference) <= LIMIT_PS:
        return
    slew = (row["kind"] == "setup" and difference < 0) or (row["kind"] == "hold" and difference > 0)
    if slew and abs(difference) <= SLEW_LIMIT_PS:
        row["note"] = "input slew"
    else:
        problem(f"timing: {name} behind a buffer: model {model:.1f} ps, block {block:.1f} ps")


def check_timing(models, work, jobs, timeout):
    work.mkdir(parents=True, exist_ok=True)
    (work / "arcs.txt").write_text("".join(f"{port} {kind}\n" for port, kind in ARCS))
    sessions = []
    for corner in CORNERS:
        if corner not in models:
            problem(f"timing: no model at the {corner} corner")
            continue
        write_wrapper(models[corner], work / f"wrapper_{corner}.v")
        sessions += [("block", corner), ("model", corner)]
    with ThreadPoolExecutor(max_workers=jobs) as pool:
        outcomes = list(pool.map(lambda session: run_session(*session, work, timeout), sessions))

    # Pair each arc of the block with the model's
    values = {}
    macro_paths = {}
    arrivals = {}
    for (side, corner), (failure, lines) in zip(sessions, outcomes):
        if failure:
            problem(f"timing: {failure}")
            continue
        for line in lines:
            fields = line.split()
            if side == "block" and len(fields) == 5 and fields[0] == "macros" and fields[1] == corner:
                counts = [number(field, f"the block session at {corner}") for field in fields[2:]]
                if None not in counts:
                    macro_paths[corner] = counts
                continue
            if len(fields) == 5 and fields[0] in ("early", "late") and fields[1] == corner and fields[2] == side:
                value = number(fields[4], f"the {side} session at {corner}")
                if value is not None:
                    arrivals[(fields[0], corner, side, fields[3])] = value
                continue
            if len(fields) != 8 or fields[0] != "arc" or fields[1] != corner or fields[2] != side \
                    or fields[3] not in DRIVES:
                problem(f"timing: can't read '{line}' from the {side} session at {corner}")
                continue
            value = number(fields[6], f"the {side} session at {corner}")
            if value is not None:
                values[(corner, side, fields[3], fields[4], fields[5])] = (value, fields[7])
    rows = []
    for corner in CORNERS:
        if corner not in models:
            continue
        for port, kind in ARCS:
            row = {"corner": corner, "port": port, "kind": kind, "note": ""}
            for drive in DRIVES:
                block = values.get((corner, "block", drive, port, kind))
                model = values.get((corner, "model", drive, port, kind))
                if block is None or model is None:
                    problem(f"timing: no {kind} value at {port} at {corner} with {drive} drive from the "
                            f"{'block' if block is None else 'model'}")
                    break
                row["far"] = "macro" if block[1].startswith("fakeregfile") else "register"
                row[drive] = (block[0], model[0], model[0] - block[0])
            else:
                rows.append(row)
                judge_arc(row)
    # Compare the earliest and the latest arrival at every output
    outputs = {}
    for corner in CORNERS:
        if corner not in models:
            continue
        for kind, word in (("early", "earliest"), ("late", "latest")):
            ports = [key[3] for key in arrivals if key[:3] == (kind, corner, "block")]
            if not ports:
                problem(f"timing: no {word} output arrivals from the block at {corner}")
                continue
            differences = []
            for port in ports:
                if (kind, corner, "model", port) not in arrivals:
                    problem(f"timing: no {word} arrival at {port} at {corner} from the model")
                    continue
                differences.append((arrivals[(kind, corner, "model", port)] - arrivals[(kind, corner, "block", port)],
                                    port))
            if not differences:
                continue
            least = min(differences)
            most = max(differences)
            worst = max(least, most, key=lambda pair: abs(pair[0]))
            outside = [port for difference, port in differences if abs(difference) > LIMIT_PS]
            outputs[(corner, kind)] = (least[0], most[0], worst, len(differences), len(outside))
            say(f"timing: {word} output arrivals at {corner}, model less block {least[0]:+.1f} to {most[0]:+.1f} ps "
                f"over {len(differences)} outputs, worst {worst[0]:+.1f} ps at {worst[1]}")
            if outside:
                problem(f"timing: {word} output arrivals at {corner} differ by {least[0]:+.1f} to {most[0]:+.1f} ps "
                        f"at {len(outside)} of {len(differences)} outputs beyond {LIMIT_PS:.0f} ps, worst {worst[0]:+.1f} ps at {worst[1]}")

    # The fast model must be faster than the slow one
    for port, kind in ARCS:
        if kind not in ("output", "early") or len(CORNERS) != 3:
            continue
        series = [values.get((corner, "model", "buffer", port, kind)) for corner in CORNERS]
        if all(series) and not series[0][0] > series[1][0] > series[2][0]:
            problem(f"timing: {port} clock to output does not fall from slow to typical to fast: "
                    f"{[round(value[0], 1) for value in series]}")
    for corner in CORNERS:
        if corner in models and corner not in macro_paths:
            problem(f"timing: no register-file path count from the block session at {corner}")
    return rows, macro_paths, outputs


def write_report(path, layout, chains, rows, macro_paths, outputs, groups, corners):
    lines = ["Hand-off view check", "===================", "",
             "Generated by ``scripts/check_views.py`` from the views in "
             f"``{VIEWS}`` and the database in ``{BUILD}``. Do not edit.", ""]
    if PRELUDE:
        lines += [f"The constraints views were compared with {' and '.join(f'``{path.name}``' for path in PRELUDE)} "
                  "followed by each mode's own constraints.", ""]
    if layout:
        notch = layout.get("lef_notch")
        notch_text = f"x {notch[0]:.3f} to {notch[2]:.3f}, y {notch[1]:.3f} to {notch[3]:.3f}" if notch else "none"
        counts = layout.get("gds_notch", {})
        lines += ["Outline and pins", "----------------", "",
                  ".. list-table::", "   :header-rows: 1", "",
                  "   * - item", "     - LEF", "     - GDS",
                  "   * - box (um)",
                  f"     - {layout['lef_size'][0]:.3f} x {layout['lef_size'][1]:.3f}",
                  f"     - {layout['gds_die'][0]:.3f} x {layout['gds_die'][1]:.3f}" if "gds_die" in layout else "     - not read",
                  "   * - notch (um)", f"     - {notch_text}",
                  f"     - {counts.get('inside', 'no')} shapes inside, {counts.get('west', 0)} and "
                  f"{counts.get('north', 0)} within 1 um of the inner edges",
                  "   * - pins", f"     - {layout['lef_pins']}", f"     - {layout.get('gds_pins', 'not read')}",
                  ""]
        if layout.get("netlist_ports") is not None:
            lines += [f"The netlist has {layout['netlist_ports']} signal ports.", ""]
    if chains:
        lines += [f"The chain view lists {chains['flops']} flops on {chains['chains']} chains, and the netlist "
                  f"holds {chains['netlist_flops']} scan flops.", ""]
    if rows:
        lines += ["Port arcs", "---------", "",
                  "Each arc is timed on the block (final database, the corner's cells and SPEF) and on its models",
                  "inside a wrapper, the late model as the maximum library and the early model as the minimum one,",
                  "both from the clock's edge with no derating or uncertainty and a 4 fF load on the outputs. Setup",
                  "is the period less the slack, hold the negated slack, an output the latest arrival and early the",
                  "earliest. The inputs are driven first ideally, as the models were written, then from a",
                  "``BUFx2_ASAP7_75t_R``. Values are in ps, and a difference is the model's less the block's. Behind",
                  f"the buffer an input arc may differ by up to {SLEW_LIMIT_PS:.0f} ps in the direction of a slower",
                  "transition (note: input slew), since the model's input arcs are scalars.", "",
                  ".. list-table::", "   :header-rows: 1", "",
                  "   * - corner", "     - port", "     - arc", "     - far end",
                  "     - block, ideal", "     - model, ideal", "     - difference",
                  "     - block, buffer", "     - model, buffer", "     - difference", "     - note"]
        for row in rows:
            lines += [f"   * - {row['corner']}", f"     - ``{row['port']}``", f"     - {row['kind']}", f"     - {row['far']}"]
            for drive in DRIVES:
                block, model, difference = row[drive]
                lines += [f"     - {block:.1f}", f"     - {model:.1f}", f"     - {difference:+.1f}"]
            lines.append(f"     - {row['note']}")
        lines.append("")
    if outputs:
        lines += ["The earliest arrival at every output is taken from the early model and the latest from the late",
                  f"model. Each must agree with the block's within {LIMIT_PS:.0f} ps. Over every output, model less block:",
                  "", ".. list-table::", "   :header-rows: 1", "",
                  "   * - corner", "     - arrival", "     - outputs", "     - least", "     - most", "     - worst at",
                  "     - beyond the limit"]
        for (corner, kind), (least, most, worst, count, outside) in outputs.items():
            lines += [f"   * - {corner}", f"     - {'earliest' if kind == 'early' else 'latest'}", f"     - {count}",
                      f"     - {least:+.1f} ps", f"     - {most:+.1f} ps", f"     - ``{worst[1]}`` ({worst[0]:+.1f} ps)",
                      f"     - {outside}"]
        lines.append("")
    for corner, (macros, into, out_of) in macro_paths.items():
        lines += [f"At the {corner} corner, {into:.0f} port paths end at one of the {macros:.0f} register-file macros "
                  f"and {out_of:.0f} start at one.", ""]
    left_out = [group for group in GROUPS if group not in groups and not (group == "liberty" and "timing" in groups)]
    lines += ["Result", "------", ""]
    if left_out:
        lines += [f"Not run: {', '.join(left_out)}.", ""]
    if len(corners) != 3:
        lines += [f"Corners run: {', '.join(corners)}. The others, and the order of the corners' clock to output "
                  "arcs, were not checked.", ""]
    if problems:
        lines += [f"FAIL, {len(problems)} problems:", ""] + [f"- {message}" for message in problems] + [""]
    else:
        lines += [f"Pass. Every arc agrees within {LIMIT_PS:.0f} ps, or differs only by input slew.", ""]
    path.write_text("\n".join(lines))
    say(f"report {path}")


def main():
    parser = argparse.ArgumentParser(description="Check the hand-off views against each other and the block")
    parser.add_argument("--only", nargs="+", choices=GROUPS, default=list(GROUPS), help="groups to run")
    parser.add_argument("--corners", nargs="+", choices=list(CORNERS), default=list(CORNERS),
                        help="corners whose models are checked")
    parser.add_argument("--work", default=str(ROOT / "build/checks/views"), help="scratch folder")
    parser.add_argument("--report", help="report file, by default check_views.rst among the views")
    parser.add_argument("--jobs", type=int, default=2, help="timing sessions at once, one thread each")
    parser.add_argument("--timeout", type=int, default=1800, help="seconds for each timing session")
    arguments = parser.parse_args()
    groups = arguments.only
    for corner in [corner for corner in CORNERS if corner not in arguments.corners]:
        del CORNERS[corner]
    if not VIEWS.is_dir():
        problem(f"no views folder {VIEWS}")
        sys.exit(1)

    netlist = netlist_ports()
    layout, chains, models, rows, macro_paths, outputs = {}, {}, {}, [], {}, {}
    if "files" in groups:
        check_files()
    if "layout" in groups:
        layout = check_layout(netlist)
    if "liberty" in groups or "timing" in groups:
        models = check_liberty(netlist)
    if "chains" in groups:
        chains = check_chains()
    if "timing" in groups:
        rows, macro_paths, outputs = check_timing(models, Path(arguments.work), arguments.jobs, arguments.timeout)
        for row in rows:
            say(f"{row['corner']:8s} {row['port']:17s} {row['kind']:6s} {row['far']:8s} "
                f"ideal {row['ideal'][0]:7.1f} {row['ideal'][1]:7.1f} {row['ideal'][2]:+5.1f}  "
                f"buffer {row['buffer'][0]:7.1f} {row['buffer'][1]:7.1f} {row['buffer'][2]:+5.1f} ps {row['note']}")

    write_report(Path(arguments.report) if arguments.report else VIEWS / "check_views.rst", layout, chains, rows,
                 macro_paths, outputs, groups, list(CORNERS))
    if problems:
        say(f"FAIL, {len(problems)} problems")
        sys.exit(1)
    say("pass")


if __name__ == "__main__":
    main()
