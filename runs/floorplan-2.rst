Floorplan trials for the track halves
=====================================

Each trial took the netlist of place-6 through ``make pdn`` with one floorplan
setting, then a quick placement (global placement without timing, detailed placement,
no repair) and a short global route with three congestion iterations, at 3 or 4
threads. Only the place of the track halves differs, and no fence was set. The quick
placement has no repair buffers, so the figures compare floorplans with each other and
not with route-1.

.. code-block:: text

   row, R0:      met1 1566  met2 9249  met3 260  met4 2142   total 13217
   row, MX:      met1  134  met2 2546  met3  62  met4 1513   total  4255
   column:       met1 2169  met2  642  met3 611  met4  158   total  3580
   column, east strip blocked, east pins above and below the column:
                 met1  116  met2  324  met3  94  met4  128   total   662

.. list-table::
   :header-rows: 1

   * - Track halves
     - Overflow
     - Where
   * - middle row, R0 (the plan)
     - 13,217
     - over both halves, vertical
   * - middle row, MX
     - 4,255
     - over both halves, vertical (3,571 in zero-capacity gcells)
   * - stacked in the east column, 100 um gap
     - 3,580
     - over the column, horizontal: 942 nets from cells placed in the 66 um strip
       east of the column
   * - the same, strip blocked, pins off the column's side
     - 662
     - scattered

Decision
--------

The track halves stand in the east column, u_track_range below mid-height and
u_track_alt above it, both R0, 100 um apart, with a placement blockage over the strip
between the column and the east edge. The host-link and transmitter pins keep to the
east edge above the column and the test pins below it. The clk_core controller stays at
mid-height by the east edge, in the mouth of the gap. This departs from the plan's
three macro rows: the middle of the die is now open from the bus channel to the column.
