RTL freeze
==========

The RTL is frozen at commit f79425a, the last commit that changed rtl/. Every later
layout run is built from it, and a change to rtl/ from here on needs a reason from a
report, a review finding or a failing test, named in its commit message and in a run
record.

.. list-table:: Netlist and outline at the freeze
   :header-rows: 1

   * - Item
     - Value
   * - synthesized netlist, 8 comparators
     - 58,596 cells, 478,391 um2 (synth-2 flow, commit 17a04e1)
   * - after scan flop replacement, taps aside
     - 540,723 um2
   * - macros, two 512-word and six 256-word
     - 1,713,360 um2
   * - utilization, cells and macros over the core
     - 45.1%
   * - core
     - 1,962.36 x 2,548.64 um, at (10.12, 10.88)
   * - die
     - 1,982.915 x 2,571.79 um
   * - outline, north-south to east-west
     - 1.299

The core is sized from the scan netlist's area at 45% and 1.3:1, so the provisional
outline of the specification (1,950 x 2,530 um) is replaced by the one above. Figures
were read from the floorplan database of route-4 (floorplan stage log and the database's
die and core boxes).
