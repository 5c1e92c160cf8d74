Sixth placement, association and tracker fenced
===============================================

``make place`` and ``make cts`` from the files of commit 66ad7f6, 8 threads:
association and the tracker mapped apart (their gates keep the unit's prefix) and
fenced, association in 1,099 x 260 um north of the track row and the tracker in
1,099 x 200 um south of it.

.. code-block:: text

   58596 4.78E+05 cells
   place: u_association fenced with 8899 cells in 1099 x 260 um
   place: u_tracker fenced with 6318 cells in 1099 x 200 um
   stitch: clk_fe 3099 flops in 12 chains of at most 259
   stitch: clk_core 6783 flops in 24 chains of at most 283
   timing: slow  clk_fe   setup WNS    0.416      clk_core setup WNS    0.049
   after the clock tree:
   timing: slow  clk_fe   setup WNS    0.194      clk_core setup WNS   -0.425 TNS -2.541 failing 18

Mapping the tracker apart removed the ripple carry of place-5, and both clocks meet at
placement. A short global route (three congestion iterations) of the placed database
gave 20,057 overflows, no better than the 19,383 of route-1:

.. code-block:: text

   met1 2320  met2 12152  met3 566  met4 5019   total 20057, 6,025,832 um
   overflow in zero-capacity gcells: vertical 8,025, horizontal 2,748
   overflow elsewhere: vertical 9,164 (inside the two fences), horizontal 120

Diagnosis
---------

The fences moved the crossing rather than removing it. The most frequent overflowing
nets now run between the tracker, association and threat detection, and from the
configuration and glue logic to all three, so the traffic between the units on both
sides of the row still needs the 60 um gap and the east strip, and the packed fences
themselves overflow on met2. The middle row, which blocks 1,020 um of the 1,960 um
width, is the cause: the route across it has to come from a floorplan that leaves the
middle of the die open. Stacked track halves are tried next (runs/floorplan-2.rst).
