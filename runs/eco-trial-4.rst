eco-trial-4: a second leaf on the ECO's slow leaves, stopped before routing
=============================================================================

What was tried
--------------

eco-trial-3 (runs/eco-trial-3.rst) left five register clock pins of core_tree_3_1_6_0_0 at
150.69 ps at tt against sign-off's 150 ps. That leaf drives five registers north of
u_track_alt (y = 1,735 to 1,744 um) and one south of it (y = 1,325 um), so its registers'
centroid lies on the macro and the leaf stands at the macro's west edge, with a run round the
macro to each side. signoff-12's stray leaf, core_tree_3_1_6_2_0, serves both sides of the
same macro too.

The change tried, on top of eco-trial-3's row check, in flow/clock_balance.tcl (not committed):
where a slow leaf's sinks span more than the tree stage's widest leaf (400 um of half
perimeter), the ECO cut them at the widest gap along the longer side and hung the smaller group
on a new leaf of the same master on the same input net, each leaf at its own group's centroid.
It ran on a copy of signoff-13's build through detailed routing (commit 2e5b31e's flow with the
change), niced beside release 1.0.1's run, 19:44 to 20:20 (UTC).

Result
------

Round 1 split both leaves as intended (core_tree_3_1_6_0_0: five sinks kept, the southern
register and its antenna diode to the new leaf, moved to (1,475, 1,760) um), and then stopped:

.. code-block:: text

   [ERROR EST-0104] inconsistent parasitics state
   Error: eco.tcl, 116 EST-0104

The new leaf and net were made with the timer's network commands (make_instance,
connect_pin, disconnect_pin) and odb::dbNet_create, outside the resizer; the parasitics
estimator marks the edited nets invalid, and the next resizer command (the clock balance's
insert_buffer) refuses to start. est::estimate_parasitic_net on the edited nets did not clear
the state; a full estimate_parasitics -placement did, but it replaces every extracted net's
parasitics, and reading the extraction again left the kept leaf's stale wire to the moved
register on its net (STA-1651), so each fix needs a full re-read and per-net estimates.

A read of the change by a second reader (not its writer) found, besides the stop:

- both leaves are already the halves of the tree stage's leaf split, which splits a leaf
  "in two, once" (review row R3-2); a second split in the ECO adds two loads to the parent
  core_tree_3_1_6_net (7 to 9), whose leaves then arrive 72 ps later on placement estimates,
  and that subtree holds clk_core's latest register (17 ps later on the same estimates), where
  clk_core had 6 ps under the 3.40 ns aim;
- the cause lies in the tree stage: its leaf split cuts at the median count, so that both
  halves straddle u_track_alt; a cut at the gap adds no leaf;
- nothing kept a later round from splitting a split leaf again.

Outcome
-------

The ECO split was dropped. The next trial (cts-trial-10) changes the tree stage's leaf split
instead.
