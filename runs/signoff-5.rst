signoff-5: make signoff from a clean checkout of commit 67ab038
===============================================================

A fresh clone of commit 67ab038 with an empty build folder, then ``make signoff
SIGNOFF_ARGS=--record`` at 8 threads, started at 22:13 (UTC) beside the ECO trial signoff-6
for most of its length. It is the first clean-checkout run with the ECO stage on (the ECO of
signoff-4: the changed nets without parasitics, one antenna round). Its pending list was
signoff-4's.

Synthesis is not signoff-4's
----------------------------

The synthesized netlist held the same 58,596 cells (478,391 um2) as signoff-4's, but insbuf's
alias buffers stood under other names (the same 121 buffered connections, found by comparing
the two files), so placement, and everything after it, differed from signoff-4. Two later
syntheses of the same inputs differed again in the same way, with the slang front end on one
thread as well; naming and sorting the buffers after writing made two runs in a row identical
(commit 56e2fb6, flow/alias_buffers.py). Its misses therefore differ from signoff-4's, and
some of signoff-4's rows had nothing under them.

The run
-------

.. code-block:: text

   synthesis 22:13 to 22:16; placement done 22:44 (global placement 1,185 s); clock trees 22:49
     (24 s for the trees; 1 register below fe_clk and 21 below core_clk behind leaf buffers of their own)
   global route done 23:08: 1,518 pins over a limit on the first routes, 39 after round 1's
     repair, 51 after round 3's; 564 on the last routes; antennas 942 nets on the global routes, 7 after repair
   detailed route 2,241 s, 0 violations; antennas 29 nets, 10 after one round (800 s)
   ECO: 891 pins over a limit on the extracted wires, 69 after two rounds of repair_design,
     44 nets buffered at their drivers; 318 cells added, resized or moved; every net routed
     again, 2,525 s, 0 violations; antennas 12 nets, 1 after one round (624 s); done 01:02
   final database and GDS 01:03; sign-off done 02:17
   SIGNOFF FAIL citrine_srp (not signed off): 26 passed; failed: electrical; open: antenna;
                not applicable: lock, frozen, rebuilt, levels, faults, record

electrical failed only on signoff-4's three rows for transition at tt, which had nothing under
them; its figures at ss and the memory loads at ss and tt stood under rows of the same items.
The lock check was not applicable in this clone, which has no locked limits beside it; the
limits in signoff/ are the locked ones, unchanged.

Slack per mode and corner (ns, from the run's report):

.. code-block:: text

   mode     corner  setup     hold
   func     ss     +0.063    +0.341
   func     tt     +4.175    +0.134
   func     ff     +4.659    +0.056
   shift    ss     +2.202    +0.076
   shift    tt     +5.903    +0.043
   shift    ff     +7.481    +0.031
   capture  ss     +0.063    +0.341
   capture  tt     +4.175    +0.134
   capture  ff     +4.659    +0.056

Misses, as tools/pending_rows.py writes them from the run's report:

.. code-block:: text

   antenna: 1 net, net31461 on met1 at u_association.alt_sweep_track[2]_reg/SCD (ratio 644.00, at most 400.00)
   slew at ss, each mode: 58 pins over 0.5 ns; worst u_pulse_list_1.u_macro/addr0[4] 0.743 ns
   memory loads at ss, each mode: 3 over 27.56 fF; worst u_track_alt.u_macro/dout0[28] 29.42 fF
   memory loads at tt, each mode: 1 over; u_track_alt.u_macro/dout0[28] 28.82 fF

Other figures: 79,643 placed cells, 738,331 um2 of cells, utilization 50.1%, 3.51 m of wire,
0 router violations, DRC 3 of 3 and LVS 11 of 11 pass, power 155.8 mW on the workload, IR
drop 0.166% (2.98 mV); slack, clocks, crossings, equiv, gatesim and the other netlist checks
pass.

Own scripts on this final netlist and database (``make signoff``): scan_shift_sim,
reset_x_sim, controller_sim and voter_upset_sim pass, each with its self-test.
clock_tree_report fails: clk_core insertion 4.551 ns and skew 0.874 ns (earliest sink
``u_modes_buf_0.u_macro/clk0``), scan_clk in shift 4.917 ns and 1.481 ns, against 3.5 ns and
0.6 ns; clk_fe passes (3.386 ns, 0.261 ns). check_floorplan fails on one item:
``u_clock_controller_core.u_scan_gate.u_cell`` stands where the floorplan put it but is only
placed, not fixed. It was fixed in the ECO's legalised database and placed in the ECO's
result, so the status changed during the ECO's route, antenna repair or fill; the ECO now fixes
the controllers' cells again after its antenna repair (commit a4ad6b3). Both self-tests pass.

Full run with its own misses as pending rows
--------------------------------------------

With signoff/pending set, in the same clone, to this run's misses (rows from
tools/pending_rows.py, and the own clock row), ``signoff run signoff/citrine_srp.toml`` on the
same build, 02:26 to 03:34 (UTC):

.. code-block:: text

   OPEN  antenna      0 of 1 items passed, 504 s
   OPEN  electrical   19 of 28 items passed, 946 s
   PASS  drc          3 of 3 items passed, 3685 s
   SIGNOFF OPEN citrine_srp (not signed off): 27 passed; open: antenna, electrical;
                not applicable: lock, frozen, rebuilt, levels, faults

Every other check passed, record included. So this clean-checkout build has a full verdict in
all three modes at every corner with every sign-off miss under a pending row that carries its
figure. Those rows are not committed: the committed list is signoff-6's, whose ECO is the
current one.

This run's flow is that of signoff-4 from the ECO on; signoff-6 shows the ECO of commit
20ee5c2 on signoff-4's routes. Its build folder was not kept in the repository; its record of
figures (runs/signoff.csv, renewed by ``--record`` in its clone) was not copied, since the
committed record belongs to signoff-6.
