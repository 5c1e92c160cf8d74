cts-trial-4: clk_core's tree laid out, and the tree builder's buffer distance
============================================================================

Review finding 11 asks for 3.5 ns of insertion, controller included, and 0.6 ns of skew per
domain with the SRAM clock pins; tools/clock_tree_report.py fails clk_core and scan_clk in
shift (signoff-6: 4.650 ns and 0.795 ns, 4.995 ns and 1.602 ns). cts-trial-3 read the delays
on the latest sink's path. This record reads where the cells on that path stand, and tries
the one setting of the tree builder that governs the buffers along the H-tree's segments.

Where the path goes
-------------------

The clock pin of ``threat_range[7]_reg`` traced back net by net on signoff-6's final database
(die 1,982.9 x 2,571.8 um; locations in um, lower left corner of each cell):

.. code-block:: text

   cell                                      master      location           fanout
   clk_core_port_buffer                      clkbuf_16   (1960.5, 1292.0)   11
   u_clock_controller_core.u_func_gate.u_cell dlclkp_4   (1948.6, 1281.1)   1
   u_clock_controller_core.u_clock_mux       mux2_4      (1949.5, 1283.8)   1
   u_clock_controller_core.u_clock_buffer    clkbuf_16   (1947.6, 1286.6)   2
   clkbuf_0_core_clk                         clkbuf_16   (1067.2, 1281.1)   2
   clkbuf_1_0_0_core_clk                     clkbuf_16   (1136.7,  995.5)   2
   clkbuf_2_0_0_core_clk                     clkbuf_16   (1000.5,  729.0)   2
   clkbuf_3_1_0_core_clk                     clkbuf_16   ( 976.6,  933.0)   6
   clkbuf_5_6_0_core_clk                     clkbuf_16   (1076.4, 1033.6)   2
   clkbuf_6_12__f_core_clk                   clkbuf_16   ( 985.8,  949.3)   20
   clkbuf_leaf_563_core_clk                  clkbuf_16   (1087.4, 1006.4)   17
   threat_range[7]_reg                                   (1077.8,  968.3)

The controller stands at the east edge beside its port, and its output buffer drives an
880 um trunk west to the H-tree's root at the middle of the sinks. The H-tree then runs in
binary levels whose segments the tree builder logged as 46, 30, 22, 14, 12 and 8 wire units
of 13 um (about 600, 400, 290, 180, 160 and 100 um), with a buffer at each branch: the path
goes south from the root to y = 729 um and back north to y = 1,006 um for a register at
y = 968 um. Seven clkbuf_16 stand between the controller and the register, each 0.34 to
0.48 ns at ss (cts-trial-3).

The buffer distance
-------------------

``clock_tree_synthesis -distance_between_buffers`` sets how far apart the builder puts
buffers along a segment. The tree stage up to legalisation (no repair) of cts-trial-3's
script, on the placed database of commit 67ab038, then clock_tree_report on placement
estimates, one thread:

.. code-block:: text

   distance          clk_fe insertion, skew   clk_core insertion, skew   scan_clk (shift) insertion, skew
   unset (flow)      3.647, 0.255 ns          4.839, 0.852 ns            5.281, 1.557 ns
   300 um            3.656, 0.331 ns          5.281, 0.860 ns            5.723, 2.065 ns
   600 um            3.951, 0.304 ns          4.836, 0.873 ns            5.278, 1.300 ns

300 um added a level on clk_core (0.44 ns later); 600 um left clk_core's tree as it was and
made clk_fe 0.3 ns later. Neither is kept. With cts-trial-3's cluster sizes, the builder's
settings have now moved clk_core's insertion by 0.13 ns at best.

What is left
------------

The path is set by the geometry: about 2.6 mm of wire from the controller to a register and
a buffer at every branch of a binary tree. What has not been tried: a trunk built by the
flow from the controller to a few taps spread over the sinks, each tap with a tree of its
own (clock_tree_synthesis -clk_nets on the taps' nets); no port buffer on clk_core, whose
controller stands 13 um from its port (0.29 ns at ss); and, for scan_clk's skew in shift, a
delay on the scan clock's way into the front-end controller only, where clk_fe's tree is
about 1.2 ns shorter than clk_core's.
