# Citrine-SRP

Citrine-SRP is the surveillance receive processor of an airborne collision-avoidance
computer. It takes channel-interleaved I/Q samples from a four-element directional
antenna, finds 1090 MHz reply pulses and Mode S messages, frames and degarbles Mode C
replies, associates every reply with a 64-entry track file, filters range and altitude,
and raises traffic and resolution advisories for the host. It is one flat block on
sky130_fd_sc_hd with eight OpenRAM SRAM macros, clocked at 96 MHz (clk_fe) and 80 MHz
(clk_core), with a 25 MHz scan clock, and is timed in three modes (func, shift, capture).

![Final layout of signoff-7](runs/routed.png)

The final layout of signoff-7 (commit 4210cec): met1 blue, met2 red, met3 green, met4
yellow, the met5 straps gray (flow/routed_picture.py, from the GDS).

## Status

The design is **not signed off**. The last clean `make signoff` that reached a verdict is
signoff-7 (commit 4210cec): SIGNOFF FAIL, 26 checks passed, 39 slew pins at ss and 3 antenna
nets missed, and the project's clock script failed insertion and skew. The flow has changed
since (its own clock trees kept clear of the macros, a buffer at every memory input, an ECO of
two rounds that balances the clock leaves and routes only the nets it touched, the hand-off
views), and those changes have been through trial runs on signoff-7's placement only
(cts-trial-6, cts-trial-7, eco-trial-2). Sign-off of the trial build gave SIGNOFF FAIL with 26
checks passed, and the project's own scripts all passed on it. The figures below name the run (its record is in
runs/) and the commit it was built from. The RTL is frozen at commit f79425a (runs/freeze.rst).

| Target | Limit | Measured | Run, commit |
|---|---|---|---|
| Testbench, twelve runs under `signoff` | all pass, under 40 s | 12 of 12 | ci_function, 7069f42 |
| Line and branch coverage | 90% | 98.5%, 96.8% | mutants-3, 3ded857 |
| Mutants caught (all modules, control logic) | 26 of 30, 14 of 20 | 27 of 30, 17 of 20 | mutants-3, 3ded857 |
| Association cycles per reply | at most 8.0 | 4.609 | ci_function, 7069f42 |
| Cells after synthesis | at most 74,000 | 58,588 | signoff-7, 4210cec |
| Starting utilization; outline aspect | 45%; 1.3 | 45.1%; 1.299 | freeze, route-4 |
| Die area | at most 5,100,000 um2 | 5,099,600 um2 | `signoff run --only lock,goals`, 785eaf8 |
| Scan chains (clk_fe, clk_core) | at most 300 flops each | 12 of at most 259, 24 of at most 283 | place-8, 783863e |
| Global-route overflow | 0 | 0 | signoff-7, 4210cec |
| Detailed-route violations | 0 | 0 | signoff-7, 4210cec |
| Setup, every mode and corner, extracted | 0 ns | +0.124 ns; trial build +0.106 ns | signoff-7, 4210cec; eco-trial-2, 2544048 |
| Hold, every mode and corner, extracted | 0 ns | +0.031 ns (shift, ff); trial build +0.031 ns | signoff-7, 4210cec; eco-trial-2, 2544048 |
| Antenna nets | 0 | **3**; trial build 0 | signoff-7, 4210cec; eco-trial-2, 2544048 |
| Transition at ss | 0.5 ns | **39 pins over** (worst 0.600 ns); trial build **2 pins** (0.572 ns, a memory clock branch) | signoff-7, 4210cec; eco-trial-2, 2544048 |
| Clock edges at tt, port skew | 150 ps, 0.5 ns | pass (130.7 ps); trial build **11 pins over** (252 ps), port skew passes | signoff-7, 4210cec; eco-trial-2, 2544048 |
| Clock insertion with memory pins (clk_fe, clk_core, scan_clk in shift) | 3.5 ns | 3.277, **4.570, 4.995 ns**; trial build 3.000, 3.398, 3.429 ns (on the kit's max-corner extraction 3.038, **3.520, 3.553 ns**) | signoff-7, 4210cec; eco-trial-2, 2544048 |
| Clock skew with memory pins (same clocks) | 0.6 ns | 0.262, **0.914, 1.621 ns**; trial build 0.185, 0.337, 0.367 ns | signoff-7, 4210cec; eco-trial-2, 2544048 |
| Memory input transition at ss | 0.15 ns aimed | 0.087 to 0.093 ns; **0.322 and 0.330 ns** on the pulse lists' edge pins | eco-trial-2, 2544048 |
| Static IR drop | 3% | 0.166% at 155.1 mW | signoff-7, 4210cec |
| DRC, LVS, placement, routing, grid, macros, netlist checks | pass | pass | signoff-7, 4210cec |
| Own scripts: scan shift, four-state reset, controller and voter simulations, clock insertion and skew, floorplan and scan targets, integration check | pass | pass, with their self-tests (signoff-7 failed the clock script) | eco-trial-2, 2544048 |
| `make signoff` from a clean checkout | SIGNOFF PASS | **SIGNOFF FAIL** (26 checks pass); trial build of the current flow: **FAIL**, 26 pass, misses in clocks, electrical and the views | signoff-7, 4210cec; eco-trial-2, 2544048 |
| CI on a fresh clone | 20 minutes aimed | 19:50 | ci-time-1, 5ae733a |

### Closed

- Specification, interface and review (doc/), the reference model, the RTL at full size and a
  testbench of twelve runs that passes under `signoff` (98.5% of lines, 96.8% of branches).
- Constraints for func, shift and capture, which `signoff run --early` passes.
- The frozen outline and floorplan: macros in three rows, the track halves in the east column
  with a kept gap, global routing without overflow (runs/floorplan-2.rst, route-4.rst).
- `make signoff` builds the GDS from the RTL, runs `signoff` in every mode at ss, tt and ff, the
  hand-off views and the project's own scripts, each with a self-test that must see its planted
  fault.
- Setup and hold met in every mode and corner on extracted parasitics; DRC, LVS, IR drop,
  power, placement, routing and the netlist checks pass (signoff-7).
- Hand-off views built by `make views` and accepted by tools/integration_check.py
  (doc/integration.rst).
- CI in about 20 minutes, with its placement equal to the clean run's (ci-time-1, repeat-1).
- An ECO of two rounds in 40 minutes: parasitics extracted per corner, clock leaves balanced
  with delay cells, slew, load, setup and hold repaired, and only the changed nets and the reset
  nets routed again (eco-trial-2). On the trial build it left no antenna net.

### Open

- **No clean run of the current flow.** A clean run now takes about four hours: to the routed
  database in under two, the ECO's two rounds in 40 minutes (eco-trial-2), the views and an
  hour of sign-off beside the own scripts. The trial build of eco-trial-2 (the current flow on
  signoff-7's placement) gave SIGNOFF FAIL with 26 checks passed; its misses stand in
  signoff/pending, under which antenna passes and clocks, electrical and rebuilt are open on
  that build.
- **Clock edges at tt**: 11 register clock pins over 150 ps (252 ps), on a leaf that drives six
  registers in the track gap from 430 um away (cts-trial-7).
- **Slew at ss**: 2 pins at 0.572 ns, the branch of 682 um to u_track_range.u_macro/clk1 and its
  antenna diode. Two tree variants aimed at this and the edges above made the rest of the tree
  later and were not kept (cts-trial-7).
- **Clock insertion margin**: the project's clock script passes on the trial build (clk_core
  3.398 ns, scan_clk in shift 3.429 ns) with the platform's extraction rules, which it has always
  used; on the kit's max-corner extraction, which the ECO uses, the same build reads 3.520 and
  3.553 ns against 3.5 ns.
- **Memory input transitions**: the pulse lists' four port-1 pins on the faces flush with the
  core edge read 0.32 to 0.33 ns against the 0.15 ns aimed. The memory timing rests on
  extrapolated typical tables and is an estimate (doc/specification.rst, Memories).
- **Committed views are signoff-7's**: `signoff`'s rebuilt check fails on a run of a changed
  flow until `make views_commit` renews handoff/.
- Review findings R3-4 (the functional clock gate's enable takes scan_mode untimed) and R3-5
  (scan_en's spread is bounded by tester rules in doc/interface.rst), both minor.
- Mutants: 27 of 30 and 17 of 20 in control logic are caught; runs/mutants-3.rst gives the
  reason for each survivor.
- The comparator count is 8, so the cell count exceeds the 37,000 estimate; 4 would break
  the throughput goal (runs/synth-1.rst).

## Using the repository

You need the installed `signoff` command (the project's sign-off), OpenROAD, Yosys with
read_slang, Verilator, Icarus Verilog, KLayout, Python 3 with pytest, and the sky130A
PDK with sky130_fd_sc_hd and the sky130 SRAM macros under `$PDK_ROOT`. ORFS's sky130hd
platform files in `$FLOW_HOME` are read for the technology LEF and setRC.

| Command | What it does |
|---|---|
| `make ci` | the test command: the model's self-test, `signoff run --only lock,design,bench,coverage,mutants`, the flow through placement with its checks, the floorplan check and its deliberate failures, and `signoff run --early` on the placed database |
| `make synth`, `make floorplan`, `make place` | one flow stage each, rerun only when the content of its inputs changes |
| `make cts`, `make global_route`, `make detailed_route`, `make eco`, `make final` | clock trees and repair, global routing with repair, detailed routing with antenna repair and fill, the ECO on the routed database (parasitics extracted per corner, slew, capacitance, setup and hold repair, a buffer at the driver of each net still over a limit, delay cells ahead of early clock leaves, the changed nets and the reset nets routed again with the others kept, antennas and fill), and the final database, netlist, DEF and GDS |
| `make signoff` | the GDS, a full `signoff run` and the project's own scripts on the final results (`make signoff_scripts` runs the scripts alone; `SIGNOFF_ARGS=--record` renews runs/signoff.csv) |
| `make power_sources` | rewrites the supply feed points for sign-off from the power grid |
| `make views`, `make views_commit`, `make integration_check` | the hand-off views from the final database, the copy of the committed ones into handoff/, and the integration check with its self-test |
| `make ci_place` | CI's wirelength-driven placement, under build/citrine_srp/ci |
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
