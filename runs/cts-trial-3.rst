cts-trial-3: where clk_core's insertion goes, and larger leaf clusters
=====================================================================

Review finding 11 asks for 3.5 ns of insertion, controller included, and 0.6 ns of skew per
domain with the SRAM clock pins. tools/clock_tree_report.py fails clk_core (4.654 ns, 0.803
ns) and scan_clk in shift (4.999 ns, 1.608 ns) on signoff-4's final database. This record
reads the latest clk_core sink's clock path and tries one change of the tree builder's
settings. Commit 67ab038; the tree was built on signoff-4's placed database.

The path
--------

``report_checks -format full_clock_expanded`` at ss on signoff-4's final database, with the
parasitics that clock_tree_report extracted, to ``threat_range[7]_reg``:

.. code-block:: text

   clk_core (in)                              0.119   the port's input transition
   clk_core_port_buffer      clkbuf_16       0.293   34 fF, 11 loads
   u_func_gate.u_cell        dlclkp_4        0.311
   u_clock_mux               mux2_4          0.317
   u_clock_buffer            clkbuf_16       0.397   155 fF, to the tree's root
                                             1.439   controller, against 0.6 ns planned
   clkbuf_0 ... clkbuf_leaf  7 x clkbuf_16   0.34 to 0.48 each
                                             4.339   at the register's clock pin

The controller's four cells take 1.44 ns at ss against the plan's 0.6 ns, and the tree 2.90
ns to this register (3.2 ns to the latest sink) against 2.7 ns for trunk and leaves. The tree
builder clustered 6,783 sinks into 660 leaf clusters (at most 20 sinks, 60 um across; the
diameter binds, about 10 sinks a cluster) and split them in an H-tree of six levels before
reaching 15 clusters or fewer a region, so each sink sees seven buffers.

Larger clusters
---------------

The tree stage up to legalisation (no repair), then clock_tree_report on placement estimates,
each from the same placed database:

.. code-block:: text

   clusters          tree cells (fe, core)  clk_core insertion  clk_core skew  scan_clk insertion, skew
   20, 60 um (flow)  683, 1361              4.839 ns            0.852 ns       5.281, 1.557 ns
   30, 100 um        335, 618               4.707 ns            1.097 ns       5.149, 1.514 ns
   40, 120 um        229, 523               4.715 ns            1.089 ns       5.157, 1.570 ns

Larger clusters took half or less of the tree cells and 0.12 to 0.13 ns of insertion, and
raised clk_core's skew by about 0.24 ns, with an SRAM clock pin as the earliest sink in both:
the leaf buffers, with up to 31 or 41 sinks, grew slower by about what the missing level
saved, while the memories' own buffers did not. Not kept. Closing the limit needs about 1.2 ns: the controller's cells (the port buffer is 0.29 ns
beside a controller that stands next to its port), fewer H-tree levels for the same clusters,
or a placed trunk from the east-edge controller. None of these has been tried.
