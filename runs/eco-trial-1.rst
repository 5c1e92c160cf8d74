eco-trial-1: two ECO rounds, with the changed nets estimated at the extraction's capacitance
===========================================================================================

signoff-6 (the ECO of commit 20ee5c2 over signoff-4's routed database) left 34 pins over the
0.5 ns transition limit at ss, worst ``u_tracker.gate_2551/B`` at 0.645 ns. This trial runs
the ECO as changed since then over the same routed database, with the same scripts for the
stages after it, and judges the result with ``signoff run --only antenna,electrical,slack``.
The flow's commit is 4210cec with the working changes listed below; 8 threads, beside the
clean-checkout run signoff-7 and, for its second round, at a lower priority than that run.

Why the 34 pins stayed over
---------------------------

Read on signoff-6's final database with sign-off's ss parasitics:

- ``eco_14_net34201``: the ECO's own buf_8 beside a driver drove 0.24 pF (loads at 24 um and
  815 um), 0.587 ns at the buffer's output and 0.645 ns at the far load. buf_8's Liberty table
  at ss gives 0.575 ns at 0.232 pF; buf_16 gives 0.370 ns.
- Nets that the ECO creates or changes were timed on placement estimates at the platform's
  met2 figures. Over every twentieth routed signal net of signoff-6 (3,582 nets), the extracted
  wire capacitance was 1.410 times that estimate, and 1.576 times on nets above 50 fF
  (tools/wire_cap_ratio.tcl), so repair sized its buffers for loads that the routes exceeded.
- The ECO never extracted its own routes again, so it could not see either.

Changes tried
-------------

- ``eco_rounds 2``: the second round extracts the first round's result and repairs on it, in
  the same script (flow/eco.tcl with ECO_ROUND, flow/eco_extract.tcl; the Makefile runs the
  rounds in order).
- Changed nets estimated at the platform's met2 resistance and 1.5 times its met2
  capacitance (``eco_wire_resistance``, ``eco_wire_capacitance``).
- buf_16 in place of buf_8 beside a driver whose net stays over a limit.
- One more pass of repair_design after those driver buffers, on their nets' estimates.

The rounds
----------

.. code-block:: text

                                      round 1 (signoff-4's routes)   round 2 (round 1's routes)
   pins over a limit, extracted        907                            50
   after repair_design                 17                             1
   memory outputs over 22 fF           18                             2
   nets buffered at their drivers      29                             3
   cells added, resized or moved       434                            56
   detailed route of every net         2,304 s, 0 violations          2,262 s, 0 violations
   antenna rounds                      12, 1, 1 nets (812, 779, 688 s) 6, then none (636 s)

These counts are the ECO's own, with the test controls released and every pin's limit from
the SDC, so they are not sign-off's counts. Round 1 left one antenna net after its three
rounds; round 2 left none.

Result
------

``signoff run --only antenna,electrical,slack`` on the final database (flow/final.tcl and
flow/gds.py after the two rounds):

.. code-block:: text

   item                              signoff-6 (one round)          eco-trial-1 (two rounds)
   antenna                           none                           none
   slew at ss, each mode             34 pins, worst 0.645 ns        3 pins, worst 0.5112 ns (_53963_/A
                                                                    and u_track_alt.u_macro/din0[5],
                                                                    one net)
   slew at tt                        none                           none
   memory output load, ss and tt     none                           1 pin: u_track_range.u_macro/dout1[1]
                                                                    31.39 fF at ss, 30.25 fF at tt
                                                                    (at most 27.56)
   setup, worst                      +0.071 ns                      +0.034 ns (func and capture, ss)
   hold, worst                       +0.030 ns                      +0.030 ns (shift, ff)

The memory output stood at 15.9 fF on signoff-4's routes and 18.2 fF on round 1's, under the
22 fF at which the ECO buffers a memory output; round 2 routes every net again, and this
net's wire to its buffer 45 um away came out at 28.6 fF against 15.6 fF. The threshold is now
16 fF (58% of the limit), which has not been through a run; a route that moves as far on a
net under it would still go unseen, since the last round's routes are not extracted by the
flow.

Not run on this result: everything else of sign-off (the routing, DRC, LVS, power and clocks
checks among them) and the project's own scripts. The changes are in the flow from the
commit that adds this record; no clean-checkout run of them has been made.
