# Citrine-SRP

Citrine-SRP is the surveillance receive processor of an airborne collision-avoidance
computer. It takes channel-interleaved I/Q samples from a four-element directional
antenna, finds 1090 MHz reply pulses and Mode S messages, frames and degarbles Mode C
replies, associates every reply with a 64-entry track file, filters range and altitude,
and raises traffic and resolution advisories for the host. It is one flat block on
sky130_fd_sc_hd with eight OpenRAM SRAM macros, clocked at 96 MHz (clk_fe) and 80 MHz
(clk_core), with a 25 MHz scan clock, and is timed in three modes (func, shift, capture).

![Placed design](runs/placed.png)

The picture shows the placed design of run place-7 (commit 17a04e1): the north and
south macro rows, the two track halves stacked in the east column with a 100 um gap
between them, the bus channel at x = 693 to 873 um, and the standard cells colored by
unit.

## Status

The design is **not signed off**, and no `signoff run` of the whole design has been
made yet. The flow runs through clock trees and global routing on the current
floorplan. Detailed routing, the ECO stage, the final database, the GDS and
`make signoff` are written but have not yet completed on the full design. The RTL is not
frozen. Figures name the run (its record is in runs/) and the commit it was built from.
The RTL, constraints and flow through global routing of this README's commit are those
of commit ab05a4d, so the place-7, cts-2 and route-2 figures stand for them; rows that
name an earlier commit come from an earlier netlist, floorplan or flow.

| Target | Limit | Measured | Run, commit |
|---|---|---|---|
| Bench, twelve runs under `signoff` | all pass, under 40 s | 12 of 12 pass (bench 17 of 17 items) | ci_function, 7069f42 |
| Coverage of lines and branches | 90% | 98.4% and 96.7% | ci_function, 7069f42 |
| Mutants caught, all modules and control | 26 of 30, 14 of 20 | 27 of 30, 17 of 20 | mutants-3, 3ded857 |
| assoc_cycles_per_reply (workload) | at most 8.0 | 4.609 | ci_function, 7069f42 |
| Cells after synthesis | ceiling 74,000 (37,000 planned) | 58,596 (478,391 um2) at 8 comparators | place-7, 17a04e1 |
| Starting utilization, cells and macros | 45% | 45.1% | place-7, 17a04e1 |
| Outline, north-south to east-west | 1.3 | 1.299 (core 1,962.4 x 2,548.6 um) | place-7, 17a04e1 |
| Scan chains | at most 300 flops, one domain each | clk_fe 12 of at most 259, clk_core 24 of at most 283 | place-7, 17a04e1 |
| Placed setup WNS at ss, clk_core | -0.625 ns or better | +0.453 ns | place-7, 17a04e1 |
| Placed setup WNS at ss, clk_fe | -0.52 ns or better | +1.083 ns | place-7, 17a04e1 |
| Setup WNS at ss after the clock trees (clk_fe, clk_core) | 0 | +0.988, +0.337 ns | cts-2, 17a04e1 |
| Hold WNS at ff after the clock trees (clk_fe, clk_core, shift) | 0 | +0.069, +0.054, +0.050 ns | cts-2, 17a04e1 |
| Clock insertion at ss with the memory pins, controller included (clk_fe, clk_core, scan_clk in shift) | 3.5 ns | **3.651, 4.733, 5.448 ns** | cts-2, 17a04e1, tools/clock_tree_report.py |
| Clock skew at ss with the memory pins (clk_fe, clk_core, scan_clk in shift) | 0.6 ns | 0.524, **0.951, 1.860 ns** | cts-2, 17a04e1, tools/clock_tree_report.py |
| Global-route overflow | 0 | **49** after repair and a second route of 30 iterations | route-2, ab05a4d |
| Setup WNS at ss on global-route parasitics (clk_fe, clk_core) | 0 | before repair -0.360, **-3.435 ns**; clk_core **-1.097 ns** after it (13 endpoints, association's comparators) | route-2, ab05a4d |
| `signoff run --early` on the placed database | pass | placement, exceptions, sdc (31 items), constrained (26 items) pass | ci_flow, 17a04e1 |
| `signoff --only structure,equiv,crossings,gatesim` on the clock-tree database (scan, trees and repair in) | pass | structure 6 of 6, equiv 6 of 6, crossings 12 of 12, gatesim 24 of 24 (the twelve bench runs on the netlist) | cts-2, 17a04e1 |
| Routing, DRC, LVS, antennas, IR drop, power, the full `signoff run` | | not run | |

### Closed

- Specification, interface and review documents (doc/), the reference model, the full
  RTL at 8 comparators with all eight macros, and the testbench of twelve runs, which
  passes under `signoff` with 98.4% of lines and 96.7% of branches covered.
- Constraints for func, shift and capture, which `signoff run --early` passes.
- Placed timing within 5% of both periods at ss: mapping the front-end units, the tracker
  and association as modules of their own in ABC removed the ripple adders that had
  missed clk_fe (runs/synth-2.rst, place-5.rst).
- A floorplan that routes globally: the track halves stand in the east column, and the
  middle of the die is open (runs/route-1.rst, place-6.rst, floorplan-2.rst).
- Clock trees below both controllers, with the memory clock pins hung on their own
  buffers beside the leaves, and hold repaired on the shift paths under the shift
  constraints (runs/cts-1.rst).
- The scan enable and scan_mode nets are buffered at the clock-tree repair; case
  analysis had left scan_enable with about 9,900 loads on one buffer.
- Sign-off configuration: the memories' run-time LEF copies, their pins under
  `[[timing.macro_pin]]`, the crossings (the functional and test modes apart), and the
  supply feed points at the die edge (tools/power_sources.py).
- The project's own scripts run by `make signoff_scripts` (flow/signoff.mk), each with a
  self-test that must see its planted fault: scan shift, four-state reset, controller
  and voter netlist simulations, clock skew and insertion, floorplan and scan targets.

### Open

- **Routing**: detailed routing, the ECO, the final database and GDS
  (flow/detailed_route.tcl, eco.tcl, final.tcl, gds.py) have not completed on the full
  design. Global routing leaves 49 overflows, and clk_core misses setup by 1.097 ns on
  global-route parasitics after repair, in association's comparators (route-2). Antenna
  repair found 1,531 violations on the global routes and was still rerouting after 20
  minutes, like the incremental repair before it (route-2). flow/gds.py has run on a placed
  DEF of the full design and on a small routed one, and flow/eco.tcl not at all.
- **Full sign-off**: no `signoff run` of the whole design, hence no figures yet for
  DRC, LVS, antennas, IR drop, power or timing with extracted parasitics, and no pending
  rows for them.
- **Floorplan departs from the plan**: the track halves no longer form a middle row
  (runs/floorplan-2.rst). The outline is unchanged.
- **Clock trees** (review finding 11): tools/clock_tree_report.py on the cts-2 database
  at ss, placement estimates, fails five limits: insertion 3.651 ns on clk_fe, 4.733 ns
  on clk_core and 5.448 ns on scan_clk in shift, against 3.5 ns, and skew 0.951 ns on
  clk_core and 1.860 ns on scan_clk, against 0.6 ns. The controllers alone take 1.3 to
  2.0 ns at ss. The trees are built by the tool's own clustering from the east-edge
  controller; a placed trunk has not been tried.
- **Mutants**: 27 of 30 over all modules and 17 of 20 in control logic are caught
  (mutants-3). The six survivors cannot be seen at a port in documented operation, and
  runs/mutants-3.rst gives the reason for each. The test that catches the framer mutant
  measures the scan period against the bench's own 300-cycle allowance, not a specified
  figure (runs/mutants-2.rst).
- **Scan outputs** can be unknown after reset: chain 23 of clk_core ends on a flop that
  has a reset but loads memory read data, which is unknown until first read
  (tools/reset_x_sim.py on a clock-tree netlist).
- **Port budgets in shift**: the locked limits give no budget in shift, nor for the scan
  data ports in any mode; those ports are bounded by set_max_delay and set_min_delay.
- **Repeatability**: two placements of commit 17a04e1 at 8 threads gave clk_core
  +0.453 ns and +0.915 ns at ss (place-7 and the CI run of ci_flow); the cause has not
  been found.
- resets_min sweeps the front-end reset start every fourth clk_fe cycle of a transfer
  and the core reset at four offsets, not every cycle. Front-end losses are internal
  strobes only.
- The comparator count is 8 although every count in the allowed range exceeds the
  37,000-cell estimate; 4 would break the throughput goal (runs/synth-1.rst).
- CI takes about 55 minutes against an aim of 20.
- Not started: the RTL freeze, power and IR drop, and the hand-off views.

## Using the repository

You need the installed `signoff` command (the project's sign-off), OpenROAD, Yosys with
read_slang, Verilator, Icarus Verilog, KLayout, Python 3 with pytest, and the sky130A
PDK with sky130_fd_sc_hd and the sky130 SRAM macros under `$PDK_ROOT`. ORFS's sky130hd
platform files in `$FLOW_HOME` are read for the technology LEF and setRC.

| Command | What it does |
|---|---|
| `make ci` | the test command: the model's self-test, `signoff run --only lock,design,bench,coverage,mutants`, the flow through placement with its checks, the floorplan check and its deliberate failures, and `signoff run --early` on the placed database |
| `make synth`, `make floorplan`, `make place` | one flow stage each, rerun only when the content of its inputs changes |
| `make cts`, `make global_route`, `make detailed_route`, `make eco`, `make final` | clock trees and repair, global routing with repair, antennas and fill, detailed routing, the timing ECO on the routed database, and the final database, netlist, DEF and GDS |
| `make signoff` | the GDS, a full `signoff run` and the project's own scripts on the final results (`make signoff_scripts` runs the scripts alone) |
| `make power_sources` | rewrites the supply feed points for sign-off from the power grid |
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
