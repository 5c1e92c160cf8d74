signoff-13: make signoff of commit 333b7ba from a clean checkout (release 1.0.1 attempted)
===========================================================================================

What was run
------------

Commit 333b7ba is signoff-12's flow (1cf32a4) with the timing models' new generation
(runs/views-1.rst), handoff/ holding views-1's views, and an empty pending list. A fresh clone
with the locked limits beside it, an empty build folder, and ``make signoff
SIGNOFF_ARGS=--record`` at 8 threads, started at 14:49 (UTC) and done at 18:23 (3 h 34 min).
It shared the machine with eco-trial-3 (15:00 to 16:20, niced), CI on a fresh clone of
333b7ba (ci-4, 14:50 to 15:05, niced) and, from 17:28, the ``--release`` run below.

The run
-------

.. code-block:: text

   synthesis 14:52, placement 15:20, clock trees 15:25, global route 15:45, detailed route 16:30
   ECO round 1 16:46 (1,008 cells added, resized or moved), round 2 17:07 (60 cells)
   final database and GDS 17:18; views 17:27; sign-off and own scripts done 18:23
   SIGNOFF FAIL citrine_srp (not signed off): 29 passed; failed: rebuilt; not applicable:
   frozen, levels, faults, record

The placed, clock-tree, global-route and routed databases and the final GDS are byte-equal to
signoff-12's, and so is every figure that sign-off reports (runs/signoff-12.rst): setup
+0.191 ns (func and capture, ss), hold +0.030 ns (shift, ff), 77,758 placed cells, 725,625
um2, 3.55 m of wire, DRC 0, LVS 11 of 11, IR drop 0.165%, 150.5 mW, clock edges at tt at
most 147.27 ps, port skew at most 0.182 ns. ``--record`` left runs/signoff.csv unchanged.

The views that this run built are byte-equal to the committed ones: the LEF, the pin order,
the three Liberty models and the three SDC files. rebuilt failed all the same:

.. code-block:: text

   fail handoff/*.sdc: 3 files are committed and 6 built: clock_slew.ff_n40C_1v95.sdc,
        clock_slew.ss_100C_1v60.sdc, clock_slew.tt_025C_1v80.sdc

The new step flow/handoff_clock_slew.tcl wrote its working files into the hand-off folder,
and the check counts every SDC file there as a view. Commit f8a3094 writes them, and the
models' other working files, to build/citrine_srp/handoff_work instead; the ss model written
by it is byte-equal to the committed one.

Own scripts
-----------

14 of 15 runs pass: scan_shift_sim, reset_x_sim, controller_sim, voter_upset_sim,
clock_tree_report, check_floorplan and integration_check, each with its self-test. The signoff
run fails on rebuilt as above.

.. code-block:: text

   clock_tree_report: func: clk_fe   controller 1.471 ns, insertion 2.944 ns, skew 0.150 ns
   clock_tree_report: func: clk_core controller 1.191 ns, insertion 3.394 ns at u_association.range_capture[28]_reg/CLK, skew 0.425 ns
   clock_tree_report: shift: scan_clk controller 1.829 ns, insertion 3.430 ns at u_association.range_capture[28]_reg/CLK, skew 0.425 ns
   clock_tree_report: PASS
   integration_check: ss_100C_1v60: 484 port checks compared, model against flat worst setup -0.030 ns (host_rx_data[16]), hold +0.027 ns (host_rx_data[16])
   integration_check: tt_025C_1v80: 484 port checks compared, model against flat worst setup -0.020 ns (host_rx_data[16]), hold +0.018 ns (host_rx_data[16])
   integration_check: ff_n40C_1v95: 484 port checks compared, model against flat worst setup -0.013 ns (host_rx_data[16]), hold +0.005 ns (host_rx_data[16])
   integration_check: PASS
   integration_check: self-test PASS (all 4 faults caught)

(The clock report's lines are shortened here: sink counts and earliest sinks left out.)

Runs after it on the same build
-------------------------------

``signoff run signoff/citrine_srp.toml --release`` in the run's checkout, with an output
folder of its own, 17:28 to 18:22, as the build stood:

.. code-block:: text

   SIGNOFF FAIL citrine_srp (not signed off): 30 passed; failed: rebuilt; not applicable:
   frozen, levels, faults

Then the three working files were moved from the build's hand-off folder to
build/citrine_srp/handoff_work, where commit f8a3094's flow writes them, and the same command
ran again with another output folder, 18:24 to 19:13:

.. code-block:: text

   PASS  rebuilt      8 of 8 items passed, 1 s
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS citrine_srp: 31 passed; not applicable: frozen, levels, faults

This passes under the release bars on a build whose files are those that f8a3094's flow is
expected to build, but the build was not made by that commit's flow from a clean checkout, so
it is no release run.

CI (ci-5): ``.ci/run`` on a fresh clone of f8a3094 with an empty HOME passed in 12 min 29 s
(``ci: function checks exit 0, flow exit 0, early sign-off exit 0``), niced beside the run
above.

Release 1.0.1 is not done
-------------------------

No clean ``make signoff`` of a commit with the fixed working-file location has run, so no
release run passes, and no tag v1.0.1 was made. The layout, the views and every figure are
expected to repeat byte for byte (signoff-12 and this run, two clean runs at 8 threads, built
the same GDS and views), but that is not measured until the run is made.
