#!/usr/bin/env python3
# Clock controller netlist simulation

import argparse
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import netlist_tools as tools

TOOL = "controller_sim"
PERIOD = {"fe": 10.416, "core": 12.5}
SCAN_PERIOD = 40.0
TOLERANCE = 0.002
CONTROLLERS = {"fe": "u_clock_controller_fe", "core": "u_clock_controller_core"}

# Rising edges expected in each segment, per domain
EXPECTED = {
    "capture_idle": (0, 0),
    "shift_1": (16, 16),
    "late_trigger_fe": (2, 0),
    "trigger_core": (0, 2),
    "scan_clk_in_capture": (0, 0),
    "shift_2": (16, 16),
    "capture_after_shift_2": (2, 2),
}


def parse_log(lines):
    edges = {"fe": [], "core": []}
    rises = {"fe": [], "core": []}
    marks = []
    for line in lines:
        fields = line.split()
        if len(fields) == 4 and fields[0] == "edge":
            edges[fields[1]].append((float(fields[3]), fields[2]))
        elif len(fields) == 4 and fields[0] == "rise":
            rises[fields[1]].append((float(fields[3]), fields[2]))
        elif len(fields) == 3 and fields[0] == "mark":
            marks.append((fields[1], float(fields[2])))
    return edges, marks, rises


def rising(edges, start, end):
    times = []
    previous = None
    for time, value in edges:
        if start <= time < end and value == "1" and previous == "0":
            times.append(time)
        previous = value
    return times


def groups(times, period):
    result = []
    for time in times:
        if result and time - result[-1][-1] < 1.5 * period:
            result[-1].append(time)
        else:
            result.append([time])
    return result


def check_run(edges, marks, rises, watched, seed):
    failures = []
    names = [name for name, _ in marks]
    if "end" not in names:
        return [f"seed {seed}: the testbench did not reach its end"]
    bounds = {name: (time, marks[index + 1][1] if index + 1 < len(marks) else time)
              for index, (name, time) in enumerate(marks)}
    after_reset = bounds["func"][0]

    # Check levels and phase widths after reset
    for domain, changes in edges.items():
        half = PERIOD[domain] / 2.0
        narrowest = None
        for index, (time, value) in enumerate(changes):
            if time < after_reset:
                continue
            if value not in "01":
                failures.append(f"seed {seed}: {domain} clock is {value} at {time:.3f} ns")
                continue
            if index == 0:
                continue
            width = time - changes[index - 1][0]
            if changes[index - 1][0] < after_reset:
                continue
            if narrowest is None or width < narrowest[0]:
                narrowest = (width, time, changes[index - 1][1])
            if width < half - TOLERANCE:
                level = "high" if changes[index - 1][1] == "1" else "low"
                failures.append(f"seed {seed}: {domain} {level} phase of {width:.3f} ns ending at {time:.3f} ns, "
                                f"under half a period ({half:.3f} ns)")
        if narrowest:
            tools.log(TOOL, f"seed {seed}: {domain} narrowest phase after reset {narrowest[0]:.3f} ns")

    # Functional mode before and after test mode
    for segment in ("func", "func_again"):
        start, end = bounds[segment]
        for domain in ("fe", "core"):
            times = rising(edges[domain], start, end)
            spacing = [later - earlier for earlier, later in zip(times, times[1:])]
            expected = (end - start) / PERIOD[domain]
            if abs(len(times) - expected) > 1.01 or any(abs(gap - PERIOD[domain]) > TOLERANCE for gap in spacing):
                failures.append(f"seed {seed}: {segment} {domain} has {len(times)} rising edges in {end - start:.1f} ns, "
                                f"expected {expected:.1f} at {PERIOD[domain]} ns")

    # Counted segments
    for segment, counts in EXPECTED.items():
        start, end = bounds[segment]
        for domain, expected in zip(("fe", "core"), counts):
            times = rising(edges[domain], start, end)
            if len(times) != expected:
                failures.append(f"seed {seed}: {segment} gives {len(times)} {domain} pulses, expected {expected}")
            if expected == 2 and len(times) == 2 and abs(times[1] - times[0] - PERIOD[domain]) > TOLERANCE:
                failures.append(f"seed {seed}: {segment} {domain} pulses {times[1] - times[0]:.3f} ns apart, "
                                f"not one functional period")
            if segment.startswith("shift") and len(times) > 1:
                gaps = [later - earlier for earlier, later in zip(times, times[1:])]
                if any(abs(gap - SCAN_PERIOD) > TOLERANCE for gap in gaps):
                    failures.append(f"seed {seed}: {segment} {domain} pulses are not at the scan_clk period")

    # Second trigger across a burst
    for domain, other in (("fe", "core"), ("core", "fe")):
        outcomes = []
        inside = 0
        for name, (start, end) in bounds.items():
            if not name.startswith(f"burst_{domain}_"):
                continue
            times = rising(edges[domain], start, end)
            if any(start <= time < end and burst == "1" for time, burst in rises[domain]):
                inside += 1
                if len(times) != 2:
                    failures.append(f"seed {seed}: {name} gives {len(times)} pulses although its second "
                                    f"trigger edge met a burst")
            bursts = groups(times, PERIOD[domain])
            sizes = [len(burst) for burst in bursts]
            outcomes.append(len(times))
            if any(size != 2 for size in sizes):
                failures.append(f"seed {seed}: {name} gives bursts of {sizes} pulses")
            for burst in bursts:
                if len(burst) == 2 and abs(burst[1] - burst[0] - PERIOD[domain]) > TOLERANCE:
                    failures.append(f"seed {seed}: {name} burst pulses {burst[1] - burst[0]:.3f} ns apart")
            stray = rising(edges[other], start, end)
            if stray:
                failures.append(f"seed {seed}: {name} pulses the {other} domain {len(stray)} times")
        tools.log(TOOL, f"seed {seed}: {domain} pulses per double trigger across the sweep: {outcomes}")
        if domain in watched:
            tools.log(TOOL, f"seed {seed}: {domain} synchronized trigger edges met a burst in {inside} sweep steps")
            if not inside:
                failures.append(f"seed {seed}: no {domain} synchronized trigger edge met a burst")
        if 2 not in outcomes:
            failures.append(f"seed {seed}: no {domain} trigger edge was ignored during a burst")
        if 4 not in outcomes:
            failures.append(f"seed {seed}: no {domain} double trigger gave two bursts, so the sweep missed the burst's end")

    # Summary per segment
    for segment in EXPECTED:
        start, end = bounds[segment]
        counts = [len(rising(edges[domain], start, end)) for domain in ("fe", "core")]
        tools.log(TOOL, f"seed {seed}: {segment:22s} fe {counts[0]:2d} core {counts[1]:2d} pulses")
    return failures


def break_netlist(source, folder):
    # Replace the clk_fe functional clock gate by an AND gate
    text = source.read_text()
    text = tools.replace_instance(text, "u_clock_controller_fe.u_func_gate.u_cell", "sky130_fd_sc_hd__and2_1",
                                  {"CLK": "A", "GATE": "B", "GCLK": "X"})
    broken = folder / "broken_netlist.v"
    broken.write_text(text)
    tools.log(TOOL, f"self-test: {broken} has u_clock_controller_fe.u_func_gate.u_cell as and2_1")
    return broken


def main():
    parser = argparse.ArgumentParser(description="Simulate both clock controllers in the top netlist")
    parser.add_argument("netlist", nargs="?", help="top netlist (default: the flow's latest)")
    parser.add_argument("--seeds", type=int, default=3, help="clock phase seeds")
    parser.add_argument("--work", help="work folder")
    parser.add_argument("--self-test", action="store_true",
                        help="check a copy with the clk_fe clock gate as an AND gate, which must be reported")
    options = parser.parse_args()

    try:
        netlist_path = Path(options.netlist) if options.netlist else tools.default_netlist()
        if netlist_path is None:
            tools.abort(TOOL, f"no netlist under {tools.FLOW_DIR}")
        folder = tools.work_folder(TOOL, options.work)
        if options.self_test:
            netlist_path = break_netlist(netlist_path, folder)
        tools.log(TOOL, f"netlist {netlist_path}")

        # Find the controller outputs
        netlist = tools.Netlist(netlist_path)
        nets = {bit for instance in netlist.instances for bits in instance.pins.values() for bit in bits}
        probes = []
        watched = []
        for domain, prefix in CONTROLLERS.items():
            mux = netlist.find(f"{prefix}.u_clock_mux")
            if mux is None or "X" not in mux.pins:
                tools.abort(TOOL, f"{prefix}.u_clock_mux not found in the netlist")
            probes.append(f"assign {domain}_clock = {tools.net_reference(netlist, mux.pins['X'][0])};")
            tools.log(TOOL, f"{domain} controller output net {mux.pins['X'][0]}")

            # Watch the burst flop and the trigger edge detector, by net name or else by the flop's output
            # Repair can rename a flop's output net when it buffers it, while the flop keeps its name.
            names = {}
            for key, signal in (("burst", "burst"), ("synced", "trigger_synced"), ("previous", "trigger_previous")):
                flop = netlist.find(f"{prefix}.{signal}_reg")
                if f"{prefix}.{signal}" in nets:
                    names[key] = f"{prefix}.{signal}"
                elif flop is not None and flop.pins.get("Q"):
                    names[key] = flop.pins["Q"][0]
            if len(names) == 3:
                references = {key: tools.net_reference(netlist, name) for key, name in names.items()}
                probes.append(f"assign {domain}_burst = {references['burst']};")
                probes.append(f"assign {domain}_trigger_rise = {references['synced']} & ~{references['previous']};")
                watched.append(domain)
            else:
                probes.append(f"assign {domain}_burst = 1'b0;")
                probes.append(f"assign {domain}_trigger_rise = 1'b0;")
                tools.log(TOOL, f"{domain} burst and trigger flops not found, so triggers inside a burst are judged "
                                "by pulse counts alone")
        (folder / "probes.vh").write_text("\n".join(probes) + "\n")
        chains = [len(netlist.port_bits(name)) for name in ("scan_fe_in", "scan_core_in")]

        # Compile once, run each seed
        sources = [Path(__file__).resolve().parent / "controller_tb.sv", *tools.cell_models(),
                   *tools.sram_models(folder), netlist_path.resolve()]
        image = tools.icarus(TOOL, folder, "controller_tb", sources,
                             defines=[f"SCAN_FE_CHAINS={chains[0]}", f"SCAN_CORE_CHAINS={chains[1]}"])
        failures = []
        for seed in range(1, options.seeds + 1):
            tools.log(TOOL, f"seed {seed}: simulating")
            code, lines = tools.simulate(TOOL, folder, image, [f"+seed={seed}"], name=f"seed_{seed}")
            if code != 0:
                failures.append(f"seed {seed}: vvp exit {code}")
                continue
            edges, marks, rises = parse_log(lines)
            failures += check_run(edges, marks, rises, watched, seed)
    except tools.CheckError as error:
        tools.abort(TOOL, str(error))
    except Exception as error:
        tools.abort(TOOL, f"internal error: {error!r}")
    if options.self_test:
        tools.finish_self_test(TOOL, failures, "the clk_fe gate as an AND gate",
                               r"^seed \d+: (fe (high|low) phase|\S+ gives \d+ fe pulses|burst_fe_\S+ gives)")
    tools.finish(TOOL, failures)


if __name__ == "__main__":
    main()
