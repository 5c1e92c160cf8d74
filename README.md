# Citrine-SRP

Citrine-SRP is the surveillance receive processor of an airborne collision-avoidance
computer. It takes channel-interleaved I/Q samples from a four-element directional
antenna, finds 1090 MHz reply pulses and Mode S messages, frames and degarbles Mode C
replies, associates every reply with a 64-entry track file, filters range and altitude,
and raises traffic and resolution advisories for the host. It is one flat block on
sky130_fd_sc_hd with eight OpenRAM SRAM macros, clocked at 96 MHz (clk_fe) and 80 MHz
(clk_core), with a 25 MHz scan clock, and is timed in three modes (func, shift, capture).

![Final layout of release 1.0.1](runs/routed.png)

The final layout of release 1.0.1: drawn from signoff-12's GDS (commit 1cf32a4), which the
release run release-1.0.1 (commit 77a28f2) built again byte for byte; met1 blue, met2 red,
met3 green, met4 yellow, the met5 straps gray (flow/routed_picture.py, from the GDS).

## Status

**Release 1.0.1 (v1.0.1, commit 77a28f2) is signed off.** Its release run, release-1.0.1 (`make
signoff SIGNOFF_ARGS=--record` from a clean checkout of 77a28f2 with the locked limits beside
it, runs/release-1.0.1.rst), gave SIGNOFF PASS with 30 checks passed and all 15 own-script
runs passing, and `signoff run signoff/citrine_srp.toml --release` on its build gave SIGNOFF
PASS with 31 checks passed (rebuilt 8 of 8, record 16 of 16). The views it built are
byte-equal to handoff/.

**Release 1.1 (an ECO of release 1.0.1: level 7's second vertical threshold row above FL420)
is not signed off.** Its latest ECO run, eco1-2 (commit 3ed4ab8's scripts on release-1.0.1's
final database, runs/eco1-2.rst), passes frozen, equiv, setup and hold in every mode and corner,
LVS and gatesim, and fails sign-off's electrical check on 143 pins over the 0.5 ns slew limit at
ss (worst 0.739 ns), on released nets that the new cells load; that item stands in
signoff/pending. DRC, rtl, coverage and mutants passed on eco1-1's database (runs/eco1-1.rst),
not yet on eco1-2's, and no clean `make release_1.1` run has been made. The change is made on release 1.0.1's routed database by the scripted ECO of
doc/eco.rst (patch in eco/, sign-off configuration signoff/citrine_srp_eco1.toml), which keeps
every released cell in place, the clock trees, the pins and the outline. Its figures are in the
second table below; release 1.0.1's figures stay as they were, and `make signoff` still
rebuilds release 1.0.1.

Release 1.0 (v1.0, commit 283d4e9) passed the `signoff` command but is not signed off on the
clock insertion target: on sign-off's own extraction at ss (the kit's maximum rules) the
project's clock report reads clk_core 3.513 ns and scan_clk in shift 3.547 ns on v1.0's final
database, against 3.5 ns. The report had used the flow platform's rcx_patterns.rules, which
read 0.1 ns earlier; it now extracts with the kit's rules of the corner that it reports
(runs/cts-trial-9.rst). Release 1.0.1's clock trees take buf_16 at the levels above the
leaves, on the memory branches and at each controller's output, and a tree point on a macro
moves to the nearest free point on a row; they read 2.944, 3.394 and 3.430 ns of insertion
and 0.150, 0.425 and 0.425 ns of skew on the kit's rules. scan_clk stays 30 ps over the
3.40 ns aimed.

The timing models carry each input's setup and hold as a table over the pin's transition and
take the clock pins at the neighbor's transition (runs/views-1.rst); the integration check
passes with the model within 0.030 ns of flat timing at every corner.

The figures below come from release-1.0.1 (commit 77a28f2), except where a row names another
run. The RTL is frozen at commit f79425a (runs/freeze.rst).

| Target | Limit | Measured | Run, commit |
|---|---|---|---|
| `make signoff` | rebuilds release 1.0.1 from the RTL to the GDS, builds the hand-off views, and runs `signoff run signoff/citrine_srp.toml` beside the project's own scripts on the final results; from a clean checkout it takes about 3 h 25 min at 8 threads |
| `make eco1_sources`, `make eco1_synth` | the patched copy of the sources for release 1.1 under build/citrine_srp_eco1/src, and its synthesis with the release's script |
| `make eco1`, `make eco1_final` | the release 1.1 ECO on release 1.0.1's final database (changed pins by a miter, the cone mapped onto the database, new registers stitched, placement with the released cells locked, hold on the new paths, the release's ECO route), and its final database, netlist, DEF and GDS (doc/eco.rst) |
| `make signoff_eco1` | the ECO's hand-off views, `signoff run signoff/citrine_srp_eco1.toml` and the project's own scripts on the ECO's results |
| `make release_1.1` | `make signoff`, then `make signoff_eco1`, one after the other |
| `make eco1_views_commit` | copies the ECO's views into handoff/release-1.1/ |
| Testbench, twelve runs under `signoff` | all pass, under 40 s | 12 of 12 | release-1.0.1, 77a28f2 |
| Line and branch coverage | 90% | 98.5%, 96.8% | release-1.0.1, 77a28f2 |
| Mutants caught (all modules, control logic) | 85%, 70% | 26 of 30 (86.7%; one proved equivalent, one set aside), 17 of 20 (85%); the `--release` run on the same build 27 of 30 (two proved equivalent), 17 of 20: one equivalence proof went undecided under load | release-1.0.1, 77a28f2 |
| Association cycles per reply | at most 8.0 | 4.609 | release-1.0.1, 77a28f2 |
| Cells after synthesis | at most 74,000 | 58,588 | release-1.0.1, 77a28f2 |
| Starting utilization; outline aspect | 45%; 1.3 | 45.1%; 1.299 | release-1.0.1, 77a28f2 |
| Die area | at most 5,100,000 um2 | 5,099,641 um2 | release-1.0.1, 77a28f2 |
| Scan chains (clk_fe, clk_core) | at most 300 flops each | 12 of at most 259, 24 of at most 283 | release-1.0.1, 77a28f2 |
| Global-route overflow | 0 | 0 | release-1.0.1, 77a28f2 |
| Detailed-route violations | 0 | 0 | release-1.0.1, 77a28f2 |
| Setup, every mode and corner, extracted | 0 ns | +0.191 ns (func and capture, ss) | release-1.0.1, 77a28f2 |
| Hold, every mode and corner, extracted | 0 ns | +0.030 ns (shift, ff) | release-1.0.1, 77a28f2 |
| Antenna nets | 0 | 0 | release-1.0.1, 77a28f2 |
| Transition at ss | 0.5 ns | 0 pins over; worst 0.331 ns (u_pulse_list_1.u_macro/addr1[0], a tied-off read port) | release-1.0.1, 77a28f2 |
| Clock edges at tt, port skew | 150 ps, 0.5 ns | 147.3 ps; port skew at most 0.182 ns | release-1.0.1, 77a28f2 |
| Clock insertion with memory pins (clk_fe, clk_core, scan_clk in shift), kit's maximum extraction at ss | 3.5 ns (3.40 aimed) | 2.944, 3.394, 3.430 ns (v1.0: 3.039, **3.513**, **3.547**) | release-1.0.1, 77a28f2 |
| Clock skew with memory pins (same clocks and extraction) | 0.6 ns | 0.150, 0.425, 0.425 ns | release-1.0.1, 77a28f2 |
| Memory input transition at ss, pins that switch | 0.15 ns aimed | at most 0.095 ns (the tied-off read ports' pins reach 0.331 ns and carry no timing) | release-1.0.1, 77a28f2 |
| Static IR drop | 3% | 0.165% at 150.5 mW | release-1.0.1, 77a28f2 |
| DRC, LVS, placement, routing, grid, macros, netlist checks | pass | pass | release-1.0.1, 77a28f2 |
| Hand-off views equal to the rebuilt ones | Liberty within 1% | every view byte-equal, 8 of 8 | release-1.0.1, 77a28f2 |
| Own scripts: scan shift, four-state reset, controller and voter simulations, clock insertion and skew, floorplan and scan targets, integration check | pass | 15 of 15 runs pass (integration_check: model within 0.030 ns of flat) | release-1.0.1, 77a28f2 |
| CI on a fresh clone, empty HOME | 20 minutes aimed | 15:31 (niced, beside cts-trial-10's timing checks) | ci-6, d32cabe |

Release 1.1's figures come from eco1-2 (the ECO stage of commit 3ed4ab8 on release-1.0.1's final
database, runs/eco1-2.rst), except where a row names another run.

| Release 1.1 target | Limit | Measured | Run, commit |
|---|---|---|---|
| `signoff run signoff/citrine_srp_eco1.toml` | SIGNOFF PASS | SIGNOFF FAIL: 25 pass, electrical fails (143 pins over the slew limit at ss, worst 0.739 ns); coverage, mutants, rtl, drc, rebuilt and record not run on this database | eco1-2, 3ed4ab8 |
| frozen: ports, pins, pin order, outline, placement, clock tree | unchanged but for the listed cells | pass, 7 of 7 (247 removed gates and 3 new registers listed) | eco1-2, 3ed4ab8 |
| equiv against the patched synthesized netlist | pass | pass, 6 of 6 | eco1-2, 3ed4ab8 |
| Changed pins and cone | found by a miter | 5 register inputs and 3 new registers; 366 cone cells, 110 of them reusing released cells | eco1-2, 3ed4ab8 |
| cells_added, cells_moved, nets_rerouted | at most 732, 0, 1,114 | 299, 0, 1,070 | eco1-2, 3ed4ab8 |
| Setup and hold, every mode and corner, extracted | 0 ns | +0.191 ns (release 1.0.1's worst path), +0.030 ns (shift, ff) | eco1-2, 3ed4ab8 |
| Transition at ss | 0.5 ns | **143 pins over, worst 0.739 ns** (released nets that new cells load) | eco1-2, 3ed4ab8 |
| LVS, gatesim, antennas, routing, IR drop | pass | pass; IR 0.165% | eco1-2, 3ed4ab8 |
| DRC, rtl, coverage, mutants | pass | pass on eco1-1's database (mutants 27 of 30, 17 of 20; coverage 98.5%, 96.8%) | eco1-1, e63186d |
| Testbench on the patched RTL | twelve runs, under 40 s | 12 of 12, 30 s | eco1-2, 3ed4ab8 |
| Longest clk_core scan chain | at most 300 | 286 | eco1-2, 3ed4ab8 |
| Own scripts | pass | 14 of 14 on eco1-1's database (clk_core insertion 3.402 ns, scan_clk 3.437 ns, skew 0.429 ns); not finished on eco1-2's | eco1-1, e63186d |
| Views against release 1.0.1 | function only | LEF and pin order byte-equal; timing models within 0.0105 ns at ss | eco1-1, e63186d |
| CI on a fresh clone, empty HOME | 20 minutes aimed | pass in 16:15, beside the ECO's route | ci-7, 646db6b |

### Closed

- Release 1.0.1 (v1.0.1, commit 77a28f2): SIGNOFF PASS in its clean run and under the release
  bars, all own scripts passing, clock insertion within 3.5 ns and skew within 0.6 ns on every
  clock on the kit's maximum extraction at ss (runs/release-1.0.1.rst).
- Specification, interface and review (doc/), the reference model, the RTL at full size and a
  testbench of twelve runs that passes under `signoff`.
- Constraints for func, shift and capture; the frozen outline and floorplan (macros in three
  rows, the track halves in the east column with a kept gap).
- `make signoff` builds the GDS from the RTL, runs `signoff` in every mode at ss, tt and ff,
  the hand-off views and the project's own scripts, each with a self-test that must see its
  planted fault; from a clean checkout it takes about 3 h 25 min at 8 threads.
- The flow's own clock trees (runs/cts-trial-8.rst, runs/cts-trial-9.rst): insertion and skew
  within 3.5 ns and 0.6 ns on every clock with the memory pins on the kit's maximum
  extraction, clock edges at tt within 150 ps, no pin over the slew limit.
- Setup and hold met in every mode and corner on extracted parasitics; no antenna net; DRC,
  LVS, IR drop, power, placement, routing and the netlist checks pass.
- Hand-off views (doc/integration.rst) built by `make views`, committed in handoff/ and
  byte-equal to the release run's.
- Repeatability: at 8 threads, signoff-12, signoff-13 and release-1.0.1 built the same
  synthesis netlist, DEF, GDS, final netlist and views byte for byte; release-1.0.1's
  databases differ from signoff-13's in 50 bytes of stored object ids from placement on, with
  byte-equal DEF written from the placed databases, as repeat-2 found for release-1.0 and
  signoff-11 (runs/repeat-2.rst); CI's placement equals the clean run's (repeat-1).

### Open

Release 1.1 is not signed off: the slew item above stands in signoff/pending, the ECO's second
round (extract the routed ECO and buffer the new loads of each released net over a limit) is
still to be written, and its clean release run and `--release` runs are to come.

These are weaknesses, not failed checks:

- scan_clk in shift reaches 3.430 ns, 30 ps over the 3.40 ns aimed (the limit is 3.5 ns), and
  the clock tree after the controller takes 2.2 ns against its 1.6 ns budget.
- The ECO's leaf moves (flow/clock_balance.tcl) still take the nearest edge of one macro box
  without a row check; in signoff-12's layout, which the release keeps, legalization moved
  one leaf 134 um (review row R4-2), and clock edges at tt have 2.7 ps of margin (147.27 ps
  against 150). The row check alone (eco-trial-3) failed sign-off's clock edges at tt by
  0.69 ps on a leaf whose registers lie on both sides of u_track_alt; a second leaf made by
  the ECO (eco-trial-4) stopped the ECO. cts-trial-10 (a leaf split cut where its wider half
  is narrowest, the row check and an ECO edge threshold of 0.205 ns) put every moved leaf
  within 3 um of its target and the clock edges at tt at 130.16 ps, but raised clk_core's
  insertion to 3.413 ns and scan_clk's to 3.447 ns, and had only sign-off's timing checks
  run on it; it is not in the flow (runs/cts-trial-10.rst).
- The timing models read an input's hold up to 0.027 ns optimistic at ss (host_rx_data[16],
  a long pin net; views-1), inside the integration check's 0.1 ns; their clock arcs hold for
  the neighbor's transition on the clock pins only (doc/integration.rst).
- The memory timing rests on extrapolated typical tables and is an estimate
  (doc/specification.rst, Memories).
- Review findings R3-4 (the functional clock gate's enable takes scan_mode untimed) and R3-5
  (scan_en's spread is bounded by tester rules in doc/interface.rst), both minor.
- Mutants: 27 of 30 caught, 17 of 20 in control logic, as signoff-12 and the release run's
  `--release` pass; runs/mutants-3.rst gives the reason for each survivor. The equivalence
  proof of one mutant (the degarbler's r_index without reset) takes about 22 s of the 25 s of
  CPU time that sign-off allows it: under a load of up to 30 on 15 cores, release-1.0.1's own
  sign-off run ran out of that time (an empty proof log) and counted the mutant as survived
  (26 of 30, still over the 85% limit).
- The comparator count is 8, so the cell count exceeds the 37,000 estimate; 4 would break
  the throughput goal (runs/synth-1.rst).

## Using the repository

You need the installed `signoff` command (the project's sign-off), OpenROAD, Yosys with
read_slang, Verilator, Icarus Verilog, KLayout, Python 3 with pytest, and the sky130A
PDK with sky130_fd_sc_hd and the sky130 SRAM macros under `$PDK_ROOT`. ORFS's sky130hd
platform files in `$FLOW_HOME` are read for the technology LEF and setRC.

| Command | What it does |
|---|---|
| `make ci` | the test command: the model's self-test, `signoff run --only lock,design,bench,coverage,mutants`, the release 1.1 model self-test and `signoff run signoff/citrine_srp_eco1.toml --only lock,design,bench` on the patched copy, the flow through placement with its checks, the floorplan check and its deliberate failures, and `signoff run --early` on the placed database |
| `make synth`, `make floorplan`, `make place` | one flow stage each, rerun only when the content of its inputs changes |
| `make cts`, `make global_route`, `make detailed_route`, `make eco`, `make final` | clock trees and repair, global routing with repair, detailed routing with antenna repair and fill, the ECO on the routed database (parasitics extracted per corner, slew, capacitance, setup and hold repair, a buffer at the driver of each net still over a limit, delay cells ahead of early clock leaves, the changed nets and the reset nets routed again with the others kept, antennas and fill), and the final database, netlist, DEF and GDS |
| `make signoff` | rebuilds release 1.0.1 from the RTL to the GDS, builds the hand-off views, and runs `signoff run signoff/citrine_srp.toml` beside the project's own scripts on the final results; from a clean checkout it takes about 3 h 25 min at 8 threads |
| `make eco1_sources`, `make eco1_synth` | the patched copy of the sources for release 1.1 under build/citrine_srp_eco1/src, and its synthesis with the release's script |
| `make eco1`, `make eco1_final` | the release 1.1 ECO on release 1.0.1's final database (changed pins by a miter, the cone mapped onto the database, new registers stitched, placement with the released cells locked, hold on the new paths, the release's ECO route), and its final database, netlist, DEF and GDS (doc/eco.rst) |
| `make signoff_eco1` | the ECO's hand-off views, `signoff run signoff/citrine_srp_eco1.toml` and the project's own scripts on the ECO's results |
| `make release_1.1` | `make signoff`, then `make signoff_eco1`, one after the other |
| `make eco1_views_commit` | copies the ECO's views into handoff/release-1.1/ |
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
