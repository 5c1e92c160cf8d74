eco1-1: release 1.1 as an ECO of release 1.0.1's routed database, failed on slew
=================================================================================

What ran
--------

The release 1.1 change (level 7's second ZTHR row above FL420, eco/release-1.1.patch) was
made on the final database of release 1.0.1 in a copy of release-1.0.1's build folder
(commit 77a28f2's layout), with the scripts of commit e63186d at 8 threads, 2026-12-27. The
stages ran one by one with the commands of flow/eco1.mk: the patched copy and its synthesis
with flow/synth.tcl, flow/eco1_patch.py, the two extractions of the released database,
flow/eco1.tcl, flow/eco_route.sh with flow/eco_route.tcl, flow/final.tcl and flow/gds.py,
then ``make eco1_views`` and ``make signoff_eco1 SIGNOFF_ARGS=--record`` for sign-off and the
own scripts. A second synthesis of the patched RTL gave a byte-equal netlist. This run had no
repair of slew and load on the new nets, and its sign-off failed on them (below); eco1-2
(runs/eco1-2.rst) is the run with that repair.

The changed logic
-----------------

The miter of the two synthesized netlists (27,911 boundary inputs, merged by ABC's
``fraig``) left five pins unmerged, and the patched netlist has three registers that the
release's lacks:

.. code-block:: text

   eco1_patch: 5 changed pins: u_threat_detector.level_change_reg/D u_threat_detector.level_new[0]_reg/D
     u_threat_detector.level_new[1]_reg/D u_threat_detector.zthr_ra_held[3]_reg/D u_threat_detector.zthr_ta_held[1]_reg/D
   eco1_patch: 9 pins of new cells: u_threat_detector.zthr_ra_held[2]_reg/... zthr_ra_held[5]_reg/... zthr_ta_held[5]_reg/...
   eco1_patch: cone of 366 cells from 191 register and macro outputs

New registers were needed. Synthesis of release 1.0.1 kept only two of the twelve held
threshold bits (zthr_ta_held[1] and zthr_ra_held[3]), since the others were constant or equal
to another register, and the values 48 and 32 need bits that were constant before. The
vertical comparators then read those bits, so level_new and level_change change too. The
three registers are sdfrtp_1, the scan twin of the synthesized dfrtp_1, on their sibling's
clock leaf, reset and scan enable, and stitched right after the sibling in clk_core chain 10
(283 to 286 flops).

.. list-table:: The edit
   :header-rows: 1
   :widths: 50 50

   * - Figure
     - Value
   * - cone cells in the patched netlist
     - 366, reading 191 register outputs
   * - cone cells that reuse a released cell
     - 110 (the OWN_ALT voters among them)
   * - cells added
     - 259 (256 gates, 3 registers); target at most 732
   * - cells removed
     - 247 gates left without a load (43 nand2_1, 38 buf_2, 19 nor2_1 and others)
   * - released cells moved or resized
     - 0 (target 0)
   * - new cells from their start places
     - at most 7.8 um, 2.2 um on average
   * - fill and decap cells taken out and filled again
     - 1,856
   * - delay cells for hold
     - 0 (22 new endpoints, none under 50 ps at ff in func or shift)
   * - nets routed again (sign-off's figure)
     - 1,069 (target at most 1,114)

Before the first ECO run, a review of the change and the plan (rows R5 in
doc/design_review.rst) found that the first version of the removal counted loads before the
edit and removed 15 released gates that the new logic reused, which left 23 inputs of new
cells open (R5-1). That version never reached routing; its route was stopped. The stage now
counts open inputs before and after the edit:

.. code-block:: text

   eco1: 259 cells added, 247 removed
   eco1: 0 signal inputs without a net before the edit, 0 after
   eco1: 0 released cells moved or resized by legalisation
   eco1: new cells legalised within 7.8 um of their start, 2.2 um on average

A first placement started cells whose nets reach only new cells at the origin; legalisation
spread the cone over the die and setup on estimates read -36.5 ns at ss. Cells now start
only from placed neighbours, pass by pass.

Routing
-------

.. code-block:: text

   eco_route: round 1, 569 nets to route, the others keep their wires
   eco_route: detailed route 882 s, 0 violations
   eco_route: antenna round 1, 8 nets in violation
   eco_route: antenna round 1 640 s, 0 violations
   eco_route: antenna round 2, 1 nets in violation
   eco_route: antenna round 2 583 s, 0 violations
   eco_route: 0 nets in antenna violation after repair

Timing on placement estimates for the new nets and the released extraction for the rest, before
routing: setup at ss +0.191 ns on clk_core (the release's own worst path), hold at ff +0.065 ns
on clk_fe and +0.089 ns on clk_core.

Sign-off
--------

``signoff run signoff/citrine_srp_eco1.toml --record`` (inside ``make signoff_eco1``, 03:37 to
04:55) gave SIGNOFF FAIL: 29 checks passed, slack and electrical failed, and levels, faults
and record were not applicable (no record is written from a failed run). Frozen (ports, pins,
pin order, outline, placement, clock tree, every except name used), equiv (the ECO's netlist
against the patched synthesized netlist), rtl, the bench, gatesim, mutants (27 of 30 caught,
17 of 20 in control logic, no survivor in threat_detector), coverage (98.5% of lines, 96.8% of
branches), crossings, antennas, routing, DRC (76 minutes), LVS, IR drop (0.165%) and rebuilt
(9 of 9, the views of this database and the frozen table) passed:

.. code-block:: text

   PASS  frozen       7 of 7 items passed, 734 s
   PASS  equiv        6 of 6 items passed, 343 s
   FAIL  electrical   10 of 28 items passed, 476 s
           fail slew/func/ss_100C_1v60: 243 pins over; worst eco1_cell_347/C 4.97 ns (at most 0.5), ...
           fail capacitance/func/ss_100C_1v60: 8 pins over; worst eco1_cell_316/Y 106.9 fF (at most 29.31), ...
   FAIL  slack        64 of 66 items passed, 512 s
           fail setup/func/ss_100C_1v60: -2.7272 ns (at least 0), u_threat_detector.vertical_product_ra[1]_reg/Q
             to u_threat_detector.level_change_reg/D; 3 of 20240 endpoints miss, by 4.888 ns in all

The new cells keep the drive strength that synthesis gave them for a cone whose gates were
next to each other, and a few of them now drive nets to loads far apart (eco1_cell_316, an
o22ai_1, drives 107 fF at ss). The stage checked only hold before routing. The fix, in
eco1-2: repair_design on the nets that new cells drive, with every released cell and net
held, and a buffer ahead of the new loads of a released net that they push over a limit; the
stage then counts such nets and reports them before routing.

The own scripts all passed on this database (14 of 14): scan shift through all 36 chains
(9,885 flops), the four-state reset, the controller and voter netlist simulations, the clock
report (clk_core 3.402 ns insertion and 0.429 ns skew, scan_clk in shift 3.437 and 0.429 ns, on
the kit's maximum rules at ss), the floorplan and scan check (longest clk_core chain 286) and
the integration check, each with its self-test.

Views
-----

The LEF and the pin order are byte-equal to release 1.0.1's. The timing models differ in 295
of 1,126 tables at ss, by at most 0.0105 ns (scan_core_in[8] against clk_core) and 0.0074 ns
outside the scan inputs (clk_core's clock tree path); doc/integration.rst gives every corner.
