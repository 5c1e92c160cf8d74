signoff-8: make signoff of commit 785eaf8, stopped in the ECO
==============================================================

`make signoff SIGNOFF_ARGS=--record` from a clean checkout of commit 785eaf8 (the two-round ECO
with its 16 fF memory threshold, the clock-tree changes of e485e4d, the frozen outline), at 8
threads, started at 09:52 UTC. It was stopped by hand at 13:49, in the third antenna round of the
ECO's first round, because the flow had since changed (the trees of cts-trial-6) and the run could
not have reached sign-off before the end of the working period. No `signoff` verdict was made.

.. code-block:: text

   synthesis 09:54, scan and floorplan 09:59, placement 10:23, clock trees 10:29,
   global route 10:55, detailed route 12:12 (route 3,528 s, 0 violations; one antenna round
   946 s, 8 nets left), ECO round 1 legalised 12:19, its route 3,015 s, antenna rounds
   763 s and 789 s

The synthesis, scan and floorplan databases equal CI's of the same commit, and so does the
placement (runs/repeat-1.rst). Figures on the way:

.. code-block:: text

   tree stage, setup at ss             clk_core +1.006 ns, clk_fe +1.021 ns
   global route, after repair          setup clk_core -0.061 ns (3 endpoints), clk_fe +0.022 ns;
                                       hold at ff clk_core +0.036 ns, clk_fe +0.110 ns
   ECO round 1 on the routed wires     1,043 pins over a slew, load or fanout limit; 23 after two
                                       passes of repair_design; 58 memory outputs over 16 fF and
                                       70 nets buffered at their drivers; 1 pin left
   ECO round 1 antennas                14 nets, then 3, then 3

The global-route figures are those of cts-trial-5's restart of the same flow on the same
placement, to the picosecond. The three antenna nets that two rounds could not repair are the
pattern of signoff-7, where they were two memory address nets on met4 and one register net; the
flow's buffers at the memory pins (commit a89436e) were made for them and have not yet been
through an ECO.

Not run: the second ECO round, the final stage, `signoff` and the project's own scripts.
