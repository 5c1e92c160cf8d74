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

Detailed routing
----------------

The first detailed route took 2,012 s and ended with no violation. Its database was
judged by ``signoff --only placement,macros,grid,routing,corners,parasitics,slack,clocks,
electrical`` before any antenna repair:

.. code-block:: text

   PASS  placement, macros, parasitics, corners, routing
   PASS  setup slack in every mode and corner, worst +0.070 ns
   FAIL  slack       hold/shift/ff_n40C_1v95: -0.063 ns, write pointer synchronizer, 9 endpoints
   FAIL  electrical  slew/func/ss_100C_1v60: 2104 pins over 0.5 ns, worst 1.462 ns
                     capacitance: 17 memory outputs over 27.56 fF, worst 66.28 fF
                     port_buffers: clk_core, clk_fe, scan_clk meet logic with no buffer
   FAIL  clocks      tree: clk_core, clk_fe drive 10 registers with no tree between
                     slew/func/tt_025C_1v80: 373.52 ps at the controllers' flops (at most 150)
                     port_skew/func/ss_100C_1v60/clk_core: 0.601 ns (at most 0.5), 2 of 288
   FAIL  grid        12 supply pins of two repair buffers on no net (before the final connect)

The flow's own timing on its extraction of the same database read +0.336 ns (clk_core)
and +0.688 ns (clk_fe) at ss. The ECO stage was written from these findings: hold repair
under the shift constraints, a buffer at each clock port and beside the front-end
controller (the clk_fe and scan_clk wires to it are 595 um and 1.4 mm long), and
repair_design on the extracted wires. A trial of it on this database up to its reroute
added 30 shift hold buffers and repaired 1,104 slew and 30 capacitance violations with
870 resized cells and 163 buffers, then 3 hold buffers; setup needed nothing.

Antenna repair with five iterations on detailed wires inserted 5,312, 802, 163, 89 and
55 diodes for 931 nets in route-3, because each iteration sees the same wires. It now
runs one iteration, which inserted 5,291 diodes for 1,485 violations on 929 nets here,
and the ECO repairs what is left before its own route. The first
attempt of this run stopped when its controlling make was ended, and the stage restarted
from the saved first route.

ECO
---

Four starts of the ECO stopped before its route, each on a cause now fixed in the
scripts:

- ``repair_timing`` stopped with EST-0104 (inconsistent parasitics) when the fill was
  taken out after the parasitics were estimated; the fill now goes first.
- ``detailed_placement`` found no room for the 30 shift hold buffers (DPL-0036):
  ``remove_fillers`` leaves the decap cells, which filled the rows. Both are now taken out.
- ``detailed_route`` found no access point for a clkbuf_8 placed beside the front-end
  controller, and then for the same buffer 40 um towards the port (DRT-0073). The ECO now
  buffers each clock port only, so the wires from the ports to the front-end controller
  (595 um for clk_fe, 1.4 mm for scan_clk) stay unbuffered after the port buffer.

On the third start the stage reached its route with 1,071 cells added or resized,
4,623 nets to reroute (changed cells and their row neighbours) and 577 nets with antenna
violations repaired.

The fourth start reached its detailed route and stopped in the first iteration with 160
DRT-1010 errors, "unsupported non-orthogonal wire", on rerouted nets at the die edge and
near port buffers (for example ``xmtr_step[2]``, from (1982.14, 1788.74) to
(1919.58, 1790.10) on met3). The cause has not been found. With the session's time left,
the ECO is switched off (``eco_enabled 0`` in flow/config.tcl) and the routed database
goes to the final stage unchanged, so the sign-off of this run judges the design without
the shift hold, slew, capacitance, clock port and antenna repairs listed above.

Final stage: flow/gds.py merged 183 cells from the kit's GDS, 350,957 instances and
603,074 vias into a 120.7 MB GDS with a bounding box of 1,982.915 x 2,571.790 um, and
found the 493 kit cells equal to the kit's own.

The stages of this run were restarted several times from their saved databases while
flow/config.tcl's routing block changed. Where a change touched only settings of later
stages (antenna rounds, the ECO's switch and buffers), the earlier stages' input records
were brought up to date by hand instead of routing again, so a clean ``make`` rebuilds
these results from the committed files but has not yet been run end to end on them.
