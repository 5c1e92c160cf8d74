release-1.0: make signoff of the release commit 283d4e9 from a clean checkout
=============================================================================

What was run
------------

Commit 283d4e9 is commit 6c91fe4 (the flow of signoff-11) with the views in handoff/ renewed
and the rebuilt row taken off the pending list, which is now empty. Those views came from a
separate folder in which the ECO, final and views stages of the same flow were run again at
8 threads on signoff-9's routed database (signoff-9's build through detailed routing is
byte-equal to signoff-11's clean one); they were byte-equal to cts-trial-8's views of the
same flow.

A fresh clone of 283d4e9 with the locked limits beside it, an empty build folder, and
``make signoff SIGNOFF_ARGS=--record`` at 8 threads, started at 03:01 (UTC). Until 05:18 it
shared the machine with signoff-11 (load 8 to 11 on 15 cores), from 05:18 to 05:34 with CI
on a fresh clone (run ci-2 below, niced), and from 05:35 with the ``--release`` run below.
The run took 3 h 22 min.

The run
-------

.. code-block:: text

   synthesis 03:03, placement 03:24, clock trees 03:34, global route 03:50, detailed route 04:25
     (3,534,837 um and 547,827 vias, as in signoff-9 and signoff-11)
   ECO round 1: leaves core_tree_1_3_7_3_1 and core_tree_3_1_6_2_0 moved to their registers'
     centroids, the u_track_range clk1 leaf (1864, 1238) -> (1618, 1263) um (input 0.569 ns
     over 0.450 ns); 841 pins over a limit on the extracted wires, 2 left; 1,181 cells added,
     resized or moved; 2,508 nets routed again; done 05:01
   ECO round 2: 0 pins over a limit; 7 memory outputs buffered at their drivers, 8 cells
     changed; 709 nets routed again; done 05:16
   final database and GDS 05:17; views 05:26; sign-off and own scripts done 06:23
   SIGNOFF PASS citrine_srp: 30 passed; not applicable: frozen, levels, faults, record

The four checks that had nothing to judge: frozen (the configuration freezes nothing),
levels (no macro is a hardened block with a GDS and no netlist), faults (no [[fault]] is
listed), record (``--record`` wrote its 14 figures to runs/signoff.csv, which is committed
from this run, and compared nothing). The views that this run built are byte-equal to the
committed ones in the LEF, the three Liberty files, the three SDC files and the pin order,
and rebuilt passed 8 of 8.

Slack per mode and corner (ns), the same as signoff-11's:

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

Other figures: 58,588 cells after synthesis (9,902 registers), 77,819 placed cells,
727,938 um2 of cells, utilization 49.9%, die 1,982.915 x 2,571.79 um (5,099,641 um2),
3.53 m of wire, 551,850 vias, 0 router violations, 0 antenna nets, DRC 0, LVS 11 of 11
items, power 150.5 mW on the workload, IR drop 0.165% (2.97 mV); transition at ss 0 pins
over 0.5 ns (worst u_pulse_list_1.u_macro/addr1[0], 0.3298 ns); clock edges at tt 131.41 ps
at most (u_association.range_capture[3]_reg, 0 of 9,902 pins over 150 ps); port skew at most
0.234 ns (scan_clk, ss); 83,632 timed endpoints, 18 exceptions; mutants 27 of 30 caught (two
proved equivalent, one set aside) and 17 of 20 in control logic; coverage 98.5% of lines and
96.8% of branches; testbench 12 of 12 runs, 4.609 association cycles per reply.

Repeatability: every figure above equals signoff-11's (commit 6c91fe4, the same flow, in
another folder at the same time). The database files of the two runs are not byte-equal from
placement on (the synthesis netlists are; the cause was not read), while signoff-9's and
signoff-11's databases are; the wirelength and vias after detailed routing, every sign-off
figure and the views are equal.

Own scripts
-----------

All 15 runs pass, each script with its self-test catching its planted fault (scan shift
through every chain, four-state reset, controller and voter netlist simulations, clock
insertion and skew with the SRAM pins, floorplan and scan targets, integration check).
clock_tree_report on the final database, with its own extraction:

.. code-block:: text

   clock                controller  insertion  skew    latest sink
   clk_fe               1.435       3.000      0.185   u_fe_crossing.u_pulse_fifo.storage[6][16]_reg
   clk_core             1.191       3.402      0.373   u_tracker.held_last_alt[9]_reg
   scan_clk in shift    1.680       3.433      0.373   u_tracker.held_last_alt[9]_reg
   limit                            3.5        0.6

integration_check (model against flat, positive where the model is optimistic):

.. code-block:: text

   ss_100C_1v60: 484 port checks compared, model against flat worst setup +0.070 ns (bus_out[19]), hold -0.091 ns (host_rx_data[3])
   tt_025C_1v80: 484 port checks compared, model against flat worst setup +0.034 ns (bus_out[13]), hold -0.041 ns (host_rx_data[3])
   ff_n40C_1v95: 484 port checks compared, model against flat worst setup +0.019 ns (bus_out[19]), hold -0.017 ns (bus_out[3])
   integration_check: PASS; self-test PASS (all 4 faults caught)

Run after it on the same build
------------------------------

``signoff run signoff/citrine_srp.toml --release`` in the run's checkout, with an output
folder of its own, started at 05:35 while the run's own scripts went on and done at 06:31:

.. code-block:: text

   SIGNOFF PASS citrine_srp: 31 passed; not applicable: frozen, levels, faults

Under the release bars nothing may be open, and record compared the 16 figures of
runs/signoff.csv as committed in 283d4e9 with the build's, 16 of 16 within their tolerances.

The project's clock report on the same final database with the ECO's last extraction
(the kit's max-corner rules, ``--spef`` of eco/slow_3.spef) in place of its own:

.. code-block:: text

   clk_fe     insertion 3.038 ns
   clk_core   insertion 3.501 ns at u_tracker.held_last_alt[9]_reg/CLK, over 3.5 ns
   scan_clk   insertion 3.535 ns in shift at the same register, over 3.5 ns
   clock_tree_report: FAIL (2 errors)

The project's check, with its own extraction, passes (above); on the kit's rules the two
core clocks stand 1 and 35 ps over the limit. This is listed as an open weakness.

CI (ci-2): ``.ci/run`` on a fresh clone of 283d4e9 with an empty HOME passed in 12 min 45 s
(``ci: function checks exit 0, flow exit 0, early sign-off exit 0``), niced beside this run.

What was not run
----------------

Nothing of ``make signoff`` was left out. Not run on this build: a top-level integration of
the views in a chip floorplan, grid or router (the integration check instantiates the block
in a test top and times it, but places and routes nothing), and timing of shift and capture
mode through the Liberty models, which cover func only.

Weaknesses that stay open (none is a failed check):

- clock insertion on the kit's max-corner extraction over 3.5 ns (above);
- the pulse lists' port-1 memory pins at 0.322 and 0.330 ns of input transition at ss
  (eco_check), against the 0.15 ns aimed; the other memory inputs 0.087 to 0.093 ns;
- the memory timing rests on typical-only views under a 10% derate and is an estimate;
- review findings R3-4 and R3-5 (minor), and the mutant survivors of runs/mutants-3.rst.
