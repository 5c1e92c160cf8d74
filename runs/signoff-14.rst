signoff-14: release 1.1 laid out anew, with the four repairs (commits 331abd4 to 667a243)
==========================================================================================

Why a new layout and not an ECO
-------------------------------

Release 1.1 carries the level 7 thresholds above FL420 in threat_detector and four repairs
in list_writer, tracker, degarbler and interrogation_sequencer, spread over the die. Its first
form was an ECO of release 1.0.1's routed database (doc/eco.rst, runs/eco1-2.rst), whose last
run still missed the slew limit at ss on released nets that new cells load. Five cones in five
modules would have widened that open item, and the machine held no build of release 1.0.1, so
an ECO would first have had to rebuild release 1.0.1's layout, which takes as long as a new
one. The new layout runs the release flow unchanged from the RTL, so every check runs on it
at full strength and no frozen table or except list is needed. The price is a new placement
and new clock trees, so every timing table of the views changed (doc/integration.rst, Release
1.1); the floorplan script keeps the outline, pins, pin order and supply straps of 1.0.1. The
ECO's scripts and patch stay in flow/, eco/ and signoff/, outside make and CI, and run at
commit 3bed5d2.

What was run
------------

``make final views reports picture`` at 8 threads in a fresh clone of commit 331abd4 with an
empty build folder, started at 14:49 (UTC). Synthesis gave 58,440 cells (release 1.0.1:
58,588). Placement was done at 15:03, the clock trees at 15:06 and global routing at 15:16
with no overflow (24.4% of the resources used). The first detailed route took 931 s and
ended with 35 nets over the antenna rule, and the antenna round's incremental route stopped:

.. code-block:: text

   detailed_route: antenna round 1, 35 nets in violation
   [INFO GRT-0015] Inserted 114 diodes.
       Completing 70% with 1133 violations.
   [ERROR DRT-1231] Pin u_modec_list.u_macro/dout0[23] does not have access point

The same trap had stopped the release's ECO route on an unchanged register (runs/eco-trial-2.rst):
the incremental route rips up a net that kept its wires, and its pin has no access point. Commit
667a243 gives the detailed route stage the ECO route's remedy, flow/detailed_route.sh: each
attempt that stops with DRT-1231 adds the named pin to a list, whose nets lose their wires
after the diodes go in, and the next attempt restarts from the kept first route. The make run
was started again in the same clone at 667a243 at 15:57; synthesis gave the same netlist byte
for byte, and the stages up to global routing were kept by their content hashes.

.. code-block:: text

   detailed_route: attempt 1 stopped at u_reply_path.modes_item_report_payload\[62\]_reg/RESET_B
   detailed_route: attempt 2 stopped at u_modec_list.u_macro/dout0[23]
   detailed_route: wires of net26582 taken off for u_reply_path.modes_item_report_payload\[62\]_reg/RESET_B
   detailed_route: wires of modec_list_read_data\[23\] taken off for u_modec_list.u_macro/dout0[23]
   detailed_route: antenna round 1 253 s
   detailed_route: 0 nets in antenna violation after repair

The first attempt, which read the first route from its database, stopped on another pin than the
first make run, which routed in the same session; a clean ``make`` meets them in the other order,
which was not run. The ECO stage then ran its two rounds (1,017 and 38 cells added, resized or
moved), the final stage wrote the GDS at 16:39 and ``make views`` was done at 16:48.

.. code-block:: text

   place        slow clk_core setup +0.988  clk_fe +1.061  fast hold clk_core +0.089  clk_fe +0.102
   global route slow clk_core setup -0.051 (4 endpoints)  clk_fe +0.075  fast hold +0.085  +0.136
   ECO round 1  slow clk_core setup +0.194 -> +0.136 after repair; 673 -> 0 pins over a limit
   ECO round 2  slow clk_core setup +0.150  clk_fe +0.605  fast hold clk_core +0.067  clk_fe +0.117
   eco_check: 0 pins over a slew, load or fanout limit at ss on the last routes

Sign-off
--------

The views were copied into handoff/ (commit 4f1fdf2), and ``make signoff
SIGNOFF_ARGS=--record`` ran on this build from the checkout at that commit, whose flow
inputs equal 667a243's, so make rebuilt nothing.
Sign-off took 26 minutes beside the own scripts:

.. code-block:: text

   PASS  slack        66 of 66 items passed
   PASS  electrical   28 of 28 items passed
   PASS  clocks       21 of 21 items passed
   PASS  ir           2 of 2 items passed
           note: static, with ideal supplies: vccd1 at the 104 points of power.sources; vssd1 at the 104 points of power.sources
   PASS  mutants      2 of 2 items passed
   PASS  lvs          11 of 11 items passed
   PASS  rtl          6 of 6 items passed
   PASS  drc          3 of 3 items passed
   SIGNOFF PASS citrine_srp: 30 passed; not applicable: frozen, levels, faults, record
   signoff_scripts: 0 of 15 runs failed, logs in build/citrine_srp/reports/own

========================================  ====================  ====================
Figure                                    release-1.0.1         signoff-14
========================================  ====================  ====================
Cells after synthesis (sign-off's count)  58,588                58,432
Placed cells, cell area                   77,758, 725,625 um2   77,537, 725,812 um2
Wire length                               3.547 m               3.529 m
Setup, worst (func and capture, ss)       +0.191 ns             +0.145 ns
Hold, worst (shift, ff)                   +0.030 ns             +0.055 ns
Clock edges at tt                         147.27 ps             137.11 ps
Insertion clk_fe, clk_core, scan_clk      2.944, 3.394, 3.430   3.006, 3.380, 3.415
Skew clk_fe, clk_core, scan_clk           0.150, 0.425, 0.425   0.206, 0.389, 0.389
Power on the workload                     150.5 mW (tt)         135.1 mW (ss)
IR drop, worst rail                       0.165% (tt, mid-fed)  0.41% (ss, ends only)
Longest scan chain, clk_core              283                   283
Mutants caught (all, control)             27 of 30, 17 of 20    27 of 30, 17 of 20
Coverage, lines and branches              98.5%, 96.8%          98.5%, 97.1%
========================================  ====================  ====================

The worst setup path runs from a configuration voter copy to the threat detector's relative
magnitude, the block that release 1.1's thresholds changed. The IR figures are not comparable
as they stand: sign-off now reads the slow corner of the locked limits ([power] corner), and
tools/power_sources.py feeds each rail only at the straps' die-edge ends (the met5 straps at
x = 0.8 and 1,982.115 um, the met4 straps that reach the north and south edges at y = 0.8 and
2,570.99 um, 104 points a rail), where a chip grid can meet them; the earlier feed at each met5
strap's middle is gone.

.. code-block:: text

   vssd1: Supply voltage 1.60e+00 V, Worstcase IR drop 6.53e-03 V, Percentage drop 0.41 %, Total power 1.35e-01 W

Own scripts: scan shift through all 36 chains (9,885 scan flops), the four-state reset, the
controller and voter netlist simulations, the clock report (above), the floorplan and scan
targets (starting utilization 45.0%, aspect 1.299) and the integration check (model within
0.020 ns of flat at ss) pass, each with its self-test. A clean ``make signoff`` from an empty build
folder was made afterwards as release-1.1 (runs/release-1.1.rst).

The release bars
----------------

``signoff run signoff/citrine_srp.toml --release -j 6`` on the same build, from the checkout at
commit 7f5045d (runs/signoff.csv holding signoff-14's recorded figures), took 32 minutes beside
a clean layout run at 8 threads:

.. code-block:: text

   PASS  mutants      2 of 2 items passed, 1709 s
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS citrine_srp: 31 passed; not applicable: frozen, levels, faults
