Fourth placement, carry-select bearing adder
============================================

``make place`` from synthesis on commit 2d04dd0, 8 threads, which adds the
bearing vector in two 10-bit halves with a carry select.

.. code-block:: text

   timing: slow  clk_fe   setup WNS   -0.774 TNS     -1.780 failing 5
   timing: slow  clk_core setup WNS    0.567
   timing: slow  clk_fe   hold  WNS    0.437    clk_core hold  0.399
   timing: fast  clk_fe   hold  WNS    0.103    clk_core hold  0.089
   u_bearing.y[19]_reg/D (sky130_fd_sc_hd__sdfxtp_1)    9.61   10.38   -0.77 (VIOLATED)
   u_modes_receiver.late_energy[16]_reg/D               9.63    9.67   -0.04 (VIOLATED)

Diagnosis
---------

The change made clk_fe worse (-0.774 ns against -0.562 ns in place-3). The worst
path still runs from the low bits of y through the whole upper half of the add,
so synthesis did not keep the two halves apart, and the carry select bought
nothing. The RTL change was therefore taken back (the repository's bearing.sv is
again that of place-3).

Next
----

Register the lower half's sum and carry and add the upper half in a third cycle
of each iteration (36 cycles a pulse, still within the spacing of accepted
pulses at the default minimum width), or keep the two halves as separate
registers so that no single cycle holds more than a 10-bit carry chain.
u_modes_receiver's late-energy accumulator is the next path at -0.04 ns.
