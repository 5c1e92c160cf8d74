Second placement
================

Run from synthesis on the RTL of commit fbfd37d (the first bearing split and the
advisory-state fix), with the controllers fixed in place and the SDC timing every
register against its port clock. 8 threads. The constraints were those committed
later in 80a456a, before scan_ports.sdc joined func.sdc.

.. code-block:: text

   timing: slow  clk_fe    setup WNS   -0.854 TNS     -4.267 failing 9
   timing: slow  clk_core  setup WNS    0.596
   timing: slow  clk_fe    hold  WNS    0.430    clk_core hold  0.401
   timing: fast  clk_fe    hold  WNS    0.101    clk_core hold  0.090
   -0.854 u_bearing.y_shifted[1]_reg/Q -> u_bearing.x[19]_reg/D
   -0.786 u_bearing.y[19]_reg/Q        -> u_bearing.y[18]_reg/D

Cells: 57,508 after synthesis (469,943 um2), 3,071 scan flops on clk_fe and
6,761 on clk_core, 68,021 cells after placement and repair, besides taps.
Global placement took 884 s, repair_design 33 s and repair_timing 27 s;
check_placement is clean and both supplies are connected.

Diagnosis and fix
-----------------

clk_fe still missed the target of -0.52 ns by 0.33 ns, again only in the
bearing engine, whose add cycle chose the direction of each step by the sign of y
in front of the 20-bit add. Commit 164ef49 moves the choice and the negation
into the shift cycle, so the add cycle is a plain 20-bit add. That RTL is placed
by the next run. clk_core meets with +0.596 ns (host_link's transmit CRC).

Other figures
-------------

* Bus legs at ss: north port leg +5.09 ns, middle +6.73 ns, south port leg +4.81 ns
  (review finding 12).
* SRAM input pins at ss (review finding 10): 444 pins; the 362 driven pins have
  a worst transition of 0.484 ns and a mean of 0.32 ns. The 82 tied pins
  (addr1, csb1, wmask0 of the single-port uses) reached 6.99 ns, since synthesis
  leaves one tie cell for each value; repair_tie_fanout brought them to
  0.0005 ns on this database and is now part of flow/place.tcl. No SRAM pin meets
  the macros' 0.04 ns limit, which the flow's run-time Liberty copy drops; the
  pins are still to be listed under [[timing.macro_pin]] with the reason.
* Global route on the placed database (not part of placement) took 1,245 s and
  ended congested: horizontal overflow 4,145 in 2,761 gcells and vertical 3,441
  in 2,257 gcells. The first overflowing gcells lie over u_track_range. The table
  per layer was not printed. This must be cured before detailed routing.
* signoff run --early on this database: lock, sdc (31 items), constrained (26),
  exceptions and taps pass in all three modes.
