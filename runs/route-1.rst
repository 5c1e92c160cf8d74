First global routing, unfenced placement
========================================

``make global_route`` on the clock-tree database of place-5 and cts-1 (commit 15f8dbe),
with layer adjustments of 0.45, 0.35, 0.2 and 0.1 on met1 to met4. A first pass of three
congestion iterations was read before the full run.

.. code-block:: text

   three iterations:  met1 2292  met2 14063  met3 322  met4 2706   total 19383 overflow, 4,882,302 um
   100 iterations:    met1 3626  met2  4059  met3 367  met4  385   total  8437 overflow, 6,162,196 um
   [ERROR GRT-0116] Global routing finished with congestion.

Diagnosis
---------

The overflow of the short pass lay almost all in gcells of zero capacity over the two
middle-row memories (14,980 of 19,383 vertical, 2,585 horizontal). The memories' LEF
obstructs met1 to met4 over their whole area, and signals may not use met5, so nothing
can cross the middle row except through the 60 um gap between the track halves and the
strips beside them. About 1,370 nets overflowed. Among them were 49 nets from
u_track_range and u_track_alt to association, host-link nets and many unnamed glue
gates: the placer had put association in band 2, south of the track row, although it
reads the track file through port 1 on the memories' north faces. After 100 iterations
the router had pushed most nets round the row, but 8,437 overflows were left and the
wire length had grown by a quarter. The run took 75 minutes.

Fix
---

The plan's placement of association in band 1 and the tracker in band 2 is now held by
fences (runs/place-6.rst). Their gates are mapped with the unit's name as a prefix, so
that each fence holds the whole unit and not only its flops.
