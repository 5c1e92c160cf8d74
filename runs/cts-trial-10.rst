cts-trial-10: the leaf split cut where its wider half is narrowest, with the ECO's row check
=============================================================================================

What was tried
--------------

eco-trial-3 left five register clock pins at 150.69 ps at tt (limit 150 ps) on a leaf that
serves registers on both sides of u_track_alt, and eco-trial-4 found the cause in the tree
stage: its leaf split cuts a wide leaf at the median count, so that both halves of the leaf
group core_tree_3_1_6_0 held registers north and south of the macro. Three changes were
made in a checkout of commit 2e5b31e (not committed to the flow; runs/cts-trial-10.diff is
the patch, written by ``git diff`` in that checkout):

- flow/clock_tree.tcl: the leaf split (a leaf wider than 400 um, split once on the same net)
  tries every cut between neighbours along the longer side and takes the one whose wider
  half, as the half perimeter of its sinks, is smallest; the levels above keep their cuts of
  equal count;
- flow/clock_balance.tcl: the ECO's leaf moves take the tree stage's row check (eco-trial-3's
  change, review row R4-2);
- flow/config.tcl: the ECO moves a leaf whose register pins read over 0.205 ns at ss, in place
  of 0.220 ns, since pins under 0.220 ns at the ECO's slow corner read 150.69 ps at sign-off's
  tt in eco-trial-3 (about 1.44 times, where the setting had assumed 1.51 to 1.55).

On a copy of signoff-13's build through placement, ``make global_route`` (20:24 to 20:43) and
then ``make final`` (20:45 to 22:07) ran at 8 threads, niced beside release 1.0.1's run; then
tools/clock_tree_report.py on the final database and ``signoff run --only timing -j 4``
(23:05 to 23:21).

Tree stage and global route
---------------------------

Every split leaf changed its cut, and the leaves round u_track_alt now serve one side each;
a one-sided half keeps its buffer at the parent's point, so core_tree_3_1_6_0_0 drove one
southern register from (1,558, 1,760) um round the macro, and global routing's antenna repair
hung about ten diodes on that net. On the global-route parasitics at ss (the flow's
estimates, a judge script outside the repository): register clock pins over 0.220 ns 24
(signoff-13's placement with the old cut: 29), latest clk_core sink 3.374 ns (3.381).

ECO and final
-------------

Round 1 moved seven leaves (the old threshold moved four in signoff-12), each to its
registers' centroid cleared of the macros onto a row; every one was legalized within 3 um of
its target:

.. code-block:: text

   leaf                   sent to (um)    legalized at (um)
   core_tree_0_2_0_3      (641, 1041)     (641.2, 1039.0)
   core_tree_0_0_4_3      (813, 840)      (812.8, 843.2)
   core_tree_0_0_4_1      (623, 857)      (622.4, 856.8)
   core_tree_3_1_6_2_0    (1778, 1303)    (1777.9, 1302.9)   signoff-12: sent to (1923, 1461), 134 um away
   core_tree_1_3_7_3_1    (1779, 1263)    (1779.3, 1262.1)
   core_tree_2_2_5_3_1    (723, 2474)     (723.1, 2475.2)
   core_tree_3_1_6_0_0    (1461, 1303)    (1462.3, 1302.9)

Round 1 changed 1,073 cells, round 2 four. Against release-1.0.1 (the old flow, the same
placement):

.. code-block:: text

                                              release-1.0.1   cts-trial-10
   clock edges at tt, worst                   147.27 ps       130.16 ps (a controller register)
   port skew, worst (clk_core, ss)            0.182           0.111 ns
   setup, worst (func and capture, ss)        +0.191          +0.228 ns
   hold, worst (shift, ff)                    +0.030          +0.030 ns
   clk_fe insertion / skew, kit's rules, ss   2.944 / 0.150   2.942 / 0.148 ns
   clk_core insertion / skew                  3.394 / 0.425   3.413 / 0.413 ns
   scan_clk in shift insertion / skew         3.430 / 0.425   3.447 / 0.413 ns
   latest sink                                u_association.range_capture[28]_reg
                                                              u_reset_sync_core.release_stage[1]_reg

``signoff run --only timing``: parasitics, electrical, slack, corners, exceptions, clocks,
constrained and sdc passed (8 checks); the other checks (DRC, LVS, routing, power and the
rest) and the own scripts other than the clock report were not run on this build.

Outcome
-------

The change closes what R4-2 left open in this trial: every moved leaf lands where it was
sent, and the clock edges at tt gain 17 ps of margin. It costs 19 ps of clk_core insertion
and 17 ps of scan_clk's, which moves clk_core 13 ps over the 3.40 ns aimed and scan_clk to
47 ps over it, inside the 3.5 ns limit. A read of the change by a second reader (not its
writer) found, besides what this run measured:

- the new cut changes every split leaf, not only those across a gap, and often gives halves
  of unequal count (in a synthetic test 155 of 200 random 14-register leaves); it costs the
  halves by their sinks alone, while the edge depends on the run from the parent's point;
- a half of one register is accepted; the diodes that global routing hangs on its long run
  stay as dead load after the ECO moves the leaf to the register;
- the two leaves that the ECO moves south of u_track_alt both hang on core_tree_3_1_6_net,
  whose buffer stands at the macro's west face, so that net grows from about 320 to about
  850 um of half perimeter, which is the likely cause of the later insertion;
- only the longer side is tried.

It is not in the flow, and release 1.0.1 keeps signoff-12's flow. A next attempt would keep
the row check and the lower threshold, restrict the new cut to leaves with a gap (or cost the
halves with the run from the parent's point), and move the parent of leaves that the ECO sends
across a macro, judged at global route and then by a full layout run before a release.
