First clock trees
=================

``make cts`` in the clone of place-5 at commit 15f8dbe, 8 threads: trees below each
controller's output buffer (clkbuf_16 root, clkbuf_4, 8 and 16, clusters of 20 sinks
within 60 um, levels balanced), the memory clock pins taken off before the tree and
each hung on a clkbuf_8 of its own, fed like the nearest leaf buffer, then the
constraints read again and repair at ss and ff, then hold repair under the shift
constraints.

.. code-block:: text

   [INFO CTS-0098] Clock net "core_clk"   Sinks 7345  Leaf buffers 638  Path depth 6 - 7
   [INFO CTS-0098] Clock net "fe_clk"     Sinks 3339  Leaf buffers 274  Path depth 4 - 5
   Clock clk_core   4.07 source latency track_report_valid_reg/CLK ^
                   -3.22 target latency u_host_link.frame_length[1]_reg/CLK ^
   Clock clk_fe     3.42 source latency u_bearing.head[0]_reg/CLK ^
                   -2.71 target latency u_bearing.x[14]_reg/CLK ^
   timing: slow  clk_fe   setup WNS    0.880 TNS      0.000 failing 0
   timing: slow  clk_core setup WNS   -0.425 TNS     -0.425 failing 1
   timing: fast  clk_fe   hold  WNS    0.088    clk_core hold  0.101

.. list-table:: Shift hold, before and after the shift repair
   :header-rows: 1

   * - Corner
     - Before
     - After
   * - ss
     - -0.458 ns, 13 endpoints
     - met
   * - ff
     - -0.236 ns, 170 endpoints
     - +0.050 ns

Against the trial tree (cts-trial-2), the latest clk_core register moved from 7.01 to
about 4.1 ns, because the memories no longer have a tree of their own and the leaves
are balanced. The spread of register arrivals is still about 0.85 ns on clk_core and
0.7 ns on clk_fe at ss (placement estimates), above the plan's 0.6 ns, and the latest
register on clk_core lies above the 3.5 ns insertion limit. tools/clock_tree_report.py
measures both with the memory pins.

The clk1 pins of the memories face away from the logic, so their buffers are fed over
430 to 660 um from the nearest leaf's input net.

Global routing of this database overflowed (runs/route-1.rst).
