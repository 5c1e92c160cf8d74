signoff-6: the ECO's repair sees the nets it changes, buffers loaded memory outputs and repeats antenna rounds
==============================================================================================================

The ECO of commit 20ee5c2 and the stages after it, restarted from signoff-4's routed database
(commit 65a7438), then ``make signoff SIGNOFF_ARGS=--record`` at 8 threads, beside the
clean-checkout run signoff-5. The clone held commit 67ab038 with this commit's ECO files
(flow/eco.tcl, flow/config.tcl); commit 56e2fb6, between the two, changes only how synthesis
names its alias buffers, so at 20ee5c2 ``make`` would synthesise and place again. This is
not a run from a clean checkout.

Changes against signoff-4 (flow/eco.tcl, flow/config.tcl)
---------------------------------------------------------

- **Parasitics of changed nets.** signoff-4's ECO read only the extracted SPEF, so every net
  that its repair created or changed had no parasitics at all (EST-0027, wire load models,
  which this library leaves empty). repair_design then took its new nets for bare pins: the
  worst pin of signoff-4, ``_67116_/A`` at 0.957 ns, sat on a net driven by ``wire34153``, a
  clkbuf_1 repeater that the ECO had put on a route of several hundred microns. Placement
  estimates are now made before the SPEF is read, so a changed net is estimated again from
  its pins' places while every routed net keeps its extracted parasitics. Global-route
  estimates were tried first in the same place and stopped repair_design with RSZ-0074 (a
  route tree that reached 1 of 2 pins on ``_44910_``), after EST-0026 on several nets.
- **Memory outputs near their limit.** Every wire is routed again after the repair, and in
  signoff-4 ``u_track_range.u_macro/dout1[1]``, not over its 27.56 fF on the extracted wires,
  came out at 30.84 fF at sign-off. Memory outputs over 22 fF (80% of the limit) on the
  extracted wires now get a buffer beside the memory too (``eco_macro_output_load``).
- **Antenna rounds.** One round left 2 of 16 nets in signoff-4; the ECO now repeats check,
  repair and detailed route until none is left, at most three times (``eco_antenna_rounds``).

The run
-------

.. code-block:: text

   ECO, extracted: 907 pins over a limit before repair (as in signoff-4), 48 after each of two
        rounds of repair_design (56 in signoff-4); 30 memory outputs over 22 fF; 56 nets buffered
        at their drivers; 0 pins over a limit in the ECO's own view after that; repair 95 s;
        347 cells added, resized or moved
   ECO route: every net again, 1,979 s, 0 violations
   antennas: 15 nets, then 4, 2 and 0 after three rounds (722, 697 and 660 s)
   ECO from 22:33 to 23:58 (UTC), beside signoff-5's placement and routing
   SIGNOFF FAIL citrine_srp (not signed off): 26 passed; failed: antenna, electrical;
                not applicable: lock, frozen, rebuilt, levels, faults, record

antenna failed only on signoff-4's pending row, which had nothing under it: no antenna
violation is left. electrical failed on signoff-4's rows for the memory loads and for tt,
which had nothing under them, and on its one new figure: 34 pins over 0.5 ns at ss in each
mode (against 114), worst ``u_tracker.gate_2551/B`` at 0.645 ns.

Slack per mode and corner (ns, from the run's report):

.. code-block:: text

   mode     corner  setup     hold
   func     ss     +0.071    +0.128
   func     tt     +4.197    +0.075
   func     ff     +4.678    +0.051
   shift    ss     +2.208    +0.074
   shift    tt     +5.912    +0.042
   shift    ff     +7.490    +0.030
   capture  ss     +0.071    +0.128
   capture  tt     +4.197    +0.075
   capture  ff     +4.678    +0.051

Against signoff-4: antennas 2 nets to none; slew at ss 114 to 34 pins (worst 0.957 to
0.645 ns), at tt 3 to none; memory outputs over 27.56 fF 1 to none; setup at ss +0.062 to
+0.071 ns, hold unchanged (+0.030 ns at shift ff). Of the 34 pins at ss, read from the
run's func slew report: 4 memory address inputs (worst ``u_pulse_list_1.u_macro/addr0[8]``,
0.554 ns) and 2 data inputs (``u_track_alt.u_macro/din0[5]`` and ``[7]``, up to 0.515 ns),
held to the SDC's 0.5 ns in place of their own 0.04 ns; 10 antenna diodes, 7 of them at
0.501 ns; and 18 cell pins at 0.50 to 0.65 ns, among them the outputs of two of
the ECO's own driver buffers (``eco_14_buffer34202/X`` at 0.587 ns, ``eco_18_buffer34206/X``
at 0.513 ns). The ECO's view after its repair showed none of them: its new and changed nets
were timed on placement estimates, and their routes were not extracted again before sign-off.

Other figures: 79,964 placed cells, 738,683 um2 of cells, utilization 50.1%, 3.52 m of wire,
0 router violations, DRC 3 of 3 and LVS 11 of 11 pass, power 155.7 mW on the workload, IR
drop 0.166% (2.99 mV).

With signoff/pending set to this run's misses (rows written by tools/pending_rows.py from the
run's report, and the own clock row), ``signoff run --only antenna,electrical,slack,clocks,record``
on the same build:

.. code-block:: text

   PASS  antenna      1 of 1 items passed, 176 s
   OPEN  electrical   25 of 28 items passed, 396 s
   PASS  slack        66 of 66 items passed, 400 s
   PASS  clocks       18 of 18 items passed, 714 s
   PASS  record       4 of 4 items passed, 0 s
   SIGNOFF PARTIAL citrine_srp (not signed off): 4 passed; open: electrical

The other 26 checks passed in the full run above. A full run with this list was started on the
same build and stopped after ten minutes, since beside the full run of signoff-5 it loaded the
machine with about 34 runnable processes on 15 cores; it has not been made.

Own scripts on this final netlist and database (``make signoff``): scan_shift_sim,
reset_x_sim, controller_sim, voter_upset_sim and check_floorplan pass, each with its
self-test. clock_tree_report fails as in signoff-4 (the trees are signoff-4's): clk_core
insertion 4.650 ns and skew 0.795 ns, scan_clk in shift 4.995 ns and 1.602 ns, against 3.5 ns
and 0.6 ns; clk_fe passes (3.442 ns, 0.320 ns).

Next: the 34 pins at ss (an extraction after the ECO's route and a second pass of its driver
buffering on what that shows), the clock insertion and skew, and a ``make signoff`` from a
clean checkout of this flow.
