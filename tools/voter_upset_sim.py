#!/usr/bin/env python3
# Triplicated register check and upset simulation

import argparse
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import netlist_tools as tools

TOOL = "voter_upset_sim"
COPIES = "abc"
OUTPUT_PINS = {"X", "Y", "Q", "Q_N", "GCLK", "HI", "LO"}
BROKEN_COPY = ("u_fe_config.u_config", 9, "b")

# Registers, their clocks and the alarm latency allowed in clk_core cycles
# A front-end upset reaches host_alarm through the clk_fe pending flag and a four-phase handshake.
REGISTERS = [
    {"label": "core configuration", "prefix": "u_host_link.u_config_register", "clock": "clk_core", "alarm": 20},
    {"label": "advisory state", "prefix": "u_threat_detector.u_advisory_state", "clock": "clk_core", "alarm": 20},
    {"label": "front-end configuration", "prefix": "u_fe_config.u_config", "clock": "clk_fe", "alarm": 100},
]


def rtl_widths():
    # Read the protected widths from the RTL
    package = (tools.ROOT / "rtl/citrine_pkg.sv").read_text()
    struct = re.search(r"typedef struct packed \{(.*?)\}\s*config_t;", package, re.S)
    fe_bits = re.search(r"parameter int FE_CFG_BITS\s*=\s*(\d+)", package)
    threat = (tools.ROOT / "rtl/threat_detector.sv").read_text()
    advisory = re.search(r"tmr_register\s*#\(\s*\.WIDTH\s*\((\d+)\)", threat)
    if not (struct and fe_bits and advisory):
        raise tools.CheckError("protected widths not found in the RTL")
    config_bits = 0
    for field in re.findall(r"logic(?:\s+signed)?\s*(\[\s*(\d+)\s*:\s*(\d+)\s*\])?\s*\w+\s*;", struct.group(1)):
        config_bits += int(field[1]) - int(field[2]) + 1 if field[0] else 1
    return [config_bits, int(advisory.group(1)), int(fe_bits.group(1))]


def crc32_mpeg2(words):
    crc = 0xFFFFFFFF
    for word in words:
        for bit in range(31, -1, -1):
            feedback = ((crc >> 31) ^ (word >> bit)) & 1
            crc = ((crc << 1) & 0xFFFFFFFF) ^ (0x04C11DB7 if feedback else 0)
    return crc


def check_structure(netlist, widths):
    failures = []
    drivers = {}
    for instance in netlist.instances:
        for pin, bits in instance.pins.items():
            if pin in OUTPUT_PINS:
                for bit in bits:
                    drivers[bit] = instance

    def source(net):
        # Follow buffers back to the real driver
        for _ in range(20):
            driver = drivers.get(net)
            if driver is None or not tools.BUFFER.match(driver.master) or not driver.pins.get("A"):
                return net
            net = driver.pins["A"][0]
        return net

    def cone(net, depth):
        # Instances in the combinational fan-in of a net, buffers not counted as a level
        found = set()
        frontier = [source(net)]
        for _ in range(depth):
            following = []
            for item in frontier:
                driver = drivers.get(item)
                if driver is None or driver.name in found or "df" in driver.master:
                    continue
                found.add(driver.name)
                following += [source(bit) for pin, bits in driver.pins.items() if pin not in OUTPUT_PINS for bit in bits]
            frontier = following
        return found

    flop_name = re.compile(r"(.+)\.copy_([abc])\[(\d+)\]_reg$")
    voter_name = re.compile(r"(.+)\.g_bit\[(\d+)\]\.u_vote_([abc])$")
    flops = {}
    voters = {}
    for instance in netlist.instances:
        match = flop_name.match(instance.name)
        if match and "df" in instance.master:
            flops[(match.group(1), int(match.group(3)), match.group(2))] = instance
        match = voter_name.match(instance.name)
        if match:
            voters[(match.group(1), int(match.group(2)), match.group(3))] = instance

    prefixes = sorted({key[0] for key in flops} | {key[0] for key in voters})
    known = [register["prefix"] for register in REGISTERS]
    for prefix in prefixes:
        if prefix not in known:
            failures.append(f"triplicated register {prefix} is not among the checked registers")

    for register, width in zip(REGISTERS, widths):
        prefix = register["prefix"]
        bits = sorted({key[1] for key in flops if key[0] == prefix} | {key[1] for key in voters if key[0] == prefix})
        flop_count = sum(1 for key in flops if key[0] == prefix)
        voter_count = sum(1 for key in voters if key[0] == prefix)
        tools.log(TOOL, f"{register['label']:24s} {prefix}: {len(bits)} bits, {flop_count} copy flops, "
                        f"{voter_count} voters, RTL width {width}")
        if bits != list(range(width)):
            failures.append(f"{prefix} holds bits {bits[:1]}..{bits[-1:]} ({len(bits)}), RTL width {width}")
        for bit in range(width):
            copies = [flops.get((prefix, bit, letter)) for letter in COPIES]
            votes = [voters.get((prefix, bit, letter)) for letter in COPIES]
            if None in copies or None in votes:
                missing = [f"copy_{letter}" for letter, item in zip(COPIES, copies) if item is None]
                missing += [f"u_vote_{letter}" for letter, item in zip(COPIES, votes) if item is None]
                failures.append(f"{prefix} bit {bit} lacks {' '.join(missing)}")
                continue
            outputs = {source(copy.pins["Q"][0]) for copy in copies}
            if len(outputs) != 3:
                failures.append(f"{prefix} bit {bit}: copies share an output net")
            for letter, vote, copy in zip(COPIES, votes, copies):
                if "maj3" not in vote.master:
                    failures.append(f"{vote.name} is {vote.master}, not a majority cell")
                inputs = {source(vote.pins[pin][0]) for pin in ("A", "B", "C") if pin in vote.pins}
                if inputs != outputs:
                    failures.append(f"{vote.name} does not read all three copies of bit {bit}")
                # Other voters may also reach D through write data built from the voted value
                if vote.name not in cone(copy.pins["D"][0], 6):
                    failures.append(f"{copy.name} next state does not come from {vote.name}")
    return failures, flops


def upset_block(index, register, bit, letter, flops):
    prefix = register["prefix"]
    clock = register["clock"]
    names = {copy: tools.instance_reference(flops[(prefix, bit, copy)].name) for copy in COPIES}
    target = names[letter]
    others = [names[copy] for copy in COPIES if copy != letter]
    label = f"{prefix}.copy_{letter}[{bit}]"
    return f"""
    // Upset {index}: {label}
    $display("tb: upset {index} {label} ({register['label']})");
    @(negedge {clock});
    expected = {target}.Q;
    if ({names['a']}.Q !== {names['b']}.Q || {names['b']}.Q !== {names['c']}.Q || ^expected === 1'bx)
      fail("copies differ or unknown before upset {index}");
    force {target}.D = ~{target}.Q;
    @(posedge {clock});
    #0.3 release {target}.D;
    #1.2;
    if ({target}.Q !== ~expected) fail("upset {index} did not take");
    if ({others[0]}.Q !== expected || {others[1]}.Q !== expected) fail("upset {index} disturbed another copy");
    @(posedge {clock});
    #1.2;
    if ({target}.Q !== expected) fail("upset {index} not corrected at the next {clock} edge");
    else $display("tb: upset {index} corrected at the next {clock} edge");
    wait_alarm(1'b1, {register['alarm']}, cycles);
    if (host_alarm !== 1'b1) fail("upset {index} did not raise host_alarm");
    else $display("tb: upset {index} raised host_alarm after %0d clk_core cycles", cycles);
    clear_alarm;
"""


def break_netlist(source, folder):
    # Feed one copy flop from its own output
    netlist = tools.Netlist(source)
    prefix, bit, letter = BROKEN_COPY
    name = f"{prefix}.copy_{letter}[{bit}]_reg"
    flop = netlist.find(name)
    if flop is None:
        raise tools.CheckError(f"{name} not found for the broken copy")
    text = source.read_text()
    pattern = re.compile(r"(" + re.escape(tools.verilog_name(name).rstrip()) + r"\s*\((?:(?!\);).)*?\.D\()([^)]*)(\))", re.S)
    match = pattern.search(text)
    if not match:
        raise tools.CheckError(f"D pin of {name} not found for the broken copy")
    q_net = tools.verilog_name(flop.pins["Q"][0])
    text = text[:match.start(2)] + q_net + text[match.end(2):]
    broken = folder / "broken_netlist.v"
    broken.write_text(text)
    tools.log(TOOL, f"self-test: {broken} has {name} D tied to its own Q")
    return broken


def main():
    parser = argparse.ArgumentParser(description="Check triplicated registers and simulate upsets")
    parser.add_argument("netlist", nargs="?", help="top netlist (default: the flow's latest)")
    parser.add_argument("--per-register", type=int, default=12, help="upsets per register")
    parser.add_argument("--work", help="work folder")
    parser.add_argument("--self-test", action="store_true",
                        help="check and upset a copy with one voter bypassed, which must be reported")
    options = parser.parse_args()

    try:
        netlist_path = Path(options.netlist) if options.netlist else tools.default_netlist()
        if netlist_path is None:
            tools.abort(TOOL, f"no netlist under {tools.FLOW_DIR}")
        folder = tools.work_folder(TOOL, options.work)
        if options.self_test:
            netlist_path = break_netlist(netlist_path, folder)
        tools.log(TOOL, f"netlist {netlist_path}")

        # Count flops and voters against the RTL
        widths = rtl_widths()
        netlist = tools.Netlist(netlist_path)
        failures, flops = check_structure(netlist, widths)
        total = sum(1 for _ in flops)
        tools.log(TOOL, f"{total} copy flops in all, {3 * sum(widths)} expected")

        # Choose upsets across each register, rotating the copy letter
        chosen = []
        for number, (register, width) in enumerate(zip(REGISTERS, widths)):
            count = min(options.per_register, width)
            for step in range(count):
                chosen.append((register, round(step * (width - 1) / max(count - 1, 1)), COPIES[(step + number) % 3]))

        # Upset the broken copy first in a self-test
        if options.self_test:
            prefix, bit, letter = BROKEN_COPY
            if not all((prefix, bit, copy) in flops for copy in COPIES):
                raise tools.CheckError(f"{prefix} bit {bit} is not triplicated, so the broken copy cannot be upset")
            chosen.insert(0, (next(item for item in REGISTERS if item["prefix"] == prefix), bit, letter))
        blocks = []
        for register, bit, letter in chosen:
            if all((register["prefix"], bit, copy) in flops for copy in COPIES):
                blocks.append(upset_block(len(blocks), register, bit, letter, flops))
        if not blocks:
            tools.abort(TOOL, "no complete triplicated bit to upset")
        (folder / "upsets.vh").write_text("".join(blocks))
        tools.log(TOOL, f"{len(blocks)} upsets chosen")

        # Build the ALARM_CLEAR packet and check the CRC against the interface example
        header = 0xA5030000
        crc = crc32_mpeg2([header])
        if crc != 0x29FA85AC:
            raise tools.CheckError(f"CRC of ALARM_CLEAR is {crc:08X}, the interface example gives 29FA85AC")

        chains = [len(netlist.port_bits(name)) for name in ("scan_fe_in", "scan_core_in")]
        sources = [Path(__file__).resolve().parent / "voter_upset_tb.sv", *tools.cell_models(),
                   *tools.sram_models(folder), netlist_path.resolve()]
        defines = [f"SCAN_FE_CHAINS={chains[0]}", f"SCAN_CORE_CHAINS={chains[1]}",
                   f"CLEAR_HEADER=32'h{header:08X}", f"CLEAR_CRC=32'h{crc:08X}",
                   f"TIME_LIMIT={5000 + 3000 * len(blocks)}"]
        image = tools.icarus(TOOL, folder, "voter_upset_tb", sources, defines=defines)
        tools.log(TOOL, "simulating")
        code, lines = tools.simulate(TOOL, folder, image)
        done = [line for line in lines if line.startswith("tb: done")]
        failures += [line[4:] for line in lines if line.startswith("tb: fail")]
        if code != 0 or not done:
            failures.append(f"simulation did not finish (vvp exit {code})")
        corrected = sum(1 for line in lines if re.match(r"tb: upset \d+ corrected at the next", line))
        raised = sum(1 for line in lines if "raised host_alarm" in line)
        cleared = sum(1 for line in lines if line.startswith("tb: alarm cleared"))
        tools.log(TOOL, f"{len(blocks)} upsets: {corrected} corrected in one cycle, {raised} flagged, "
                        f"{cleared} alarms cleared by ALARM_CLEAR")
    except tools.CheckError as error:
        tools.abort(TOOL, str(error))
    except Exception as error:
        tools.abort(TOOL, f"internal error: {error!r}")
    if options.self_test:
        tools.finish_self_test(TOOL, failures, "the bypassed voter of u_fe_config.u_config.copy_b[9]",
                               r"fail upset 0 not corrected at the next clk_fe edge")
    tools.finish(TOOL, failures)


if __name__ == "__main__":
    main()
