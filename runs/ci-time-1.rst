ci-time-1: the function checks and the flow side by side, with a placement of CI's own
========================================================================================

CI ran the function checks and then the flow, one after the other, and placed with the
full place stage. A run of commit 785eaf8 took 44 minutes, against an aim of 20. This
record says where the time went, what changed, and what the same command takes now.

Where the time went
-------------------

A fresh clone of commit 785eaf8, ``env HOME=<an empty folder> .ci/run`` pinned to 8 cores
with taskset, started at 09:59 UTC (the run of runs/repeat-1.rst). The sign-off run
starts as many simulations and proofs as the cores it may use. Unpinned on this 15-core
machine, its mutants check ran 14 at once, and that first attempt was stopped. The steps
come from the stamped log of the run and the place stage's own lines:

.. code-block:: text

   signoff function run    8:40   design 6 s, bench 38 s, coverage 11 s, mutants 519 s
   synthesis               2:33
   scan flops              3:06
   floorplan, power grid   0:25
   place stage            24:29   global placement 1,198 s, tie cells and scan stitching 127 s,
                                  repair and legalisation 88 s, grid check and timing report 51 s
   floorplan check         0:09
   8 floorplan faults      0:58
   early sign-off          3:46
   total                  44:12

Global placement took nearly half of it, and most of that on one thread. Its two
timing-driven passes stop the placement at an overflow point, run repair_design and then
remove and put back buffers. The first pass held the placement from 10:16:16 to 10:31:11
and the second from 10:31:53 to 10:34:38, while OpenROAD used about one core (its CPU time
sampled every 10 s). The Nesterov iterations took about 2.5 minutes of the 20.
The mutants check scales with its cores: on 3 cores it finished 15 runs in 328 s, against
119 s on 8.

What changed
------------

- ``make ci`` runs the function checks on 5 cores (0-4, ``signoff run -j 5``) beside the
  flow on 3 (5-7, OpenROAD at 3 threads), each pinned with taskset, and then the early
  sign-off alone on all eight. The early run took 8 minutes on the flow's three cores in a
  first trial and about 3 on eight. Each line of the log is marked with its half
  (``function:``, ``flow:``, ``early:``), and the command fails when any part fails. The
  core sets are make variables (CI_FUNCTION_CORES, CI_FLOW_CORES), and on a machine with
  fewer than 8 cores you must set them, or taskset stops the run. Synthesis and the scan,
  floorplan and grid stages keep the Makefile's 8 threads, confined to the flow's 3 cores.
- CI places with its own mode of the place stage, ``make ci_place`` (PLACE_MODE=ci in
  flow/place.tcl). It runs global placement for wirelength alone, ties, scan stitching,
  legalisation, check_placement and the supply check, and writes its database and reports
  under build/citrine_srp/ci/. It leaves out the timing-driven passes, repair_design,
  repair_timing and the timing report, which no CI check reads. The full stage runs the
  same commands as before, so ``make place`` and ``make signoff`` build what they built.
- Each floorplan fault is a make target of its own, so the eight run side by side, and a
  fault counts as caught only when the check ran to its end and failed.
- .ci/run installs numpy beside pytest (the model imports it) and stops on a missing
  taskset or nproc.

The checks are the same: the model's self-test, ``signoff run --only
lock,design,bench,coverage,mutants``, check_placement and check_power_grid in the place
stage, tools/check_floorplan.py and its eight faults, and ``signoff run --early`` on CI's
placed database.

Time after the change
---------------------

A fresh clone of commit 5ae733a of this change, ``env HOME=<an empty folder> .ci/run``,
started at 11:43 UTC, passed in 19 minutes 50 seconds. The machine was busier than for the
run before the change: its one-minute load averaged 17.9 on 15 cores (42 readings, 30 s
apart), against 9 to 10 where it was read during the earlier run. Synthesis and scan
replacement run on one thread and took longer for it. A first clean run of the change
(commit 9d05f64, without ``-j`` on the sign-off run) took 21 minutes 43 seconds at a mean
load of 23.1.

.. list-table:: CI time by step, fresh clones, empty HOME
   :header-rows: 1

   * - Step
     - Before (785eaf8), one after the other on 8 cores
     - After (5ae733a)
   * - pip and tool check
     - 0:03
     - 0:04
   * - sign-off function run (design, bench, coverage, mutants)
     - 8:40, mutants 519 s
     - 13:00 on 5 cores beside the flow, mutants 777 s
   * - synthesis
     - 2:33
     - 4:04 on the flow's 3 cores
   * - scan flops
     - 3:06
     - 4:44
   * - floorplan and power grid
     - 0:25
     - 0:36
   * - place stage
     - 24:29, global placement 1,198 s
     - 6:28 in CI's mode, global placement 198 s at 3 threads, ties and stitching 128 s
   * - floorplan check and its 8 faults
     - 1:07
     - 0:26, faults side by side
   * - early sign-off
     - 3:46
     - 3:27 on 8 cores, after both halves
   * - total
     - 44:12
     - 19:50

The flow is now the longer half (16:18 to the end of its checks, against 13:00), and the
early sign-off follows it. Three runs of CI's placement at 3 threads (the two clean runs
and a trial in a build whose earlier stages were reused) legalised to the same HPWL,
2,905,925.8 um.

``make ci`` still fails on a failing check. In a clone of this change, an exception with
no path between its ends was added to constraints/capture.sdc for one run:

.. code-block:: text

   set_false_path -from [get_ports adc_valid] -to [get_ports {bus_out[0]}]

   early: FAIL  exceptions   2 of 3 items passed, 173 s
   early:         fail paths: 1 of 21 exceptions match no path in any mode: set_false_path at constraints/capture.sdc:18
   early: SIGNOFF FAIL citrine_srp (not signed off): 3 passed; failed: exceptions; ...
   ci: function checks exit 0, flow exit 0, early sign-off exit 2
   make: *** [Makefile:206: ci] Error 1

The line was removed afterwards.

The full stage is unchanged. ``make place`` of commit 5ae733a at 8 threads, on the
synthesis, scan, floorplan and grid databases of the CI run before the change, wrote a
placed database byte for byte equal to that run's (instance hash 1f33790485385b4c, HPWL
2,857,440.3 um), with the same scan chains and the same timing report (clk_core setup
+1.044 ns, clk_fe +1.189 ns at ss). Its global placement took 1,368 s on the busier machine.

What CI no longer shows
-----------------------

CI's placement is not the full stage's. It is wirelength-driven and unrepaired, so a fault
that shows only in the timing-driven passes or in repair is left to ``make place``. The
place stage's slack is no longer printed by CI, and runs/repeat-1.rst's comparison of CI's
placement with a clean run's cannot be made again with CI's own placement. The placed
design that CI checks had 59,041 cells to legalise against 68,639 in the full stage, which
adds the repair's buffers.
