signoff-11: make signoff of commit 6c91fe4 from a clean checkout
================================================================

What was run
------------

A fresh clone of commit 6c91fe4 (the flow of e4097a8: the ECO moves the clock leaves that
drive far registers, and the u_track_range clk1 leaf half way to its branch buffer) with the
locked limits beside it, an empty build folder, and ``make signoff SIGNOFF_ARGS=--record`` at
8 threads, started at 02:00 (UTC). It shared the machine with a rebuild of the same flow's ECO
onward (02:03 to 03:01) and, from 03:01, with the release run of commit 283d4e9 (load 8 to 11
on 15 cores). This is the closure's clean run of the current flow; its committed views were
still signoff-10's, so rebuilt was expected to stay open under its pending row.

The run
-------

.. code-block:: text

   synthesis 02:01, placement 02:22, clock trees 02:32, global route 02:47, detailed route 03:22
   ECO round 1: leaves core_tree_1_3_7_3_1 and core_tree_3_1_6_2_0 moved to their registers'
     centroids; the u_track_range clk1 leaf (1864, 1238) -> (1618, 1263) um, its input at
     0.569 ns over 0.450 ns; 841 pins over a limit on the extracted wires, 2 left; 1,181 cells
     added, resized or moved; 2,508 nets routed again; done 03:59
   ECO round 2: 0 pins over a limit; 8 cells changed; 709 nets routed again; done 04:14
   final database and GDS 04:14; views 04:19; sign-off and own scripts done 05:12 to 05:18
   SIGNOFF OPEN citrine_srp (not signed off): 29 passed; open: rebuilt;
                not applicable: frozen, levels, faults, record

Every check but rebuilt passes, with no other pending row in the list: electrical (0 pins
over 0.5 ns at ss; worst u_pulse_list_1.u_macro/addr1[0] 0.3298 ns), clocks (edges at tt
131.41 ps at most, u_association.range_capture[3]_reg, 0 of 9,902 pins over 150 ps; port
skew at most 0.234 ns), antenna (0 nets), slack, DRC, LVS, IR drop and the rest. rebuilt
failed on the three Liberty files and the three SDC files against signoff-10's views in
handoff/ (clk_core's cell_fall 3.143 against 3.215 ns at ss), as its row said.

Repeatability: the clean run's ``route/routed.odb`` is byte-equal to signoff-9's (commit
a6d310d, whose flow files through detailed routing are the same), and its ``eco/eco.odb`` is
byte-equal to the database that the ECO and final stages of this flow made, at the same
8 threads, on signoff-9's routes in a separate folder. That folder's views are the ones
commit 283d4e9 put in handoff/. With 283d4e9's handoff/ and pending list checked out in the
run's clone, ``signoff run --only rebuilt`` on this build passes, 8 of 8.

Slack per mode and corner (ns):

.. code-block:: text

   mode     corner  setup     hold
   func     ss     +0.103    +0.123
   func     tt     +4.264    +0.072
   func     ff     +4.721    +0.050
   shift    ss     +2.700    +0.077
   shift    tt     +6.186    +0.043
   shift    ff     +7.645    +0.031
   capture  ss     +0.103    +0.123
   capture  tt     +4.264    +0.072
   capture  ff     +4.721    +0.050

Other figures: 58,588 cells after synthesis, 77,819 placed cells, 727,938 um2 of cells,
utilization 49.9%, 3.53 m of wire (met1 1.01, met2 1.49, met3 0.44, met4 0.58 m),
551,850 vias, 0 router violations, power 150.5 mW on the workload (clock network 35.9 mW,
memories 67.4 mW), IR drop 0.165% (2.97 mV), mutants 27 of 30 caught (two proved
equivalent, one set aside) and 17 of 20 in control logic, coverage 98.5% of lines and 96.8%
of branches. The run took 3 h 18 min.

Own scripts
-----------

All 15 runs pass, each script with its self-test catching its planted fault.
clock_tree_report on the final database, with its own extraction:

.. code-block:: text

   clock                controller  insertion  skew    latest sink
   clk_fe               1.435       3.000      0.185   u_fe_crossing.u_pulse_fifo.storage[6][16]_reg
   clk_core             1.191       3.402      0.373   u_tracker.held_last_alt[9]_reg
   scan_clk in shift    1.680       3.433      0.373   u_tracker.held_last_alt[9]_reg
   limit                            3.5        0.6

integration_check: 484 port checks at each corner; model against flat worst setup +0.070 ns
(bus_out[19]) and hold -0.091 ns (host_rx_data[3]) at ss, PASS; self-test 4 of 4 faults
caught.
