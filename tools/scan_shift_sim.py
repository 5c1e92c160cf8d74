#!/usr/bin/env python3
# Scan chain shift simulation

import argparse
import random
import re
import shutil
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import netlist_tools as tools

TOOL = "scan_shift_sim"
MAX_CHAIN = 300
PREFIX = {"clk_fe": "scan_fe", "clk_core": "scan_core"}
STITCHED_STAGES = ["final", "eco", "route", "cts", "place"]


def stitched_default():
    # Take the latest stage after stitching, Verilog before a database
    for stage in STITCHED_STAGES:
        folder = tools.FLOW_DIR / stage
        for pattern in ("*.v", "*.odb"):
            found = sorted(folder.glob(pattern), key=lambda path: path.stat().st_mtime)
            if found:
                return found[-1]
    return None


def read_chains(path):
    # Read the chain list written by stitching: domain, chain, length, first flop, last flop
    chains = []
    for number, line in enumerate(path.read_text().splitlines(), 1):
        fields = line.split()
        if not fields:
            continue
        if len(fields) != 5 or fields[0] not in PREFIX or not fields[1].isdigit() or not fields[2].isdigit():
            raise tools.CheckError(f"{path}:{number} is not 'domain chain length first last': {line}")
        chains.append({"domain": fields[0], "index": int(fields[1]), "length": int(fields[2]),
                       "first": fields[3].replace("\\", ""), "last": fields[4].replace("\\", "")})
    if not chains:
        raise tools.CheckError(f"{path} lists no chains")
    return chains


def to_verilog(database, folder):
    # Write the stitched database as a Verilog netlist
    if not shutil.which("openroad"):
        raise tools.CheckError("openroad not installed, so the database cannot be read")
    script = folder / "write_netlist.tcl"
    target = folder / "stitched.v"
    script.write_text(f"read_db {database.resolve()}\nwrite_verilog {target}\nexit\n")
    code, _ = tools.run(TOOL, ["openroad", "-no_init", "-no_splash", "-exit", script], folder, "write_netlist.log")
    if code != 0 or not target.is_file():
        raise tools.CheckError(f"openroad could not write {target}")
    return target


def trace_chains(netlist, chains):
    # Follow each chain from its input port through scan inputs to its output port
    failures = []
    scan_loads = {}
    buffer_loads = {}
    for instance in netlist.instances:
        if "SCD" in instance.pins:
            scan_loads.setdefault(instance.pins["SCD"][0], []).append(instance)
        elif tools.BUFFER.match(instance.master) and instance.pins.get("A") and instance.pins.get("X"):
            buffer_loads.setdefault(instance.pins["A"][0], []).append(instance)
        elif instance.name.startswith("scan_out_gate_") and instance.pins.get("A") and instance.pins.get("X"):
            # The gate that holds a scan output low outside test mode passes pin A while scan_mode is high
            buffer_loads.setdefault(instance.pins["A"][0], []).append(instance)
    aliases = {}
    for left, right in netlist.assigns:
        aliases.setdefault(right, []).append(left)
    scan_flops = [instance for instance in netlist.instances if "SCD" in instance.pins]

    def next_nets(net):
        # Nets reached from a net through buffers, output gates and assignments
        reached = [net]
        frontier = [net]
        while frontier:
            item = frontier.pop()
            for following in aliases.get(item, []) + [buffer.pins["X"][0] for buffer in buffer_loads.get(item, [])]:
                if following not in reached:
                    reached.append(following)
                    frontier.append(following)
        return reached

    on_chain = set()
    orders = {}
    for chain in chains:
        port = f"{PREFIX[chain['domain']]}_in[{chain['index']}]"
        output = f"{PREFIX[chain['domain']]}_out[{chain['index']}]"
        net = port
        members = []
        while True:
            flops = [flop for item in next_nets(net) for flop in scan_loads.get(item, [])]
            if len(flops) != 1:
                if not flops and output in next_nets(net):
                    break
                failures.append(f"{chain['domain']} chain {chain['index']}: {len(flops)} scan inputs after "
                                f"{members[-1].name if members else port}")
                break
            flop = flops[0]
            if flop.name in on_chain:
                failures.append(f"{chain['domain']} chain {chain['index']}: {flop.name} is on two chains or loops")
                break
            on_chain.add(flop.name)
            members.append(flop)
            net = flop.pins["Q"][0]
        orders[(chain["domain"], chain["index"])] = members
        if members and (len(members) != chain["length"] or members[0].name != chain["first"]
                        or members[-1].name != chain["last"]):
            failures.append(f"{chain['domain']} chain {chain['index']}: traced {len(members)} flops "
                            f"({members[0].name} to {members[-1].name}), listed {chain['length']}")
    missing = len(scan_flops) - len(on_chain)
    tools.log(TOOL, f"traced {len(on_chain)} of {len(scan_flops)} scan flops on {len(chains)} chains")
    if missing:
        failures.append(f"{missing} scan flops are on no chain")
    return failures, orders


def make_stream(chains, widths, seed):
    # Flush 0011 through every chain, then random data, then zeros
    longest = max(chain["length"] for chain in chains)
    flush = 2 * longest + 4
    total = flush + 2 * longest + 4 + longest + 4
    generator = random.Random(seed)
    bits = {}
    for chain in chains:
        key = (chain["domain"], chain["index"])
        pattern = [(cycle // 2) % 2 for cycle in range(flush)]
        pattern += [generator.randint(0, 1) for _ in range(2 * longest + 4)]
        pattern += [0] * (total - len(pattern))
        bits[key] = pattern
    lines = []
    for cycle in range(total):
        core = "".join(str(bits.get(("clk_core", index), [0] * total)[cycle]) for index in reversed(range(widths[1])))
        front = "".join(str(bits.get(("clk_fe", index), [0] * total)[cycle]) for index in reversed(range(widths[0])))
        lines.append(core + front)
    return bits, lines, flush


def compare(chains, bits, outputs, widths, flush):
    failures = []
    for chain in chains:
        key = (chain["domain"], chain["index"])
        width = widths[0] if chain["domain"] == "clk_fe" else widths[1]
        position = width - 1 - chain["index"]
        column = 2 if chain["domain"] == "clk_core" else 3
        seen = [row[column][position] for row in outputs]
        length = chain["length"]
        errors = {"flush": 0, "random": 0}
        compared = {"flush": 0, "random": 0}
        for cycle in range(length, len(seen)):
            source = cycle - length
            kind = "flush" if source < flush else "random"
            compared[kind] += 1
            if seen[cycle] != str(bits[key][source]):
                errors[kind] += 1
        if errors["flush"] or errors["random"]:
            # Find the delay the chain really has
            measured = None
            for delay in range(1, 2 * length + 8):
                if all(seen[cycle] == str(bits[key][cycle - delay]) for cycle in range(delay, len(seen))):
                    measured = delay
                    break
            failures.append(f"{chain['domain']} chain {chain['index']} (length {length}): "
                            f"{errors['flush']} of {compared['flush']} flush bits and {errors['random']} of "
                            f"{compared['random']} random bits wrong, "
                            + (f"shifts like a chain of {measured}" if measured else "no chain length fits"))
    return failures


def break_netlist(source, orders, folder):
    # Cut clk_core chain 0 in the middle
    key = ("clk_core", 0) if orders.get(("clk_core", 0)) else next((item for item, members in orders.items() if members), None)
    if key is None:
        raise tools.CheckError("no traced chain to cut for the broken copy")
    members = orders[key]
    flop = members[len(members) // 2]
    text = source.read_text()
    pattern = re.compile(r"(" + re.escape(tools.verilog_name(flop.name).rstrip()) + r"\s*\((?:(?!\);).)*?\.SCD\()([^)]*)(\))", re.S)
    match = pattern.search(text)
    if not match:
        raise tools.CheckError(f"SCD of {flop.name} not found for the broken copy")
    text = text[:match.start(2)] + "1'b0" + text[match.end(2):]
    broken = folder / "broken_netlist.v"
    broken.write_text(text)
    tools.log(TOOL, f"self-test: {broken} has the scan input of {flop.name} tied low, "
                    f"{key[0]} chain {key[1]} position {len(members) // 2 + 1} of {len(members)}")
    return broken, key


def main():
    parser = argparse.ArgumentParser(description="Shift patterns through every scan chain")
    parser.add_argument("netlist", nargs="?", help="stitched netlist, .v or .odb (default: the flow's latest)")
    parser.add_argument("--chains", help="chain list (default: reports/scan_chains.txt beside the netlist's stage)")
    parser.add_argument("--seed", type=int, default=1, help="random pattern seed")
    parser.add_argument("--work", help="work folder")
    parser.add_argument("--self-test", action="store_true",
                        help="check a copy with one chain cut, which must be reported broken")
    options = parser.parse_args()

    try:
        netlist_path = Path(options.netlist) if options.netlist else stitched_default()
        if netlist_path is None:
            tools.abort(TOOL, f"no stitched netlist yet: none of {', '.join(STITCHED_STAGES)} under {tools.FLOW_DIR} "
                              "has a netlist or database")
        if not netlist_path.is_file():
            tools.abort(TOOL, f"{netlist_path} not found")
        chain_path = Path(options.chains) if options.chains else netlist_path.resolve().parent.parent / "reports/scan_chains.txt"
        if not chain_path.is_file():
            tools.abort(TOOL, f"chain list {chain_path} not found, so {netlist_path} is not stitched")
        folder = tools.work_folder(TOOL, options.work)
        tools.log(TOOL, f"netlist {netlist_path}, chain list {chain_path}")

        chains = read_chains(chain_path)
        if netlist_path.suffix == ".odb":
            netlist_path = to_verilog(netlist_path, folder)
        netlist = tools.Netlist(netlist_path)
        widths = [len(netlist.port_bits("scan_fe_in")), len(netlist.port_bits("scan_core_in"))]
        failures = []

        # Check the list against the ports and the chain limit
        for domain, width in zip(("clk_fe", "clk_core"), widths):
            listed = sorted(chain["index"] for chain in chains if chain["domain"] == domain)
            lengths = [chain["length"] for chain in chains if chain["domain"] == domain]
            tools.log(TOOL, f"{domain}: {len(listed)} chains of {min(lengths, default=0)} to {max(lengths, default=0)} "
                            f"flops, {sum(lengths)} in all, {width} ports")
            if listed != list(range(width)):
                failures.append(f"{domain} chains listed {listed[:3]}..., ports {width}")
            if max(lengths, default=0) > MAX_CHAIN:
                failures.append(f"{domain} has a chain of {max(lengths)} flops, over {MAX_CHAIN}")

        # Trace the chains in the netlist
        trace_failures, orders = trace_chains(netlist, chains)
        failures += trace_failures
        if options.self_test:
            netlist_path, cut_chain = break_netlist(netlist_path, orders, folder)

        # Shift the stream through every chain at once
        bits, lines, flush = make_stream(chains, widths, options.seed)
        (folder / "stream.txt").write_text("\n".join(lines) + "\n")
        sources = [Path(__file__).resolve().parent / "scan_shift_tb.sv", *tools.cell_models(),
                   *tools.sram_models(folder), netlist_path.resolve()]
        image = tools.icarus(TOOL, folder, "scan_shift_tb", sources,
                             defines=[f"SCAN_FE_CHAINS={widths[0]}", f"SCAN_CORE_CHAINS={widths[1]}",
                                      f"STREAM_LENGTH={len(lines)}"])
        tools.log(TOOL, f"simulating {len(lines)} scan_clk cycles: 0011 flush, then random (seed {options.seed})")
        code, output = tools.simulate(TOOL, folder, image)
        rows = [line.split() for line in output if line.startswith("out ")]
        if code != 0 or len(rows) != len(lines):
            failures.append(f"simulation gave {len(rows)} of {len(lines)} cycles (vvp exit {code})")
        else:
            mismatches = compare(chains, bits, rows, widths, flush)
            failures += mismatches
            tools.log(TOOL, f"{len(chains) - len(mismatches)} of {len(chains)} chains shift the flush and random "
                            "patterns intact")
    except tools.CheckError as error:
        tools.abort(TOOL, str(error))
    except Exception as error:
        tools.abort(TOOL, f"internal error: {error!r}")
    if options.self_test:
        tools.finish_self_test(TOOL, failures, f"the cut in {cut_chain[0]} chain {cut_chain[1]}",
                               rf"^{cut_chain[0]} chain {cut_chain[1]} \(length \d+\): .* bits wrong")
    tools.finish(TOOL, failures)


if __name__ == "__main__":
    main()
