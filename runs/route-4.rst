Placement, clock trees and routing with the track gap kept clear
================================================================

``make final`` in a clone of commit 783863e (continued at b6bb529 and 16e25f6 for
detailed routing and the ECO), 8 threads, from the scan netlist of commit 17a04e1's
synthesis, which those commits leave unchanged. The changes against route-3 are a soft
placement blockage over the gap between the track halves, setup repair to a 1.0 ns margin
after placement and after the clock trees, and an AND gate with scan_mode on each scan
output.

.. list-table:: Slack at ss and hold at ff, ns
   :header-rows: 1

   * - Stage
     - clk_fe setup
     - clk_core setup
     - hold (clk_fe, clk_core)
     - Overflow
   * - placement, before repair
     -
     - +0.587
     -
     -
   * - placement, after repair (place-8)
     - +1.021
     - +0.794
     - +0.100, +0.090
     -
   * - clock trees (cts-3)
     - +0.996
     - +0.995
     - +0.178, +0.176
     -
   * - first global route
     - -0.268
     - -0.078
     - +0.091, +0.069
     - 0
   * - after repair and a second route
     - +0.087
     - +0.017
     -
     - 0

Route-3 had 44 and 50 overflows and -3.435 ns and -1.600 ns on clk_core at the same two
points. The gap is now empty (runs/placed.png), the association comparators' nets no
longer detour, and repair on global-route parasitics needed 3 buffers and 13 resized cells
(route-3: 80 and 160). Shift hold at ff after the trees was -0.315 ns on 194 endpoints
before its repair under the shift constraints.

On the clock-tree netlist of this run tools/reset_x_sim.py passes: both scan outputs are
known in 400 of 400 cycles after reset, and the scan shift simulation traces 9,882 of
9,882 scan flops through the new output gates. ``signoff --only structure,equiv,crossings``
on the clock-tree database passes 6, 6 and 12 items.
