release-1.1: make signoff of commit aff9f7d from a clean checkout
==================================================================

What was run
------------

A fresh clone of commit aff9f7d (signoff-14's flow, views in handoff/ and integration notes),
with the locked limits beside it, an empty build folder, and ``make signoff
SIGNOFF_ARGS=--record`` at 8 threads, started at 17:21 (UTC). It shared the machine with the
``--release`` run on signoff-14's build (17:21 to 17:54, ``-j 6``) and with CI on a fresh clone
of commit eae316e (ci-9, 17:59 to 18:09, niced).

.. code-block:: text

   synthesis 17:22, placement 17:35, clock trees 17:38, global route 17:47, first detailed route 18:01
   detailed_route: attempt 1 stopped at u_modec_list.u_macro/dout0[23]
   detailed_route: attempt 2 stopped at u_reply_path.modes_item_report_payload\[62\]_reg/RESET_B
   detailed_route: antenna round 1, attempt 3: 0 nets in antenna violation after repair
   routed 18:14; ECO round 1 18:32 (1,017 cells added, resized or moved), round 2 (38 cells)
   final database and GDS 18:45; views 18:49

The antenna round met the two DRT-1231 pins in the order opposite to signoff-14's second make
run, as that record expected, and its third attempt took the wires off both nets as signoff-14
had. The synthesis netlist and the placed, clock-tree, global-route and first detailed-route
databases are byte-equal to signoff-14's. The routed database differs in its bytes (the two
nets' wires are taken off in the other order), but the final DEF, netlist and GDS and every
hand-off view are byte-equal to signoff-14's.

Sign-off
--------

Sign-off and the own scripts ran side by side from 18:51 and were done at 19:22, 2 h 1 min
after the start:

.. code-block:: text

   PASS  rebuilt      8 of 8 items passed
   PASS  mutants      2 of 2 items passed, 663 s
   PASS  drc          3 of 3 items passed, 1822 s
   SIGNOFF PASS citrine_srp: 30 passed; not applicable: frozen, levels, faults, record
   signoff_scripts: 0 of 15 runs failed, logs in build/citrine_srp/reports/own

``--record`` wrote the same runs/signoff.csv as signoff-14's, so every recorded figure
repeats: setup +0.145 ns, hold +0.055 ns, 58,432 cells after synthesis, 725,812 um2 of cells,
3.529 m of wire, 135.1 mW. The ``--release`` run was made on signoff-14's build, whose GDS and
views this run equals (runs/signoff-14.rst). Not run: ``--release`` on this run's own build.

