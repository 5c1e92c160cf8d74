eco1-2: release 1.1 ECO with slew and load repair on the new nets
===================================================================

What ran
--------

eco1-1 (runs/eco1-1.rst) failed sign-off on the slew and load of nets that new cells drive.
This run is the same ECO on the same released database, with the stage's repair added before
routing: repair_design on the nets that new cells drive, every released cell and net held by the
database's do-not-touch flag, then a buf_2 ahead of the new loads of each released net that they
push over a limit. The stages ran by hand with flow/eco1.mk's commands at 8 threads (commit
3ed4ab8's scripts), 2026-12-27, from flow/eco1.tcl on. The patched sources, their
synthesis, the miter and the edit script are eco1-1's (the same inputs), and flow/eco1_patch.py
gave the same edit.

.. code-block:: text

   eco1: 259 cells added, 247 removed
   eco1: 0 signal inputs without a net before the edit, 0 after
   eco1: 1856 fill and decap cells taken out around the new cells
   eco1: 0 released cells moved or resized by legalisation
   eco1: new cells legalised within 7.8 um of their start, 2.2 um on average
   eco1: repair_design added 38 cells on the new nets
   eco1: 2 released nets over a limit get a buffer ahead of their new loads
   eco1: 0 nets with new loads over a slew or load limit after the repair
   eco1: func hold pass 1, 22 new endpoints, 0 under 50.0 ps:
   eco1: shift hold pass 1, 22 new endpoints, 0 under 50.0 ps:
   eco1: 0 delay cells added for hold

Two faults of the stage were found on the way and fixed before this run. insert_buffer adds a
number to the buffer name that it is given, so the stage now takes every cell that a repair
creates by comparing the cell names before and after it. repair_design refuses to buffer a net
with a held load (RSZ-3006), so released nets are not opened to it; the buffer ahead of the new
loads serves those.

Routing
-------

.. code-block:: text

   eco_route: round 1, 609 nets to route, the others keep their wires
   eco_route: detailed route 1017 s, 0 violations
   eco_route: antenna round 1, 5 nets in violation
   eco_route: antenna round 1 932 s, 0 violations
   eco_route: antenna round 2, 0 nets in violation
   eco_route: 0 nets in antenna violation after repair

From flow/eco1.tcl to the final GDS took 04:19 to 05:04 (UTC).

Sign-off
--------

``signoff run signoff/citrine_srp_eco1.toml --only`` with every check but coverage, mutants,
rtl, drc, rebuilt and record (05:04 to 05:50; those six ran on eco1-1's database, whose RTL,
bench and cone are the same, and passed there) gave SIGNOFF FAIL, 25 passed, electrical failed:

.. code-block:: text

   PASS  equiv        6 of 6 items passed, 336 s
   PASS  frozen       7 of 7 items passed, 714 s
   PASS  slack        66 of 66 items passed, 572 s
   FAIL  electrical   25 of 28 items passed, 555 s
           fail slew/func/ss_100C_1v60: 143 pins over; worst eco1_cell_83/A1 0.7391 ns (at most 0.5), ...
   PASS  lvs          11 of 11 items passed, 2263 s
   PASS  gatesim      24 of 24 items passed, 1218 s
   PASS  goals        5 of 5 items passed, 0 s
   figures: ... cell_area_um2=7.2636e+05 power_mw=150.53 setup_slack_ns=0.19133 hold_slack_ns=0.02971

.. list-table:: eco1-1 and eco1-2
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - eco1-1
     - eco1-2
   * - cells added, removed, moved
     - 259, 247, 0
     - 299, 247, 0
   * - nets routed again (target at most 1,114)
     - 1,069
     - 1,070
   * - setup at ss, worst
     - -2.727 ns
     - +0.191 ns (release 1.0.1's worst path)
   * - hold, worst
     - +0.030 ns (shift, ff)
     - +0.030 ns (shift, ff)
   * - pins over the slew limit at ss
     - 243, worst 4.97 ns
     - 143, worst 0.739 ns
   * - pins over the load limit
     - 8 at ss
     - 0

The remaining slew misses are at ss only, on released nets that new cells now load, each driven
by a released register or gate (u_threat_detector.range_ticks[8]_reg/Q, relative_magnitude[11]
and [2], _59703_, _59852_ and others). Before routing the stage read these nets' parasitics from
the released extraction, which holds only their old wires, so the branches to the new cells were
left out and only two nets showed over the limit. The fix is the ECO's second round: extract the
routed ECO database at every corner and buffer the new loads of each released net over a limit,
then route those nets again. It was not run in this session. The check stays open in
signoff/pending with these figures, and release 1.1 is not signed off.

The own scripts on this database were started at 05:51 and had not finished when the session's
work was landed; eco1-1's database passed all 14.


