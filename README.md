# Citrine-SRP

Citrine-SRP is the surveillance receive processor of an airborne collision-avoidance
computer. It takes channel-interleaved I/Q samples from a four-element directional
antenna, finds 1090 MHz reply pulses and Mode S messages, frames and degarbles Mode C
replies, associates every reply with a 64-entry track file, filters range and altitude,
and raises traffic and resolution advisories for the host. It is one flat block on
sky130_fd_sc_hd with eight OpenRAM SRAM macros, clocked at 96 MHz (clk_fe) and 80 MHz
(clk_core), with a 25 MHz scan clock, and is timed in three modes (func, shift, capture).

![Placed design](runs/placed.png)

![Routed design](runs/routed.png)

The picture shows the placed design of run place-8 (commit 783863e): the north and
south macro rows, the two track halves stacked in the east column with the 100 um gap
between them kept free of logic, the bus channel at x = 693 to 873 um, and the standard
cells colored by unit. The second picture shows the final layout of signoff-7 (commit 4210cec,
a clean-checkout run) with met1 in blue, met2 in red, met3 in green, met4 in yellow and the
met5 straps in gray, written by flow/routed_picture.py from the GDS.

## Status

The design is **not signed off**. The last clean `make signoff` of the whole flow is signoff-7
(commit 4210cec): SIGNOFF FAIL, 26 checks pass, with 39 slew pins at ss and 3 antenna nets as its
misses (now the rows of signoff/pending), setup and hold met in every mode and corner, and the
project's clock script failing insertion and skew. A clean run of commit 785eaf8 (the two-round
ECO and the tree changes of e485e4d) was stopped in its first ECO round once the flow had changed
(runs/signoff-8.rst).

Since then the flow builds its own clock trees (runs/cts-trial-6.rst): equal-count splits with
one clkbuf_16 a group, memory clock pins on branches of their own, clk_core unbuffered and
scan_clk's port buffer on the front-end branch only. On signoff-7's placement the current tree gives
clk_core 3.247 ns insertion and 0.437 ns skew at the tree stage, and scan_clk in shift 3.279 / 0.437
ns, against 4.570 / 0.914 and 4.995 / 1.621 ns in signoff-7. Two earlier variants were routed: with
leaves of 26 registers, insertion met 3.5 ns on every clock (clk_core 3.376 ns), skew missed by
0.035 ns and 960 register clock edges were over 150 ps at tt; with leaves of 13 registers and
repeated splits, 12 edges were over, but one net carrying 18 split leaves put clk_core at 3.757 ns
and 0.872 ns. The current tree splits a wide leaf once; on its global routes it reads 3.776 ns and
0.904 ns, since nets by the macros and the track gap detour, and on its detailed routes, before any
ECO, 3.489 ns and 0.695 ns (cts-trial-6). On that variant's routed wires, delay cells ahead of
the early leaves took clk_core's register spread from 0.614 to 0.408 ns in a timing session; the ECO
now adds them in each round (flow/clock_balance.tcl), and one ECO round with them, rerouted, gave clk_core
3.487 / 0.399 ns and scan_clk 3.520 / 0.579 ns, with no antenna net left. Every memory input is driven by a buffer at its pin
(0.09 to 0.11 ns at ss routed, against 0.45 to 0.54 ns; the pulse lists' four pins on the core edge
stay at 0.43 to 0.45 ns), repair buffers wires over 500 um, and the ECO's last routes are extracted
and checked. The hand-off views are built by `make views` and checked by tools/integration_check.py
(doc/integration.rst), and CI takes about 20 minutes. None of these has been through a clean
`make signoff`; that run is the next step. The RTL is frozen at commit f79425a (runs/freeze.rst).
Figures name the run (its record is in runs/) and the commit it was built from.

| Target | Limit | Measured | Run, commit |
|---|---|---|---|
| Bench, twelve runs under `signoff` | all pass, under 40 s | 12 of 12 pass (bench 17 of 17 items) | ci_function, 7069f42 |
| Coverage of lines and branches | 90% | 98.5% and 96.8% | mutants-3, 3ded857 |
| Mutants caught, all modules and control | 26 of 30, 14 of 20 | 27 of 30, 17 of 20 | mutants-3, 3ded857 |
| assoc_cycles_per_reply (workload) | at most 8.0 | 4.609 | ci_function, 7069f42 |
| Cells after synthesis | ceiling 74,000 (37,000 planned) | 58,588 at 8 comparators (58,596 and 478,391 um2 in synth-2) | signoff-7, 4210cec |
| Starting utilization, cells and macros | 45% | 45.1% | freeze, route-4 |
| Outline, north-south to east-west | 1.3 | 1.299 (core 1,962.4 x 2,548.6 um, die 1,982.9 x 2,571.8 um) | freeze, route-4 |
| Die area (the outline goal) | at most 5,100,000 um2 | 5,099,600 um2; the die and core boxes are fixed numbers in flow/config.tcl | signoff-7's build under `signoff run --only lock,goals`, 785eaf8 |
| Scan chains | at most 300 flops, one domain each | clk_fe 12 of at most 259, clk_core 24 of at most 283 | place-8, 783863e |
| Placed setup WNS at ss (clk_fe, clk_core) | -0.52, -0.625 ns or better | +1.021, +0.794 ns | place-8, 783863e |
| Setup WNS at ss after the clock trees (clk_fe, clk_core) | 0 | +0.996, +0.995 ns | cts-3, 783863e |
| Hold WNS at ff after the clock trees (clk_fe, clk_core, shift) | 0 | +0.178, +0.176, repaired from -0.315 | cts-3, 783863e |
| Global-route overflow | 0 | 0 | route-4, 783863e |
| Setup WNS at ss on global-route parasitics after repair (clk_fe, clk_core) | 0 | +0.087, +0.017 ns | route-4, 783863e |
| Detailed routing | no violation | 0 violations (2,550 s, antenna round 728 s); the ECO's route of every net 2,170 s, 0 violations | signoff-7, 4210cec |
| Setup at ss, tt and ff, every mode, extracted | 0 | met everywhere, worst +0.124 ns (func and capture, ss) | signoff-7, 4210cec |
| Hold, every mode, extracted | 0 | met everywhere, worst +0.031 ns (shift, ff) | signoff-7, 4210cec |
| Antennas | none | **3 nets** (one on met1 at a register, two on met4 at memory address pins; the ECO's last two antenna rounds left the same three); none in signoff-6 and in eco-trial-1; one ECO round of the current flow on a trial tree ended with none (13, 1, 0 nets over three rounds) | signoff-7, 4210cec; cts-trial-6 |
| Transition and load limits | none over | **39 pins over 0.5 ns at ss** (worst 0.600 ns), none at tt; no memory output over 27.56 fF; eco-trial-1 (two ECO rounds over signoff-4's routes): 3 pins (0.511 ns) and one memory output at 31.39 fF | signoff-7, 4210cec |
| Clock tree (sign-off clocks check) | tree from each port, 150 ps edges, port skew 0.5 ns | every item passes (clock edges at tt at most 130.7 ps) | signoff-7, 4210cec |
| Clock insertion with memory pins, controller included (clk_fe, clk_core, scan_clk in shift) | 3.5 ns | signoff-7: 3.277, **4.570, 4.995 ns**; current tree, tree stage: 2.853, 3.247, 3.279 ns; routed variants: 2.784, 3.376, 3.406 ns (26-register leaves) and 2.803, **3.757, 3.788 ns** (repeated splits) | signoff-7, 4210cec; cts-trial-6, cd3ccaf, a89436e, b907f31 |
| Clock skew with memory pins (clk_fe, clk_core, scan_clk in shift) | 0.6 ns | signoff-7: 0.262, **0.914, 1.621 ns**; tree stage: 0.189, 0.437, 0.437 ns; routed variants: 0.162, **0.635, 0.635 ns** and 0.180, **0.872, 0.923 ns** | signoff-7, 4210cec; cts-trial-6 |
| Routing check, placement, grid, macros, parasitics, corners | pass | pass | signoff-7, 4210cec |
| IR drop (static, at the workload's power) | 3% | 0.166% (2.98 mV) at 155.1 mW | signoff-7, 4210cec |
| Power on the workload | | 155.1 mW (clock network 40.6 mW, memories 67.4 mW); the power check passes | signoff-7, 4210cec |
| DRC, LVS (kit decks) | clean | DRC 3 of 3 and LVS 11 of 11 items pass (memories as black boxes; density not checked) | signoff-7, 4210cec |
| Netlist checks: structure, equiv, crossings, gatesim, rtl | pass | structure, equiv, crossings, gatesim (24 of 24) and rtl (6 of 6) pass | signoff-7, 4210cec |
| Scan shift, four-state reset, controller and voter netlist simulations; floorplan, scan and layer targets | pass | all pass on the final netlist, with their self-tests (check_floorplan's controller cells too, which failed in signoff-5) | signoff-7, 4210cec |
| Cells and cell area in the final layout | | 79,380 placed cells, 736,769 um2 (signoff's count), utilization 50.1% | signoff-7, 4210cec |
| Full `make signoff` from a clean checkout | SIGNOFF PASS | **SIGNOFF FAIL** (signoff-7, 4210cec): 26 checks pass, electrical open, antenna failed with no row under its 3 nets; on the same build with its own misses as the committed rows, `signoff run --only antenna,electrical`: **OPEN, OPEN** | signoff-7 |
| Memory input transition at ss (worst per memory) | 0.15 ns aimed (0.5 ns in the SDC) | 0.091 to 0.108 ns on six memories, 0.432 and 0.446 ns on the pulse lists' pins at the core edge (routed, a89436e); signoff-7's placement 0.449 to 0.536 ns | cts-trial-6 |
| CI on a fresh clone | 20 minutes aimed | 19:50 (44:12 before) | ci-time-1, 5ae733a |
| CI's placement against the clean run's, same commit | equal | equal: instances, places, HPWL 2,857,440.3 um, slack | repeat-1, 785eaf8 |

### Closed

- Specification, interface and review documents (doc/), the reference model, the full
  RTL at 8 comparators with all eight macros, and the testbench of twelve runs, which
  passes under `signoff` with 98.5% of lines and 96.8% of branches covered.
- Constraints for func, shift and capture, which `signoff run --early` passes.
- Placed timing within 5% of both periods at ss: mapping the front-end units, the tracker
  and association as modules of their own in ABC removed the ripple adders that had
  missed clk_fe (runs/synth-2.rst, place-5.rst).
- A floorplan that routes: the track halves stand in the east column, the middle of the
  die is open, and a soft blockage keeps logic out of the gap between the halves, whose
  nets had detoured by up to 2 mm (runs/floorplan-2.rst, route-3.rst, route-4.rst).
  Global routing ends with no overflow.
- Clock trees below both controllers, with the memory clock pins hung on their own
  buffers beside the leaves, hold repaired on the shift paths under the shift
  constraints, and repair to a 1.0 ns setup margin ahead of routing (runs/cts-1.rst,
  route-4.rst).
- Detailed routing on met1 to met4 with no violation, fill, the final database, netlist
  and GDS (flow/gds.py: the kit cells in the file equal the kit's), and a sign-off
  routing check with no marker, open or short (route-4, signoff-1, signoff-3). DRC and LVS pass.
- `make signoff` from a clean checkout builds the GDS from the RTL and runs `signoff` in
  all three modes at ss, tt and ff and the own scripts (signoff-2, signoff-3, signoff-5 and
  signoff-7; signoff-7 took 3 hours 13 minutes to GDS and 65 minutes of sign-off at 8 threads),
  and every miss of the last one (signoff-7) stands in signoff/pending with its figure.
- Repairs ahead of detailed routing (signoff-3): a clkbuf_16 at each clock port (since cts-trial-6
  at clk_fe and on scan_clk's front-end branch only), shift hold
  between the two trees at a 0.3 ns wider margin (flow/cts_shift_trees.tcl), slew and load
  on global-route parasitics read back from SPEF in three rounds, and antenna repair on the
  global routes with one round after detailed routing. Against signoff-2: antennas 927 to 7
  nets, slew misses at ss 1,942 to 798 pins, memory loads 18 to 4, shift hold met.
- The ECO stage (flow/eco_extract.tcl, flow/eco.tcl) runs on the routed database: parasitics
  extracted per corner with the kit's rules, up to three rounds of slew and load repair, a
  buffer beside the driver of each net still over a limit (memory outputs included), setup
  and hold repair with unchanged cells locked, every net routed again on its global routes,
  one antenna round and fill (signoff-4: setup -0.029 to +0.062 ns at ss, antennas 7 to 2
  nets, slew at ss 798 to 114 pins, memory loads 4 to 1).
- The ECO's repair times the nets it creates or changes on placement estimates beneath the
  extracted parasitics (they had none before, and got clkbuf_1 repeaters on long routes),
  buffers memory outputs over 22 fF, and repeats antenna rounds until none is left, at most
  three (signoff-6: antennas 2 nets to none, slew at ss 114 to 34 pins and at tt 3 to none,
  memory loads 1 to none, setup +0.071 ns at ss).
- Synthesis writes the same netlist from the same inputs: insbuf's alias buffers are named and
  sorted by flow/alias_buffers.py (two runs in a row gave identical files; before it, signoff-4's
  and signoff-5's netlists held the same cells under different buffer names, and their
  placements differed).
- Clock trees up to signoff-7: registers that the tree builder left on the nets feeding the leaf
  buffers sat behind a leaf buffer of their own, and every item of signoff's clocks check passed
  (signoff-4). The flow has built its own trees since cts-trial-6.
- Clock controllers' placement: repair_design had resized controller cells in place and left
  them unfixed (check_floorplan failed on signoff-3); global route and the ECO fix them again
  after each legalisation, and the ECO once more after its antenna repair (signoff-5 failed
  on one cell placed by that repair); check_floorplan passes on signoff-7.
- Scan outputs are gated with scan_mode, so they are low in functional mode and known
  after reset; tools/reset_x_sim.py and the scan shift simulation pass on the clock-tree
  netlist of route-4.
- The RTL is frozen at commit f79425a (runs/freeze.rst).
- Sign-off configuration: the memories' run-time LEF copies, their pins under
  `[[timing.macro_pin]]`, the crossings (the functional and test modes apart), and the
  supply feed points at the die edge (tools/power_sources.py).
- The project's own scripts run by `make signoff` and `make signoff_scripts`
  (flow/signoff.mk), each with a self-test that must see its planted fault: scan shift,
  four-state reset, controller and voter netlist simulations, clock skew and insertion,
  floorplan and scan targets.

- The outline is fixed: the floorplan takes the freeze's die and core boxes as numbers, and the
  lock's die-area goal passes (5,099,600 um2 against 5,100,000).
- CI's placement of a commit equals the clean run's placement of the same commit at 8 threads
  (repeat-1), and CI takes about 20 minutes: the function checks and the flow run side by side,
  and CI places in a wirelength-driven mode of its own (ci-time-1).
- Hand-off views: `make views` builds the GDS, the netlists with and without supplies, an abstract
  LEF, Liberty models at ss, tt and ff, SPEF, the SDC of each mode and the pin order;
  tools/integration_check.py reads them as the chip will and passed on signoff-7's views, and its
  self-test caught four planted faults (doc/integration.rst).

### Open

- **No clean run of the current flow**: the clock trees, memory input buffers, wire length limit,
  last-route check, views and integration check, and CI's placement mode (commits a89436e to the
  last) have been through trial stages only (cts-trial-6, ci-time-1). A clean `make signoff` now
  takes about 4 hours 40 minutes at 8 threads (the two-round ECO and `make views` added to
  signoff-7's 3 hours 20 minutes and 20 minutes of own scripts). signoff-8 (785eaf8) reached the
  ECO's first round in 2 hours 27 minutes before it was stopped.
- **Sign-off misses** (signoff/pending, signoff-7): 39 pins over the 0.5 ns transition limit at ss,
  worst ``u_tracker.gate_2544/B`` at 0.600 ns on an ECO buffer's net with a load 650 um from the
  others, and 3 antenna nets, two on met4 at ``u_pulse_list_1.u_macro`` address pins. Both causes
  have a change in the flow (repair_design's 500 um wire limit, a buffer at every memory input),
  not yet seen through the ECO. The pending rows are signoff-7's, so the next clean run will move
  them.
- **Clock trees** (review finding 11, rows R3 of doc/design_review.rst): two routed variants of
  cts-trial-6 each missed a limit. Leaves of 26 registers met insertion (clk_core 3.376 ns) but
  missed skew by 0.035 ns and the 150 ps clock edge at tt on 960 register pins; leaves of 13
  registers with repeated splits left 12 pins over 150 ps but reached 3.757 ns insertion and
  0.872 ns skew through one overloaded net. The current tree (one split at most) passes at the tree
  stage (3.247 / 0.437 ns) but reads 3.776 / 0.904 ns on its global routes, through tree nets whose
  routes detour round the macros and the track gap (292 fF on a 220 um net). The equal-count split makes groups of uneven extent where the
  registers cluster around the macros, and the routes add about 0.25 ns to the tree stage's
  skew; the ECO's delay cells ahead of early leaves (0.614 to 0.408 ns in a timing session) have
  not yet been through a reroute.
- **Memory input transitions**: the pulse lists' four port-1 pins on the faces flush with the core
  edge have no row within 424 um, so their buffers drive long wires (0.43 to 0.45 ns routed with
  buf_8; buf_16 is now used, not yet routed) against the 0.15 ns aimed. The memories' timing there
  rests on extrapolation of their typical tables (doc/specification.rst, Memories).
- **Committed views are signoff-7's**: `signoff`'s rebuilt check holds handoff/ equal to the views
  that a run builds, so a run of a changed flow fails it until its views are committed with
  `make views_commit`. The release views come from the release run.
- **Review findings R3-4 and R3-5**: the functional clock gate's enable takes scan_mode untimed
  from the pin (a runt is possible at a test-mode change, minor, RTL frozen), and scan_en's 20.6 ns
  spread is bounded only by the tester rules now in doc/interface.rst.
- **Port budgets in shift**: the scan data ports and the strobed outputs are timed against
  scan_clk with the project's own 10 ns budget ([[timing.port]] entries with modes = ["shift"]);
  the functional inputs in shift keep a 30 ns set_max_delay bound, since a port delay there fails
  hold at unused inputs. The locked limits give no budget in shift.
- **Runs differ from restarted stages**: signoff-2 rebuilt signoff-1's flow from a clean
  checkout and its figures moved slightly (927 against 929 antenna nets, 1,942 against 2,104
  slew pins), since signoff-1's stages had been restarted by hand (runs/signoff-2.rst).
- **Floorplan departs from the plan**: the track halves no longer form a middle row
  (runs/floorplan-2.rst). The outline is unchanged.
- **Mutants**: 27 of 30 over all modules and 17 of 20 in control logic are caught
  (mutants-3). The six survivors cannot be seen at a port in documented operation, and
  runs/mutants-3.rst gives the reason for each. The test that catches the framer mutant
  measures the scan period against the bench's own 300-cycle allowance, not a specified
  figure (runs/mutants-2.rst).
- **Timing margins in the flow**: ahead of the ECO the flow times on estimates and on
  global-route parasitics from one RC model; the ECO extracts the routed wires for each
  corner with the kit's rules (its setup at ss before repair was within 2 ps of sign-off's on
  signoff-3's routes). Hold repair keeps a 0.05 ns margin.
- resets_min sweeps the front-end reset start every fourth clk_fe cycle of a transfer
  and the core reset at four offsets, not every cycle. Front-end losses are internal
  strobes only.
- The comparator count is 8 although every count in the allowed range exceeds the
  37,000-cell estimate; 4 would break the throughput goal (runs/synth-1.rst).
- The tracker's scan range adder is mapped as a ripple chain of about 30 cells; ABC's
  own delay estimate leaves it off the critical path at any delay target tried
  (runs/route-3.rst).

## Using the repository

You need the installed `signoff` command (the project's sign-off), OpenROAD, Yosys with
read_slang, Verilator, Icarus Verilog, KLayout, Python 3 with pytest, and the sky130A
PDK with sky130_fd_sc_hd and the sky130 SRAM macros under `$PDK_ROOT`. ORFS's sky130hd
platform files in `$FLOW_HOME` are read for the technology LEF and setRC.

| Command | What it does |
|---|---|
| `make ci` | the test command: the model's self-test, `signoff run --only lock,design,bench,coverage,mutants`, the flow through placement with its checks, the floorplan check and its deliberate failures, and `signoff run --early` on the placed database |
| `make synth`, `make floorplan`, `make place` | one flow stage each, rerun only when the content of its inputs changes |
| `make cts`, `make global_route`, `make detailed_route`, `make eco`, `make final` | clock trees and repair, global routing with repair, detailed routing with antenna repair and fill, the ECO on the routed database (parasitics extracted per corner, slew, capacitance, setup and hold repair, a buffer at the driver of each net still over a limit, every net routed again on its global routes, antennas and fill), and the final database, netlist, DEF and GDS |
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
