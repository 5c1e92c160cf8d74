Trial clock tree with the controllers in place
==============================================

The controllers of run place-2 were packed and fixed where the plan puts them,
the clk_core controller at (1944, 1284) um by the east edge and the clk_fe
controller at (594, 1284) um on the east side of the front end, each followed by
a clkbuf_16. The trial tree was built below those buffers.

.. list-table:: Insertion at ss, ns (budget 0.6, 2.2, 0.5; 3.5 in all; skew 0.6)
   :header-rows: 1

   * - Clock
     - Controller
     - Trunk
     - Leaves
     - Insertion
     - Skew
   * - clk_fe
     - 1.599
     - 1.759
     - 0.394
     - 4.352
     - 0.221
   * - clk_core
     - 1.464
     - 3.166
     - 0.876
     - 7.012
     - 4.142

Both domains still fail. The insertion and skew figures above were read from
the rising-edge arrivals. The committed flow/cts_trial.tcl reads the arrival
with get_property arrival_max_rise, which gave falling-edge arrivals for most
sinks and printed 3.747 and 5.065 ns; that script is wrong and is listed as
open.

Diagnosis
---------

* The controller cells alone take about 0.85 ns at ss: the port 0.13 ns, the
  dlclkp_4 gate 0.29 ns, the mux2_4 0.31 ns and the clkbuf_16 0.25 ns. The wire
  to the tree's root adds the rest, 1.45 ns in all. The plan's 0.6 ns cannot hold
  a gate, a mux and a buffer at ss, so the budget split is wrong even where the
  total can still be met.
* clk_fe's latest sinks are u_modes_receiver.history flops that the placer put
  in the bus channel at x = 710 um.
* clk_core's tree runs 8 levels from the east edge, with overloaded leaves. The
  SRAM clock pins sit on a separate macro tree and arrive at 2.87 to 3.83 ns,
  while the latest register is at 7.01 ns (u_threat_detector.range_term[5]).

Next
----

A placed trunk of clkbuf_16 from each controller to the middle of its sinks,
with clock_tree_synthesis on the tap nets, smaller leaf clusters, clock wires on
met4, and the SRAM clock pins moved onto the register tree after it is built.
The clock-tree stage itself belongs to the first full pass.
