"""Citrine-SRP floorplan and scan check."""

import argparse
import re
import sys
from pathlib import Path

import odb

ORIENTATIONS = {
    "u_pulse_list_0": ("MY", "north"),
    "u_modes_buf_0": ("R0", "north"),
    "u_modec_list": ("R0", "north"),
    "u_track_range": ("R0", "column below the middle"),
    "u_track_alt": ("R0", "column above the middle"),
    "u_pulse_list_1": ("R180", "south"),
    "u_modes_buf_1": ("MX", "south"),
    "u_assoc_table": ("MX", "south"),
}
PIN_SIDES = [
    (r"^(adc_|scan_fe_)|^(clk_fe|rst_fe_n)$", "west"),
    (r"^bus_in\[", "north"),
    (r"^bus_out\[", "south"),
    (r"^(host_|xmtr_|scan_core_|scan_trigger_)|^(clk_core|rst_core_n|scan_clk|scan_en|scan_mode)$", "east"),
]
FAULTS = ["orientation", "channel", "pin_side", "bus_order", "utilization", "chain_length", "layers", "controller"]
# Non-inverting buffers and delay cells that repair and hold fixing put on a scan path
BUFFER = re.compile(r"sky130_fd_sc_hd__(buf|bufbuf|clkbuf|dlygate4sd\d|dlymetal6s\ds|clkdlybuf4s\d+)_\d+$")
# The check that each fault must break
FAULT_CHECKS = {
    "orientation": r"^u_pulse_list_0: ",
    "channel": r"^bus channel ",
    "pin_side": r"^every pin on its edge",
    "bus_order": r"^bus_in in bit order",
    "utilization": r"^starting utilization",
    "chain_length": r"^scan_(fe|core): longest chain",
    "layers": r"^signal layers",
    "controller": r"^u_clock_controller_fe: ",
}
CONTROLLERS = {
    "u_clock_controller_fe": ("clk_fe", 600.0),
    "u_clock_controller_core": ("clk_core", None),
}



def read_settings(path):
    """Read 'set NAME VALUE' lines of the flow settings."""
    settings = {}
    text = Path(path).read_text()
    for match in re.finditer(r"^set (\w+) (\{[^}]*\}|\S+)", text, re.M):
        value = match.group(2).strip("{}").split()
        settings[match.group(1)] = value if len(value) != 1 else value[0]
    return settings


def read_package(path):
    text = Path(path).read_text()
    counts = {}
    for name in ("SCAN_FE_CHAINS", "SCAN_CORE_CHAINS"):
        match = re.search(rf"parameter\s+int\s+{name}\s*=\s*(\d+)", text)
        counts[name] = int(match.group(1)) if match else None
    return counts


class Check:
    def __init__(self):
        self.failures = 0
        self.failed = []

    def result(self, ok, message):
        print(("PASS " if ok else "FAIL ") + message, flush=True)
        if not ok:
            self.failures += 1
            self.failed.append(message)


def load(path):
    database = odb.dbDatabase.create()
    odb.read_db(database, str(path))
    return database, database.getChip().getBlock()


def microns(block, value):
    return value / block.getDbUnitsPerMicron()


def macros(block):
    found = {}
    for inst in block.getInsts():
        if inst.getMaster().isBlock():
            found[inst.getName().split(".")[0]] = inst
    return found


def utilization(block):
    core = block.getCoreArea()
    core_area = microns(block, core.dx()) * microns(block, core.dy())
    used = 0.0
    for inst in block.getInsts():
        master = inst.getMaster()
        if master.getType() == "CORE_WELLTAP":
            continue
        used += microns(block, master.getWidth()) * microns(block, master.getHeight())
    return used / core_area


def clock_root(inst, pattern, roots):
    """Follow a flop's clock back through the tree's buffers and gates to a controller mux."""
    iterm = inst.findITerm("CLK")
    net = iterm.getNet() if iterm else None
    visited = []
    root = None
    for _ in range(64):
        if net is None:
            break
        if net.getName() in roots:
            root = roots[net.getName()]
            break
        visited.append(net.getName())
        drivers = [term for term in net.getITerms() if term.isOutputSignal()]
        if not drivers:
            break
        cell = drivers[0].getInst()
        if re.fullmatch(pattern, cell.getName()):
            root = cell.getName()
            break
        clock_input = cell.findITerm("CLK") or cell.findITerm("A")
        net = clock_input.getNet() if clock_input else None

    # Remember the root of every net on the way, since a placed clock net reaches thousands of flops
    for name in visited:
        roots[name] = root
    return root


def scan_loads(net, seen):
    """Scan inputs that a net reaches directly or through buffers."""
    found = []
    for term in net.getITerms():
        inst = term.getInst()
        if term.getMTerm().getName() == "SCD":
            found.append(inst)
        elif not term.isOutputSignal() and inst.getName() not in seen and BUFFER.match(inst.getMaster().getName()):
            seen.add(inst.getName())
            output = next((other for other in inst.getITerms() if other.isOutputSignal()), None)
            if output is not None and output.getNet() is not None:
                found.extend(scan_loads(output.getNet(), seen))
    return found


def trace_chains(block, prefix, pattern):
    """Follow each scan input port through SCD pins to its output port."""
    chains = []
    net_roots = {}
    for bterm in sorted(block.getBTerms(), key=lambda term: term.getName()):
        if not bterm.getName().startswith(prefix + "_in["):
            continue
        net = bterm.getNet()
        members = []
        while net is not None and len(members) < 100000:
            loads = scan_loads(net, set())
            if not loads:
                break
            inst = loads[0]
            members.append(inst)
            net = inst.findITerm("Q").getNet()
        roots = {clock_root(inst, pattern, net_roots) for inst in members}
        chains.append((bterm.getName(), members, roots))
    return chains


def run_checks(args, fault):
    settings = read_settings(args.settings)
    chain_counts = read_package(args.package)
    check = Check()
    print(f"check: reading {args.placed}" + (f" with the {fault} fault" if fault else ""), flush=True)
    database, block = load(args.placed)
    found = macros(block)

    # Inject a known fault
    if fault == "orientation":
        found["u_pulse_list_0"].setPlacementStatus("PLACED")
        found["u_pulse_list_0"].setOrient("R0")
        found["u_pulse_list_0"].setPlacementStatus("FIRM")
    if fault == "channel":
        inst = found["u_modes_buf_0"]
        x, y = inst.getLocation()
        inst.setPlacementStatus("PLACED")
        inst.setLocation(x - int(100 * block.getDbUnitsPerMicron()), y)
        inst.setPlacementStatus("FIRM")
    if fault == "pin_side":
        pin = block.findBTerm("adc_valid").getBPins()[0]
        box = pin.getBoxes()[0]
        layer = box.getTechLayer()
        height = box.yMax() - box.yMin()
        odb.dbBox_destroy(box)
        die = block.getDieArea()
        odb.dbBox_create(pin, layer, die.xMax() - 1000, die.yMin() + 100000, die.xMax(), die.yMin() + 100000 + height)
    if fault == "layers":
        settings["signal_layers"] = ["met1", "met5"]
    if fault == "chain_length":
        settings["scan_max_chain"] = "10"

    # Starting utilization and outline
    core = block.getCoreArea()
    width = microns(block, core.dx())
    height = microns(block, core.dy())
    target = float(settings["core_utilization"])
    tolerance = float(settings["utilization_tolerance"])
    if args.floorplan:
        floorplan_database, floorplan_block = load(args.floorplan)
        start = utilization(floorplan_block)
        odb.dbDatabase.destroy(floorplan_database)
        if fault == "utilization":
            start += 2 * tolerance
        check.result(abs(start - target) <= tolerance,
                     f"starting utilization {100 * start:.1f}% against {100 * target:.0f}% +- {100 * tolerance:.0f}")
    else:
        check.result(False, "starting utilization not checked: no floorplan database given")
    aspect = height / width
    check.result(abs(aspect - float(settings["aspect_ratio"])) <= 0.01,
                 f"core {width:.1f} x {height:.1f} um, aspect {aspect:.3f} (north-south over east-west)")

    # Macro orientations and rows
    core_y0, core_y1 = microns(block, core.yMin()), microns(block, core.yMax())
    row_height = 2.72
    for name, (orientation, row) in ORIENTATIONS.items():
        inst = found.get(name)
        if inst is None:
            check.result(False, f"{name}: macro not found")
            continue
        box = inst.getBBox()
        y0, y1 = microns(block, box.yMin()), microns(block, box.yMax())
        middle = (core_y0 + core_y1) / 2
        gap = float(settings["track_gap"])
        east_column = abs(box.xMin() - found["u_modec_list"].getBBox().xMin()) < 10
        placed_row = {"north": core_y1 - y1 < row_height, "south": y0 - core_y0 < row_height,
                      "column below the middle": east_column and abs(middle - gap / 2 - y1) < 2 * row_height,
                      "column above the middle": east_column and abs(y0 - middle - gap / 2) < 2 * row_height}[row]
        check.result(inst.getOrient() == orientation and placed_row and inst.isFixed(),
                     f"{name}: {inst.getOrient()} in the {row} row (expected {orientation}, fixed)")

    # Bus channel free of macros over the full height
    west = found["u_pulse_list_0"].getBBox()
    channel_x0 = microns(block, west.xMax())
    channel_x1 = channel_x0 + float(settings["bus_channel_width"])
    intruders = [name for name, inst in found.items()
                 if microns(block, inst.getBBox().xMax()) > channel_x0 + 0.01
                 and microns(block, inst.getBBox().xMin()) < channel_x1 - 0.01]
    check.result(not intruders, f"bus channel {channel_x0:.1f} to {channel_x1:.1f} um free of macros {intruders or ''}")

    # Keep-outs around macros
    halo = int(float(settings["macro_halo"]) * block.getDbUnitsPerMicron())
    boxes = [inst.getBBox() for inst in found.values()]
    inside = 0
    for inst in block.getInsts():
        if inst.getMaster().isBlock() or not inst.isPlaced():
            continue
        box = inst.getBBox()
        for macro in boxes:
            if (box.xMax() > macro.xMin() - halo and box.xMin() < macro.xMax() + halo
                    and box.yMax() > macro.yMin() - halo and box.yMin() < macro.yMax() + halo):
                inside += 1
                break
    check.result(inside == 0, f"no standard cell within the {settings['macro_halo']} um macro keep-out ({inside} found)")

    # Pin sides
    die = block.getDieArea()
    wrong = []
    bus_x = {}
    for bterm in block.getBTerms():
        name = bterm.getName()
        if bterm.getSigType() in ("POWER", "GROUND"):
            continue
        pins = bterm.getBPins()
        if not pins:
            wrong.append(name + " unplaced")
            continue
        box = pins[0].getBBox()
        edges = {"west": box.xMin() - die.xMin(), "east": die.xMax() - box.xMax(),
                 "south": box.yMin() - die.yMin(), "north": die.yMax() - box.yMax()}
        side = min(edges, key=edges.get)
        expected = next((wanted for pattern, wanted in PIN_SIDES if re.search(pattern, name)), None)
        if expected is None or side != expected:
            wrong.append(f"{name} {side}")
        match = re.match(r"bus_(in|out)\[(\d+)\]", name)
        if match:
            bus_x.setdefault(int(match.group(2)), {})[match.group(1)] = (box.xMin() + box.xMax()) // 2
    if fault == "bus_order":
        bus_x[0]["out"] += 1000
    check.result(not wrong, f"every pin on its edge {wrong[:8] if wrong else ''}")
    aligned = all(bits.get("in") == bits.get("out") for bits in bus_x.values())
    ordered = all(bus_x[bit]["in"] < bus_x[bit + 1]["in"] for bit in range(len(bus_x) - 1))
    check.result(bool(bus_x) and aligned and ordered,
                 f"bus_in in bit order along the north edge, bus_out straight below ({len(bus_x)} bits)")

    # Clock controllers fixed where the plan puts them, their clock pins at mid-height
    if fault == "controller":
        mux = block.findInst("u_clock_controller_fe.u_clock_mux")
        x, y = mux.getLocation()
        mux.setPlacementStatus("PLACED")
        mux.setLocation(x + int(300 * block.getDbUnitsPerMicron()), y)
        mux.setPlacementStatus("FIRM")
    core_x1 = microns(block, core.xMax())
    middle = (core_y0 + core_y1) / 2
    for prefix, (port, planned_x) in CONTROLLERS.items():
        members = [inst for inst in block.getInsts() if inst.getName().startswith(prefix + ".")]
        misplaced = []
        for inst in members:
            box = inst.getBBox()
            x = microns(block, (box.xMin() + box.xMax()) // 2)
            y = microns(block, (box.yMin() + box.yMax()) // 2)
            near_x = abs(x - planned_x) <= 40 if planned_x is not None else core_x1 - x <= 60
            if not (inst.isFixed() and near_x and abs(y - middle) <= 30):
                misplaced.append(inst.getName())
        pin = block.findBTerm(port).getBPins()[0].getBBox()
        pin_y = microns(block, (pin.yMin() + pin.yMax()) // 2)
        where = f"x = {planned_x:.0f} um" if planned_x is not None else "the east edge"
        check.result(bool(members) and not misplaced and abs(pin_y - middle) <= 20,
                     f"{prefix}: {len(members)} cells fixed by {where} at mid-height, {port} pin at y = {pin_y:.0f} um "
                     f"{misplaced[:4] or ''}")

    # Routing layers
    layers = settings["signal_layers"]
    check.result(layers == ["met1", "met4"], f"signal layers {'-'.join(layers)} (met1-met4)")
    tech = database.getTech()
    top = tech.findLayer("met4").getRoutingLevel()
    high = [bterm.getName() for bterm in block.getBTerms() if bterm.getSigType() not in ("POWER", "GROUND")
            for pin in bterm.getBPins() for box in pin.getBoxes() if box.getTechLayer().getRoutingLevel() > top]
    high_wires = 0
    for net in block.getNets():
        if net.getSigType() in ("POWER", "GROUND") or net.getWire() is None:
            continue
        wire = net.getWire()
        decoder = odb.dbWireDecoder()
        decoder.begin(wire)
        while decoder.next() != odb.dbWireDecoder.END_DECODE:
            layer = decoder.getLayer()
            if layer is not None and layer.getRoutingLevel() > top:
                high_wires += 1
                break
    check.result(not high and not high_wires, f"signal pins and wires on met4 or below ({len(high)} pins, {high_wires} nets above)")

    # Scan chains
    limit = int(settings["scan_max_chain"])
    pattern = settings["scan_controller_pattern"].replace(".", r"\.").replace("*", ".*")
    for prefix, parameter in (("scan_fe", "SCAN_FE_CHAINS"), ("scan_core", "SCAN_CORE_CHAINS")):
        chains = trace_chains(block, prefix, pattern)
        stitched = [chain for chain in chains if chain[1]]
        if not stitched:
            check.result(False, f"{prefix}: no chain stitched yet")
            continue
        longest = max(len(members) for _, members, _ in stitched)
        mixed = [port for port, _, roots in stitched if len(roots) != 1 or None in roots]
        check.result(len(stitched) == chain_counts[parameter],
                     f"{prefix}: {len(stitched)} chains ({parameter} = {chain_counts[parameter]})")
        check.result(longest <= limit, f"{prefix}: longest chain {longest} flops (at most {limit})")
        check.result(not mixed, f"{prefix}: every chain within one clock domain {mixed or ''}")

    print(f"check: {check.failures} failures", flush=True)
    odb.dbDatabase.destroy(database)
    return check


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("placed", help="placed or final database")
    parser.add_argument("--floorplan", help="floorplan database for the starting utilization")
    parser.add_argument("--settings", default="flow/config.tcl")
    parser.add_argument("--package", default="rtl/citrine_pkg.sv")
    parser.add_argument("--fault", choices=FAULTS, help="break one target in memory; the check must then fail")
    parser.add_argument("--self-test", action="store_true",
                        help="break each target in turn and require the check that covers it to fail")
    args = parser.parse_args()
    if not args.self_test:
        return 1 if run_checks(args, args.fault).failures else 0

    # Break each target on a fresh copy and look for the failure of its own check
    missed = []
    for fault in FAULTS:
        caught = [message for message in run_checks(args, fault).failed if re.search(FAULT_CHECKS[fault], message)]
        print(f"check: self-test {fault} " + (f"caught: FAIL {caught[0]}" if caught else "not caught"), flush=True)
        if not caught:
            missed.append(fault)
    if missed:
        print(f"check: self-test FAIL ({len(missed)} of {len(FAULTS)} faults not caught: {' '.join(missed)})")
        return 1
    print(f"check: self-test PASS (all {len(FAULTS)} faults caught)")
    return 0


if __name__ == "__main__":
    sys.exit(main())
