cts-trial-5: memory clock pins at the tree's full depth, and the front-end tree delayed in shift
================================================================================================

tools/clock_tree_report.py judges skew with the SRAM clock pins at 0.6 ns per domain (review
finding 11). On signoff-6 it failed clk_core's skew (0.795 ns) and scan_clk's in shift
(1.602 ns). This record finds the cause of each and tries a change of flow/cts.tcl for it.
Each trial is the tree stage up to legalisation (no repair) on the placed database of commit
67ab038, one thread, then clock_tree_report on placement estimates at ss. Arrivals are in ns.

clk_core: one memory pin a level short
--------------------------------------

With the flow's tree (cts-trial-4's first row), clk_core's registers arrived from 4.280 to
4.839 ns (0.559 ns apart) and the memory clock pins from 3.987 to 4.760 ns: the skew of
0.852 ns came from one pin, ``u_track_alt.u_macro/clk0`` at 3.987 ns. Its buffer hung on
``clknet_5_26_0_core_clk``, one level above the leaves: the nearest leaf buffer to that
memory was one of the few that the tree builder leaves driving registers a level higher,
and the memory buffer copies its feed. The other fifteen memory buffers hung at level 7.
The memory buffers now copy the nearest leaf at the tree's full depth only.

clk_fe against clk_core in shift
--------------------------------

In shift scan_clk runs through both controllers. The front-end tree (3,099 sinks) reached its
registers at 3.723 to 3.979 ns, the core tree at 4.429 to 5.281 ns, so scan_clk's skew was
1.557 ns. Delay cells between the front-end controller's scan clock gate and its mux's scan
input delay that tree in shift alone; in func and capture the mux passes the functional
clock, so neither clk_fe nor its capture bursts move.

.. code-block:: text

   change                                    clk_core skew   scan_clk in shift: fe, core arrivals   skew
   flow (signoff-6's cts.tcl)                0.852           3.723-3.979, 4.429-5.281               1.557
   memory feed at full depth                 0.559           -                                     -
   + clkdlybuf4s50_2, clkdlybuf4s25_2        0.559           5.141-5.397, 4.722-5.281               0.675
   + clkdlybuf4s50_2, clkdlybuf4s18_2        0.559           4.979-5.235, 4.722-5.281               0.559
   + clkdlybuf4s50_2, clkbuf_2 (kept)        0.559           4.820-5.075, 4.722-5.281               0.559

The kept pair puts the front-end registers 0.10 ns inside the core tree's early end and
0.21 ns inside its late end. clk_fe's own figures do not move (3.647 ns, 0.255 ns). The
memory change alone moved the core tree's earliest sink in shift from 4.429 to 4.722 ns.

Insertion is not changed: clk_core 4.839 ns, and scan_clk in shift 5.281 ns, against 3.5 ns
(cts-trial-4 says where it goes).

Through the flow's tree stage
-----------------------------

Commit 9629517's ``make cts global_route``, restarted from signoff-7's placed database (the
same synthesis and placement as signoff-7, commit 4210cec), against signoff-7's own tree stage,
clock_tree_report on each tree stage's database after repair (placement estimates, ss):

.. code-block:: text

                                       signoff-7 (4210cec)        commit 9629517
   clk_core registers, memory pins      4.226-4.807, 3.926-4.746   4.226-4.807, 4.196-4.746
   clk_core skew                        0.880                      0.610
   shift: clk_fe, clk_core registers    3.514-3.758, 4.667-5.248   4.610-4.854, 4.667-5.248
   scan_clk skew in shift               1.734                      0.638
   insertion: clk_core, scan_clk        4.807, 5.248               4.807, 5.248
   shift hold buffers (two steps)       426 + 507                  551 + 3
   setup at ss on global-route          clk_core -0.009, clk_fe    clk_core -0.061 (3 endpoints),
     parasitics after repair            +0.022                     clk_fe +0.022

Both skews now sit at about the clk_core registers' own spread (0.581 ns), still over 0.6 ns
by 0.010 and 0.038 ns: the front-end registers in shift start 0.057 ns before the core tree's
earliest register, so the delay is about 0.1 ns short on this placement. Setup on global-route
parasitics came out 0.052 ns worse on the same worst path, from ``u_tracker`` into
``track_alt_p0_write_data[31]_reg`` (a register, not a memory pin); the path has not been
read stage by stage, so the cause (the tree's changes, or the different hold buffers ahead
of routing) is not known. The ECO has repaired misses of this size on earlier runs.

Routed
------

The same restart then ran ``make detailed_route`` (8 of its 40 antenna nets left after one
round, as the stage does; 0 router violations), and clock_tree_report read the routed
database on parasitics that it extracts, against signoff-7's final database (after its ECO):

.. code-block:: text

                          signoff-7 final (4210cec)      commit 9629517, routed, before the ECO
   clk_fe                 3.277 ns, skew 0.262 ns        3.290 ns, skew 0.274 ns
   clk_core               4.570 ns, skew 0.914 ns        4.551 ns, skew 0.579 ns
   scan_clk in shift      4.995 ns, skew 1.621 ns        4.952 ns, skew 0.579 ns

On the routed wires both skews pass (0.579 ns against 0.6 ns, the earliest sink now
``u_pulse_list_0.u_macro/clk0``); clock_tree_report failed only insertion, on clk_core and
scan_clk.

Not yet seen
------------

Neither change has been through the ECO and sign-off: the ECO's repairs and reroute can move
arrivals by a few tens of picoseconds, and 0.021 ns is all the margin left to skew. Insertion
is unchanged.
