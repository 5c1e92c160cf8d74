Third placement, from a clean checkout
======================================

``make ci_flow`` in a fresh clone of commit 80a456a, at 8 threads, from
synthesis through placement, the floorplan check and its faults. The RTL is that
of commit 164ef49 (bearing steps signed in the shift cycle).

.. code-block:: text

   57433 4.71E+05 cells
   floorplan: utilization 45.0% (2245982 um2 of cells and macros in 4987814 um2 of core), core 1959.1 x 2545.9 um, aspect 1.300
   stitch: clk_fe 3084 flops in 12 chains of at most 257
   stitch: clk_core 6761 flops in 24 chains of at most 282
   place: global placement 920 s
   timing: slow  clk_fe   setup WNS   -0.562 TNS     -1.686 failing 5
   timing: slow  clk_core setup WNS   -0.070 TNS     -0.091 failing 2
   timing: slow  clk_fe   hold  WNS    0.439    clk_core hold  0.402
   timing: fast  clk_fe   hold  WNS    0.104    clk_core hold  0.090
   check: 0 failures

Diagnosis
---------

clk_core is within its target of -0.625 ns. clk_fe missed its target of
-0.52 ns by 0.04 ns. All five failing endpoints are bits 17 to 19 of the bearing
engine's x and y, and the path is now the plain 20-bit add of the add cycle,
which synthesis mapped as a ripple chain (x[0] to x[19], 9.4 ns of 46 cells).

Fix
---

Commit 2d04dd0 adds the vector in two 10-bit halves and selects the upper half
by the lower half's carry, which halves the chain. The next placement (place-4)
runs from that commit.

The picture (runs/placed.png) comes from this run. Note that the placer put
association in band 2 beside the tracker, rather than in band 1 at the north
faces of the track halves as the plan has it, and the front end spreads over
the west half of the middle band.
