release-1.0.1: make signoff of the release commit 77a28f2 from a clean checkout
=================================================================================

Verdict
-------

**SIGNOFF PASS.** ``make signoff SIGNOFF_ARGS=--record`` of commit 77a28f2 passed 30
sign-off checks with 4 not applicable, every one of the 15 own-script runs passed, and
``signoff run signoff/citrine_srp.toml --release`` on the same build passed 31 checks with
3 not applicable. The project's clock report, on the kit's maximum extraction at ss, reads
insertion of 2.944, 3.394 and 3.430 ns (clk_fe, clk_core, scan_clk in shift) and skew of
0.150, 0.425 and 0.425 ns, within 3.5 ns and 0.6 ns. Release 1.0.1 is tagged v1.0.1 on
commit 77a28f2.

What was run
------------

Commit 77a28f2 holds the flow of f8a3094 (signoff-12's layout flow, 1cf32a4, with the timing
models of views-1 and their working files outside the hand-off folder), handoff/ with
views-1's views, and an empty pending list; it differs from f8a3094 only in run records and
the README. A fresh clone with the locked limits beside it, an empty build folder, and ``make
signoff SIGNOFF_ARGS=--record`` at 8 threads, started at 19:40 (UTC) and done at 23:04
(3 h 24 min). Beside it, niced: two trials on copies of signoff-13's build (eco-trial-4 and
cts-trial-10, 19:44 to 23:21) and, from 21:57, the ``--release`` run below; with both
sign-off runs at once the load reached 30 on 15 cores between 22:00 and 22:30.

.. code-block:: text

   synthesis 19:42, placement 20:04, clock trees 20:07, global route 20:21,
     detailed route 20:57 (550,092 vias)
   ECO round 1: 866 pins over a limit on the extracted wires, 0 left; leaves
     core_tree_3_1_6_0_0, core_tree_0_2_0_3, core_tree_3_1_6_2_0 and core_tree_1_3_7_3_1
     moved; 1,008 cells added, resized or moved; 1,595 nets of changed cells and 697 reset
     nets routed again; done 21:23
   ECO round 2: 0 pins over a limit; 60 cells changed; 87 + 701 nets routed again; done 21:44
   final database and GDS 21:46; views 21:52; sign-off and own scripts done 23:04
   SIGNOFF PASS citrine_srp: 30 passed; not applicable: frozen, levels, faults, record

The four checks with nothing to judge: frozen (the configuration freezes nothing), levels (no
macro is a hardened block with a GDS and no netlist), faults (no [[fault]] is listed), record
(``--record`` wrote this run's figures to runs/signoff.csv and compared nothing; the file came
out unchanged, so every recorded figure equals signoff-12's).

Rebuilt views: the LEF, the pin order, the three Liberty models and the three SDC files
built here are byte-equal to handoff/, and the hand-off folder holds no other SDC file; the
check passed 8 of 8. handoff/ is therefore not renewed.

Figures before and after
------------------------

Release 1.0 (v1.0, commit 283d4e9, runs/release-1.0.rst) against this run:

.. code-block:: text

                                            v1.0        1.0.1
   setup, worst (func and capture, ss)      +0.103      +0.191 ns
   hold, worst (shift, ff)                  +0.031      +0.030 ns
   clock edges at tt, worst                 131.41      147.27 ps   (limit 150)
   port skew, worst                         0.234       0.182 ns    (limit 0.5)
   clk_fe insertion, kit's max rules, ss    3.039       2.944 ns    (limit 3.5)
   clk_core insertion, same                 3.513       3.394 ns
   scan_clk in shift insertion, same        3.547       3.430 ns    (3.40 aimed)
   clk_core skew with memory pins, same     0.390       0.425 ns    (limit 0.6)
   placed cells                             77,819      77,758
   cell area                                727,938     725,625 um2
   wire, vias                               3.53 m      3.55 m, 553,706
   power on the workload, IR drop           150.5 mW    150.5 mW, 0.165%
   integration check, model against flat    +0.070      -0.030 ns setup, +0.027 hold (ss)

Slack per mode and corner (ns):

.. code-block:: text

   mode     corner  setup     hold
   func     ss     +0.191    +0.263
   func     tt     +4.335    +0.131
   func     ff     +4.768    +0.070
   shift    ss     +2.918    +0.074
   shift    tt     +6.262    +0.042
   shift    ff     +7.700    +0.030
   capture  ss     +0.191    +0.369
   capture  tt     +4.335    +0.154
   capture  ff     +4.768    +0.070

Other figures of this run: 58,588 cells after synthesis (9,902 registers), die 1,982.915 x
2,571.79 um (5,099,641 um2), utilization 49.8%, 0 router violations, 0 antenna nets, DRC 0
(236 rules), LVS 11 of 11 items (356,345 instances, 74,154 nets), transition at ss 0 pins over
0.5 ns (worst u_pulse_list_1.u_macro/addr1[0], 0.331 ns, a read port that the design ties
off), 83,668 timed endpoints, 18 exceptions, coverage 98.5% of lines and 96.8% of branches,
the testbench check 17 of 17 items (its twelve runs and their figures), 4.609 association cycles per reply.

Mutants: this run's sign-off caught 26 of 30 (86.7%, limit 85%) and 17 of 20 in control logic
(85%, limit 70%). The ``--release`` run on the same build caught 27 of 30 (two proved
equivalent) and 17 of 20, as signoff-12 did. The difference is one mutant, "r_index is never
reset" in the degarbler (rtl/degarbler.sv, line 258): signoff-12 and the ``--release`` run
proved it equivalent, while this run counted it as survived, and so drew one mutant fewer
into the sample. Sign-off runs that proof under a CPU-time limit of 25 s; in the ``--release``
run it was proved in 21.71 s, and in this run, under a load of up to 30, its log is empty, so
the proof ran out of its time. The verdict of that proof thus depends on the load on the
machine; it is listed as a weakness.

Repeatability: the synthesis netlist, the final DEF, netlist and GDS, and every view are
byte-equal to signoff-12's and signoff-13's. The database files are not byte-equal from
placement on: the placed databases differ in 50 of 54,933,699 bytes, the first of them a
stored object id next to the port buffer input7's record (0x18d64 here, 0x18d77 in
signoff-13's), while a DEF written from each placed database is byte-equal. This is the
same kind of difference that repeat-2 found between release-1.0 and signoff-11 (the order
of a few stored ids, not a placement difference); signoff-12 and signoff-13 happened to
store the same ids.

Own scripts
-----------

All 15 runs pass, each script with its self-test catching its planted fault (scan shift
through every chain, four-state reset, controller and voter netlist simulations, clock
insertion and skew with the SRAM pins, floorplan and scan targets, integration check), and
the signoff run.

.. code-block:: text

   clock                controller  insertion  skew    latest sink
   clk_fe               1.471       2.944      0.150   u_fe_crossing.u_modes_fifo.storage[1][116]_reg
   clk_core             1.191       3.394      0.425   u_association.range_capture[28]_reg
   scan_clk in shift    1.829       3.430      0.425   u_association.range_capture[28]_reg
   limit                            3.5        0.6     (kit's maximum rules at ss)

   integration_check: ss_100C_1v60: 484 port checks compared, model against flat worst setup -0.030 ns (host_rx_data[16]), hold +0.027 ns (host_rx_data[16])
   integration_check: tt_025C_1v80: 484 port checks compared, model against flat worst setup -0.020 ns (host_rx_data[16]), hold +0.018 ns (host_rx_data[16])
   integration_check: ff_n40C_1v95: 484 port checks compared, model against flat worst setup -0.013 ns (host_rx_data[16]), hold +0.005 ns (host_rx_data[16])
   integration_check: PASS; self-test PASS (all 4 faults caught)

Run after it on the same build
------------------------------

``signoff run signoff/citrine_srp.toml --release --out`` a folder of its own, in the run's
checkout, from 21:57 (once the views were built) to 23:04:

.. code-block:: text

   PASS  rebuilt      8 of 8 items passed, 2 s
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS citrine_srp: 31 passed; not applicable: frozen, levels, faults

Nothing was open under the release bars, and record compared the 16 figures of
runs/signoff.csv as committed in 77a28f2 with the build's, 16 of 16 within their tolerances.

CI (ci-6): ``.ci/run`` on a fresh clone of d32cabe (this record's commit) with an empty HOME
passed in 15 min 31 s (``ci: function checks exit 0, flow exit 0, early sign-off exit 0``),
niced beside cts-trial-10's timing checks.

What was not run
----------------

Nothing of ``make signoff`` was left out. Not run on this build: a top-level integration of
the views in a chip floorplan, grid or router (the integration check instantiates the block
in a test top and times it, but places and routes nothing), and timing of shift and capture
mode through the Liberty models, which cover func only.

Weaknesses that stay open (none is a failed check): scan_clk in shift at 3.430 ns against the
3.40 ns aimed; the clock tree after the controller at about 2.2 ns against its 1.6 ns budget;
the ECO's leaf moves without the row check (review row R4-2), with 2.7 ps of clock-edge
margin at tt; the models' hold up to 0.027 ns optimistic at ss; the memory timing estimate
from typical tables; review findings R3-4 and R3-5; the mutant survivors (runs/mutants-3.rst)
and the load-dependent equivalence proof above.
