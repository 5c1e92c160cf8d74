Second synthesis, front-end units mapped apart
==============================================

``make synth`` at commit 679751e, and the same flow with other ABC settings in scratch
copies. Slack was read with OpenSTA on the synthesized netlist at ss, ideal clocks.

Cause
-----

In place-3 the worst clk_fe path was the bearing engine's 20-bit add, mapped as a
46-cell ripple chain. The same add synthesized alone in the same flow took 3.89 ns. ABC
maps the flat design for its slowest path and then recovers area on every path that is
faster than that, so a short adder in the 96 MHz domain was traded for area up to the
delay of the design's longest path. A delay target in ABC's ``map`` (``-D`` of 6,500 and
7,500 ps) changed nothing, because that longest path already lies above it.

Fix
---

bearing, modes_receiver, cordic and pulse_detector are read with their hierarchy kept
(``read_slang --best-effort-hierarchy``), mapped by ABC as modules of their own, and
then flattened, so that each is mapped against its own longest path.

.. list-table::
   :header-rows: 1

   * - Netlist
     - Cells
     - Cell area, um2
     - u_bearing.x[19] arrival
     - Worst clk_fe path
   * - flat mapping (place-3)
     - 57,433
     - 470,529
     - 7.58 ns
     - 7.74 ns, u_bearing.y[19]
   * - bearing apart
     - 57,549
     - 470,880
     - 5.36 ns
     - 6.79 ns, u_window_timer.path_count[15]
   * - four front-end units apart (kept)
     - 57,571
     - 471,933
     - 5.43 ns
     - 6.88 ns, u_window_timer.rel_stage1[15]

The placed result is in runs/place-5.rst.
