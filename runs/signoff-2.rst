signoff-2: make signoff from a clean checkout of commit 7fd85af
===============================================================

A fresh clone of commit 7fd85af with an empty build folder, ``make signoff`` (flow at 8
threads, then ``signoff run`` and the project's own scripts). Synthesis to GDS took about
87 minutes, sign-off about 45 more. The build is the flow of route-4 and signoff-1 (ECO off),
rebuilt end to end without any stage restarted by hand.

.. code-block:: text

   detailed route 2,006 s, 0 violations; 927 nets in antenna violation after it
   SIGNOFF FAIL citrine_srp (not signed off): 25 passed; failed: clocks; open: antenna, slack, electrical
   signoff_scripts: 2 of 13 runs failed (signoff, clock_tree_report)

The figures moved slightly from signoff-1, whose stages had been restarted by hand
(runs/route-4.rst): antenna 927 nets (929), slew at ss 1,942 pins over (2,104), 18 memory
outputs over their load limit (17), shift hold -0.060 ns at tt and -0.091 ns at ff (24
endpoints), clock-pin slew 388.69 ps at tt (373.52). The clk_core port skew now met its
limit, so its two pending rows had nothing under them and the clocks check failed on them;
the verdict is therefore FAIL and not OPEN.

Own scripts on this final netlist: scan_shift_sim, reset_x_sim, controller_sim,
voter_upset_sim and check_floorplan pass, each with its self-test; clock_tree_report fails
clk_core (insertion 4.395 ns, skew 0.917 ns) and scan_clk in shift (5.280 ns, 1.790 ns);
clk_fe 3.543 ns and 0.560 ns (insertion over 3.5 ns).
