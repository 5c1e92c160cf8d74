eco-trial-2: an ECO route that keeps the untouched nets' wires
===============================================================

A clean ``make signoff`` of commit 7c29b86 was started at 15:43 and stopped during placement at
15:54, once its length had been worked out from signoff-7 and signoff-8: about 2 hours 20 minutes
to the routed database, then two ECO rounds that each routed every net again (2,274 to 3,015 s)
with up to three antenna rounds of 10 to 13 minutes, then the views, about 65 minutes of sign-off
and 20 minutes of own scripts. That is close to seven hours, more than a working period holds.
The ECO's full reroute was the largest part that had a cause to remove: a round changes about
950 cells, and every one of the 73,000 nets was routed again for them.

The change
----------

flow/eco.tcl now ends with the legalised database, in which only the nets of added, resized or
moved cells have lost their wires (the incremental global route had already taken them off),
and writes the round's guides beside it. flow/eco_route.tcl reads that database in a run of its
own, routes the unrouted nets with the other wires kept, repairs antennas and fills the rows.
flow/eco_route.sh runs it: an attempt that stops with DRT-1231 adds the pin that it names to the
round's list, whose nets then lose their wires as well, and when the attempts run out, or a route
fails otherwise, the round routes every net again from the same database (``ECO_FULL_ROUTE=1``).

Trials
------

All on the routed database of the current tree in cts-trial-6 (the first ECO round at 8
threads: 952 cells added, resized or moved, 509 of 535 core leaves delayed towards 3.448 ns,
1,542 nets of changed cells).

.. code-block:: text

   changed cells' nets only        stopped after 6.5 min: DRT-1231, pin
                                   track_range_p0_write_data[7]_reg/RESET_B, on a register
                                   and a net that the round had not changed
   nets of every cell within       32,103 nets to route (30,598 more); the first iteration had not
   15 um of a changed cell         ended after 26 min at 4 threads, stopped
   + the first pin's net           stopped after 7.5 min at 7 threads: DRT-1231, pin
                                   u_host_link.payload[131]_reg/RESET_B
   + the second pin's net          routed: 798 s, 0 violations; 14 antenna nets, none after one
                                   round (573 s)

Both pins are the asynchronous reset pins of registers that had not changed, on reset nets that
the router ripped up where the new cells met their wires. The ECO now takes the wires off every
net that reaches a RESET_B or SET_B pin as well (691 nets), so that the router computes their
access from the start. The full reroute of the same round had taken 2,274 s with three antenna
rounds of 650 to 790 s in cts-trial-6.

The tree of cts-trial-7
-----------------------

The ECO of commit 62964f0 on cts-trial-7's routed database, at 8 threads (run 1). Its first round:
setup at ss on the extracted routes +0.152 ns before repair; 841 pins over a slew, load or
fanout limit, 2 after repair and 64 driver buffers; 512 of 535 core leaves delayed towards
3.380 ns; 946 cells added, resized or moved. The route took the 1,524 nets of changed cells and
the 691 reset nets in one attempt: 631 s, 0 violations; 10 antenna nets, none after one round
(463 s). The round took 32 minutes from extraction to the filled database.

tools/clock_tree_report at ss on the first round's routes, extracted (the second round's input):

.. code-block:: text

                        routed, before the ECO     after the first round
   clk_fe               2.789 / 0.178 ns           2.804 / 0.156 ns
   clk_core             3.418 / 0.625 ns           3.516 / 0.366 ns (insertion over)
   scan_clk in shift    3.449 / 0.625 ns           3.550 / 0.616 ns (both over)

Skew within clk_core fell, but the latest register, u_host_link.u_config_register.copy_a[34]_reg,
now sat behind a clkdlybuf4s25_1 ahead of leaf core_tree_2_1_6_0: the balance took the delay cell
nearest the shortfall, which could exceed it. In shift the front-end registers, which the balance
had left alone (0 of 256 leaves), arrived from 2.934 ns, 0.62 ns before the latest core register.
The second round then counted the first round's 497 delay cells as leaves, since their names
carry the tree's prefix, and put a further delay cell ahead of 498 of them. That run was stopped.

Changes (commits 4817ffa and 2544048): the balance skips the delay cells, takes the longest cell
that does not exceed a leaf's shortfall, and lifts the front-end tree's target by 0.40 ns, so
that every front-end leaf is delayed by about one cell and the front end falls inside the core
tree's spread in shift.

The ECO of commit 2544048 on the same routed database (run 2), at 8 threads, from 18:09:

.. code-block:: text

   round 1   841 pins over a limit before repair, 2 after; 256 of 256 front-end and 489 of 535 core
             leaves delayed; 1,178 cells; 1,812 nets of changed cells and 691 reset nets routed
             in one attempt, 587 s, 0 violations; 8 antenna nets, none after one round (454 s);
             25 minutes
   round 2   6 pins over before repair, 2 after; setup at ss +0.106 ns and hold at ff
             +0.064 ns after repair; 4 core leaves delayed; 756 nets routed, 456 s,
             0 violations; no antenna net; 13 minutes
   check     the last routes extracted: 2 pins over a limit at ss,
             u_track_range.u_macro.clk1_buffer/A and its antenna diode at 0.57 ns;
             memory inputs 0.087 to 0.093 ns on six memories, 0.322 and 0.330 ns on the
             pulse lists' edge pins

.. code-block:: text

                        routed, before the ECO     after two rounds
   clk_fe               2.789 / 0.178 ns           3.038 / 0.187 ns
   clk_core             3.418 / 0.625 ns           3.520 / 0.392 ns (insertion over)
   scan_clk in shift    3.449 / 0.625 ns           3.553 / 0.417 ns (insertion over)

Skew now passes on every clock, and the two rounds took 40 minutes against about 2 hours
20 minutes with full reroutes. Insertion rose by about 0.1 ns although no latest leaf was
delayed: the latest pin is u_track_range.u_macro/clk1 (3.413 ns before the ECO, 3.520 ns after),
whose branch wire of 682 um from beside core_tree_1_3's group runs round the macro to the pin on
the track gap's side, and the latest registers moved from 3.418 to 3.496 ns in func (3.53 ns in
shift). The nets above the delayed leaves lose their wires and are routed again, and the router
also rips up kept nets near the new cells, so the upper tree's routes change with every round.

Those figures read the ECO's own extraction (the kit's max-corner OpenRCX rules and via
resistances, flow/eco_extract.tcl). tools/clock_tree_report extracts with the platform's
rcx_patterns.rules when it is given no SPEF, as in ``make signoff`` and in cts-trial-6 and
cts-trial-7, and on the final database of this build it reads less:

.. code-block:: text

                        ECO extraction (max rules)   the script's own extraction
   clk_fe               3.038 / 0.187 ns             3.000 / 0.185 ns
   clk_core             3.520 / 0.392 ns             3.398 / 0.337 ns
   scan_clk in shift    3.553 / 0.417 ns             3.429 / 0.367 ns

So the project's clock check passes on this build, and insertion misses by 0.020 and 0.053 ns
only on the more pessimistic extraction. That check has always used the platform's rules
(signoff-7's 4.570 ns too), so the margin against the kit's max-corner extraction is an open
weakness, not a passed target.

Sign-off on the trial build
---------------------------

The final database, GDS and views of run 2 (flow/final.tcl, flow/gds.py, ``make views``), then
``make signoff_run signoff_own`` in the trial clone, without ``--record``, with signoff-7's
pending rows:

.. code-block:: text

   SIGNOFF FAIL citrine_srp (not signed off): 26 passed; failed: antenna, clocks, rebuilt,
   record; open: electrical; not applicable: frozen, levels, faults
   setup_slack_ns=0.10605 hold_slack_ns=0.030774 power_mw=150.57 cell_area_um2=7.2805e+05

   antenna     no net; the failure is signoff-7's row, under which nothing fails any more
   electrical  2 pins over 0.5 ns at ss in each mode, u_track_range.u_macro.clk1_buffer/A
               and its diode at 0.5715 ns (signoff-7: 39 pins)
   clocks      11 of 9,902 register clock pins over 150 ps at tt, worst
               u_tracker.alt_read[29]_reg/CLK at 252.43 ps (cts-trial-7 gives the cause)
   rebuilt     handoff/ holds signoff-7's views, so 7 of 8 items differ
   record      power, exceptions and excepted endpoints differ from runs/signoff.csv, which
               a run with --record renews
   drc, lvs    pass (3 of 3, 11 of 11)

The own scripts all passed, each with its self-test: scan shift, four-state reset, controller and
voter simulations, clock_tree_report, check_floorplan and integration_check. signoff/pending now
holds this run's clocks and electrical misses, each with its cause, and a row for the views. With
those rows, ``signoff run --only antenna,electrical,clocks,rebuilt`` on the same build gave
antenna PASS and clocks, electrical and rebuilt OPEN (SIGNOFF PARTIAL, as ``--only`` gives), so
that a clean run with the same misses and ``--record`` would end OPEN.
