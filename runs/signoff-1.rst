First full sign-off of the routed design
========================================

``signoff run signoff/citrine_srp.toml -j 11 --record`` on the build of route-4 (final
stage at commit 048e173: detailed route with fill, the ECO switched off), started at the
same time as ``make signoff_scripts``, which runs the project's own scripts on the same
final netlist and database. These are the two halves of ``make signoff``; they were run
side by side on the built results rather than as one ``make signoff`` from a clean
checkout, which has not been done.

.. list-table:: Checks
   :header-rows: 1

   * - Result
     - Checks
   * - pass
     - lock, design, size, bench (17 of 17), structure, coverage, equiv, crossings, grid,
       parasitics, corners, placement, sdc, constrained, macros, routing (no router
       marker, no open or short), gatesim (24 of 24), power, mutants (27 of 30, 17 of 20),
       ir
   * - fail, in signoff/pending
     - antenna, electrical, slack, clocks
   * - pass
     - lvs (11 of 11 items; the memories are black boxes), rtl (6 of 6, compared with
       scan_en and scan_mode low), drc (3 of 3, 3,569 s; density not checked), goals
   * - not applicable
     - rebuilt and frozen (nothing listed), levels, faults, record (figures written to
       runs/signoff.csv)

.. code-block:: text

   figures: synth_cells=58588 die_area_um2=5.0996e+06 core_area_um2=5.0013e+06
            cell_area_um2=7.0204e+05 wire_length_um=3.525e+06 power_mw=154.8 period_ns=12.5
            setup_slack_ns=0.069917 hold_slack_ns=-0.081243 timed_endpoints=83271
   SIGNOFF FAIL citrine_srp (not signed off): 25 passed; failed: antenna, slack, clocks,
   electrical; not applicable: frozen, rebuilt, levels, faults, record

The verdict is FAIL rather than OPEN because the failing items were written to
signoff/pending while the run was going; the rows now name exactly the items that
report.json gives as failed. The run took about 60 minutes at 11 cores, most of it in
the DRC deck (single-threaded on the flat layout).

The IR check read 0.17% worst drop (2.98 mV on vccd1, 2.97 mV on vssd1) at 155 mW,
with the supplies fed at the 138 and 141 met5 pins of power.sources.

Misses
------

.. code-block:: text

   antenna     929 nets break an antenna rule, worst ratio 713.59 against 400 (met1)
   electrical  slew at ss: 2104 pins over 0.5 ns, worst 1.462 ns
               memory outputs at ss: 17 pins over 27.56 fF, worst 66.28 fF (u_assoc_table dout0[9])
               port_buffers: clk_core, clk_fe, scan_clk meet logic with no buffer
   slack       setup met in every mode and corner; hold in shift -0.081 ns (tt), -0.063 ns (ff),
               7 and 9 endpoints into the write pointer synchronizer of the pulse FIFO
   clocks      clk_core and clk_fe drive 10 controller registers with no tree between
               clock slew 373.52 ps at tt against 150 ps, 35 of 9902 pins (controller flops)
               port skew 0.601 ns against 0.5 ns at ss, 2 of 288 port registers (bus pipe)

All of these were found first on the detailed route before antenna repair
(runs/route-4.rst), and the ECO stage was written to repair them, but its own route
stopped with DRT-1010 and the stage is off. The antenna repair of the detailed-route
stage is off too (no rounds), since its legalisation broke pin access (DRT-1231).

Own scripts
-----------

.. code-block:: text

   scan_shift_sim      PASS  36 of 36 chains shift the flush and random patterns intact
   reset_x_sim         PASS  scan outputs known in 400 of 400 cycles after reset
   controller_sim      PASS
   voter_upset_sim     PASS  36 upsets: 36 corrected in one cycle, 36 flagged, 36 alarms cleared
   clock_tree_report   FAIL  clk_fe   insertion 3.349 ns, skew 0.471 ns
                             clk_core insertion 4.461 ns, skew 1.013 ns (memory clock pin to latest flop)
                             scan_clk insertion 5.381 ns, skew 1.918 ns (shift)
   check_floorplan     PASS  0 failures (utilization, outline, keep-outs, pin sides, bus order, chains, layers)

Each self-test saw its planted fault.
