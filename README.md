# Citrine-SRP

Citrine-SRP is the surveillance receive processor of an airborne collision-avoidance
computer. It takes channel-interleaved I/Q samples from a four-element directional
antenna, finds 1090 MHz reply pulses and Mode S messages, frames and degarbles Mode C
replies, associates every reply with a 64-entry track file, filters range and altitude,
and raises traffic and resolution advisories for the host. It is one flat block on
sky130_fd_sc_hd with eight OpenRAM SRAM macros, clocked at 96 MHz (clk_fe) and 80 MHz
(clk_core), with a 25 MHz scan clock, and is timed in three modes (func, shift, capture).

![Final layout of signoff-10](runs/routed.png)

The final layout of signoff-10 (commit f1e43bd): met1 blue, met2 red, met3 green, met4
yellow, the met5 straps gray (flow/routed_picture.py, from the GDS).

## Status

The design is **not signed off**. `make signoff` from a clean checkout of commit a6d310d
(signoff-9) gave SIGNOFF OPEN with 27 checks passed: the clock edges at tt, one memory clock
branch's slew and the committed views open under their pending rows, and all 15 runs of the
project's own scripts passing. Commit f1e43bd then let the ECO move the two clock leaves that
drove far registers; its `make signoff` on signoff-9's routed build (signoff-10: the ECO and
everything after it redone, the stages before it signoff-9's, whose files are unchanged) gave
SIGNOFF OPEN with 28 checks passed, open only in electrical (the clk1 branch below) and in the
views, which handoff/ has held since that run (`signoff run --only rebuilt` then passes).
Commit e4097a8 then let the ECO move the leaf of that branch half way: on a trial build of
signoff-9's routes (cts-trial-8) electrical, clocks, slack and antenna all pass with nothing
pending under them, but no `make signoff` of that commit has run yet, and its views differ from
signoff-10's, which stand under a pending row until the release run renews them.
The figures below name the run (its record is in runs/) and its commit. The RTL is frozen at
commit f79425a (runs/freeze.rst).

| Target | Limit | Measured | Run, commit |
|---|---|---|---|
| Testbench, twelve runs under `signoff` | all pass, under 40 s | 12 of 12 | signoff-10, f1e43bd |
| Line and branch coverage | 90% | 98.5%, 96.8% | signoff-10, f1e43bd |
| Mutants caught (all modules, control logic) | 85%, 70% | 26 of 30 (86.7%; one more proved equivalent, one set aside), 17 of 20 | signoff-10, f1e43bd |
| Association cycles per reply | at most 8.0 | 4.609 | signoff-10, f1e43bd |
| Cells after synthesis | at most 74,000 | 58,588 | signoff-9, a6d310d |
| Starting utilization; outline aspect | 45%; 1.3 | 45.1%; 1.299 | signoff-10, f1e43bd |
| Die area | at most 5,100,000 um2 | 5,099,641 um2 | signoff-10, f1e43bd |
| Scan chains (clk_fe, clk_core) | at most 300 flops each | 12 of at most 259, 24 of at most 283 | signoff-10, f1e43bd |
| Global-route overflow | 0 | 0 | signoff-9, a6d310d |
| Detailed-route violations | 0 | 0 | signoff-10, f1e43bd |
| Setup, every mode and corner, extracted | 0 ns | +0.093 ns (func and capture, ss) | signoff-10, f1e43bd |
| Hold, every mode and corner, extracted | 0 ns | +0.031 ns (shift, ff) | signoff-10, f1e43bd |
| Antenna nets | 0 | 0 | signoff-10, f1e43bd |
| Transition at ss | 0.5 ns | **2 pins over** (0.571 ns, the u_track_range clk1 branch); trial build 0 pins | signoff-10, f1e43bd; cts-trial-8, e4097a8 |
| Clock edges at tt, port skew | 150 ps, 0.5 ns | 132.8 ps (signoff-9: **252 ps**); port skew at most 0.233 ns | signoff-10, f1e43bd |
| Clock insertion with memory pins (clk_fe, clk_core, scan_clk in shift) | 3.5 ns | 3.000, 3.401, 3.433 ns; on the kit's max-corner extraction clk_core **3.522**, scan_clk **3.556 ns** (trial build of f1e43bd's ECO), **3.501, 3.535 ns** (trial build of e4097a8) | signoff-10, f1e43bd; cts-trial-8 |
| Clock skew with memory pins (same clocks) | 0.6 ns | 0.185, 0.338, 0.371 ns | signoff-10, f1e43bd |
| Memory input transition at ss | 0.15 ns aimed | 0.087 to 0.093 ns; **0.322 and 0.330 ns** on the pulse lists' edge pins | signoff-10, f1e43bd |
| Static IR drop | 3% | 0.165% at 150.5 mW | signoff-10, f1e43bd |
| DRC, LVS, placement, routing, grid, macros, netlist checks | pass | pass | signoff-10, f1e43bd |
| Own scripts: scan shift, four-state reset, controller and voter simulations, clock insertion and skew, floorplan and scan targets, integration check | pass | 15 of 15 runs pass, with their self-tests | signoff-9, a6d310d; signoff-10, f1e43bd |
| `make signoff` | SIGNOFF PASS | **SIGNOFF OPEN**, 27 pass (clean checkout); **SIGNOFF OPEN**, 28 pass (ECO onward) | signoff-9, a6d310d; signoff-10, f1e43bd |
| CI on a fresh clone | 20 minutes aimed | 19:50 | ci-time-1, 5ae733a |

### Closed

- Specification, interface and review (doc/), the reference model, the RTL at full size and a
  testbench of twelve runs that passes under `signoff` (98.5% of lines, 96.8% of branches).
- Constraints for func, shift and capture, which `signoff run --early` passes.
- The frozen outline and floorplan: macros in three rows, the track halves in the east column
  with a kept gap, global routing without overflow (runs/floorplan-2.rst, route-4.rst).
- `make signoff` builds the GDS from the RTL, runs `signoff` in every mode at ss, tt and ff, the
  hand-off views and the project's own scripts, each with a self-test that must see its planted
  fault; from a clean checkout it takes about 3 h 20 min at 8 threads (signoff-9).
- The flow's own clock trees: insertion and skew within 3.5 ns and 0.6 ns on every clock with
  the memory pins (signoff-9, signoff-10), clock edges at tt within 150 ps (signoff-10).
- Setup and hold met in every mode and corner on extracted parasitics; no antenna net; DRC,
  LVS, IR drop, power, placement, routing and the netlist checks pass (signoff-9, signoff-10).
- Hand-off views built by `make views` from signoff-10 and committed in handoff/, accepted by
  tools/integration_check.py (doc/integration.rst).
- Repeatability: the clean run's build through detailed routing equals the trial builds made
  from signoff-7's placement (signoff-9), and CI's placement equals the clean run's (repeat-1).

### Open

- **No `make signoff` of the current commit**: signoff-10 (f1e43bd) missed the slew limit at ss
  on 2 pins (0.571 ns), the input of the leaf at u_track_range.u_macro/clk1 and its diode:
  global routing takes that 682 um branch off the clock layers to reach the pin in the track
  gap. Commit e4097a8's ECO moves that leaf half way to its branch buffer; on a trial build
  (cts-trial-8) the leaf's input reads 0.342 ns and sign-off's electrical, clocks, slack and
  antenna checks pass. The release run, from an empty folder, gives this commit's verdict, and
  signoff-10 itself is not an empty-folder run (its stages through detailed routing are
  signoff-9's).
- **Views**: handoff/ holds the views of the current flow (commit e4097a8's ECO), made by
  `make views` after the ECO and final stages were run again at 8 threads on signoff-9's
  routes; `signoff run --only rebuilt` passes on that build, 8 of 8, and the rebuilt row left
  the pending list. The release run from a clean checkout gives them their verdict.
- **Clock insertion margin**: the project's clock script passes (clk_core 3.401 ns, scan_clk in
  shift 3.433 ns) with the platform's extraction rules, which it has always used; on the kit's
  max-corner extraction, which the ECO uses, trial builds read 3.522 and 3.556 ns (f1e43bd's
  ECO) and 3.501 and 3.535 ns (e4097a8's) against 3.5 ns.
- **Memory input transitions**: the pulse lists' four port-1 pins on the faces flush with the
  core edge read 0.32 to 0.33 ns against the 0.15 ns aimed. The memory timing rests on
  extrapolated typical tables and is an estimate (doc/specification.rst, Memories).
- Review findings R3-4 (the functional clock gate's enable takes scan_mode untimed) and R3-5
  (scan_en's spread is bounded by tester rules in doc/interface.rst), both minor.
- Mutants: signoff-10 caught 26 of 30 (one more proved equivalent, one set aside) and 17 of 20
  in control logic; runs/mutants-3.rst gives the reason for each survivor.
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
