# Citrine-SRP functional ECO: the patch to the released database
# Runs under openroad -python. Reads the released final database without changing it and writes the edit as a Tcl
# script of odb commands (flow/eco1.tcl sources it), with a report of what it found.

import argparse
import json
import os
import re
import subprocess
import sys
from pathlib import Path

import odb

sys.path.insert(0, str(Path(__file__).resolve().parent))
import eco1_netlist as netlists

TOOL = "eco1_patch"
BUFFER = re.compile(r"sky130_fd_sc_hd__(buf|clkbuf|dlygate4sd\d|dlymetal6s\ds|clkdlybuf4s\d+)_\d+$")
PHYSICAL = re.compile(r"sky130_fd_sc_hd__(fill|decap|tapvpwrvgnd|diode)_")


def log(text):
    print(f"{TOOL}: {text}", flush=True)


def fail(text):
    print(f"{TOOL}: error: {text}", flush=True)
    sys.exit(1)


def read_scan_twins(config):
    text = open(config).read()
    block = re.search(r"set scan_twins \{(.*?)\}", text, re.S)
    if not block:
        fail(f"no scan_twins in {config}")
    words = block.group(1).split()
    return dict(zip(words[0::2], words[1::2]))


# Find the changed pins

def changed_pins(base, new, cells, work):
    base_sources, base_sinks = netlists.boundary_pins(base, cells)
    new_sources, new_sinks = netlists.boundary_pins(new, cells)
    removed = sorted(set(base_sinks) - set(new_sinks))
    if removed:
        fail(f"{len(removed)} pins of the release are gone in the new netlist, such as {removed[:4]}")
    sources = set(base_sources) | set(new_sources)
    common = set(base_sinks) & set(new_sinks)
    netlists.write_combinational(base, cells, work / "release.v", "release", sources, common)
    netlists.write_combinational(new, cells, work / "patched.v", "patched", sources, common)
    log(f"{len(sources)} boundary outputs and {len(common)} boundary inputs in both netlists")

    # Merge equal nodes of the miter; an output pair left unmerged is a change
    script = work / "miter.ys"
    script.write_text("\n".join([
        f"read_verilog {work / 'release.v'}",
        f"read_verilog {work / 'patched.v'}",
        "miter -equiv -flatten -make_outcmp release patched miter",
        "hierarchy -top miter",
        "techmap",
        "opt_clean",
        "abc -g AND",
        "opt_clean",
        f"write_blif -impltf {work / 'miter.blif'}",
    ]) + "\n")
    log("miter of the two netlists")
    subprocess.run(["yosys", "-q", "-l", str(work / "miter.log"), str(script)], check=True)
    log("node merging in ABC")
    subprocess.run(["yosys-abc", "-c", f"read_blif {work / 'miter.blif'}; strash; fraig -C 100000; "
                    f"write_blif {work / 'merged.blif'}"], check=True, stdout=open(work / "abc.log", "w"))
    text = (work / "merged.blif").read_text().replace("\\\n", "")
    outputs = []
    covers = {}
    for block in text.split("\n."):
        lines = block.strip().split("\n")
        head = lines[0].split()
        if head[0].lstrip(".") == "outputs":
            outputs += head[1:]
        elif head[0].lstrip(".") == "names":
            covers[head[-1]] = (head[1:-1], [line.strip() for line in lines[1:] if line.strip()])
    compared = [name for name in outputs if name.startswith("cmp_out:")]
    if len(compared) != len(common):
        fail(f"the merged miter has {len(compared)} compare outputs for {len(common)} pins")
    changed = sorted(name[len("cmp_out:"):] for name in compared if covers.get(name) != ([], ["1"]))
    added = sorted(set(new_sinks) - set(base_sinks))
    return changed, added


# The released database as a netlist

class Database:
    def __init__(self, path, cells):
        self.database = odb.dbDatabase.create()
        odb.read_db(self.database, str(path))
        self.block = self.database.getChip().getBlock()
        self.cells = cells
        self.driver = {}
        for net in self.block.getNets():
            for iterm in net.getITerms():
                if iterm.isOutputSignal():
                    self.driver[net.getName()] = iterm

    def inst(self, name):
        inst = self.block.findInst(name)
        if inst is None:
            fail(f"no cell {name} in the released database")
        return inst

    def root(self, net):
        # Look through buffers and delay cells back to the net that logic drives
        for _ in range(64):
            iterm = self.driver.get(net.getName())
            if iterm is None or not BUFFER.match(iterm.getInst().getMaster().getName()):
                return net
            net = iterm.getInst().findITerm("A").getNet()
        fail(f"buffer chain without end at {net.getName()}")

    def structure_index(self):
        # Output net of each logic cell, by its function and the roots of its inputs
        index = {}
        for inst in self.block.getInsts():
            master = inst.getMaster().getName()
            cell = self.cells.get(master)
            if cell is None or cell.sequential or BUFFER.match(master) or not cell.inputs:
                continue
            inputs = []
            for pin in cell.inputs:
                net = inst.findITerm(pin).getNet()
                inputs.append(self.root(net).getName() if net is not None else None)
            for pin in cell.outputs:
                net = inst.findITerm(pin).getNet()
                if net is not None:
                    index.setdefault((cell.expressions[pin], tuple(inputs)), []).append(net.getName())
        return index


def db_name(name):
    # The database escapes bus brackets in names that the netlist writes plainly
    return re.sub(r"([\[\]])", r"\\\1", name)


def tcl(text):
    return "{" + text + "}"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--release-synth", required=True)
    parser.add_argument("--patched-synth", required=True)
    parser.add_argument("--db", required=True)
    parser.add_argument("--liberty", required=True)
    parser.add_argument("--config", default="flow/config.tcl")
    parser.add_argument("--chains", required=True)
    parser.add_argument("--chains-out", required=True)
    parser.add_argument("--work", required=True)
    options = parser.parse_args()
    work = Path(options.work)
    work.mkdir(parents=True, exist_ok=True)

    cells = netlists.read_liberty(options.liberty)
    log("reading the synthesized netlists")
    release = netlists.read_verilog(options.release_synth)
    release.index(cells)
    patched = netlists.read_verilog(options.patched_synth)
    patched.index(cells)
    changed, added = changed_pins(release, patched, cells, work)
    log(f"{len(changed)} changed pins: {' '.join(changed)}")
    log(f"{len(added)} pins of new cells: {' '.join(added)}")
    for key in changed + added:
        if key.startswith("port:") or "/" not in key:
            fail(f"changed port {key} is not handled")
    new_registers = sorted({key.rsplit("/", 1)[0] for key in added})
    for name in new_registers:
        if not cells[patched.instances[name].master].sequential:
            fail(f"new boundary cell {name} is not a register")

    # Fan-in cones of the changed and new register inputs, in the patched netlist
    sinks = [key for key in changed + added if key.rsplit("/", 1)[1] not in ("CLK", "RESET_B", "SET_B")]
    cone = []
    seen = set()
    sources = set()

    def visit(net):
        stack = [(net, False)]
        while stack:
            current, expanded = stack.pop()
            if current is None or current.startswith("1'b") or current not in patched.driver:
                continue
            name, pin = patched.driver[current]
            instance = patched.instances[name]
            cell = cells.get(instance.master)
            if cell is None or cell.sequential:
                sources.add(f"{name}/{pin}")
                continue
            if expanded:
                if name not in seen:
                    seen.add(name)
                    cone.append(name)
                continue
            if name in seen:
                continue
            stack.append((current, True))
            for input_pin in cell.inputs:
                stack.append((instance.pins.get(input_pin), False))

    for key in sinks:
        name, pin = key.rsplit("/", 1)
        visit(patched.instances[name].pins.get(pin))
    log(f"cone of {len(cone)} cells from {len(sources)} register and macro outputs")

    # Map the cone onto the released database
    log("reading the released database")
    database = Database(options.db, cells)
    index = database.structure_index()
    log(f"{len(index)} logic outputs indexed")
    twins = read_scan_twins(options.config)
    commands = ["# generated by flow/eco1_patch.py from the released database and the patched netlist", ""]
    commands.append("set block [ord::get_db_block]")
    net_of = {}
    created_nets = set()
    new_cells = []

    def find_master(name):
        return f"[[ord::get_db] findMaster {name}]"

    # Nets that the edit connects, which the removal below must keep
    connected = set()

    # New registers first, since cone cells read them
    sibling_of = {}
    for name in new_registers:
        stem = name.split("[")[0]
        siblings = sorted(inst.getName() for inst in database.block.getInsts()
                          if inst.getName().startswith(db_name(stem) + "\\[") and
                          inst.getMaster().getName().startswith("sky130_fd_sc_hd__sdf"))
        if not siblings:
            fail(f"no register beside {name}")
        sibling = database.inst(siblings[0])
        release_sibling = siblings[0].replace("\\", "")
        for pin in ("CLK", "RESET_B", "SET_B"):
            if patched.instances[name].pins.get(pin) != patched.instances[release_sibling].pins.get(pin):
                fail(f"{name} and {release_sibling} differ at {pin} in the patched netlist")
        master = twins.get(patched.instances[name].master)
        if master is None:
            fail(f"no scan twin for {patched.instances[name].master}")
        sibling_of[name] = sibling
        q_net = f"{name.replace('_reg', '')}"
        commands.append(f"set cell [odb::dbInst_create $block {find_master(master)} {tcl(db_name(name))}]")
        commands.append(f"set net [odb::dbNet_create $block {tcl(db_name(q_net))}]")
        commands.append("[$cell findITerm Q] connect $net")
        for pin in ("CLK", "RESET_B", "SET_B", "SCE"):
            iterm = sibling.findITerm(pin)
            if iterm is not None and iterm.getNet() is not None:
                connected.add(iterm.getNet().getName())
                commands.append(f"[$cell findITerm {pin}] connect [$block findNet {tcl(iterm.getNet().getName())}]")
        commands.append(f"$cell setLocation {sibling.getLocation()[0]} {sibling.getLocation()[1]}")
        commands.append("$cell setPlacementStatus PLACED")
        net_of[patched.instances[name].pins["Q"]] = db_name(q_net)
        created_nets.add(db_name(q_net))
        new_cells.append(db_name(name))
        log(f"new register {name} ({master}) beside {siblings[0]}")

    def mapped(net):
        if net is None:
            fail("a cone cell has an open input")
        if net in net_of:
            return net_of[net]
        if net.startswith("1'b"):
            fail(f"a cone cell reads the constant {net}; constants are not handled")
        if net not in patched.driver:
            fail(f"cone net {net} has no driver in the patched netlist")
        name, pin = patched.driver[net]
        inst = database.inst(db_name(name))
        iterm = inst.findITerm(pin)
        if iterm is None or iterm.getNet() is None:
            fail(f"{name}/{pin} is not connected in the released database")
        return iterm.getNet().getName()

    reused = 0
    for number, name in enumerate(cone, 1):
        instance = patched.instances[name]
        cell = cells[instance.master]
        inputs = [mapped(instance.pins.get(pin)) for pin in cell.inputs]
        roots = []
        for net_name in inputs:
            net = database.block.findNet(net_name)
            roots.append(database.root(net).getName() if net is not None else net_name)
        outputs = {pin: instance.pins.get(pin) for pin in cell.outputs if instance.pins.get(pin)}
        keys = {pin: (cell.expressions[pin], tuple(roots)) for pin in outputs}
        if all(key in index for key in keys.values()):
            # Among equal cells, take the one whose output has the patched netlist's name, such as the voter
            # copy that the RTL reads, else the first by name
            for pin, net in outputs.items():
                candidates = sorted(index[keys[pin]])
                net_of[net] = db_name(net) if db_name(net) in candidates else candidates[0]
            reused += 1
            continue
        cell_name = f"eco1_cell_{number}"
        commands.append(f"set cell [odb::dbInst_create $block {find_master(instance.master)} {cell_name}]")
        connected.update(roots)
        for pin, net_name in zip(cell.inputs, roots):
            commands.append(f"[$cell findITerm {pin}] connect [$block findNet {tcl(net_name)}]")
        for pin, net in outputs.items():
            net_name = f"eco1_net_{number}_{pin}"
            commands.append(f"[$cell findITerm {pin}] connect [odb::dbNet_create $block {net_name}]")
            net_of[net] = net_name
            created_nets.add(net_name)
            index[keys[pin]] = [net_name]
        new_cells.append(cell_name)
    log(f"{reused} cone cells reuse released logic, {len(new_cells) - len(new_registers)} are new")

    # Connect the changed and new register inputs
    old_nets = set()
    for key in sinks:
        name, pin = key.rsplit("/", 1)
        target = mapped(patched.instances[name].pins.get(pin))
        connected.add(target)
        if name in new_registers:
            commands.append(f"[[$block findInst {tcl(db_name(name))}] findITerm {pin}] connect [$block findNet {tcl(target)}]")
            continue
        iterm = database.inst(db_name(name)).findITerm(pin)
        if iterm.getNet() is not None:
            old_nets.add(iterm.getNet().getName())
        commands.append(f"set iterm [[$block findInst {tcl(db_name(name))}] findITerm {pin}]")
        commands.append("$iterm disconnect")
        commands.append(f"$iterm connect [$block findNet {tcl(target)}]")
        log(f"{key}: {iterm.getNet().getName() if iterm.getNet() else 'open'} -> {target}")

    # Stitch the new registers into their sibling's chain, in a row right after the sibling
    chains = [line.split() for line in open(options.chains) if line.strip()]

    def successor_of(inst):
        pending = [inst.findITerm("Q").getNet()]
        found = []
        while pending:
            net = pending.pop()
            for iterm in net.getITerms():
                if iterm.isInputSignal() and iterm.getMTerm().getName() == "SCD":
                    found.append(iterm)
                elif iterm.isInputSignal() and BUFFER.match(iterm.getInst().getMaster().getName()):
                    pending.append(iterm.getInst().findITerm("X").getNet())
        return found

    for sibling_name in sorted({inst.getName() for inst in sibling_of.values()}):
        sibling = database.inst(sibling_name)
        group = [name for name in new_registers if sibling_of[name].getName() == sibling_name]
        successors = successor_of(sibling)
        if len(successors) != 1:
            fail(f"{sibling_name} has {len(successors)} chain successors")
        successor = successors[0]
        connected.add(successor.getNet().getName())
        scan_net = f"[$block findNet {tcl(successor.getNet().getName())}]"
        for name in group:
            cell = f"[$block findInst {tcl(db_name(name))}]"
            commands.append(f"[{cell} findITerm SCD] connect {scan_net}")
            scan_net = f"[[{cell} findITerm Q] getNet]"
        commands.append(f"set iterm [[$block findInst {tcl(successor.getInst().getName())}] findITerm SCD]")
        commands.append("$iterm disconnect")
        commands.append(f"$iterm connect {scan_net}")

        # Find the chain by walking each from its first register
        found = None
        for chain in chains:
            inst = database.block.findInst(chain[3])
            steps = 0
            while inst is not None and found is None and steps <= 1000:
                if inst.getName() == sibling_name:
                    found = chain
                following = successor_of(inst)
                inst = following[0].getInst() if len(following) == 1 else None
                steps += 1
            if found:
                break
        if found is None:
            fail(f"{sibling_name} is on no listed chain")
        found[2] = str(int(found[2]) + len(group))
        if found[4] == sibling_name:
            found[4] = db_name(group[-1])
        log(f"{' '.join(group)} stitched after {sibling_name} in {found[0]} chain {found[1]}, now {found[2]} long")
    Path(options.chains_out).parent.mkdir(parents=True, exist_ok=True)
    with open(options.chains_out, "w") as handle:
        for chain in chains:
            handle.write(" ".join(chain) + "\n")

    # Remove the gates that the old register inputs leave without a load
    # A net that the edit connects keeps a load, even where every load that it has in the release goes.
    removed = []
    loads_left = {}
    pending = sorted(old_nets)
    while pending:
        net_name = pending.pop()
        net = database.block.findNet(net_name)
        if net is None or net_name in created_nets or net_name in connected:
            continue
        loads = [iterm for iterm in net.getITerms() if iterm.isInputSignal()
                 and not (iterm.getInst().getName() in removed)]
        loads = [iterm for iterm in loads if f"{iterm.getInst().getName()}/{iterm.getMTerm().getName()}" not in
                 {f"{db_name(key.rsplit('/', 1)[0])}/{key.rsplit('/', 1)[1]}" for key in sinks}]
        if loads or net.getBTerms():
            continue
        driver = database.driver.get(net_name)
        if driver is None:
            continue
        inst = driver.getInst()
        cell = cells.get(inst.getMaster().getName())
        if cell is None or cell.sequential or inst.getName() in removed:
            continue
        if any(name == inst.getName() for name in new_cells):
            continue
        removed.append(inst.getName())
        for iterm in inst.getITerms():
            if iterm.isInputSignal() and iterm.getNet() is not None and not iterm.getNet().isSpecial():
                pending.append(iterm.getNet().getName())
    removed_masters = {}
    destroyed = set()
    for name in removed:
        inst = database.block.findInst(name)
        destroyed.update(iterm.getNet().getName() for iterm in inst.getITerms()
                         if iterm.isOutputSignal() and iterm.getNet() is not None)
    if destroyed & connected:
        fail(f"the edit would destroy nets that it connects: {sorted(destroyed & connected)[:8]}")
    for name in removed:
        inst = database.block.findInst(name)
        removed_masters[name] = inst.getMaster().getName()
        outputs = [iterm.getNet().getName() for iterm in inst.getITerms()
                   if iterm.isOutputSignal() and iterm.getNet() is not None]
        commands.append(f"odb::dbInst_destroy [$block findInst {tcl(name)}]")
        for net_name in outputs:
            commands.append(f"odb::dbNet_destroy [$block findNet {tcl(net_name)}]")
    log(f"{len(removed)} gates left without a load are removed")

    commands.append("")
    commands.append("set eco1_new_cells [list " + " ".join(tcl(name) for name in new_cells) + "]")
    commands.append(f"set eco1_removed_cells [list {' '.join(tcl(name) for name in removed)}]")
    commands.append(f"set eco1_rerouted_nets [list {' '.join(tcl(name) for name in sorted(old_nets))}]")
    (work / "edit.tcl").write_text("\n".join(commands) + "\n")

    report = {
        "changed_pins": changed,
        "new_register_pins": added,
        "new_registers": new_registers,
        "cone_cells": len(cone),
        "cone_sources": len(sources),
        "cone_cells_reused": reused,
        "cells_created": len(new_cells),
        "cells_removed": removed,
        "removed_masters": removed_masters,
        "old_register_input_nets": sorted(old_nets),
    }
    (work / "patch.json").write_text(json.dumps(report, indent=2) + "\n")

    # The frozen table of the ECO's sign-off names what the ECO removes and the registers that it adds
    names = sorted(name.replace("\\", "") for name in removed) + [name for name in new_registers]
    lines = ["# generated by flow/eco1_patch.py (make eco1) from the released database and the patched netlist", "",
             "[frozen]", f"start = '{options.db}'",
             'keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]',
             "reason = 'the ECO removes the gates that the changed register inputs leave without a load, and adds "
             "the registers of threshold bits that synthesis of the release had found constant or equal to others'",
             "except = ["]
    lines += [f"  '{name}'," for name in names]
    lines.append("]")
    (work / "frozen.toml").write_text("\n".join(lines) + "\n")
    log(f"edit script {work / 'edit.tcl'}, report {work / 'patch.json'}")


if __name__ == "__main__":
    main()
