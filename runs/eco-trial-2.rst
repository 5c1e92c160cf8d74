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
