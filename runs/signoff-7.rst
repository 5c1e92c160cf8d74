signoff-7: make signoff from a clean checkout of commit 4210cec
================================================================

A fresh clone of commit 4210cec with an empty build folder, then ``make signoff
SIGNOFF_ARGS=--record`` at 8 threads, started at 04:10 (UTC). It is the first clean-checkout
run of the synthesis that names insbuf's alias buffers (commit 56e2fb6), of the ECO that
estimates its changed nets beneath the extracted parasitics and repeats antenna rounds
(20ee5c2), and of the ECO's second fixing of the controllers' cells (a4ad6b3). Its pending
list was signoff-6's. For most of its length it ran beside eco-trial-1 (8 threads, at a lower
priority for its second round) and short trials of one thread; from 07:40 beside further
runs of the clock-tree changes.

The run
-------

.. code-block:: text

   synthesis done 04:13: 58,588 cells (signoff-5: 58,596)
   placement done 04:42; clock trees 04:47 (1 register below fe_clk and 30 below core_clk behind
     leaf buffers of their own; shift hold: 426 buffers between the trees, 507 more in shift)
   global route done 05:10: 1,671 pins over a limit on the first routes, 37 after round 3's repair;
     antennas 911 nets on the global routes, 4 after repair; setup at ss -0.009 ns (clk_core,
     one endpoint), +0.022 ns (clk_fe)
   detailed route 2,550 s, 0 violations; antennas 40 nets, 6 after one round (728 s); done 06:06
   ECO: 1,020 pins over a limit on the extracted wires, 50 after two passes of repair_design,
     31 memory outputs over 22 fF, 59 nets buffered at their drivers; 337 cells added, resized
     or moved; every net routed again, 2,170 s, 0 violations; antennas 9, 3, 3 nets over three
     rounds (625, 675, 637 s), 3 left; done 07:22
   final database and GDS 07:23; sign-off done 08:28; own scripts after it
   SIGNOFF FAIL citrine_srp (not signed off): 26 passed; failed: antenna; open: electrical;
                not applicable: lock, frozen, rebuilt, levels, faults, record

antenna failed because signoff-6, whose rows the run had, left no antenna net, so nothing
stood under this run's three. electrical was open: its slew items at ss stood under rows of
the same items. The lock check was not applicable in this clone, which has no locked limits
beside it; the limits in signoff/ are the locked ones, unchanged.

Slack per mode and corner (ns, from the run's report):

.. code-block:: text

   mode     corner  setup     hold
   func     ss     +0.124    +0.122
   func     tt     +4.315    +0.072
   func     ff     +4.758    +0.050
   shift    ss     +7.003    +0.077
   shift    tt     +8.606    +0.044
   shift    ff     +9.225    +0.031
   capture  ss     +0.124    +0.122
   capture  tt     +4.315    +0.072
   capture  ff     +4.758    +0.050

Misses, as tools/pending_rows.py writes them from the run's report (signoff/pending):

.. code-block:: text

   antenna: 3 nets: u_host_link.skid_head[11] on met1 at u_host_link.word_data[11]_reg/D (ratio
     515.38, at most 400.00); net30552 on met4 at u_pulse_list_1.u_macro/addr0[5] (22,232.80, at
     most 11,319.92); net30560 on met4 at u_pulse_list_1.u_macro/addr0[3] (20,962.40, at most 7,494.56)
   slew at ss, each mode: 39 pins over 0.5 ns; worst u_tracker.gate_2544/B and ANTENNA_5950/DIODE
     0.5998 ns
   none at tt; no memory output over its 27.56 fF at any corner

The three antenna nets were the ECO's: its second and third antenna rounds left the same three
nets, so one diode a round did not mend them.

Other figures: 79,380 placed cells, 736,769 um2 of cells, utilization 50.1%, 3.50 m of wire,
551,849 vias, 0 router violations, DRC 3 of 3 and LVS 11 of 11 items pass, power 155.1 mW on
the workload (clock network 40.6 mW, memories 67.4 mW), IR drop 0.166% (2.98 mV); slack,
clocks (clock edges at tt at most 130.7 ps against 150), crossings, equiv, gatesim (24 of 24),
rtl, mutants (27 of 30) and the other checks pass.

With its own misses as rows
---------------------------

With signoff/pending set to the rows above (the committed list), ``signoff run --only
antenna,electrical`` on the same build gave antenna OPEN and electrical OPEN (25 of 28 items
pass), so every miss of the run stands under a row that names its figure. A full run with
that list was not made; the other 26 checks passed in the run above with nothing pending
under them.

Own scripts
-----------

On this final netlist and database (``make signoff``): scan_shift_sim, reset_x_sim,
controller_sim and voter_upset_sim pass, each with its self-test catching its planted fault.
clock_tree_report fails, on parasitics that it extracts from the final database:

.. code-block:: text

   clock                controller  insertion  skew    earliest sink
   clk_fe               1.447       3.277      0.262   u_fe_crossing.u_pulse_fifo.storage[14][24]_reg
   clk_core             1.412       4.570      0.914   u_modes_buf_0.u_macro/clk0 (3.656)
   scan_clk in shift    1.837       4.995      1.621   u_fe_crossing.u_pulse_fifo.storage[14][24]_reg
   limit                            3.5        0.6

clock_tree_report's self-test passes. check_floorplan passes every item, the controllers' cells
among them (14 fixed cells each; signoff-5 failed on one of them, which the ECO now fixes
again after its antenna repair), with its self-test catching all 8 planted faults: starting
utilization 45.1%, core 1,962.4 x 2,548.6 um (1.299), signal wires on met1 to met4, 12
front-end chains of at most 259 flops and 24 core chains of at most 283, each within one
domain. ``make signoff`` exits with an error, since two of its 13 runs fail: signoff
(SIGNOFF FAIL on the antenna check as above) and clock_tree_report.

What the flow has since
-----------------------

After this run the ECO became two rounds, each on its own extraction (eco-trial-1: over
signoff-4's routes, slew at ss 34 pins to 3 and antennas none), and the clock trees got the
memory pins at the tree's full depth and a delay on the front-end scan clock
(cts-trial-5). Neither has been through a clean-checkout run; this run's misses are those of
commit 4210cec's flow.
