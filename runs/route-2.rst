Second global routing, track halves in the east column
======================================================

``make final`` in the clone of place-7, continued at commit ab05a4d's flow (global
routing with 30 congestion iterations, repair on global-route parasitics without
incremental rerouting, a second full route, antenna repair and fill), 8 threads.

.. code-block:: text

   first route, 30 iterations, 324 s:   met1 1  met2 9  met3 10  met4 2    total 44, usage 25.0%
   timing: slow  clk_fe   setup WNS   -0.360 TNS     -0.866 failing 4      (global-route parasitics, before repair)
   timing: slow  clk_core setup WNS   -3.435 TNS   -107.455 failing 91
   timing: fast  clk_core hold  WNS   -0.012 TNS     -0.025 failing 3
   repair_timing, 99 s:  final WNS -1.097, 13 endpoints left, 22 buffers, 85 cells resized, 10 hold buffers
   second route, 258 s:  total 49 overflows

A first attempt at commit 5655990 repaired in incremental mode, as the stock flow does.
Its repair_design rerouted each changed net in FastRoute's maze router
(``grt::GlobalRouter::updateDirtyRoutes`` under ``rsz::RepairDesign::repairNet``, read
from the running process) and had not finished its first pass after 30 minutes, so it
was stopped. The 100-iteration route of the same placement before it had ended with 22
overflows after 25 minutes, and GRT-0116 had stopped the stage.

Diagnosis
---------

The floorplan routes: 44 to 49 overflows against 19,383 for the middle row (route-1).
Timing on global-route parasitics is far worse than the placement estimate of cts-2
(+0.337 ns on clk_core). The worst endpoints after repair lie in association's
comparators (``u_association.g_comparator[*].u_comparator.stage_alt_distance``), which
sit in the open middle of the die, about 500 um from the track halves that feed them.

Antenna repair found 1,531 violations on the second route, then 1,257 after its first
round, and had not finished its second round 20 minutes later. The running process was
again in ``grt::GlobalRouter::updateDirtyRoutes`` under ``repairAntennas``, rerouting
the diode nets in the maze router. Both slow repairs ran with overflows left in the
design, and each incremental reroute then goes through the congestion iterations again
is the likely reason; it has not been confirmed. The run was stopped with the session,
before detailed routing.

Next
----

Reach zero overflow before any incremental step (more congestion iterations for the
first route, or lower layer adjustments on met1 and met2 around the column), and move
association's comparators or shorten their paths from the track halves.
