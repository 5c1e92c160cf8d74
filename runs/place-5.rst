Fifth placement, front-end units mapped apart
=============================================

``make place`` in a clean clone of commit 679751e, 8 threads: the netlist of
runs/synth-2.rst, and scan chains that end on a flop with a reset.

.. code-block:: text

   57571 4.72E+05 cells
   floorplan: utilization 45.0% (2247480 um2 of cells and macros in 4988985 um2 of core), core 1959.6 x 2545.9 um, aspect 1.299
   stitch: clk_fe 3099 flops in 12 chains of at most 259
   stitch: clk_core 6761 flops in 24 chains of at most 282
   timing: slow  clk_fe   setup WNS    1.033 TNS      0.000 failing 0
   timing: slow  clk_core setup WNS   -0.418 TNS     -0.418 failing 1
   timing: slow  clk_fe   hold  WNS    0.427    clk_core hold  0.399
   timing: fast  clk_fe   hold  WNS    0.104    clk_core hold  0.090

.. list-table::
   :header-rows: 1

   * - Run
     - clk_fe WNS at ss
     - clk_core WNS at ss
     - Target
   * - place-3
     - -0.562 ns
     - -0.070 ns
     - -0.52 and -0.625 ns
   * - place-5
     - +1.033 ns
     - -0.418 ns
     -

Both clocks are now within 5% of their periods. The one failing clk_core endpoint is
u_tracker.scan_alt16[19], the end of a ripple carry chain of the same kind (the
tracker's altitude add), so the tracker and association are mapped apart in the next
run as well.
