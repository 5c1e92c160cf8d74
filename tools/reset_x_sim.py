#!/usr/bin/env python3
# Four-state reset simulation

import argparse
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import netlist_tools as tools

TOOL = "reset_x_sim"
FIELDS = ["cycle", "released", "host_rx_ready", "host_tx_valid", "host_alarm", "xmtr_trigger", "xmtr_step",
          "scan_fe_out", "scan_core_out", "host_tx_data", "bus_out", "bus_expected", "bus_driven"]
CONTROL = ["host_rx_ready", "host_tx_valid", "host_alarm", "xmtr_trigger", "xmtr_step", "scan_fe_out", "scan_core_out"]
CLOSED_IN_RESET = ["host_rx_ready", "host_tx_valid", "xmtr_trigger"]
# Flop masters with an asynchronous reset or set, and the plain twin of each, scanned or not
RESET_FLOP = re.compile(r"sky130_fd_sc_hd__(s?)df[rs]tp_\d+$")


def unknown(value):
    return any(character in "xXzZ" for character in value)


def check_samples(samples):
    failures = []
    first_unknown = {}
    in_reset = [sample for sample in samples if sample["released"] == "0"]
    running = [sample for sample in samples if sample["released"] == "1"]
    if len(in_reset) < 4 or len(running) < 100:
        return [f"too few samples ({len(in_reset)} in reset, {len(running)} after it)"]

    # Ports closed during the second half of reset
    for sample in in_reset[len(in_reset) // 2:]:
        for name in CLOSED_IN_RESET:
            if sample[name] != "0" and name not in first_unknown:
                first_unknown[name] = f"{sample[name]} during reset"

    # Control outputs known after reset
    for sample in running:
        for name in CONTROL:
            if unknown(sample[name]) and name not in first_unknown:
                first_unknown[name] = f"{sample[name]} at cycle {sample['cycle']} after release"
        if sample["host_tx_valid"] == "1" and unknown(sample["host_tx_data"]) and "host_tx_data" not in first_unknown:
            first_unknown["host_tx_data"] = f"unknown with host_tx_valid at cycle {sample['cycle']}"
    for name, text in first_unknown.items():
        failures.append(f"{name} is {text}")

    # Display bus known and delayed by two edges once driven
    driven = [int(sample["bus_driven"]) for sample in running if int(sample["bus_driven"]) >= 0]
    if not driven:
        failures.append("bus_in was never driven")
    else:
        start = driven[0] + 3
        checked = 0
        for sample in running:
            if int(sample["cycle"]) < start:
                continue
            checked += 1
            if unknown(sample["bus_out"]):
                failures.append(f"bus_out unknown at cycle {sample['cycle']}, bus_in driven from cycle {driven[0]}")
                break
            if sample["bus_out"] != sample["bus_expected"]:
                failures.append(f"bus_out differs from bus_in two edges earlier at cycle {sample['cycle']}")
                break
        tools.log(TOOL, f"bus_out checked in {checked} cycles from cycle {start}")

    # Report when each output became known
    for name in CONTROL + ["host_tx_data", "bus_out"]:
        known = [sample["cycle"] for sample in running if not unknown(sample[name])]
        last_unknown = [sample["cycle"] for sample in running if unknown(sample[name])]
        state = "never unknown after release" if not last_unknown else f"last unknown at cycle {last_unknown[-1]}"
        tools.log(TOOL, f"{name:14s} {state}, known in {len(known)} of {len(running)} cycles")
    return failures


def break_netlist(source, folder):
    # Remove the reset of the flop behind host_alarm
    netlist = tools.Netlist(source)
    drivers = {bit: instance for instance in netlist.instances for pin, bits in instance.pins.items()
               if pin in ("X", "Y", "Q") for bit in bits}
    net = "host_alarm"
    for left, right in netlist.assigns:
        if left == "host_alarm":
            net = right
    flop = None
    for _ in range(20):
        driver = drivers.get(net)
        if driver is None:
            break
        if "df" in driver.master:
            flop = driver
            break
        if not tools.BUFFER.match(driver.master) or not driver.pins.get("A"):
            break
        net = driver.pins["A"][0]
    if flop is None:
        raise tools.CheckError("no flop found behind host_alarm for the broken copy")
    match = RESET_FLOP.match(flop.master)
    reset_pin = "RESET_B" if "RESET_B" in flop.pins else "SET_B"
    if not match or reset_pin not in flop.pins:
        raise tools.CheckError(f"{flop.name} behind host_alarm is {flop.master}, not a flop with a reset")

    # Swap in the twin without reset, keeping the scan pins of a scan flop
    twin = f"sky130_fd_sc_hd__{match.group(1)}dfxtp_1"
    text = tools.replace_instance(source.read_text(), flop.name, twin, {})
    text = tools.drop_pin(text, flop.name, reset_pin)
    broken = folder / "broken_netlist.v"
    broken.write_text(text)
    tools.log(TOOL, f"self-test: {broken} has {flop.name} ({flop.master}) as {twin.split('__')[1]} without reset")
    return broken


def main():
    parser = argparse.ArgumentParser(description="Check that no control output is unknown after reset")
    parser.add_argument("netlist", nargs="?", help="top netlist (default: the flow's latest)")
    parser.add_argument("--work", help="work folder")
    parser.add_argument("--self-test", action="store_true",
                        help="check a copy with the alarm flop's reset removed, which must leave host_alarm unknown")
    options = parser.parse_args()

    try:
        netlist_path = Path(options.netlist) if options.netlist else tools.default_netlist()
        if netlist_path is None:
            tools.abort(TOOL, f"no netlist under {tools.FLOW_DIR}")
        folder = tools.work_folder(TOOL, options.work)
        if options.self_test:
            netlist_path = break_netlist(netlist_path, folder)
        tools.log(TOOL, f"netlist {netlist_path} (gate level, Icarus four-state, every flop and memory word unknown at start)")

        netlist = tools.Netlist(netlist_path)
        chains = [len(netlist.port_bits(name)) for name in ("scan_fe_in", "scan_core_in")]
        sources = [Path(__file__).resolve().parent / "reset_x_tb.sv", *tools.cell_models(),
                   *tools.sram_models(folder), netlist_path.resolve()]
        image = tools.icarus(TOOL, folder, "reset_x_tb", sources,
                             defines=[f"SCAN_FE_CHAINS={chains[0]}", f"SCAN_CORE_CHAINS={chains[1]}"])
        tools.log(TOOL, "simulating")
        code, lines = tools.simulate(TOOL, folder, image)
        samples = []
        for line in lines:
            fields = line.split()
            if fields and fields[0] == "sample" and len(fields) == len(FIELDS) + 1:
                samples.append(dict(zip(FIELDS, fields[1:])))
        failures = []
        if code != 0 or not any(line.startswith("tb: done") for line in lines):
            failures.append(f"simulation did not finish (vvp exit {code})")
        failures += check_samples(samples)
    except tools.CheckError as error:
        tools.abort(TOOL, str(error))
    except Exception as error:
        tools.abort(TOOL, f"internal error: {error!r}")
    if options.self_test:
        tools.finish_self_test(TOOL, failures, "the alarm flop without reset", r"^host_alarm is [xXzZ]")
    tools.finish(TOOL, failures)


if __name__ == "__main__":
    main()
