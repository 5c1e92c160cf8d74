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

The design is **not signed off**. `make signoff` has been run end to end from a clean
checkout four times: signoff-2 (commit 7fd85af), signoff-3 (ce9c84c), signoff-5 (67ab038)
and signoff-7 (4210cec), each building the GDS from the RTL, giving a full `signoff` verdict
in all three modes at ss, tt and ff and running the project's own scripts on the final
netlist. signoff-7's verdict is SIGNOFF FAIL: 26 checks pass, electrical is open under its
pending rows, and antenna fails because the rows it ran with (signoff-6's) had none for its
three antenna nets. signoff/pending now lists exactly signoff-7's misses with their figures,
and with it `signoff run --only antenna,electrical` on the same build gave OPEN and OPEN
(runs/signoff-7.rst). Setup and hold are met in every mode and corner (worst +0.124 ns and
+0.031 ns); the misses are 39 pins over the 0.5 ns transition limit at ss and 3 antenna nets.
The project's own clock script fails insertion and skew on clk_core and scan_clk.

After signoff-7 the flow changed (commits 9629517 and e485e4d): the ECO runs two rounds, each
on its own extraction (eco-trial-1, over signoff-4's routes: slew at ss 34 pins to 3, no
antenna net, one memory load over its limit, since answered by a lower threshold), and the
clock trees hang the memory clock pins at the tree's full depth and delay the front-end scan
clock in shift (cts-trial-5: on the routed wires of signoff-7's placement, skew 0.914 to
0.579 ns on clk_core and 1.621 to 0.579 ns on scan_clk in shift). No clean-checkout run of
these changes has been made, so the pending rows are those of commit 4210cec's flow.
The RTL is frozen at commit f79425a (runs/freeze.rst). Figures name the run (its record is in
runs/) and the commit it was built from; the table's figures are signoff-7's unless a row
says otherwise.

| Target | Limit | Measured | Run, commit |
|---|---|---|---|
| Bench, twelve runs under `signoff` | all pass, under 40 s | 12 of 12 pass (bench 17 of 17 items) | ci_function, 7069f42 |
| Coverage of lines and branches | 90% | 98.5% and 96.8% | mutants-3, 3ded857 |
| Mutants caught, all modules and control | 26 of 30, 14 of 20 | 27 of 30, 17 of 20 | mutants-3, 3ded857 |
| assoc_cycles_per_reply (workload) | at most 8.0 | 4.609 | ci_function, 7069f42 |
| Cells after synthesis | ceiling 74,000 (37,000 planned) | 58,588 at 8 comparators (58,596 and 478,391 um2 in synth-2) | signoff-7, 4210cec |
| Starting utilization, cells and macros | 45% | 45.1% | freeze, route-4 |
| Outline, north-south to east-west | 1.3 | 1.299 (core 1,962.4 x 2,548.6 um, die 1,982.9 x 2,571.8 um) | freeze, route-4 |
| Scan chains | at most 300 flops, one domain each | clk_fe 12 of at most 259, clk_core 24 of at most 283 | place-8, 783863e |
| Placed setup WNS at ss (clk_fe, clk_core) | -0.52, -0.625 ns or better | +1.021, +0.794 ns | place-8, 783863e |
| Setup WNS at ss after the clock trees (clk_fe, clk_core) | 0 | +0.996, +0.995 ns | cts-3, 783863e |
| Hold WNS at ff after the clock trees (clk_fe, clk_core, shift) | 0 | +0.178, +0.176, repaired from -0.315 | cts-3, 783863e |
| Global-route overflow | 0 | 0 | route-4, 783863e |
| Setup WNS at ss on global-route parasitics after repair (clk_fe, clk_core) | 0 | +0.087, +0.017 ns | route-4, 783863e |
| Detailed routing | no violation | 0 violations (2,550 s, antenna round 728 s); the ECO's route of every net 2,170 s, 0 violations | signoff-7, 4210cec |
| Setup at ss, tt and ff, every mode, extracted | 0 | met everywhere, worst +0.124 ns (func and capture, ss) | signoff-7, 4210cec |
| Hold, every mode, extracted | 0 | met everywhere, worst +0.031 ns (shift, ff) | signoff-7, 4210cec |
| Antennas | none | **3 nets** (one on met1 at a register, two on met4 at memory address pins; the ECO's last two antenna rounds left the same three); none in signoff-6 and in eco-trial-1 | signoff-7, 4210cec |
| Transition and load limits | none over | **39 pins over 0.5 ns at ss** (worst 0.600 ns), none at tt; no memory output over 27.56 fF; eco-trial-1 (two ECO rounds over signoff-4's routes): 3 pins (0.511 ns) and one memory output at 31.39 fF | signoff-7, 4210cec |
| Clock tree (sign-off clocks check) | tree from each port, 150 ps edges, port skew 0.5 ns | every item passes (clock edges at tt at most 130.7 ps) | signoff-7, 4210cec |
| Clock insertion with memory pins, controller included (clk_fe, clk_core, scan_clk in shift) | 3.5 ns | 3.277, **4.570, 4.995 ns**; commit 9629517 routed (before its ECO): 3.290, **4.551, 4.952 ns** (cts-trial-5; where it goes: cts-trial-3, cts-trial-4) | signoff-7, 4210cec, tools/clock_tree_report.py |
| Clock skew with memory pins (clk_fe, clk_core, scan_clk in shift) | 0.6 ns | 0.262, **0.914, 1.621 ns**; commit 9629517 routed (before its ECO): 0.274, 0.579, 0.579 ns (cts-trial-5) | signoff-7, 4210cec, tools/clock_tree_report.py |
| Routing check, placement, grid, macros, parasitics, corners | pass | pass | signoff-7, 4210cec |
| IR drop (static, at the workload's power) | 3% | 0.166% (2.98 mV) at 155.1 mW | signoff-7, 4210cec |
| Power on the workload | | 155.1 mW (clock network 40.6 mW, memories 67.4 mW); the power check passes | signoff-7, 4210cec |
| DRC, LVS (kit decks) | clean | DRC 3 of 3 and LVS 11 of 11 items pass (memories as black boxes; density not checked) | signoff-7, 4210cec |
| Netlist checks: structure, equiv, crossings, gatesim, rtl | pass | structure, equiv, crossings, gatesim (24 of 24) and rtl (6 of 6) pass | signoff-7, 4210cec |
| Scan shift, four-state reset, controller and voter netlist simulations; floorplan, scan and layer targets | pass | all pass on the final netlist, with their self-tests (check_floorplan's controller cells too, which failed in signoff-5) | signoff-7, 4210cec |
| Cells and cell area in the final layout | | 79,380 placed cells, 736,769 um2 (signoff's count), utilization 50.1% | signoff-7, 4210cec |
| Full `make signoff` from a clean checkout | SIGNOFF PASS | **SIGNOFF FAIL** (signoff-7, 4210cec): 26 checks pass, electrical open, antenna failed with no row under its 3 nets; on the same build with its own misses as the committed rows, `signoff run --only antenna,electrical`: **OPEN, OPEN** | signoff-7 |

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
- Repairs ahead of detailed routing (signoff-3): a clkbuf_16 at each clock port, shift hold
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
- Clock trees: registers that the tree builder left on the nets feeding the leaf buffers sit
  behind a leaf buffer of their own (4 below fe_clk, 30 below core_clk), and every item of
  signoff's clocks check passes (signoff-4).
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

### Open

- **Flow changed after the last clean run**: signoff-7 is a clean run of commit 4210cec. The
  two-round ECO and the clock-tree changes of commits 9629517 and e485e4d have been through
  eco-trial-1 (the ECO over signoff-4's routes, judged by `signoff run --only
  antenna,electrical,slack`) and cts-trial-5 (the tree stage to detailed routing on
  signoff-7's placement), not through a clean `make signoff`; the ECO's memory threshold of
  16 fF has not been through any run. The pending rows are signoff-7's, so a run of the
  current flow is expected to move them. A clean run now takes about 4 hours 20 minutes at
  8 threads with the second ECO round (signoff-7: 3 hours 20 minutes to sign-off's end, and
  20 minutes of own scripts).
- **Sign-off misses** (signoff/pending, signoff-7): 39 pins over the 0.5 ns transition limit
  at ss in each mode, worst ``u_tracker.gate_2544/B`` and its antenna diode at 0.600 ns; 3
  antenna nets, two of them on met4 at ``u_pulse_list_1.u_macro`` address pins (ratios
  22,233 and 20,962 against 11,320 and 7,495) and one on met1 at a register (515 against
  400), which the ECO's second and third antenna rounds left as they were. eco-trial-1's two
  rounds left 3 slew pins (0.511 ns), no antenna net, and one memory output,
  ``u_track_range.u_macro/dout1[1]``, at 31.39 fF against 27.56 fF: its route to a buffer
  45 um away grew from 15.6 to 28.6 fF of wire when the second round routed every net again.
  The threshold at which the ECO buffers a memory output is now 16 fF, not 22; a route that
  moves as far on a net under it would still go unseen, since the last round's routes are
  not extracted by the flow.
- **Verdict with the new pending list measured in part**: with signoff-7's misses as rows,
  `signoff run --only antenna,electrical` gave OPEN, OPEN on signoff-7's build; the other 26
  checks passed in signoff-7 itself with no row under them. A full run with the committed list
  has not been made.
- **Clock trees** (review finding 11): tools/clock_tree_report.py on signoff-7's final
  database fails insertion on clk_core (4.570 ns) and scan_clk in shift (4.995 ns) against
  3.5 ns, and skew on clk_core (0.914 ns) and scan_clk (1.621 ns) against 0.6 ns; clk_fe
  passes (3.277 ns, 0.262 ns). The skews came from one memory clock pin hung a level above
  the leaves and from the front-end tree arriving about 1.2 ns before the core tree in
  shift; with both changed (cts-trial-5), the routed database of signoff-7's placement read
  0.579 ns on both, 0.021 ns inside the limit before any ECO. Insertion is set by the
  controller (1.41 ns at ss against 0.6 planned) and a binary H-tree of seven clkbuf_16
  levels over about 2.6 mm of wire from the east-edge controller; leaf clusters and the
  builder's buffer distance did not shorten it (cts-trial-3, cts-trial-4). A trunk of the
  flow's own to a few taps, and no port buffer on clk_core, have not been tried. In the same
  restart, setup on global-route parasitics came out 0.052 ns worse on its worst path, cause
  not read.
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
- **Port budgets in shift**: the locked limits give no budget in shift, nor for the scan
  data ports in any mode; those ports are bounded by set_max_delay and set_min_delay.
- **Repeatability**: two placements of commit 17a04e1 at 8 threads gave clk_core
  +0.453 ns and +0.915 ns at ss (place-7 and the CI run of ci_flow). One cause was found:
  synthesis named insbuf's alias buffers differently from run to run (fixed in 56e2fb6; signoff-7
  was the first clean run with it). Whether placement and the later stages now repeat exactly
  has not been seen: no two runs of one commit have been compared since.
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
- CI takes 40 to 55 minutes against an aim of 20 (40 minutes on a clean clone of e485e4d).
- Not started: the hand-off views.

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
