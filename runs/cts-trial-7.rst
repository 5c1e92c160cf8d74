cts-trial-7: clock tree buffers kept clear of the macros
========================================================

The current tree of cts-trial-6 (commit cd3ccaf) routed at clk_core 3.489 ns insertion and
0.695 ns skew, and scan_clk in shift at 3.520 ns and 0.695 ns, before any ECO. Both miss: the
limits are 3.5 ns and 0.6 ns with the SRAM clock pins. This record reads the cause on those
routes and tries one change for it, on signoff-7's placed database (the same netlist and
placement as commit 785eaf8), through the tree stage, global routing and detailed routing.

The cause
---------

A timing session at ss on the routed database with its extracted parasitics (OpenRCX, the kit's
rules) lists every tree buffer with its arrival. All of clk_core's 42 leaves above 3.15 ns sit
below ``core_tree_1``, the south-east quadrant, and the spread opens at the third and fourth
levels (2.513 to 3.003 ns, then 2.819 to 3.475 ns at the leaf outputs). The latest path:

.. code-block:: text

   Fanout   Cap    Slew   Delay   Time   Description
        2  0.032  0.156  0.122  0.122  clk_core (in)
        1  0.003  0.067  0.337  0.459  u_clock_controller_core.u_func_gate.u_cell/GCLK
        1  0.009  0.096  0.317  0.776  u_clock_controller_core.u_clock_mux/X
        4  0.183  0.293  0.428  1.204  u_clock_controller_core.u_clock_buffer/X
        4  0.224  0.352  0.579  1.783  core_tree_1/X
       10  0.148  0.247  0.545  2.328  core_tree_1_3/X
        4  0.284  0.441  0.603  2.931  core_tree_1_3_5/X
       14  0.081  0.153  0.544  3.475  core_tree_1_3_5_3/X

The tree nets' routed capacitance per micron of half perimeter has a median of 0.222 fF/um
over the 375 core tree nets longer than 100 um. Five are above 0.4 fF/um, all below
``core_tree_1``. The worst, ``core_tree_1_3_5_net``, carries 253 fF over a half perimeter of
443 um. Its buffer stood at (1,399, 987) um, on the west face of ``u_track_range.u_macro``
(1,414 to 1,893 um by 835 to 1,233 um), where its group's centroid had fallen inside the macro
and legalisation had pushed the buffer to the face. The memory input buffers crowd that face.

The change
----------

Each tree buffer's place, a group's parent centroid, is moved out of every macro and the
track-gap blockage widened by 30 um, to the nearest edge that lies in the core
(``tree_clear_point`` in flow/clock_tree.tcl, ``clock_tree_macro_clearance`` in
flow/config.tcl). The leaf at a memory clock pin stays at the pin.

Results
-------

The tree stage and global route ran at 6 threads and the detailed route at 8. The figures are
tools/clock_tree_report at ss, controller included, on placement estimates, on the global
route's last SPEF, and on the routed wires extracted with OpenRCX.

.. code-block:: text

                                   cts-trial-6 tree          with the clearance
   tree stage       clk_fe         2.853 / 0.189 ns          2.853 / 0.189 ns
                    clk_core       3.247 / 0.437 ns          3.247 / 0.445 ns
                    scan_clk       3.279 / 0.437 ns          3.279 / 0.445 ns
   global route     clk_fe         2.923 / 0.177 ns          2.923 / 0.177 ns
                    clk_core       3.776 / 0.904 ns (fail)   3.387 / 0.517 ns (pass)
                    scan_clk       3.813 / 0.904 ns (fail)   3.423 / 0.517 ns (pass)
   routed           clk_fe         2.791 / 0.183 ns          2.789 / 0.178 ns
                    clk_core       3.489 / 0.695 ns          3.418 / 0.625 ns
                    scan_clk       3.520 / 0.695 ns          3.449 / 0.625 ns

Insertion now passes on the routed wires, with 0.051 ns of margin in shift. Skew misses by
0.025 ns before the ECO, whose delay cells ahead of the early leaves are meant for that.
Five core tree nets are still above 0.4 fF/um once routed, the worst ``core_tree_1_3_4_net`` at
242 fF over 291 um, so the detours west of the track column are smaller but not gone.

Global route at ss after its repair: setup clk_core -0.090 ns (6 endpoints, against -0.047 ns
and 2 endpoints before), clk_fe +0.018 ns; hold at ff +0.057 ns and +0.076 ns. Detailed route:
1,587 s, 0 violations; 26 antenna nets, 2 after one round (604 s).

The ECO on these routes is in eco-trial-2.

Two further variants, stopped
-----------------------------

The ECO of eco-trial-2 left two misses on this tree: u_track_range.u_macro/clk1's branch of
682 um at 0.57 ns of slew at ss, and 11 register clock pins over 150 ps at tt (sign-off's clocks
check on the trial build), worst u_tracker.alt_read[29]_reg at 252 ps, on a leaf whose buffer
stood north of u_track_alt at (1,547, 1,754) um and drove six registers in the track gap 430 um
away. Two changes were tried on the same placement at 4 and 6 threads and neither was kept:

.. code-block:: text

                                   tree stage               global route
   this record's tree              3.247 / 0.445 ns         3.387 / 0.517 ns
   branch buffer half way to a     3.362 / 0.552 ns         3.581 / 0.714 ns (fail); clk1 pins
   memory pin over 400 um                                   at most 3.306 ns against 3.387 ns
   and a leaf over 200 um from     3.441 / 0.631 ns (fail)  stopped
   its registers moved to them

(clk_core insertion and skew, tools/clock_tree_report at ss.) The half-way branch buffers load
the nets that feed them, and the moved leaves lengthen their parents' nets, so both delayed the
rest of the tree more than they helped the pins that they were meant for.
