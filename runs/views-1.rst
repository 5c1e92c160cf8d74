views-1: timing models written again on signoff-12's final database
===================================================================

What was run
------------

The current flow's model steps (flow/handoff_clock_slew.tcl, then flow/handoff_timing.tcl, one
corner a session, 4 threads) on signoff-12's final database and its hand-off parasitics, in a
scratch build folder holding a copy of signoff-12's hand-off views; then
``tools/integration_check.py`` on that folder and its self-test. Only the three Liberty models
change; the LEF, pin order, SDC files, SPEF, GDS and netlists are signoff-12's, byte for byte.
The ss model was written twice in two folders and is byte-equal.

Cause of signoff-12's miss
--------------------------

On signoff-12's views the check read the ss model 0.110 ns optimistic for host_rx_valid's
setup and 0.102 ns pessimistic for host_rx_data[21]'s hold. Stage by stage, flat against the
test top at ss (``report_checks -format full_clock_expanded``):

- The flat block's inputs sit behind the specification's buf_4 on a 0.094 pF pin net:
  host_rx_valid's input buffer ``input128`` sees 0.419 ns and takes 0.366 ns. The model's setup
  and hold values were single figures taken with no driver, at a sharp edge, where the same
  buffer sees 0.04 ns and takes about 0.25 ns.
- clk_core's pin sees 0.156 ns behind the neighbor's buf_4 in the flat block, and the
  controller's ``u_func_gate`` (dlclkp_4) takes 0.306 ns from it (early) against 0.247 ns at a
  sharp edge, so the model clocked the block about 0.06 ns early.

Change
------

- flow/handoff_clock_slew.tcl measures, in a session of its own, the transition at each clock
  port behind the func constraints' driving cells (ss: clk_fe 0.145/0.092, clk_core
  0.156/0.097, scan_clk 0.187/0.111 ns rising/falling) and writes them as
  ``set_input_transition``; flow/handoff_timing.tcl reads them before ``write_timing_model``.
  A driving cell is still not set, since write_timing_model would put its delay into every arc.
- Each input's derated setup and hold margins are measured at seven pin transitions (0.01,
  0.1, 0.2, 0.4, 0.6, 0.9 and 1.5 ns) and written as tables over ``constrained_pin_transition``.
- The integration check's planted setup fault now adds 0.5 ns to every entry of the table.

Result
------

.. code-block:: text

   integration_check: ss_100C_1v60: 484 port checks compared, model against flat worst setup -0.030 ns (host_rx_data[16]), hold +0.027 ns (host_rx_data[16])
   integration_check: tt_025C_1v80: 484 port checks compared, model against flat worst setup -0.020 ns (host_rx_data[16]), hold +0.018 ns (host_rx_data[16])
   integration_check: ff_n40C_1v95: 484 port checks compared, model against flat worst setup -0.013 ns (host_rx_data[16]), hold +0.005 ns (host_rx_data[16])
   integration_check: PASS
   integration_check: self-test: setup_arc caught: ss_100C_1v60: host_rx_valid setup slack 1.884 ns with the model and 2.405 ns flat differ by 0.521 ns (at most 0.1 ns)
   integration_check: self-test PASS (all 4 faults caught)

The models' clock latency rises with the clock pin's transition: clk_core's
``max_clock_tree_path`` at ss is 3.116 ns (3.055 on signoff-12's views), clk_fe's 2.696 ns
(2.631).

Left open
---------

host_rx_data[16]'s hold reads 0.027 ns optimistic in the ss model. At a 0.2 ns ramp on the pin
the netlist session gives 0.186 ns at its input buffer and the database session, in which the
model is written, gives more; the reason was not traced. It is inside the 0.1 ns tolerance and
listed among the weaknesses. These views are not from a ``make signoff`` run; release 1.0.1 is
to build them again from a clean checkout and compare them with handoff/ (rebuilt).
