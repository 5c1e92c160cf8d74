# Citrine-SRP

Citrine-SRP is the surveillance receive processor of an airborne collision-avoidance
computer. It takes channel-interleaved I/Q samples from a four-element directional
antenna, finds 1090 MHz reply pulses and Mode S messages, frames and degarbles Mode C
replies, associates every reply with a 64-entry track file, filters range and altitude,
and raises traffic and resolution advisories for the host. It is one flat block on
sky130_fd_sc_hd with eight OpenRAM SRAM macros, clocked at 96 MHz (clk_fe) and 80 MHz
(clk_core), with a 25 MHz scan clock, and is timed in three modes (func, shift, capture).

![Placed design](runs/placed.png)

The picture shows the placed design of run place-3 (commit 80a456a): the three macro
rows, the bus channel at x = 693 to 873 um and the standard cells, colored by unit.

## Status

The design is **not signed off**. The RTL is complete at full size and passes its bench
under `signoff`; the flow runs through placement. Routing, the clock trees, GDS and the
full sign-off run have not been done yet. The RTL is not frozen. The RTL, constraints and flow
of this README's commit are those of commit 80a456a, so the place-3 figures stand for
them; rows that name an earlier commit come from an earlier RTL.

Figures name the run (its record is in runs/) and the commit it was built from.

| Target | Limit | Measured | Run, commit |
|---|---|---|---|
| Bench, twelve runs under `signoff` | all pass, under 40 s | 12 of 12 pass, 29 s | ci_function, 2d04dd0 |
| Coverage of lines and branches | 90% | 98.4% and 96.7% | ci_function, 2d04dd0 |
| Mutants caught, all modules and control | 26 of 30, 14 of 20 | **23 of 30**, 16 of 20 | ci_function, 2d04dd0 |
| assoc_cycles_per_reply (workload) | at most 8.0 | 4.609 (mean wait of a reply for its comparator slot; 8 at full flood) | ci_function, 2d04dd0 |
| Cells after synthesis | ceiling 74,000 (37,000 planned) | 57,433 at 8 comparators | place-3, 80a456a |
| Starting utilization, cells and macros | 45% | 45.0% | place-3, 80a456a |
| Outline, north-south to east-west | 1.3 | 1.300 (core 1,959.1 x 2,545.9 um) | place-3, 80a456a |
| Scan chains | at most 300 flops, one domain each | clk_fe 12 of at most 257, clk_core 24 of at most 282 | place-3, 80a456a |
| Placed setup WNS at ss, clk_core | -0.625 ns or better | -0.070 ns | place-3, 80a456a |
| Placed setup WNS at ss, clk_fe | -0.52 ns or better | **-0.562 ns** (5 endpoints, all in the bearing engine) | place-3, 80a456a |
| Placed hold WNS at ff | 0 or better | +0.090 ns | place-3, 80a456a |
| Bus legs at ss (north, middle, south) | met | +5.09, +6.73, +4.81 ns | place-2, fbfd37d |
| SRAM input pin transition at ss | 0.04 ns (macro limit) | **0.484 ns** worst driven pin | place-2, fbfd37d |
| Clock insertion, trial tree (clk_fe, clk_core) | 3.5 ns | **4.35, 7.01 ns** | cts-trial-2, fbfd37d |
| Clock skew, trial tree (clk_fe, clk_core) | 0.6 ns | 0.22, **4.14 ns** | cts-trial-2, fbfd37d |
| `signoff run --early` on the placed database | pass | exceptions, constrained (26 items), sdc (31 items) and taps pass in all three modes | place-3, 80a456a |
| Routing, DRC, LVS, antennas, IR drop, power | | not run | |


### Closed

- Specification, interface and review documents (doc/), with the second review's five
  cases designed in: separate capture triggers per controller, a window extension so
  Mode C replies at the window end stay in one list, a core reset aborting the front
  end's window, a peer-reset synchronous clear in the domain that keeps running, and an
  acknowledged alarm crossing.
- The full RTL at 8 comparators, all units and all eight macros, and the reference model.
- The testbench: twelve runs, written from the specification, pass under `signoff`
  (bench 17 of 17); coverage passes with 98.4% of lines and 96.7% of branches.
- Constraints for func, shift and capture; `signoff run --early` passes lock, sdc,
  constrained, exceptions and taps in every mode (run place-2).
- The flow through placement with the floorplan of the plan, scan replacement and
  stitching by location (clk_fe 12 chains of at most 257 flops, clk_core 24 of at most
  282), the power grid, and the floorplan check with its deliberate failures.
- Own netlist checks (tools/): controller simulation, voter upset, four-state reset,
  scan shift through all 36 chains and clock skew and insertion, each seen to fail on a
  deliberate fault.

### Open

- **clk_fe placed timing**: -0.562 ns at ss (place-3) misses the target of -0.52 ns by
  0.04 ns, on the bearing engine's 20-bit add. A carry-select adder made it worse
  (-0.774 ns, place-4) and was taken back; the next step is a third cycle per
  iteration (runs/place-4.rst).
- **Mutants**: 23 of 30 caught over all modules at commit 2d04dd0 (24 at 8316aae), against 26 (signoff/pending). The
  control draw passes (16 of 20). Survivors are discussed in runs/mutants-1.rst.
- **Trial clock tree** (review finding 11): insertion 4.35 ns on clk_fe and 7.01 ns on
  clk_core against 3.5 ns, and 4.14 ns of skew on clk_core (run cts-trial-2). The
  controller cells alone take 0.85 ns at ss, above the plan's 0.6 ns share.
  flow/cts_trial.tcl reads falling-edge arrivals for most sinks and prints totals that
  are too low; the figures in runs/cts-trial-2.rst were read from rising arrivals.
- **Global routing** on the placed database overflowed (H 4,145, V 3,441 gcells, run
  place-2), first over u_track_range. Detailed routing has not been tried.
- **Port budgets in shift**: the locked limits give no input or output budget in shift,
  nor for the scan data ports in any mode, while the plan gives scan data ports 10 ns
  against scan_clk. Those ports are bounded by set_max_delay and set_min_delay instead,
  which keeps no hold check against the tester. A `[[timing.port]]` entry for them in
  the limits would let the SDC use port delays.
- **SRAM pins**: no pin meets the macros' 0.04 ns input transition limit (worst driven
  pin 0.484 ns at ss, run place-2). The pins are not yet listed under
  `[[timing.macro_pin]]`, and `[[macro]]` does not yet name the run-time LEF copies.
- **Scan outputs** are unknown after reset in functional mode, because some chains end
  on flops without reset (tools/reset_x_sim.py fails on the stitched netlist).
- **scan_clk skew** in shift was 0.889 ns on the first trial tree (limit 0.6 ns).
- **Not counted at a port**: front-end losses (a channel out of order, a pulse lost in
  the bearing queue, an entry pushed into a full FIFO, a marker reaching an open window)
  are internal strobes only.
- **resets_min** sweeps the front-end reset start every fourth clk_fe cycle of a pulse
  transfer and the core reset at four offsets, not every cycle.
- The comparator count is 8, although all counts in the allowed range exceed the
  estimate of 37,000 cells and 4 would come nearest; 4 comparators would break the
  throughput goal of 8 cycles a reply (runs/synth-1.rst).
- Not started: clock trees, routing, antenna repair, fill, GDS, the ECO stage, the full
  `signoff run` in every mode, power and IR drop, the hand-off views and the RTL freeze.

## Using the repository

You need the installed `signoff` command (the project's sign-off), OpenROAD, Yosys with
read_slang, Verilator, Icarus Verilog, KLayout, Python 3 with pytest, and the sky130A
PDK with sky130_fd_sc_hd and the sky130 SRAM macros under `$PDK_ROOT`. ORFS's sky130hd
platform files in `$FLOW_HOME` are read for the technology LEF and setRC.

| Command | What it does |
|---|---|
| `make ci` | the test command: the model's self-test, `signoff run --only lock,design,bench,coverage,mutants`, the flow through placement with its checks, the floorplan check and its deliberate failures, and `signoff run --early` on the placed database |
| `make synth`, `make floorplan`, `make place` | one flow stage each, rerun only when the content of its inputs changes |
| `make cts_trial` | the trial clock tree against the insertion budget |
| `make reports` | placed timing per clock at ss and ff, bus legs, SRAM pin transitions, global-route overflow |
| `make check`, `make check_faults` | the floorplan and scan targets, and the same check on deliberately broken inputs |
| `make picture` | the layout picture |
| `python3 model/make_cases.py` | regenerates tests/cases from the reference model |

`build/` holds every result and is rebuilt from the committed files.

## Layout of the repository

| Folder | Contents |
|---|---|
| rtl/ | SystemVerilog, one module per file, package citrine_pkg |
| tb/ | the self-checking top-level testbench (twelve runs named by their plusargs in design.json) |
| model/ | the Python reference model, the case generator and its self-test |
| tests/cases/ | stimulus and expected results written by model/make_cases.py |
| constraints/ | SDC by mode (func.sdc, shift.sdc, capture.sdc) and the files they source, by clock and interface |
| flow/ | Yosys and OpenROAD Tcl, one script per stage, and config.tcl with the settings by stage |
| tools/ | the project's own checks: floorplan targets, scan shift, controller and voter netlist simulations, four-state reset simulation, clock skew and insertion |
| signoff/ | the sign-off configuration, the locked limits and the list of open items |
| doc/ | specification, interface, design review |
| runs/ | the run table and a record of each run that decided something |
