Third global routing and first detailed routing
===============================================

``make final`` at commit 15c4501 on the clock-tree database of place-7 (commit 17a04e1),
8 threads. Antenna repair and fill now follow detailed routing, so that every repair works
on real wires.

.. code-block:: text

   first route, 30 iterations, 291 s:  total 44 overflows
   timing: slow  clk_fe   setup WNS   -0.360 TNS     -0.866 failing 4      (global-route parasitics)
   timing: slow  clk_core setup WNS   -3.435 TNS   -107.455 failing 91
   repair_timing, 20 passes, 206 s:  WNS -0.686, 11 endpoints, 80 buffers, 160 cells resized
   second route, 236 s:  total 50 overflows
   timing: slow  clk_fe   setup WNS    0.006
   timing: slow  clk_core setup WNS   -1.600 TNS    -23.470 failing 26
   detailed route, 64 iterations at most, 1867 s:  0 violations
   check_antennas: 931 nets, 1002 pins in violation

The global routing figures equal route-2's: with positive slack on placement estimates
the router's timing-driven ordering stays off for the first route.

Cause of the setup misses
-------------------------

The worst path before repair runs from the configuration register to a comparator's key
register, and 2.4 ns of it is one buffer:

.. code-block:: text

   Fanout   Cap     Slew    Delay     Time   Description
        1   0.433   3.277   2.385   13.335 ^ place19875/X (sky130_fd_sc_hd__buf_2)
        1   0.010   0.660   1.336   14.671 v u_association.gate_3887/Y (sky130_fd_sc_hd__nand2_1)

After the second route the worst path has two such nets (0.440 pF and 0.364 pF). Their
drivers stand at x = 1,695 to 1,712 um in the 100 um gap between the track halves, and
their loads at x = 1,381 to 1,428 um, about 280 um away. The nets carry the capacitance
of about 2 mm of wire, so the router took them out of the gap's west mouth and round a
detour. The placer had filled the gap with association's logic (runs/placed.png), and
that logic could leave the gap only through its mouth, where both memories' pins also
meet. A short global route of the same database with 5 congestion iterations, which
detours less, gave -1.208 ns on clk_core, with the tracker's scan range adder worst
(a ripple chain of 30 cells) and the placement estimate at +0.337 ns. Placement
estimates therefore read about 1.5 ns better than global-route parasitics even without
detours.

Fixes, taken into the next run (route-4, commit 783863e):

- a soft placement blockage over the gap between the track halves, so that the placer
  keeps logic out and repair can still put buffers in;
- setup repair after placement and after the clock trees to a 1.0 ns margin.

Synthesis was tried too, outside the flow, for the tracker's ripple adder. ABC's delay
target of 7,000 ps in place of 10,416 ps gave 60,812 cells (+3.8%) and 485,489 um2
(+1.5%), but the tracker came out the same: ABC's own estimate for it was 20,271 ps both
times, far above either target, so the adder stayed off its critical path and was mapped
for area. Mapping without area recovery (``map -r``) gave 94,035 cells and 592,000 um2
(+24%) and slower estimates, so neither went into the flow.

Not yet checked
---------------

The antenna repair rounds, the ECO, the GDS and sign-off of this database were still
running when this record was written; route-4 follows them on the new floorplan.
