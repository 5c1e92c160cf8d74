First placement
===============

The netlist of run synth-1 was scan-replaced, floorplanned at 45% starting
utilization (core 1,958 x 2,543 um, aspect 1.299), given its power grid and
placed with timing-driven global placement, repair at the slow and fast
corners and detailed placement. Clocks were ideal.

.. code-block:: text

   timing: slow  clk_fe_tree   setup WNS   -2.932 TNS    -34.737 failing 20
   timing: slow  clk_core_tree setup WNS    0.202 TNS      0.000 failing 0
   timing: fast  clk_fe_tree   hold  WNS    0.101
   timing: fast  clk_core_tree hold  WNS    0.090
   u_bearing.x[18]_reg/D (sky130_fd_sc_hd__sdfxtp_1)    9.63   12.56   -2.93 (VIOLATED)

Diagnosis
---------

Every failing clk_fe endpoint is in the bearing engine. Its path starts at the
iteration counter, goes through the variable arithmetic shift of the 20-bit
vector and then the 20-bit add and subtract, 54 cells and 12.56 ns in one
cycle of 10.416 ns. Placement is not the cause: the same path was only 0.99 ns
positive without wires.

Fix
---

The RTL now takes each iteration in two cycles, the shift into a register and
then the add (commit a0bc3d3). The engine needs 24 cycles a pulse, which is
below the shortest spacing of accepted pulses at the default minimum width.
The bench passes all twelve runs after the change.

Other figures
-------------

* clk_core met with +0.202 ns. The worst path is the transmit CRC in host_link.
* The three bus legs met at ss with +5.07 ns (north port leg), +6.69 ns (middle)
  and +4.54 ns (south port leg).
* Global placement ended at a density overflow of 0.0998. Global routing was not
  run, so there is no routing overflow figure for this run.
* The report of the SRAM pin transitions stopped with STA-0565 and gave no figure.
* Global placement took 997 s, repair_design 28 s and repair_timing 27 s at 6 threads.
