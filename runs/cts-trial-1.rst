Trial clock tree on the first placement
=======================================

``flow/cts_trial.tcl`` built a clock tree on the placed database of run
place-1 and split each domain's insertion delay at ss into the controller
share (port to the controller output), the trunk and the leaves.

.. code-block:: text

   cts_trial: clk_fe_tree   sinks  3030 controller 2.017 trunk 1.775 leaves 0.431 insertion 4.222 skew 0.320 ns
   cts_trial: clk_core_tree sinks  6777 controller 2.252 trunk 3.176 leaves 0.875 insertion 5.890 skew 0.959 ns
   cts_trial: fail

The budget is 0.6 ns for the controller, 2.2 ns for the trunk and 0.5 ns for
the leaves, 3.5 ns in all, and 0.6 ns of skew. Both domains fail.

Diagnosis
---------

The controllers' cells were left to the placer, which pulled their parts
apart. In the placed DEF the clk_core controller's clock gate stands at
x = 1,940 um by the east edge but its output mux at x = 1,403 um, and the clk_fe
controller's gate at x = 543 um with its mux at x = 844 um in the bus channel.
The gate-to-mux wires of 300 to 540 um are unbuffered and make up most of the
controller share. clk_core's trunk and skew also follow from a tree root far
from the middle of its sinks.

Fix
---

The floorplan fixes the clk_core controller just inside the east edge at
mid-height and the clk_fe controller on the east side of the front-end region,
with the clock ports at mid-height on their edges, as the plan gives. The trial
tree is then run again.
