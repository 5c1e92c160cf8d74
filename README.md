# Citrine-SRP

Citrine-SRP is the surveillance receive processor of an airborne collision-avoidance
computer. It takes channel-interleaved I/Q samples from a four-element directional
antenna, finds 1090 MHz reply pulses and Mode S messages, frames and degarbles Mode C
replies, associates every reply with a 64-entry track file, filters range and altitude,
and raises traffic and resolution advisories for the host. It is one flat block on
sky130_fd_sc_hd with eight OpenRAM SRAM macros, clocked at 96 MHz (clk_fe) and 80 MHz
(clk_core), with a 25 MHz scan clock, and is timed in three modes (func, shift, capture).

![Final layout of release 1.1](runs/routed.png)

The final layout of release 1.1 from signoff-14's GDS (layout commit 667a243): met1 blue, met2
red, met3 green, met4 yellow, the met5 straps gray (flow/routed_picture.py, from the GDS).

## Status

**Release 1.1 (v1.1, commit aff9f7d) is signed off.** Release 1.1 is release 1.0.1 with
level 7's second row of vertical thresholds above FL420 and four repaired rules of the
specification: a step fired in the last core cycle of a front-end reset gets no window and is
counted as voided, a TRACK_LIMITS.misses of 15 drops a track at the 16th scan without an
update, a code slot that another reply's amplitude claims is not garbled, and steps stopped by
clearing CONTROL.run never resume. It is laid out anew from its RTL with the release flow on
release 1.0.1's floorplan (runs/signoff-14.rst gives the reason), so its outline, pins, pin
order and supply straps are 1.0.1's and its placement, clock trees and timing models are new.

Commit ea071b9 adds bench traffic for every host packet length rule to test=host_errors. The
RTL, flow and views are release 1.1's. Its sign-off run, signoff-15 (`make signoff
SIGNOFF_ARGS=--record` on commit ea071b9, with the layout built from a clean checkout of
9bda739, whose layout inputs are the same), gave SIGNOFF PASS with 30 checks and all 14
own-script runs passing, rebuilt every view byte-equal to handoff/, and wrote the same
runs/signoff.csv (runs/signoff-15.rst).

Its release run, release-1.1 (`make signoff SIGNOFF_ARGS=--record` from a clean checkout of
commit aff9f7d with an empty build folder, runs/release-1.1.rst), gave SIGNOFF PASS with 30
checks passed and all 14 own-script runs passing in 2 h 1 min, and built the same GDS,
netlist and views byte for byte as signoff-14, the layout run before it (layout commit 667a243,
sign-off at 4f1fdf2). `signoff run signoff/citrine_srp.toml --release -j 6` on signoff-14's
build (commit 7f5045d, beside the release run's layout) gave SIGNOFF PASS with 31 checks passed
(record 16 of 16, mutants 27 of 30 and 17 of 20). Static IR drop is now measured at ss (1.60 V,
100 C), with each rail fed only at the straps' die-edge ends, where a chip grid can meet them:
0.41% (6.53 mV).

The release 1.1 ECO on release 1.0.1's database (doc/eco.rst: flow/eco1.mk, flow/eco1_*.py
and .tcl, eco/release-1.1.patch, signoff/citrine_srp_eco1.toml) is no longer built: its
scripts stay in the tree, outside make and CI, and run at commit 3bed5d2, where its last run
(eco1-2) missed the slew limit at ss on 143 pins. The patch does not apply at later commits,
since rtl/ holds the change.

Release 1.0.1 (v1.0.1, commit 77a28f2) is signed off: its clean release run gave SIGNOFF PASS
with 30 checks and 15 own-script runs passing, and `--release` gave SIGNOFF PASS
(runs/release-1.0.1.rst). Its IR figure, 0.165%, was taken at tt with every met5 strap fed at
its middle as well as its ends, which a chip grid cannot do. Release 1.0 (v1.0, commit 283d4e9)
missed the 3.5 ns clock insertion limit on the kit's extraction (runs/cts-trial-9.rst).

The figures below come from signoff-14 (layout at commit 667a243, sign-off at 4f1fdf2), which
the clean release run release-1.1 (commit aff9f7d) repeated byte for byte in its GDS and views
and figure for figure in runs/signoff.csv, and signoff-15 (commit ea071b9) repeated in its
views and runs/signoff.csv, except where a row names another run.

| Target | Limit | Measured | Run, commit |
|---|---|---|---|
| Testbench, twelve runs under `signoff` | all pass, under 40 s | 12 of 12 (17 items); the runs took 48 s in all beside the other checks, 28.7 s alone on the idle machine after it | signoff-15, ea071b9 |
| Line and branch coverage | 90% | 98.5%, 97.1% | signoff-15, ea071b9 |
| Mutants caught (all modules, control logic) | 85%, 70% | 26 of 30 (86.7%; one proved equivalent, one set aside), 17 of 20 (85%) | signoff-15, ea071b9 |
| Association cycles per reply | at most 8.0 | 4.609 | signoff-15, ea071b9 |
| Cells after synthesis | at most 74,000 | 58,432 | signoff-14, 4f1fdf2 |
| Starting utilization; outline aspect | 45%; 1.3 | 45.0%; 1.299 | signoff-14, 4f1fdf2 |
| Die area | at most 5,100,000 um2 | 5,099,641 um2 | signoff-14, 4f1fdf2 |
| Scan chains (clk_fe, clk_core) | at most 300 flops each | 12 of at most 259, 24 of at most 283 | signoff-14, 4f1fdf2 |
| Global-route overflow | 0 | 0 | signoff-14, 667a243 |
| Detailed-route violations | 0 | 0 | signoff-14, 4f1fdf2 |
| Setup, every mode and corner, extracted | 0 ns | +0.145 ns (func and capture, ss, u_host_link.u_config_register.copy_c[2]_reg to u_threat_detector.relative_magnitude[14]_reg) | signoff-14, 4f1fdf2 |
| Hold, every mode and corner, extracted | 0 ns | +0.055 ns (shift, ff, host_rx_data[6]) | signoff-14, 4f1fdf2 |
| Antenna nets | 0 | 0 | signoff-14, 4f1fdf2 |
| Transition at ss | 0.5 ns | 0 pins over | signoff-14, 4f1fdf2 |
| Clock edges at tt, port skew | 150 ps, 0.5 ns | 137.1 ps; port skew at most 0.166 ns (scan_clk in shift), 0.146 ns (clk_core) | signoff-14, 4f1fdf2 |
| Clock insertion with memory pins (clk_fe, clk_core, scan_clk in shift), kit's maximum extraction at ss | 3.5 ns (3.40 aimed) | 3.006, 3.380, 3.415 ns | signoff-14, 4f1fdf2 |
| Clock skew with memory pins (same clocks and extraction) | 0.6 ns | 0.206, 0.389, 0.389 ns | signoff-14, 4f1fdf2 |
| Memory input transition at ss, pins that switch | 0.15 ns aimed | at most 0.098 ns (the tied-off read ports' pins reach 0.333 ns and carry no timing) | signoff-14, 667a243 |
| Static IR drop at ss, fed at the straps' die-edge ends | 3% | 0.41% (6.53 mV) at 135.1 mW (ss) | signoff-14, 4f1fdf2 |
| DRC, LVS, placement, routing, grid, macros, netlist checks | pass | pass; DRC 0 markers from 236 rules, LVS 11 of 11 | signoff-14, 4f1fdf2 |
| Hand-off views equal to the rebuilt ones | Liberty within 1% | every view byte-equal, 8 of 8 | signoff-14, 4f1fdf2 |
| Own scripts: scan shift, four-state reset, controller and voter simulations, clock insertion and skew, floorplan and scan targets, integration check | pass | 14 of 14 runs pass (integration_check: model within 0.020 ns of flat) | signoff-14, 4f1fdf2 |
| CI on a fresh clone, empty HOME | 20 minutes aimed | 16:53 (beside signoff-15's layout run, on a slower machine than ci-9's 10:04) | ci-10, ea071b9 |

### Closed

- Every host packet length rule in test=host_errors: WRITEs of two, four, six and eight payload
  words read back, headers of disallowed lengths of every type sent with matching CRCs and
  without effect, and the receive errors counted in a STATUS (runs/signoff-15.rst).
- Release 1.1's function and four repairs, each with a bench case that fails on the RTL before
  its repair and passes after (resets_fe, formation, modec_garble, whisper_shout), and the
  model's degarbling brought to the specification's rule.
- Release 1.1's layout, SIGNOFF PASS in signoff-14 with every own script passing and under
  the release bars, and again in a clean `make signoff` (release-1.1) with a byte-equal GDS;
  its hand-off views in handoff/ with integration notes on what changed from 1.0.1
  (doc/integration.rst, Release 1.1).
- IR drop at the slow corner (the locked limits' [power] corner) with feed points where a chip
  grid meets the block (tools/power_sources.py).
- Release 1.0.1 (v1.0.1, commit 77a28f2): SIGNOFF PASS in its clean run and under the release
  bars (runs/release-1.0.1.rst).
- Specification, interface and review (doc/), the reference model, the RTL at full size and a
  testbench of twelve runs that passes under `signoff`.
- Constraints for func, shift and capture; the frozen outline and floorplan (macros in three
  rows, the track halves in the east column with a kept gap).
- `make signoff` builds the GDS from the RTL, runs `signoff` in every mode at ss, tt and ff,
  the hand-off views and the project's own scripts, each with a self-test that must see its
  planted fault.
- The flow's own clock trees: insertion and skew within 3.5 ns and 0.6 ns on every clock with
  the memory pins on the kit's maximum extraction.

### Open

Nothing of release 1.1's sign-off is open; signoff/pending is empty.

These are weaknesses, not failed checks:

- scan_clk in shift reaches 3.415 ns, 15 ps over the 3.40 ns aimed (the limit is 3.5 ns).
- A step fired in the first cycle of a front-end reset while an earlier window still exists is
  counted once with that window. Only a STEP_INTERVAL below the interface's rule leaves a
  window open when the next step fires.
- The clock edges at tt, the leaf moves of flow/clock_balance.tcl and their row check are as in
  release 1.0.1 (review row R4-2, runs/cts-trial-10.rst).
- The memory timing rests on extrapolated typical tables and is an estimate
  (doc/specification.rst, Memories); so do the memories' power and the IR drop.
- Review findings R3-4 (the functional clock gate's enable takes scan_mode untimed) and R3-5
  (scan_en's spread is bounded by tester rules in doc/interface.rst), both minor.
- The bench runs took 48 s in all beside the sign-off's other checks in signoff-15, over the
  40 s that the sign-off's bench guidance asks for (the check passes with a note). Alone on
  the idle machine they take 28.7 s.
- Mutants: 26 of 30 caught, 17 of 20 in control logic (signoff-15). The check's proof
  of mutant 30 (degarbler.sv:258, r_index never reset) was undecided within the
  check's CPU limit, so it counts as a survivor. It was not among signoff-14's survivors, and
  signoff-14 counted two mutants proved equivalent where signoff-15 counts one.
  r_index is read only in states entered through IDLE's start branch, which loads it with 0.
  The other six survivors are
  a voter input of the advisory state (shows only with an upset inside the block), pulse_ready
  held at 1 in list_writer (no pulse entry follows an end entry before the Mode S end entry),
  the scan clock gate's enable held at 1 (shows only if scan_clk is high while scan_en changes,
  which the interface forbids), window_open without its reset (the peer-reset flag clears it
  for three cycles after every core reset), a Mode S shift condition held at 0 (the extra bit
  is shifted out before any push) and a reply_merge selection one cycle late (the sources
  never overlap). That each cannot be caught by a legal test is reasoned, not proved
  (runs/mutants-3.rst gives the earlier draws' reasons).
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
| `make cts`, `make global_route`, `make detailed_route`, `make eco`, `make final` | clock trees and repair, global routing with repair, detailed routing with antenna repair (an antenna round that stops with DRT-1231 is retried with the named pins' nets routed afresh) and fill, the ECO on the routed database (parasitics extracted per corner, slew, capacitance, setup and hold repair, a buffer at the driver of each net still over a limit, delay cells ahead of early clock leaves, the changed nets and the reset nets routed again with the others kept, antennas and fill), and the final database, netlist, DEF and GDS |
| `make signoff` | rebuilds release 1.1 from the RTL to the GDS (each stage only where the content of its inputs changed), builds the hand-off views, and runs `signoff run signoff/citrine_srp.toml` beside the project's own scripts on the final results; from a clean checkout it takes about 2 h at 8 threads on release-1.1's machine and 4 h on signoff-15's |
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
