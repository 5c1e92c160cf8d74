eco-trial-3: the ECO's leaf moves with the tree stage's row check
==================================================================

What was run
------------

flow/clock_balance.tcl's ``leaf_clear_point`` changed to take, as the tree stage does
(flow/clock_tree.tcl, review row R4-2), the nearest edge point or corner of any widened macro
box that lies outside every box and on a row, instead of the nearest edge of each box that
holds the point; the flow stops if no candidate is free. On a copy of signoff-12's build
through detailed routing (commit 1cf32a4's flow), ``make final`` ran the ECO and final stages
again at 8 threads (15:51 to 15:58), niced beside release-1.0.1's run; then
tools/clock_tree_report.py and ``signoff run --only timing -j 4`` on that build. The change
is not in the repository: it failed a sign-off check (below).

Result
------

The leaf that signoff-12 sent off the rows now lands where it was sent:

.. code-block:: text

   leaf                   sent to (um)        legalized at (um)
   signoff-12
   core_tree_3_1_6_2_0    (1923, 1461)        (1923.3, 1327.4)   134 um away, no row at the target
   eco-trial-3
   core_tree_3_1_6_2_0    (1819, 1303)        (1818.8, 1302.9)

The other three leaf moves of round 1 were the same as in signoff-12; round 2 moved no leaf
(signoff-12's round 2 had moved core_tree_3_1_6_0_0 a second time, 18 um).

.. code-block:: text

   clock_tree_report (kit's maximum rules, ss)   clk_fe 2.944 / 0.148   clk_core 3.392 / 0.460
                                                  scan_clk in shift 3.427 / 0.460 ns
   signoff --only timing                          setup +0.193 ns, hold +0.030 ns, port skew 0.183 ns
   FAIL  clocks   slew/func|shift|capture/tt_025C_1v80: 150.69 ps (at most 150),
                  u_association.alt_capture[17]_reg/CLK; 5 of 9902 pins over

The five pins hang on core_tree_3_1_6_0_0 at (1365.7, 1621.1) um, which stands where it stood in
signoff-12. The ECO moves a leaf only when a register pin reads over 0.220 ns at ss; in this
run those pins read under it after round 1's routing, while sign-off reads 150.69 ps at tt
against 150 ps. signoff-12 had 147.3 ps at tt, so the edge margin at tt is 3 ps or less and
the ECO's slow-corner proxy does not hold it.

Outcome
-------

R4-2 stays open: the row check works, but a layout run with it failed sign-off's clock edges
by 0.69 ps through a leaf it did not move. A next attempt would judge the leaves' edges at tt
in the ECO itself, or lower the 0.220 ns proxy, and keep the row check; it needs a layout run
of its own before a release. Release 1.0.1 keeps signoff-12's flow.
