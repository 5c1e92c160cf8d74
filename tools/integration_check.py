#!/usr/bin/env python3
# Hand-off views as chip integration reads them

import argparse
import csv
import math
import os
import re
import shutil
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import netlist_tools as tools

TOOL = "integration_check"
CELL = "citrine_srp"
TOP_CELL = "citrine_srp_top"
CORNERS = ["ss_100C_1v60", "tt_025C_1v80", "ff_n40C_1v95"]
MODES = ["func", "shift", "capture"]
# Chip grid that meets the block: 1.6 um straps every 54.4 um, vertical on met4 and horizontal on met5, each net's
# centre lines counted from the block's origin as the integration notes give them
GRID_PITCH = 54.4
GRID_WIDTH = 1.6
GRID_LINES = {("met4", "vccd1"): 10.12, ("met4", "vssd1"): 37.32, ("met5", "vccd1"): 10.88, ("met5", "vssd1"): 38.08}
SIGNAL_LAYERS = {"met2", "met3", "met4"}
OBSTRUCTED_LAYERS = ["met1", "met2", "met3", "met4"]
# Largest difference between the model's port slack and the flat block's, in ns (integration notes)
TOLERANCE = 0.1
EXACT = 0.0015
FAULTS = {
    "pin_layer": r"^bus_in\[5\]: LEF pin on met3, pin order gives met2$",
    "supply_offset": r"^vccd1: met5 pin .* off the chip grid's vccd1 lines",
    "size": r"^GDS .* is [\d.]+ x [\d.]+ um, LEF SIZE [\d.]+ x [\d.]+ um$",
    "setup_arc": r"^ss_100C_1v60: host_rx_valid setup slack .* differ by [\d.]+ ns",
}


def views_of(folder):
    views = {"lef": folder / f"{CELL}.lef", "pins": folder / f"{CELL}.pins.csv", "gds": folder / f"{CELL}.gds",
             "netlist": folder / f"{CELL}.v", "netlist_pwr": folder / f"{CELL}.pwr.v"}
    for corner in CORNERS:
        views[f"lib_{corner}"] = folder / f"{CELL}.{corner}.lib"
        views[f"spef_{corner}"] = folder / f"{CELL}.{corner}.spef"
    for mode in MODES:
        views[f"sdc_{mode}"] = folder / f"{CELL}.{mode}.sdc"
    return views


def netlist_ports(path):
    # Read the port declarations ahead of the first instance
    ports = {}
    with open(path) as handle:
        for line in handle:
            match = re.match(r"^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s+)?(\w+)\s*;", line)
            if match:
                direction, high, low, name = match.groups()
                if high is None:
                    ports[name] = direction
                else:
                    for bit in range(int(low), int(high) + 1):
                        ports[f"{name}[{bit}]"] = direction
            elif re.match(r"^\s*(wire|sky130_|assign)", line):
                break
    if not ports:
        raise tools.CheckError(f"no port declarations in {path}")
    return ports


def test_top(ports, path):
    # A top whose ports carry the block's names, each wired straight to the block's pin
    buses = {}
    for name, direction in ports.items():
        match = re.fullmatch(r"(\w+)\[(\d+)\]", name)
        base, bit = (match.group(1), int(match.group(2))) if match else (name, None)
        entry = buses.setdefault(base, [direction, []])
        if bit is not None:
            entry[1].append(bit)
    lines = [f"module {TOP_CELL} ({', '.join(buses)});"]
    for base, (direction, bits) in buses.items():
        width = f"[{max(bits)}:{min(bits)}] " if bits else ""
        lines.append(f"  {direction} {width}{base};")
    lines.append(f"  {CELL} u_block ({', '.join(f'.{base}({base})' for base in buses)});")
    lines.append("endmodule")
    path.write_text("\n".join(lines) + "\n")


def run_session(role, folder, name, environment):
    report = folder / f"{name}.txt"
    if report.exists():
        report.unlink()
    env = dict(os.environ, INTEGRATION_ROLE=role, INTEGRATION_REPORT=str(report), INTEGRATION_CELL=CELL,
               **{key: str(value) for key, value in environment.items()})
    code, _ = tools.run(TOOL, ["openroad", "-no_splash", "-threads", "4", "-exit",
                               Path(__file__).resolve().parent / "integration_check.tcl"],
                        folder, f"{name}.log", env=env,
                        echo=lambda line: "ERROR" in line or "Error" in line or line.startswith(TOOL))
    if code != 0 or not report.is_file():
        raise tools.CheckError(f"{name}: openroad failed (exit {code}), see {folder / (name + '.log')}")
    return report.read_text().splitlines()


def read_pin_order(path):
    rows = []
    with open(path) as handle:
        lines = [line for line in handle if not line.startswith("#")]
    for row in csv.DictReader(lines):
        row["order"] = int(row["order"])
        row["box"] = tuple(float(row[key]) for key in ("x0_um", "y0_um", "x1_um", "y1_um"))
        row["position_um"] = float(row["position_um"])
        rows.append(row)
    if not rows:
        raise tools.CheckError(f"{path} holds no rows")
    return rows


def edges_of(box, width, height):
    return [edge for edge, hit in (("west", abs(box[0]) < EXACT), ("south", abs(box[1]) < EXACT),
                                   ("east", abs(box[2] - width) < EXACT), ("north", abs(box[3] - height) < EXACT)) if hit]


def along(edge, box):
    return (box[0] + box[2]) / 2 if edge in ("north", "south") else (box[1] + box[3]) / 2


def same_box(first, second):
    return all(abs(a - b) < EXACT for a, b in zip(first, second))


def check_abstract(lef_lines, ports, pwr_ports, pin_rows):
    # Pins of the abstract against the netlist, the pin order and the chip grid
    failures = []
    size = [line.split() for line in lef_lines if line.startswith("size ")]
    if len(size) != 1:
        return [f"the abstract gives {len(size)} sizes"], None
    _, name, kind, width, height = size[0]
    width, height = float(width), float(height)
    if kind != "BLOCK":
        failures.append(f"{name} is of class {kind}, not BLOCK")
    tools.log(TOOL, f"abstract {name}: class {kind}, {width} x {height} um")
    pins = {}
    for line in lef_lines:
        if line.startswith("pin "):
            _, pin, direction, sig_type, layer, *box = line.split()
            pins.setdefault(pin, []).append((direction, sig_type, layer, tuple(float(value) for value in box)))
    obstructions = {}
    for line in lef_lines:
        if line.startswith("obstruction "):
            _, layer, *box = line.split()
            obstructions.setdefault(layer, []).append(tuple(float(value) for value in box))

    # Signal pins: one shape each, on a signal layer, at one edge, as the pin order gives it
    signal_rows = {row["port"]: row for row in pin_rows if row["kind"] == "signal"}
    lef_signals = {pin for pin, shapes in pins.items() if shapes[0][1] not in ("POWER", "GROUND")}
    for port in sorted(set(ports) - lef_signals):
        failures.append(f"{port}: netlist port without a LEF pin")
    for port in sorted(lef_signals - set(ports)):
        failures.append(f"{port}: LEF pin without a netlist port")
    for port in sorted(set(ports) - set(signal_rows)):
        failures.append(f"{port}: netlist port missing from the pin order")
    placed = {}
    for port in sorted(set(ports) & lef_signals):
        shapes = pins[port]
        if len(shapes) != 1:
            failures.append(f"{port}: {len(shapes)} LEF pin shapes, one expected")
            continue
        direction, _, layer, box = shapes[0]
        if direction.lower() != ports[port]:
            failures.append(f"{port}: LEF direction {direction}, netlist {ports[port]}")
        if layer not in SIGNAL_LAYERS:
            failures.append(f"{port}: LEF pin on {layer}, outside met2 to met4")
        edges = edges_of(box, width, height)
        if len(edges) != 1:
            failures.append(f"{port}: LEF pin touches {len(edges)} die edges")
            continue
        placed[port] = (edges[0], layer, box)
        row = signal_rows.get(port)
        if row is None:
            continue
        if row["edge"] != edges[0]:
            failures.append(f"{port}: LEF pin on the {edges[0]} edge, pin order gives {row['edge']}")
        if row["layer"] != layer:
            failures.append(f"{port}: LEF pin on {layer}, pin order gives {row['layer']}")
        if not same_box(row["box"], box):
            failures.append(f"{port}: LEF pin at {box}, pin order gives {row['box']}")

    # Order along each edge, and the display bus in the neighbor's bit order
    for edge in ("west", "north", "east", "south"):
        members = sorted((port for port, item in placed.items() if item[0] == edge), key=lambda port: along(edge, placed[port][2]))
        for order, port in enumerate(members, 1):
            row = signal_rows.get(port)
            if row is not None and row["order"] != order:
                failures.append(f"{port}: {order} along the {edge} edge in the LEF, pin order gives {row['order']}")
    bus_bits = sorted(int(re.search(r"\[(\d+)\]", port).group(1)) for port in ports if port.startswith("bus_in["))
    in_x = [along("north", placed[f"bus_in[{bit}]"][2]) for bit in bus_bits if f"bus_in[{bit}]" in placed]
    out_x = [along("south", placed[f"bus_out[{bit}]"][2]) for bit in bus_bits if f"bus_out[{bit}]" in placed]
    if len(in_x) != len(bus_bits) or len(out_x) != len(bus_bits):
        failures.append("display bus: not every bit has a pin")
    else:
        if any(second <= first for first, second in zip(in_x, in_x[1:])):
            failures.append("display bus: bus_in bits not in the neighbor's bit order from west to east")
        if any(abs(a - b) > EXACT for a, b in zip(in_x, out_x)):
            failures.append("display bus: a bus_out bit is not straight below its bus_in bit")
        if not all(placed[f"bus_in[{bit}]"][0] == "north" and placed[f"bus_out[{bit}]"][0] == "south" for bit in bus_bits):
            failures.append("display bus: bus_in not all on the north edge or bus_out not all on the south edge")
    tools.log(TOOL, f"{len(placed)} signal pins on their edges, display bus of {len(bus_bits)} bits checked")

    # Supply pins: the netlist's supply ports, each shape on its net's chip grid line at an edge
    supply_rows = [row for row in pin_rows if row["kind"] != "signal"]
    for net, sig_type in (("vccd1", "POWER"), ("vssd1", "GROUND")):
        if pwr_ports.get(net) != "inout":
            failures.append(f"{net}: not a supply port of the netlist with supplies")
        shapes = pins.get(net, [])
        if not shapes or any(shape[1] != sig_type for shape in shapes):
            failures.append(f"{net}: no LEF pin of use {sig_type}")
            continue
        counts = {"met4": 0, "met5": 0}
        for _, _, layer, box in shapes:
            if layer not in counts:
                failures.append(f"{net}: supply pin on {layer}, not met4 or met5")
                continue
            counts[layer] += 1
            vertical = layer == "met4"
            low, high = (box[0], box[2]) if vertical else (box[1], box[3])
            centre = (low + high) / 2
            offset = (centre - GRID_LINES[(layer, net)]) % GRID_PITCH
            if abs(high - low - GRID_WIDTH) > EXACT or min(offset, GRID_PITCH - offset) > EXACT:
                failures.append(f"{net}: {layer} pin at {box} off the chip grid's {net} lines "
                                f"({GRID_WIDTH} um every {GRID_PITCH} um from {GRID_LINES[(layer, net)]} um)")
                continue
            edges = edges_of(box, width, height)
            wanted = {"north", "south"} if vertical else {"east", "west"}
            if not wanted & set(edges):
                failures.append(f"{net}: {layer} pin at {box} reaches no {' or '.join(sorted(wanted))} edge, where the chip grid meets it")
            for edge in wanted & set(edges):
                if not any(row["port"] == net and row["edge"] == edge and row["layer"] == layer and same_box(row["box"], box)
                           for row in supply_rows):
                    failures.append(f"{net}: {layer} pin at {box} on the {edge} edge missing from the pin order")
        if not counts["met4"] or not counts["met5"]:
            failures.append(f"{net}: supply pins on met4 {counts['met4']} and met5 {counts['met5']} times")
        tools.log(TOOL, f"{net}: {counts['met4']} met4 and {counts['met5']} met5 pins on the chip grid")

    # Obstructions: every signal layer covered but for the pins, and no pin buried
    all_shapes = [(layer, box) for shapes in pins.values() for _, _, layer, box in shapes]
    for layer in OBSTRUCTED_LAYERS:
        boxes = obstructions.get(layer, [])
        if not boxes:
            failures.append(f"{layer}: no obstruction")
            continue
        buried = [box for pin_layer, box in all_shapes if pin_layer == layer
                  and any(o[0] < box[2] and o[2] > box[0] and o[1] < box[3] and o[3] > box[1] for o in boxes)]
        if buried:
            failures.append(f"{layer}: {len(buried)} pin shapes under an obstruction, first {buried[0]}")
        holes = [box for pin_layer, box in all_shapes if pin_layer == layer]
        open_points = uncovered(boxes, holes, width, height)
        if open_points:
            failures.append(f"{layer}: {len(open_points)} points of the die open to the top's routing away from any pin, "
                            f"first {open_points[0]}")
    tools.log(TOOL, f"obstructions on {', '.join(f'{layer} {len(obstructions.get(layer, []))}' for layer in OBSTRUCTED_LAYERS)}")
    return failures, (name, width, height)


def uncovered(boxes, holes, width, height, step=5.0, clearance=1.0):
    # Sample the die on a grid and list points that neither an obstruction nor a pin's surroundings cover
    found = []
    rows = int(height / step)
    columns = int(width / step)
    for row in range(rows + 1):
        y = min(row * step + step / 2, height - step / 2)
        spans = sorted((box[0], box[2]) for box in boxes if box[1] <= y <= box[3])
        near = [box for box in holes if box[1] - clearance <= y <= box[3] + clearance]
        for column in range(columns + 1):
            x = min(column * step + step / 2, width - step / 2)
            if any(start <= x <= end for start, end in spans):
                continue
            if any(box[0] - clearance <= x <= box[2] + clearance for box in near):
                continue
            found.append((round(x, 2), round(y, 2)))
    return found


def check_gds(path, lef_size):
    # Top cell and size of the GDS against the abstract
    import klayout.db as kdb
    layout = kdb.Layout()
    layout.read(str(path))
    tops = [cell.name for cell in layout.top_cells()]
    failures = []
    if tops != [CELL]:
        failures.append(f"GDS top cells {tops}, the LEF macro is {CELL}")
    cell = layout.cell(CELL)
    if cell is None:
        return failures + [f"GDS has no cell {CELL}"]
    box = cell.dbbox()
    name, width, height = lef_size
    tools.log(TOOL, f"GDS top cell {', '.join(tops)}: {box.left} {box.bottom} {box.right} {box.top} um")
    if abs(box.left) > EXACT or abs(box.bottom) > EXACT or abs(box.width() - width) > EXACT or abs(box.height() - height) > EXACT:
        failures.append(f"GDS {CELL} is {box.width():.3f} x {box.height():.3f} um, LEF SIZE {width:.3f} x {height:.3f} um")
    return failures


def check_liberty(path, ports):
    # Cell, pins and supplies of one timing model
    text = path.read_text()
    failures = []
    cells = re.findall(r'\bcell\s*\(\s*"?([\w]+)"?\s*\)', text)
    if cells != [CELL]:
        failures.append(f"{path.name}: cells {cells}, {CELL} expected")
    pins = {}
    for match in re.finditer(r'\bpin\("([^"]+)"\)\s*\{\s*direction\s*:\s*(\w+);', text):
        pins[match.group(1)] = match.group(2)
    supplies = set(re.findall(r'pg_pin\("([^"]+)"\)', text))
    for port, direction in ports.items():
        if pins.get(port) != direction:
            failures.append(f"{path.name}: {port} is {pins.get(port, 'missing')}, the netlist has {direction}")
    for pin in sorted(set(pins) - set(ports)):
        failures.append(f"{path.name}: pin {pin} is no netlist port")
    if supplies != {"vccd1", "vssd1"}:
        failures.append(f"{path.name}: supplies {sorted(supplies)}, vccd1 and vssd1 expected")
    return failures


def sdc_commands(path):
    # Join continued lines into one command each
    commands = []
    current = ""
    for line in path.read_text().splitlines():
        if line.startswith("#") and not current:
            continue
        current += line.rstrip("\\").strip() + " " if line.endswith("\\") else line.strip()
        if not line.endswith("\\"):
            if current:
                commands.append(current)
            current = ""
    return commands


REFERENCE = re.compile(r"-reference_pin \[get_pins \{([^}]+)\}\] ")


def top_constraints(commands, arrivals, path):
    # The block's constraints on the test top: port delays counted from the clock at the block's pin
    # The model's arcs carry the block's clock insertion, so a delay against a register inside the block becomes a
    # delay against the clock at the pin plus that register's arrival. The top's derates stay on: the model's delays
    # are nominal and take them as any cell's do, while its setup and hold values carry the block's own.
    lines = []
    dropped = []
    for command in commands:
        if command.startswith("current_design"):
            lines.append(f"current_design {TOP_CELL}")
            continue
        match = REFERENCE.search(command)
        if match:
            head = re.match(r"(set_input_delay|set_output_delay) (\S+) (.*)$", command)
            if not head:
                raise tools.CheckError(f"unread delay command: {command[:120]}")
            side = "max" if " -max " in command else "min"
            late, early = arrivals[match.group(1)]
            arrival = late if side == "max" else early
            value = float(head.group(2)) + (arrival if head.group(1) == "set_input_delay" else -arrival)
            command = f"{head.group(1)} {value:.4f} {REFERENCE.sub('', head.group(3))}"
        elif "get_pins" in command or "get_cells" in command or "get_lib_cells" in command:
            dropped.append(command)
            continue
        lines.append(command)
    path.write_text("\n".join(lines) + "\n")
    return dropped


def port_slacks(lines):
    slacks = {}
    for line in lines:
        fields = line.split()
        if fields and fields[0] == "port":
            slacks[fields[1]] = (float(fields[2]), float(fields[3]))
    return slacks


def check_timing(views, ports, corners, folder):
    # Port slack of the test top with the model against the flat block's, corner by corner
    failures = []
    commands = sdc_commands(views["sdc_func"])
    references = sorted({match.group(1) for command in commands for match in [REFERENCE.search(command)] if match})
    budgeted = {re.search(r"\[get_ports \{([^}]+)\}\]\s*$", command).group(1) for command in commands
                if command.startswith(("set_input_delay", "set_output_delay"))}
    clocks = set(re.findall(r"create_clock .*\[get_ports \{([^}]+)\}\]", "\n".join(commands)))
    bounded = sorted(port for port in ports if port not in budgeted)
    tools.log(TOOL, f"func constraints: {len(budgeted)} ports with port delays against {len(references)} reference "
                    f"registers; {len(bounded)} ports without, compared for agreement only")
    top = folder / f"{TOP_CELL}.v"
    test_top(ports, top)
    summary = []
    for corner in corners:
        flat = run_session("flat", folder, f"flat_{corner}", {
            "INTEGRATION_CORNER": corner, "INTEGRATION_NETLIST": views["netlist"],
            "INTEGRATION_SPEF": views[f"spef_{corner}"], "INTEGRATION_SDC": views["sdc_func"],
            "INTEGRATION_REFERENCES": " ".join(references)})
        arrivals = {}
        for line in flat:
            fields = line.split()
            if fields and fields[0] == "reference":
                arrivals[fields[1]] = (float(fields[2]), float(fields[3]))
        missing = [pin for pin in references if pin not in arrivals]
        if missing:
            raise tools.CheckError(f"{corner}: no clock arrival at {missing[0]}")
        for pin in references:
            tools.log(TOOL, f"{corner}: reference {pin} clock arrival {arrivals[pin][0]:.3f} ns late, {arrivals[pin][1]:.3f} ns early")
        top_sdc = folder / f"{TOP_CELL}.{corner}.sdc"
        dropped = top_constraints(commands, arrivals, top_sdc)
        tools.log(TOOL, f"{corner}: test top constraints in {top_sdc}, {len(dropped)} commands on the block's insides left out")
        model = run_session("model", folder, f"model_{corner}", {
            "INTEGRATION_CORNER": corner, "INTEGRATION_LEF": views["lef"], "INTEGRATION_LIBERTY": views[f"lib_{corner}"],
            "INTEGRATION_TOP": top, "INTEGRATION_TOP_CELL": TOP_CELL, "INTEGRATION_SDC": top_sdc})
        flat_slack = port_slacks(flat)
        model_slack = port_slacks(model)
        worst = {"setup": (0.0, None), "hold": (0.0, None)}
        compared = 0
        for port in sorted(ports):
            if port not in flat_slack or port not in model_slack:
                failures.append(f"{corner}: {port} missing from a session's report")
                continue
            for index, check in ((0, "setup"), (1, "hold")):
                block_value, model_value = flat_slack[port][index], model_slack[port][index]
                if math.isinf(block_value) and math.isinf(model_value):
                    continue
                if port not in budgeted:
                    if port not in clocks and math.isinf(block_value) != math.isinf(model_value):
                        failures.append(f"{corner}: {port} {check} timed in one view only (flat {block_value}, model {model_value})")
                    continue
                compared += 1
                difference = model_value - block_value
                if abs(difference) > abs(worst[check][0]):
                    worst[check] = (difference, port)
                if not abs(difference) <= TOLERANCE:
                    failures.append(f"{corner}: {port} {check} slack {model_value:.3f} ns with the model and "
                                    f"{block_value:.3f} ns flat differ by {abs(difference):.3f} ns (at most {TOLERANCE} ns)")
        line = (f"{corner}: {compared} port checks compared, model against flat worst setup "
                f"{worst['setup'][0]:+.3f} ns ({worst['setup'][1]}), hold {worst['hold'][0]:+.3f} ns ({worst['hold'][1]})")
        tools.log(TOOL, line)
        summary.append(line)
    return failures, summary


def run_checks(views, corners, folder):
    failures = []
    for key, path in views.items():
        if not path.is_file():
            failures.append(f"view {path} not found")
    if failures:
        return failures
    for tool in ("openroad",):
        if not shutil.which(tool):
            raise tools.CheckError(f"{tool} not installed")
    ports = netlist_ports(views["netlist"])
    pwr_ports = netlist_ports(views["netlist_pwr"])
    tools.log(TOOL, f"netlist {views['netlist']}: {len(ports)} ports, {len(pwr_ports) - len(ports)} more with supplies")
    if set(pwr_ports) - set(ports) != {"vccd1", "vssd1"}:
        failures.append(f"netlist with supplies adds {sorted(set(pwr_ports) - set(ports))}, vccd1 and vssd1 expected")

    # Abstract, pin order and GDS
    pin_rows = read_pin_order(views["pins"])
    lef_lines = run_session("lef", folder, "abstract", {"INTEGRATION_LEF": views["lef"]})
    abstract_failures, lef_size = check_abstract(lef_lines, ports, pwr_ports, pin_rows)
    failures += abstract_failures
    if lef_size is not None:
        failures += check_gds(views["gds"], lef_size)

    # Timing models and constraints
    for corner in CORNERS:
        failures += check_liberty(views[f"lib_{corner}"], ports)
    for mode in MODES:
        commands = sdc_commands(views[f"sdc_{mode}"])
        clocks = sorted(re.findall(r"create_clock -name (\w+)", " ".join(commands)))
        if clocks != ["clk_core", "clk_fe", "scan_clk"]:
            failures.append(f"{mode} constraints create clocks {clocks}")
        if any(command.startswith("source") for command in commands):
            failures.append(f"{mode} constraints are not flat: they source another file")
    timing_failures, _ = check_timing(views, ports, corners, folder)
    return failures + timing_failures


def plant_faults(source, target):
    # Copy the views with one fault of each kind planted; large views are linked
    target.mkdir(parents=True, exist_ok=True)
    views = views_of(source)
    broken = views_of(target)
    for key, path in views.items():
        destination = broken[key]
        if destination.exists() or destination.is_symlink():
            destination.unlink()
        if path.suffix in (".gds", ".spef") or path.name.endswith(".v"):
            destination.symlink_to(path.resolve())
        else:
            shutil.copy(path, destination)

    # Move one bus pin to met3, push one vccd1 strap half a pitch, widen the macro by a site
    text = broken["lef"].read_text()
    text, count = re.subn(r"(PIN bus_in\[5\]\n(?:.*\n)*?\s*LAYER )met2", r"\1met3", text, count=1)
    if count != 1:
        raise tools.CheckError("self-test: bus_in[5] not found on met2 in the abstract")
    match = re.search(r"PIN vccd1\n(?:.*\n)*?\s*LAYER met5 ;\n\s*RECT ([\d.]+) ([\d.]+) ([\d.]+) ([\d.]+) ;", text)
    if not match:
        raise tools.CheckError("self-test: no vccd1 met5 pin in the abstract")
    moved = f"RECT {match.group(1)} {float(match.group(2)) + GRID_PITCH / 2:.3f} {match.group(3)} {float(match.group(4)) + GRID_PITCH / 2:.3f} ;"
    text = text[:match.start(1) - 5] + moved + text[match.end(4) + 2:]
    text, count = re.subn(r"SIZE ([\d.]+) BY", lambda found: f"SIZE {float(found.group(1)) + 0.46:.3f} BY", text, count=1)
    if count != 1:
        raise tools.CheckError("self-test: no SIZE in the abstract")
    broken["lef"].write_text(text)

    # Add half a nanosecond to one input's setup arc in the slow model, rising and falling
    path = broken["lib_ss_100C_1v60"]
    text = path.read_text()
    # The arcs are tables over the input pin's transition: every entry of both tables moves
    pattern = (r'(pin\("host_rx_valid"\)\s*\{(?:(?!pin\().)*?timing_type : setup_rising;\s*rise_constraint\(\w+\) \{\s*values\(")'
               r'([-\d., ]+)("\);\s*\}\s*fall_constraint\(\w+\) \{\s*values\(")([-\d., ]+)')
    shift = lambda values: ", ".join(f"{float(value) + 0.5:.5f}" for value in values.split(","))
    later = lambda found: f"{found.group(1)}{shift(found.group(2))}{found.group(3)}{shift(found.group(4))}"
    text, count = re.subn(pattern, later, text, count=1, flags=re.S)
    if count != 1:
        raise tools.CheckError("self-test: no setup arc of host_rx_valid in the slow model")
    path.write_text(text)
    return broken


def main():
    parser = argparse.ArgumentParser(description="Read the hand-off views as chip integration does and check them")
    parser.add_argument("--views", default=str(tools.FLOW_DIR / "handoff"), help="folder of the built views")
    parser.add_argument("--corners", nargs="+", default=CORNERS, choices=CORNERS, help="corners to time")
    parser.add_argument("--work", help="work folder")
    parser.add_argument("--self-test", action="store_true",
                        help="plant a fault in a copy of each kind of view and require each to be seen")
    options = parser.parse_args()
    try:
        folder = tools.work_folder(TOOL, options.work)
        source = Path(options.views).resolve()
        tools.log(TOOL, f"views in {source}, corners {' '.join(options.corners)}, tolerance {TOLERANCE} ns")
        if not options.self_test:
            tools.finish(TOOL, run_checks(views_of(source), options.corners, folder))
        broken = plant_faults(source, folder / "broken_views")
        tools.log(TOOL, f"self-test: faults {', '.join(FAULTS)} planted in {folder / 'broken_views'}")
        failures = run_checks(broken, ["ss_100C_1v60"], folder)
    except tools.CheckError as error:
        tools.abort(TOOL, str(error))
    for failure in failures[:12]:
        tools.log(TOOL, f"broken views: {failure}")
    if len(failures) > 12:
        tools.log(TOOL, f"broken views: {len(failures) - 12} more errors")
    missed = [fault for fault, pattern in FAULTS.items() if not any(re.search(pattern, failure) for failure in failures)]
    for fault, pattern in FAULTS.items():
        caught = [failure for failure in failures if re.search(pattern, failure)]
        tools.log(TOOL, f"self-test: {fault} " + (f"caught: {caught[0]}" if caught else "not caught"))
    if missed:
        print(f"{TOOL}: self-test FAIL ({len(missed)} of {len(FAULTS)} faults not caught: {' '.join(missed)})", flush=True)
        sys.exit(1)
    print(f"{TOOL}: self-test PASS (all {len(FAULTS)} faults caught)", flush=True)
    sys.exit(0)


if __name__ == "__main__":
    main()
