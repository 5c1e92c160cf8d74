Seventh placement and second clock trees, track halves in the east column
=========================================================================

``make final`` in a clean clone at commit 17a04e1 (the synthesis of place-6 taken over,
its inputs unchanged), 8 threads, on the floorplan of runs/floorplan-2.rst. The first
attempt, at c3bb560, stopped at check_placement (DPL-0033, 750 taps outside a legal
row), because the placement blockage east of the column lay over rows with taps; the
rows there are now removed instead.

.. code-block:: text

   floorplan: 294 rows removed east of the track column
   floorplan: utilization 45.1% (2254076 um2 of cells and macros in 5001349 um2 of core), core 1962.4 x 2548.6 um, aspect 1.299
   stitch: clk_fe 3099 flops in 12 chains of at most 259
   stitch: clk_core 6783 flops in 24 chains of at most 283
   timing: slow  clk_fe   setup WNS    1.083      clk_core setup WNS    0.453     (placed)
   timing: slow  clk_fe   setup WNS    0.988      clk_core setup WNS    0.337     (after the trees)
   timing: fast  clk_fe   hold  WNS    0.069      clk_core hold  WNS    0.054
   timing: fast  scan_clk hold  WNS   -0.214 TNS -7.083 failing 148 (shift, before its repair)
   timing: fast  scan_clk hold  WNS    0.050                         (shift, after it)
   Clock clk_core   4.20 source latency u_reply_path.u_reply_merge.locked_modes_reg/CLK ^
                   -3.10 target latency u_association.g_comparator[2].u_comparator.held_reply[55]_reg/CLK ^
   Clock clk_fe     3.38 source latency u_fe_crossing.core_running_fe_reg/CLK ^
                   -2.67 target latency u_fe_crossing.u_pulse_fifo.storage[14][14]_reg/CLK ^

The release of scan_en and scan_mode from case analysis let repair buffer them (943
buffers in 18 nets at the tree's repair). The shift repair added 436 hold buffers, the
functional one 80.

The CI run of the same commit (ci_flow in a fresh clone, which synthesized afresh) placed
with clk_fe +0.978 ns and clk_core +0.915 ns at ss. Both netlists have 58,596 cells; why
the two placements differ has not been found.

tools/clock_tree_report.py on the clock-tree database (ss, placement estimates, memory
clock pins included) fails five limits:

.. code-block:: text

   func: clk_fe   3099 sinks (0 SRAM clock pins), controller 1.538 ns, insertion 3.651 ns, skew 0.524 ns
   func: clk_core 6799 sinks (16 SRAM clock pins), controller 1.321 ns, insertion 4.733 ns, skew 0.951 ns
   shift: scan_clk 9898 sinks (16 SRAM clock pins), controller 2.036 ns, insertion 5.448 ns, skew 1.860 ns
   clock_tree_report: FAIL (5 errors)

``signoff run --only gatesim,equiv,structure,crossings`` on the clock-tree database
(a scratch configuration whose files.odb names it):

.. code-block:: text

   PASS  structure    6 of 6 items passed, 40 s
   PASS  equiv        6 of 6 items passed, 73 s
   PASS  crossings    12 of 12 items passed, 82 s
   PASS  gatesim      24 of 24 items passed, 371 s
           note: compared only with scan_en = 0, scan_mode = 0
           note: listed with a reason, and not verified: other/rst_fe_n, other/rst_fe_n#2
