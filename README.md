# Citrine-SRP

Citrine-SRP is the surveillance receive processor of an airborne collision-avoidance
computer. It takes channel-interleaved I/Q samples from a four-element directional
antenna, finds 1090 MHz reply pulses and Mode S messages, frames and degarbles Mode C
replies, associates every reply with a 64-entry track file, filters range and altitude,
and raises traffic and resolution advisories for the host. It is one flat block on
sky130_fd_sc_hd with eight OpenRAM SRAM macros, clocked at 96 MHz (clk_fe) and 80 MHz
(clk_core), with a 25 MHz scan clock, and is timed in three modes (func, shift, capture).

![Final layout of signoff-12](runs/routed.png)

The final layout of signoff-12 (commit 1cf32a4): met1 blue, met2 red, met3 green, met4
yellow, the met5 straps gray (flow/routed_picture.py, from the GDS).

## Status

**Release 1.0 (v1.0, commit 283d4e9) passed the `signoff` command but is not signed off on the
clock insertion target.** On sign-off's own extraction at ss (the kit's maximum rules and
sign-off's cut resistances) tools/clock_tree_report.py reads clk_core 3.513 ns and scan_clk in
shift 3.547 ns on v1.0's final database, against 3.5 ns. The report had used the flow
platform's rcx_patterns.rules, which read 0.1 ns earlier; it now extracts with the kit's rules
of the corner that it reports (runs/cts-trial-9.rst).

The current flow meets the target. Its clock trees take buf_16 at the levels above the leaves,
on the memory branches and at each controller's output, and a tree point on a macro moves to
the nearest free point on a row. Its layout run, signoff-12 (`make signoff SIGNOFF_ARGS=--record`
from a clean checkout of commit 1cf32a4 with the locked limits beside it, runs/signoff-12.rst),
reads 2.944, 3.394 and 3.430 ns of insertion and 0.150, 0.425 and 0.425 ns of skew on the
kit's rules. Sign-off passed 29 checks and failed only rebuilt, because handoff/ still held
v1.0's views. handoff/ now holds signoff-12's views with the timing models of views-1
(below).

tools/integration_check.py failed on signoff-12's views by 10 ps beyond its 0.1 ns tolerance
at ss. The cause was read: the timing models had been taken at sharp edges on every pin, while
the neighbor's buf_4 gives host_rx_valid's pin 0.42 ns and clk_core's 0.156 ns at ss. The
models now carry each input's setup and hold as a table over the pin's transition and take the
clock pins at the neighbor's transition (runs/views-1.rst); the check passes with the model
within 0.030 ns of flat timing at every corner, and handoff/ holds these models.

**Release 1.0.1 is not done.** Its run, signoff-13 (a clean `make signoff
SIGNOFF_ARGS=--record` of commit 333b7ba, runs/signoff-13.rst), built signoff-12's layout and
views byte for byte and passed 29 sign-off checks and 14 of 15 own scripts, integration_check
included, but sign-off's rebuilt check failed: the new model step had left three working SDC
files in the hand-off folder. Commit f8a3094 moves them out; with the three files moved out of
signoff-13's build, `signoff run --release` on it gives SIGNOFF PASS (31 passed, rebuilt 8 of
8, record 16 of 16), which is no release run, since that build is not f8a3094's own. The
release run of a commit with that fix, `signoff run --release` on its build and the tag v1.0.1
are still to be made. The figures below name their run and commit; signoff-13 repeats signoff-12's figures. The RTL is
frozen at commit f79425a (runs/freeze.rst).

| Target | Limit | Measured | Run, commit |
|---|---|---|---|
| `make signoff` | SIGNOFF PASS | SIGNOFF FAIL, 29 checks pass, 4 not applicable, rebuilt failed on three working files left in the hand-off folder (8 of 8 with them moved out) | signoff-13, 333b7ba |
| Testbench, twelve runs under `signoff` | all pass, under 40 s | 12 of 12 | signoff-12, 1cf32a4 |
| Line and branch coverage | 90% | 98.5%, 96.8% | signoff-12, 1cf32a4 |
| Mutants caught (all modules, control logic) | 85%, 70% | 27 of 30 (90%; two more proved equivalent, one set aside), 17 of 20 (85%) | signoff-12, 1cf32a4 |
| Association cycles per reply | at most 8.0 | 4.609 | signoff-12, 1cf32a4 |
| Cells after synthesis | at most 74,000 | 58,588 | signoff-12, 1cf32a4 |
| Starting utilization; outline aspect | 45%; 1.3 | 45.1%; 1.299 | signoff-12, 1cf32a4 |
| Die area | at most 5,100,000 um2 | 5,099,641 um2 | signoff-12, 1cf32a4 |
| Scan chains (clk_fe, clk_core) | at most 300 flops each | 12 of at most 259, 24 of at most 283 | signoff-12, 1cf32a4 |
| Global-route overflow | 0 | 0 | signoff-12, 1cf32a4 |
| Detailed-route violations | 0 | 0 | signoff-12, 1cf32a4 |
| Setup, every mode and corner, extracted | 0 ns | +0.191 ns (func and capture, ss) | signoff-12, 1cf32a4 |
| Hold, every mode and corner, extracted | 0 ns | +0.030 ns (shift, ff) | signoff-12, 1cf32a4 |
| Antenna nets | 0 | 0 | signoff-12, 1cf32a4 |
| Transition at ss | 0.5 ns | 0 pins over; worst 0.331 ns (u_pulse_list_1.u_macro/addr1[0], a tied-off read port) | signoff-12, 1cf32a4 |
| Clock edges at tt, port skew | 150 ps, 0.5 ns | 147.3 ps; port skew at most 0.182 ns | signoff-12, 1cf32a4 |
| Clock insertion with memory pins (clk_fe, clk_core, scan_clk in shift), kit's maximum extraction at ss | 3.5 ns (3.40 aimed) | 2.944, 3.394, 3.430 ns (v1.0: 3.039, **3.513**, **3.547**) | signoff-12, 1cf32a4 |
| Clock skew with memory pins (same clocks and extraction) | 0.6 ns | 0.150, 0.425, 0.425 ns | signoff-12, 1cf32a4 |
| Memory input transition at ss, pins that switch | 0.15 ns aimed | at most 0.095 ns (the tied-off read ports' pins reach 0.331 ns and carry no timing) | signoff-12, 1cf32a4 |
| Static IR drop | 3% | 0.165% at 150.5 mW | signoff-12, 1cf32a4 |
| DRC, LVS, placement, routing, grid, macros, netlist checks | pass | pass | signoff-12, 1cf32a4 |
| Hand-off views equal to the rebuilt ones | Liberty within 1% | every view byte-equal; the check failed on three extra working files, and passes 8 of 8 with them moved out | signoff-13, 333b7ba |
| Own scripts: scan shift, four-state reset, controller and voter simulations, clock insertion and skew, floorplan and scan targets, integration check | pass | 14 of 15 runs pass (integration_check: model within 0.030 ns of flat); the signoff run failed on rebuilt | signoff-13, 333b7ba |
| CI on a fresh clone, empty HOME | 20 minutes aimed | 12:29 (niced, beside release-check-1) | ci-5, f8a3094 |

### Closed

- Specification, interface and review (doc/), the reference model, the RTL at full size and a
  testbench of twelve runs that passes under `signoff`.
- Constraints for func, shift and capture; the frozen outline and floorplan (macros in three
  rows, the track halves in the east column with a kept gap).
- `make signoff` builds the GDS from the RTL, runs `signoff` in every mode at ss, tt and ff,
  the hand-off views and the project's own scripts, each with a self-test that must see its
  planted fault; from a clean checkout it takes about 3 h 20 min at 8 threads.
- The flow's own clock trees (runs/cts-trial-8.rst, runs/cts-trial-9.rst): in signoff-12
  insertion and skew within 3.5 ns and 0.6 ns on every clock with the memory pins on the
  kit's maximum extraction, clock edges at tt within 150 ps, no pin over the slew limit.
- Setup and hold met in every mode and corner on extracted parasitics; no antenna net; DRC,
  LVS, IR drop, power, placement, routing and the netlist checks pass.
- Hand-off views (doc/integration.rst) built by `make views`, committed in handoff/ from
  signoff-12's build and equal to it.
- Repeatability: at 8 threads, signoff-11's routed database is byte-equal to signoff-9's;
  release-1.0 and signoff-11 built the same layout, GDS, DEF and netlist byte for byte, and
  their databases differ only in the order of a few stored ids (runs/repeat-2.rst); CI's
  placement equals the clean run's (repeat-1).

### Open

The first item is open; the others are weaknesses, not failed checks:

- **Release 1.0.1 not done**: v1.0 misses the insertion target; the fix has two clean layout
  runs (signoff-12, signoff-13) that build the same layout, but no run of a commit with
  f8a3094's fix has passed sign-off, and there is no tag v1.0.1.
- The timing models read an input's hold up to 0.027 ns optimistic at ss (host_rx_data[16],
  a long pin net; views-1), inside the integration check's 0.1 ns; their clock arcs hold for
  the neighbor's transition on the clock pins only (doc/integration.rst).
- scan_clk in shift reaches 3.430 ns, 30 ps over the 3.40 ns aimed (the limit is 3.5 ns), and
  the clock tree after the controller takes 2.2 ns against its 1.6 ns budget.
- The ECO's leaf moves (flow/clock_balance.tcl) still take the nearest edge of one macro box
  without a row check; in signoff-12 legalization moved one leaf 134 um (review row R4-2). With
  the row check (eco-trial-3) that leaf landed where it was sent, but the layout failed
  sign-off's clock edges at tt by 0.69 ps on an unmoved leaf, whose margin at tt is 3 ps in
  signoff-12; the change was not taken.
- The memory timing rests on extrapolated typical tables and is an estimate
  (doc/specification.rst, Memories).
- Review findings R3-4 (the functional clock gate's enable takes scan_mode untimed) and R3-5
  (scan_en's spread is bounded by tester rules in doc/interface.rst), both minor.
- Mutants: 27 of 30 caught, 17 of 20 in control logic; runs/mutants-3.rst gives the reason
  for each survivor.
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
| `signoff run signoff/citrine_srp.toml --release --out DIR` | the release bars on a finished build: every check, nothing open |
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
