repeat-1: CI's placement against a clean make signoff of the same commit
========================================================================

Two placements of commit 785eaf8 were built from fresh clones with empty build folders
and compared stage by stage. One is the place stage of a clean-checkout ``make signoff``
(started 09:52 UTC, placed at 10:23). The other is the CI command of the same commit,
``env HOME=<an empty folder> .ci/run``, which then ran the function checks first and the
flow through ``make place`` after them (started 09:59, placed at 10:39). Both ran OpenROAD at
8 threads (the Makefile's ``-threads 8``, and config.tcl's ``threads`` in the place stage) on
the same 15-core machine, beside other jobs. The CI run was pinned to 8 cores with taskset.

The databases were read with a short OpenROAD Python script outside the project. It writes
every instance with its master, location, orientation and status, every net with its
terminals, every pin shape and every special wire of the supply nets, sorted, and hashes
each list. HPWL is summed over the signal nets from the terminal centres. On the placed
database it equals the legalized HPWL that the detailed placer prints (2857440.3 u).

Result
------

.. list-table:: Clean make signoff against CI, commit 785eaf8, 8 threads
   :header-rows: 1

   * - Result
     - Clean run
     - CI run
     - Equal
   * - synthesized netlist, sha256
     - e51d1bfdfe8799d3...
     - e51d1bfdfe8799d3...
     - byte for byte
   * - scan database (58,596 instances)
     - 1c3ca3ad92a3a176
     - 1c3ca3ad92a3a176
     - byte for byte
   * - floorplan database (101,070 instances)
     - 8a7f50c6c5b20869
     - 8a7f50c6c5b20869
     - byte for byte
   * - power grid database, 111,044 supply shapes
     - b09a6c8fdc1567dc
     - b09a6c8fdc1567dc
     - content, 12 bytes of the file differ
   * - global placement, 110,317 instances, HPWL
     - f09b569fd8c1ee25, 2,465,825.8 um
     - f09b569fd8c1ee25, 2,465,825.8 um
     - content, 42 bytes differ
   * - placed database, 111,147 instances (68,667 cells, 42,472 taps, 8 macros), HPWL
     - 1f33790485385b4c, 2,857,440.3 um
     - 1f33790485385b4c, 2,857,440.3 um
     - content, 42 bytes differ
   * - nets of the placed database, with their terminals
     - 69,355, 5bf2609c9f9843d9
     - 69,355, 5bf2609c9f9843d9
     - yes
   * - scan chains (reports/scan_chains.txt)
     - 12 and 24 chains
     - 12 and 24 chains
     - byte for byte
   * - global placement time
     - 1,194 s
     - 1,198 s
     -

The hashes of the databases are those of the instance list (name, location, orientation
and master), and of the supply shapes for the power grid. The place stage's timing report
(flow/timing_report.tcl, placement estimates) was the same file in both runs:

.. code-block:: text

   timing: slow  clk_fe   setup WNS    1.189 TNS      0.000 failing 0
   timing: slow  clk_fe   hold  WNS    0.434 TNS      0.000 failing 0
   timing: slow  clk_core setup WNS    1.044 TNS      0.000 failing 0
   timing: slow  clk_core hold  WNS    0.398 TNS      0.000 failing 0
   timing: fast  clk_fe   setup WNS    5.511 TNS      0.000 failing 0
   timing: fast  clk_fe   hold  WNS    0.102 TNS      0.000 failing 0
   timing: fast  clk_core setup WNS    4.825 TNS      0.000 failing 0
   timing: fast  clk_core hold  WNS    0.089 TNS      0.000 failing 0
   timing: slow and fast  scan_clk  no paths

From the power grid stage on, the database files are not byte-equal. In the grid
database 12 bytes differ, all of them in record numbers (values near 101,750) that the
file stores, and the placed databases differ in 42. Every supply wire, via and net
terminal is stored in the same order in both grid databases, so the table that holds
those numbers was not found. No instance, net, pin or shape differs, and the placements
built on the two grid databases are equal. A third placement, the full place stage of a
later commit that leaves the stage's commands unchanged (runs/ci-time-1.rst), was built at
8 threads on the CI run's own grid database, and its placed database equals the CI run's
byte for byte.

At 8 threads the flow repeats exactly from the same commit up to the placed database.
The two placements of commit 17a04e1 that differed (place-7 and its CI run) were built
before synthesis named its alias buffers in a fixed order (commit 56e2fb6). No run at
another thread count was compared, and the stages after placement were not compared,
since CI stops at placement.

CI now places with its own mode of the place stage (runs/ci-time-1.rst), so a CI run of a
later commit no longer builds the full stage's placement. This comparison used the CI of
commit 785eaf8, which ran ``make place``.
