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
cells colored by unit. The second picture shows the final layout of signoff-6 (commit 20ee5c2) with met1 in blue,
met2 in red, met3 in green, met4 in yellow and the met5 straps in gray, written by
flow/routed_picture.py from the GDS.

## Status

The design is **not signed off**. `make signoff` has been run end to end from a clean
checkout three times: signoff-2 (commit 7fd85af), signoff-3 (ce9c84c) and signoff-5
(67ab038), each building the GDS from the RTL, giving a full `signoff` verdict in all three
modes at ss, tt and ff and running the project's own scripts. signoff-5's verdict is
SIGNOFF FAIL only because three of the pending rows it ran with (transition at tt) had
nothing under them; run again on the same build with its own misses as rows, `signoff` gave
SIGNOFF OPEN (27 passed; open: antenna, electrical; runs/signoff-5.rst).
The latest run, signoff-6, ran the ECO of commit 20ee5c2 and the stages after it over
signoff-4's routed database, with `make signoff SIGNOFF_ARGS=--record`; it is not a
clean-checkout run. Setup, hold, antennas, memory loads and every clock item pass there; the
one miss left to `signoff` is 34 pins over the 0.5 ns transition limit at ss. signoff/pending
lists exactly signoff-6's misses, and with it a partial run of antenna, electrical, slack,
clocks and record gave PASS, OPEN, PASS, PASS, PASS (runs/signoff-6.rst); a full run with
that list has not been made. The project's own clock script still fails insertion and skew
on clk_core and scan_clk. Since commit 56e2fb6 synthesis writes the same netlist from the
same inputs, which two runs before it did not; no full run of that synthesis has been made.
The RTL is frozen at commit f79425a (runs/freeze.rst). Figures name the run (its record is in
runs/) and the commit it was built from; the table's figures are signoff-6's unless a row
says otherwise.

| Target | Limit | Measured | Run, commit |
|---|---|---|---|
| Bench, twelve runs under `signoff` | all pass, under 40 s | 12 of 12 pass (bench 17 of 17 items) | ci_function, 7069f42 |
| Coverage of lines and branches | 90% | 98.5% and 96.8% | mutants-3, 3ded857 |
| Mutants caught, all modules and control | 26 of 30, 14 of 20 | 27 of 30, 17 of 20 | mutants-3, 3ded857 |
| assoc_cycles_per_reply (workload) | at most 8.0 | 4.609 | ci_function, 7069f42 |
| Cells after synthesis | ceiling 74,000 (37,000 planned) | 58,596 (478,391 um2) at 8 comparators | synth-2, 17a04e1 |
| Starting utilization, cells and macros | 45% | 45.1% | freeze, route-4 |
| Outline, north-south to east-west | 1.3 | 1.299 (core 1,962.4 x 2,548.6 um, die 1,982.9 x 2,571.8 um) | freeze, route-4 |
| Scan chains | at most 300 flops, one domain each | clk_fe 12 of at most 259, clk_core 24 of at most 283 | place-8, 783863e |
| Placed setup WNS at ss (clk_fe, clk_core) | -0.52, -0.625 ns or better | +1.021, +0.794 ns | place-8, 783863e |
| Setup WNS at ss after the clock trees (clk_fe, clk_core) | 0 | +0.996, +0.995 ns | cts-3, 783863e |
| Hold WNS at ff after the clock trees (clk_fe, clk_core, shift) | 0 | +0.178, +0.176, repaired from -0.315 | cts-3, 783863e |
| Global-route overflow | 0 | 0 | route-4, 783863e |
| Setup WNS at ss on global-route parasitics after repair (clk_fe, clk_core) | 0 | +0.087, +0.017 ns | route-4, 783863e |
| Detailed routing | no violation | 0 violations (2,378 s, antenna round 775 s, signoff-4); the ECO's route of every net 1,979 s, 0 violations | signoff-6, 20ee5c2 |
| Setup at ss, tt and ff, every mode, extracted | 0 | met everywhere, worst +0.071 ns (func and capture, ss); signoff-5 met too | signoff-6, 20ee5c2 |
| Hold, every mode, extracted | 0 | met everywhere, worst +0.030 ns (shift, ff) | signoff-6, 20ee5c2 |
| Antennas | none | none (2 nets in signoff-4; 1 in signoff-5, whose ECO made one antenna round) | signoff-6, 20ee5c2 |
| Transition and load limits | none over | **34 pins over 0.5 ns at ss** (worst 0.645 ns; 114 in signoff-4), none at tt; no memory output over 27.56 fF | signoff-6, 20ee5c2 |
| Clock tree (sign-off clocks check) | tree from each port, 150 ps edges, port skew 0.5 ns | every item passes (signoff-5 too) | signoff-6, 20ee5c2 |
| Clock insertion with memory pins, controller included (clk_fe, clk_core, scan_clk in shift) | 3.5 ns | 3.442, **4.650, 4.995 ns** (controller 1.44 ns of clk_core's, runs/cts-trial-3.rst) | signoff-6, 20ee5c2, tools/clock_tree_report.py |
| Clock skew with memory pins (clk_fe, clk_core, scan_clk in shift) | 0.6 ns | 0.320, **0.795, 1.602 ns** | signoff-6, 20ee5c2, tools/clock_tree_report.py |
| Routing check, placement, grid, macros, parasitics, corners | pass | pass | signoff-6, 20ee5c2 |
| IR drop (static, at the workload's power) | 3% | 0.166% (2.99 mV) at 155.7 mW | signoff-6, 20ee5c2 |
| Power on the workload | | 155.7 mW, memories at 5 mW each included; the power check passes | signoff-6, 20ee5c2 |
| DRC, LVS (kit decks) | clean | DRC 3 of 3 and LVS 11 of 11 items pass (memories as black boxes; density not checked) | signoff-6, 20ee5c2 |
| Netlist checks: structure, equiv, crossings, gatesim, rtl | pass | structure, equiv, crossings, gatesim (24 of 24) and rtl (6 of 6) pass | signoff-6, 20ee5c2 |
| Scan shift, four-state reset, controller and voter netlist simulations; floorplan, scan and layer targets | pass | all pass on the final netlist, with their self-tests | signoff-6, 20ee5c2 |
| Cells and cell area in the final layout | | 79,964 placed cells, 738,683 um2 (signoff's count) | signoff-6, 20ee5c2 |
| Full `make signoff` from a clean checkout | SIGNOFF PASS | **SIGNOFF FAIL** (signoff-5, 67ab038) on three stale pending rows (transition at tt), 26 checks pass; on the same build with its own rows **SIGNOFF OPEN** (27 pass; antenna, electrical open); misses: slew at ss 58 pins, memory loads 3 at ss and 1 at tt, 1 antenna net; signoff-6 (ECO on signoff-4's routes, 20ee5c2): **SIGNOFF FAIL** on stale rows, 26 checks pass, then PARTIAL with its own rows (electrical open) | signoff-5, signoff-6 |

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
  all three modes at ss, tt and ff and the own scripts (signoff-2, signoff-3: about 100
  minutes to GDS and an hour of sign-off at 8 threads).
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
  after each legalisation, and check_floorplan passes on signoff-4.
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

- **Not a clean-checkout run of the current flow**: signoff-6 ran the ECO of commit 20ee5c2
  over signoff-4's routed database; the last `make signoff` from a clean checkout, signoff-5,
  ran the ECO of commit 67ab038 (one antenna round, no estimates for changed nets) and its
  verdict is SIGNOFF FAIL on three stale pending rows. A clean run of the current commit takes
  about 3 hours 40 minutes, and with the alias-buffer change its placement will differ from
  signoff-4's.
- **check_floorplan failed on signoff-5**: one controller cell
  (``u_clock_controller_core.u_scan_gate.u_cell``) ended placed rather than fixed, at the
  floorplan's spot, after the ECO's route and antenna repair. The ECO now fixes the
  controllers' cells again after its antenna repair (commit a4ad6b3), which has not been
  through a run; check_floorplan passed on signoff-6.
- **Sign-off miss** (signoff/pending, signoff-6): 34 pins over the 0.5 ns transition limit at
  ss in each mode, worst ``u_tracker.gate_2551/B`` at 0.645 ns (6 memory inputs, 10 antenna
  diodes, 18 other cell pins, two of them outputs of the ECO's own driver buffers). The ECO
  does not extract its new routes again, so it does not see them.
- **Verdict with the new pending list measured in part**: with signoff-6's misses as rows,
  `signoff run --only antenna,electrical,slack,clocks,record` gave PASS, OPEN, PASS, PASS,
  PASS (runs/signoff-6.rst); a full run with them has not been seen.
- **Clock trees** (review finding 11): tools/clock_tree_report.py on signoff-6's database
  fails insertion on clk_core (4.650 ns) and scan_clk in shift (4.995 ns) against 3.5 ns, and
  skew on clk_core (0.795 ns) and scan_clk (1.602 ns) against 0.6 ns; clk_fe passes (3.442 ns,
  0.320 ns). clk_core's controller takes 1.44 ns at ss (0.6 ns planned) and its tree seven
  clkbuf_16 levels, 0.34 to 0.48 ns each; leaf clusters of 30 or 40 sinks saved 0.13 ns and
  cost 0.24 ns of skew (runs/cts-trial-3.rst). A placed trunk, fewer H-tree levels and a
  smaller controller path have not been tried.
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
  synthesis named insbuf's alias buffers differently from run to run (fixed in 56e2fb6). Whether
  placement and the later stages now repeat exactly has not been seen.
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
- CI takes about 55 minutes against an aim of 20.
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
