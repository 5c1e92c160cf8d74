signoff-4: the ECO stage on, and the registers left on the trees' buffer nets
==============================================================================

Stages from the clock trees on, restarted from the placed database of signoff-3 (commit
ce9c84c, whose synthesis, scan, floorplan, power grid and placement inputs equal this
commit's, so ``make`` kept them), then ``make signoff SIGNOFF_ARGS=--record`` at 8 threads.
This is not a run from a clean checkout: signoff-3 remains the last of those.

Changes against signoff-3
-------------------------

- **Clock trees** (flow/cts.tcl). The tree builder left clusters of one or two registers on
  the nets that feed the leaf buffers. signoff-3's 28 clock pins over 150 ps at tt were all
  such registers (one net, ``clknet_6_61__leaf_core_clk``, drove eleven leaf buffers, a dummy
  load and two registers: 0.257 pF and a 266 ps edge), and the clk_core port-skew miss,
  ``u_bus_pipe.stage_north[4]_reg``, 0.634 ns early, was another. Each such register now sits
  behind a leaf buffer of its siblings' master at the registers' centroid: 4 registers below
  fe_clk and 30 below core_clk. A first version counted the builder's dummy loads
  (``clkload*``, clock buffers that drive nothing) as tree buffers and moved 457 registers,
  whole leaf clusters, behind a second buffer (0.37 ns later than their siblings); it was
  stopped at the tree stage.
- **Global route** (flow/global_route.tcl). The clock controllers' cells are fixed again
  after each legalisation: repair_design resizes a fixed cell in place and leaves it placed,
  which is why check_floorplan failed on signoff-3. Tried and not kept: slew and load margins
  of 50% and 30% with a buffer at every memory output that reaches further than 50 um, placed
  by odb edits before the first route. The first run of it ended in a segmentation fault in
  the first round of repair_design; two runs side by side (the buffers placed by
  ``insert_buffer``, and no buffers) were still in that round's first repair_design after 6
  minutes, against 36 to 47 s at 20%, and were stopped. The margins stay at 20%.
- **ECO** (flow/eco_extract.tcl, flow/eco.tcl), now on. Parasitics are extracted from the
  routed wires with the kit's rules for each corner (max for slow, min for fast), one corner a
  session. Fill and decap come out first, then up to three rounds of repair_design, a buffer
  beside the driver of each net still over a limit (memory outputs included), setup repair to
  a 0.05 ns margin and hold repair. Unchanged cells are locked while the new and resized ones
  are legalised. Every net is then routed again on its global routes, followed by one antenna
  round and fill.

ECO trial on signoff-3's routes
-------------------------------

The ECO was first run on signoff-3's routed database (commit dc29881 with 6 threads), then
the final stage and ``signoff run --only antenna,electrical,slack,clocks``:

- Its extraction agreed with sign-off's before repair: setup -0.027 ns at ss (sign-off
  -0.029) and 801 pins over a limit (sign-off 798).
- Rerouting only the changed nets and their row neighbours stopped in the router's first
  iteration with DRT-1231 (no access point) on ``first_key[6]_reg/RESET_B`` in comparator 5,
  whose cell, neighbours and net had not changed; the session ended with it, so the error
  could not be caught. Routing every net again on its guides then took 3,110 s (6 threads,
  beside another route), 0 violations, and the antenna round 1,024 s (16 nets, 4 left).
- Sign-off on the result: setup met at every corner (worst +0.002 ns), hold +0.030 ns; slew at
  ss 798 to 47 pins (worst 0.965 ns), at tt 5 to 3; antennas 7 to 4 nets; the memory outputs
  unchanged (4 over at ss, 31.5 fF): that version looked their nets up by name, and the
  database escapes bus brackets, so none was found. It now finds them by object (commit
  65a7438). Clocks unchanged, as that tree was signoff-3's.

The run
-------

Commit 65a7438, in a clone whose build folder held signoff-3's results up to placement;
``make detailed_route`` from the clock tree stage at 16:31 (UTC), then ``make signoff
SIGNOFF_ARGS=--record`` from the ECO at 18:03: ECO done and sign-off started at 19:04,
sign-off done at 20:09, then the own scripts.

.. code-block:: text

   clock trees: 4 registers below fe_clk and 30 below core_clk behind leaf buffers of their own
   global route: 1,673 pins over a limit on the first routes, 270 after round 1, 132 after round 2;
                 585 on the last routes (with the diodes); setup -0.018 (clk_fe), -0.088 ns (clk_core) at ss
   antennas: 913 nets on the global routes, 6 after repair; 36 after detailed routing, 7 after one round
   detailed route 2,378 s, 0 violations; antenna round 775 s
   ECO, extracted: setup +0.031 ns at ss before repair, +0.066 after; 907 pins over a limit, 56 after two
        rounds of repair_design, 31 nets buffered at their drivers; 331 cells added, resized or moved
   ECO route: every net again, 2,239 s, 0 violations; antennas 16 nets, 2 after one round (867 s)
   SIGNOFF FAIL citrine_srp (not signed off): 24 passed; failed: slack, clocks, electrical, record;
                open: antenna; not applicable: lock, frozen, rebuilt, levels, faults

slack, clocks and record failed only on the pending rows of signoff-3, which had nothing under
them any more; electrical failed on those rows and on its new figures. The lock check was not
applicable in this clone, which has no locked limits beside it; the limits in signoff/ are the
locked ones, unchanged.

Slack per mode and corner (ns, from the run's report):

.. code-block:: text

   mode     corner  setup     hold
   func     ss     +0.062    +0.128
   func     tt     +4.212    +0.075
   func     ff     +4.688    +0.051
   shift    ss     +2.213    +0.074
   shift    tt     +5.912    +0.041
   shift    ff     +7.489    +0.030

Against signoff-3: setup at ss -0.029 to +0.062 ns; every clock item passes (clock-pin slew at
tt, 28 pins over 150 ps before, and the clk_core port skew, 0.634 ns before); antennas 7 to 2
nets, neither on a memory pin; slew at ss 798 to 114 pins (worst 1.134 to 0.957 ns, on
``_67116_/A``), at tt 5 to 3; memory outputs over 27.56 fF 4 to 1 (``u_track_range.u_macro/
dout1[1]``, 30.84 fF at ss). Of the 114 pins at ss, read from the run's func slew report: 10
are memory inputs held to the SDC's 0.5 ns in place of their own 0.04 ns (listed under
``[[timing.macro_pin]]``), worst ``u_pulse_list_1.u_macro/addr0[4]`` at 0.598 ns; 56 are
antenna diodes and 48 other cell pins, mostly 0.50 to 0.65 ns, on nets that the ECO's last
extraction did not show over (it counted 24 after its buffering, most of them drivers'
nets with the parasitics of their old wires).

Other figures: 79,897 placed cells, 738,277 um2 of cells, utilization 50.1%, 3.52 m of wire,
0 router violations, DRC 3 of 3 and LVS 11 of 11 pass, power 155.7 mW on the workload, IR
drop 0.166% (2.99 mV). runs/signoff.csv now holds this run's figures (``--record``).

With signoff/pending set to this run's misses (rows written by tools/pending_rows.py from the
run's report), ``signoff run --only antenna,electrical,slack,clocks,record`` on the same
build, at 20:11:

.. code-block:: text

   OPEN  antenna      0 of 1 items passed, 161 s
   OPEN  electrical   16 of 28 items passed, 392 s
   PASS  slack        66 of 66 items passed, 393 s
   PASS  clocks       18 of 18 items passed, 796 s
   PASS  record       4 of 4 items passed, 0 s
   SIGNOFF PARTIAL citrine_srp (not signed off): 3 passed; open: antenna, electrical

The other 24 checks passed in the full run above; a full run with this list has not been made.

Own scripts on this final netlist and database (``make signoff``): scan_shift_sim,
reset_x_sim, controller_sim, voter_upset_sim and check_floorplan pass, each with its
self-test; check_floorplan passes again, since the controllers' cells are fixed after each
repair. clock_tree_report fails: clk_core insertion 4.654 ns and skew 0.803 ns, scan_clk in
shift 4.999 ns and 1.608 ns, against 3.5 ns and 0.6 ns; clk_fe passes (3.435 ns, 0.315 ns,
against 3.453 ns and 0.592 ns in signoff-3).

Next: the 48 cell pins and 56 diodes over the slew limit at ss (an extraction after the ECO's
route, and a second pass of its driver buffering, would show and mend them), the last memory
output, the two antenna nets, the clock insertion of clk_core and scan_clk, and a `make
signoff` from a clean checkout of this flow.
