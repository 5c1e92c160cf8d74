signoff-3: make signoff from a clean checkout of commit ce9c84c
===============================================================

A fresh clone of commit ce9c84c with an empty build folder, ``make signoff`` at 8 threads:
synthesis at 10:47, GDS at 12:29, sign-off and own scripts done at 13:37 (UTC). Against
signoff-2 the flow now

- buffers each clock port (clk_fe, clk_core, scan_clk) with a clkbuf_16 ahead of the
  controllers, in the clock tree stage;
- repairs shift hold between the two trees in a session of its own at the fast corner, with
  0.3 ns more hold uncertainty between per-tree clocks (flow/cts_shift_trees.tcl): 348 hold
  buffers, against 8,349 for a 0.3 ns margin on every shift path;
- repairs slew and load on global-route parasitics written to SPEF and read back, in three
  rounds each routed again, ahead of setup and hold repair;
- repairs antennas on the global routes (5 iterations, 30% margin), then one round after
  detailed routing.

.. code-block:: text

   global route: 1,629 pins over a slew, load or fanout limit on the first routes,
                 285 after round 1, 131 after round 2; 484 on the last routes (with the diodes)
   antennas: 911 nets on the global routes, 5 after repair; 32 after detailed routing, 7 after one round
   detailed route 1,906 s, 0 violations; antenna round 728 s
   SIGNOFF FAIL citrine_srp (not signed off): 24 passed; failed: slack, clocks, electrical, record; open: antenna

Against signoff-2: antenna 927 to 7 nets (all on memory address pins, whose gate area is
the project's own assumption of 0.06 um2 a pin); slew at ss 1,942 to 798 pins (worst 1.134
ns, on a net with antenna diodes); 18 to 4 memory outputs over their load; shift hold met
(worst +0.030 ns at ff); the clock ports buffered and every register behind a tree; clock-pin
slew at tt 388.69 to 267.28 ps (28 pins). New misses: setup -0.029 ns at ss on one endpoint
(u_host_link.frame_index[0] to tx_crc[8], func and capture), and the clk_core port skew 0.634
ns (2 of 288 port registers). The record check failed because cell area (736,185 um2 against
702,036) and excepted endpoints (33,914 against 32,542) moved with the repairs; the run was
not made with --record.

Slack per mode and corner (ns, from the run's report):

.. code-block:: text

   mode     corner  setup     hold
   func     ss     -0.029    +0.128
   func     tt     +3.617    +0.075
   func     ff     +4.352    +0.049
   shift    ss     +2.455    +0.074
   shift    tt     +6.053    +0.042
   shift    ff     +7.565    +0.030
   capture  ss     -0.029    (as func)

Other figures: 79,822 placed cells, 736,185 um2 of cells, utilization 50.0% of the core with
the final cells, 3.52 m of wire, 0 router violations, DRC 3 of 3 and LVS 11 of 11 pass, power
155.2 mW on the workload, IR drop 0.166% (2.98 mV).

signoff reported that the pending rows of signoff-1 for shift hold, the tree check, the ff
slew and the port buffers had nothing under them; signoff/pending now lists exactly the
misses of this run with its figures. The verdict with that list has not been measured.

Own scripts on this final netlist: scan_shift_sim (36 of 36 chains), reset_x_sim,
controller_sim and voter_upset_sim pass with their self-tests. clock_tree_report fails:
clk_core insertion 4.621 ns and skew 0.908 ns, scan_clk in shift 4.985 ns and 1.833 ns (clk_fe
3.453 ns, 0.592 ns, passes). check_floorplan fails two items that passed in signoff-2: cells
of both clock controllers (the scan gates, and the front end's trigger synchronizer) stand off
their fixed positions; the cause, presumably the port buffers' legalization, has not been read.

Next: buffer memory outputs whose loads lie far from the pin (a first version stopped with
EST-0104 when edited between a SPEF read and repair_design, and was not used), a larger slew
margin at global route so that the diodes' load stays under the limit, the setup endpoint in
the host link, and the controllers' placement.

With the new pending list, ``signoff run --only antenna,electrical,slack,clocks`` on the same
build (commit 922f09d checked out over it; no stage input changed) gave OPEN for all four:

.. code-block:: text

   OPEN  antenna      0 of 1 items passed, 191 s
   OPEN  electrical   13 of 28 items passed, 372 s
   OPEN  slack        64 of 66 items passed, 374 s
   OPEN  clocks       13 of 18 items passed, 735 s
   SIGNOFF PARTIAL citrine_srp (not signed off): 0 passed; open: antenna, slack, clocks, electrical

The record check's two rows were not part of that run; a full run is needed to see them.
