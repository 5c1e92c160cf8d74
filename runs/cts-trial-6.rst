cts-trial-6: clock trees of the flow's own, memory input buffers and a wire length limit
========================================================================================

tools/clock_tree_report.py failed clk_core (4.570 ns insertion, 0.914 ns skew) and scan_clk in
shift (4.995 ns, 1.621 ns) on signoff-7's final database, against 3.5 ns and 0.6 ns with the SRAM
clock pins. cts-trial-3 found the causes: the controller's four cells took 1.44 ns at ss, and the
tree builder's binary H-tree put seven levels of clkbuf_16 between the controller and each
register. This record tries three structures on signoff-7's placed database (commit 4210cec,
the same netlist and placement as commit 785eaf8), each through the tree stage, judged with
clock_tree_report at ss on placement estimates, and then through global routing. All runs used
four threads.

The controller
--------------

A mux2i_4 with a clkinv_16 after it in place of the mux2_4 and its clkbuf_16 was tried on the
database (one trial, the placed cells swapped): 0.233 ns and 0.484 ns against 0.317 ns and
0.397 ns, the same 0.71 ns, because the mux2i_4 gives the inverter a 0.71 ns edge. The clock gate
and the mux are the fewest cells that keep the switch glitch-free, so the RTL is unchanged.

What did pay is on the port side. The clk_core port buffer (0.29 ns) is gone: the port drives the
controller's clock gate directly and the controller's ten registers through a clkbuf_4 of their
own, so the port sees 32 fF and the gate 0.336 ns. scan_clk's port buffer drove both controllers,
and its 1.4 mm wire to the front end put 0.70 ns on the core controller in shift (1.849 ns against
1.140 ns in func). It now drives the front-end branch alone, and the core's scan gate takes the
port directly.

.. code-block:: text

   clk_core (in)                          0.123   32 fF, the gate and the register buffer
   u_func_gate.u_cell       dlclkp_4      0.336
   u_clock_mux              mux2_4        0.315
   u_clock_buffer           clkbuf_16     0.468   276 fF, the wire to the tree's first level
                                          1.242   controller, against 1.439 in cts-trial-3

Three structures
----------------

1. An inverter trunk to sixteen taps of equal register count, with the tree builder below each
   tap. The builder moved each tap's driver to its registers (the trunk's last level then drove
   431 fF, 0.81 ns), and once the trunk was fixed in place, the builder's depth below the taps
   still varied from two to four buffers, within one tap too (CTS-0012/0013). Best: clk_core
   3.817 ns, skew 0.893 ns. Not kept.
2. A tree of the flow's own (flow/clock_tree.tcl): each level splits a group's registers into
   groups of equal count at the median of the longer side, and each group's clkbuf_16 stands at
   its parent's centroid and drives one wire to its group. Every register sees one buffer per
   level. Memory clock pins get a leaf buffer each beside the nearest last-but-one group.
3. The same with the scan_clk port buffer driving the front-end branch only (kept).

.. code-block:: text

   structure (core splits)            clk_fe         clk_core       scan_clk in shift
   signoff-7's flow (routed, final)   3.277 / 0.262  4.570 / 0.914  4.995 / 1.621
   1, builder below 16 taps           3.456 / 0.245  4.050 / 0.932  4.884 / 1.064
   2, own tree 4 4 4 4                2.897 / 0.192  3.153 / 0.349  3.855 / 0.819
   3, and scan_clk buffer to fe only  2.897 / 0.192  3.153 / 0.349  3.261 / 0.425

   insertion / skew in ns, at ss, placement estimates except the first row

Leaf size and clock edges
-------------------------

signoff's clocks check allows a 150 ps clock edge at tt at a register's clock pin. On placement
estimates (met4 wire), leaves of about 26 registers broke it on 17 leaves, up to 259 ps, where a
leaf's registers were spread along a macro edge. More, smaller leaves and a split of any leaf
whose registers spread over more than the span limit:

.. code-block:: text

   core splits, span limit   leaves over 150 ps at tt (worst)   clk_core insertion / skew
   4 4 4 4                   17 (0.259)                          3.153 / 0.349
   4 4 4 8                    4 (0.218)                          3.213 / 0.398
   4 4 8 4                    2 (0.182)                          3.230 / 0.390
   4 4 8 4, 450 um            0 (0.115)                          3.294 / 0.454  (kept)
   4 4 4 8, 300 um            0 (0.105)                          4.294 / 1.480

A span limit of 300 um hung up to 87 split leaves on one net above them, which then arrived
1 ns late; at 450 um four of the last-but-one nets carry up to 15 leaves (their own edges are
not at clock pins). The kept tree's latest sink is u_pulse_list_0's clk1, 700 um from the
nearest group. The front-end tree splits four ways at each of four levels.

Memory inputs
-------------

Every address, data, mask and control pin of the eight memories now has a buf_4 beside it,
kept from repair. 418 of the 444 buffers legalise within 30 um of their pin; the 26 on the faces
of the pulse lists and the other memories that stand flush with the core edge land 73 to 424 um
away and take a stronger buffer. Worst input transition per memory at ss, placement estimates:

.. code-block:: text

   memory           before (signoff-7's placement)   after, buf_8 far   after, buf_16 far (kept)
   u_assoc_table    0.524 din0[6]                    0.094 addr1[0]     0.086 addr1[7]
   u_modec_list     0.504 din0[31]                   0.094 addr1[0]     0.085 addr1[4]
   u_modes_buf_0    0.498 din0[17]                   0.094 addr1[0]     0.085 addr1[7]
   u_modes_buf_1    0.454 din0[4]                    0.094 addr1[0]     0.086 addr1[4]
   u_pulse_list_0   0.477 din0[0]                    0.236 addr1[0]     0.169 addr1[1]
   u_pulse_list_1   0.449 din0[30]                   0.236 addr1[0]     0.169 addr1[0]
   u_track_alt      0.536 din0[10]                   0.097 addr1[1]     0.092 csb1
   u_track_range    0.500 din0[13]                   0.095 addr1[1]     0.093 csb1

The pulse lists' two address pins on their top faces, 424 um from any row, stay over the
0.15 ns aim at 0.169 ns. The kept flow's tree stage (all changes, four threads): clk_fe 2.853 /
0.189 ns, clk_core 3.264 / 0.454 ns, scan_clk in shift 3.297 / 0.454 ns, all within the limits;
setup at ss +0.973 ns (clk_core) and +1.100 ns (clk_fe), hold at ff +0.060 and +0.054 ns; 87 hold
buffers in func and 439 between the trees in shift.

Global route
------------

Structure 3 with 26 registers a leaf, no memory buffers, through the flow's global-route stage
(repair included), against signoff-7's own:

.. code-block:: text

                                        signoff-7 (4210cec)      structure 3
   setup WNS at ss, clk_core / clk_fe   -0.009 / +0.022          -0.048 / +0.008
   hold WNS at ff, clk_core / clk_fe    +0.054 / +0.060 (cts)    +0.054 / +0.099
   shift hold buffers (two steps)       507 + 426                0 + 389
   clk_core, GRT parasitics             -                        3.378 ns, skew 0.539 ns

The worst setup path, u_tracker.held_last_range[0]_reg to u_tracker.state[2]_reg, was launched
at 3.199 ns and captured at 2.686 ns: two neighbours on different first-level branches. The
first-level branches' mean arrivals were 2.95 to 3.15 ns and the leaves' 2.88 to 3.38 ns, since
the wires from a centroid to its groups differ in length. The ECO repairs misses of this size.

Routed, with leaves of 26 registers
-----------------------------------

An earlier variant (core splits 4, 4, 4, 4, memory leaves at the group, the memory input buffers
with buf_8 on the far pins, commit a89436e otherwise) went through the flow's detailed route on
six threads (0 router violations, 20 antenna pins left to the ECO). tools/clock_tree_report on
the routed wires, extracted with the kit's rules:

.. code-block:: text

   clk_fe              2.784 ns, skew 0.162 ns
   clk_core            3.376 ns, skew 0.635 ns (u_modec_list.u_macro/clk0 at 2.741 to
                       u_reset_sync_core.release_stage[1]_reg at 3.376; registers 2.804 to 3.376)
   scan_clk in shift   3.406 ns, skew 0.635 ns

Insertion met 3.5 ns on every clock, and skew missed by 0.035 ns, set by the registers' own
spread of 0.572 ns and a memory pin 0.06 ns before the earliest register. `signoff run --only
electrical,clocks` on that routed database (before any ECO):

.. code-block:: text

   electrical port_buffers      pass  0 ports meet logic with no buffer or pad between
   clocks tree/func             pass  9918 clock pins
   clocks port_skew (all)       pass  clk_core 0.157 ns at ss, clk_fe 0.048, scan_clk 0.437 of 1.2
   clocks slew/func/tt          fail  318.71 ps (at most 150), u_association.range_sweep_track[1]_reg/CLK;
                                      960 of 9902 pins over
   electrical slew/func/ss      fail  870 pins over (before the ECO), worst 1.343 ns

So the unbuffered clk_core port passes sign-off's port rule, and the leaves of 26 registers broke
the clock-edge limit at tt, as the review found on the global routes (R3-1). The kept tree's
smaller leaves and span limit answer it; it has not been routed. Worst memory input transition
on these routes at ss (the ECO's extraction): 0.091 to 0.108 ns on six memories and 0.446 and
0.432 ns on the pulse lists' port-1 pins on their faces flush with the core's top and bottom
edges, whose buf_8 stands 424 um away.

Balancing on the routed wires
-----------------------------

On the routed variant's extraction (the ECO's slow-corner SPEF), the clk_core registers'
arrivals at ss spread 0.614 ns (2.863 to 3.477 ns), while the front end's spread 0.185 ns. Stage
delays of one level ranged from 0.338 to 0.565 ns: the level-3 net of the latest register carried
258 fF against 78 fF on the earliest one's path. Two ways to close it, applied in a timing session
on that database without rerouting:

.. code-block:: text

   change                                                     clk_core registers     spread
   none                                                       2.863 to 3.477 ns      0.614 ns
   next smaller master on buffers faster than the level's     2.933 to 3.460 ns      0.527 ns
     slowest by 0.05 ns (66 buffers; leaves held by their
     edge)                                                    (not kept)
   a delay cell ahead of each leaf more than 0.10 ns short    3.069 to 3.477 ns      0.408 ns
     of the latest sink less 0.15 ns (clkbuf_2, 0.23 ns;
     clkdlybuf4s15_2, 0.40; clkdlybuf4s25_1, 0.55; 257 of
     272 leaves; the front end's none)                        (kept, in the ECO)

The delay cells stand ahead of the leaf buffers, so the registers' clock edges do not change, and
the latest sink does not move. The ECO now adds them in each round on its own extraction
(flow/clock_balance.tcl) before its repair; a leaf delayed in an earlier round is left alone. No
ECO round with them has run, so the reroute's effect on the spread is not known.

The kept tree routed
--------------------

The tree of commit b907f31 (core splits 4, 4, 8, 4, leaves wider than 300 um split again until
narrow, memory pins on branches, the memory input buffers kept from repair except that the
dont_touch fix came later) went through the flow's global and detailed routes on signoff-7's
placement (0 router violations; one antenna round left 1 net, against 8 in signoff-8's detailed
route of the same placement). On the routed wires:

.. code-block:: text

   tools/clock_tree_report   clk_fe 2.803 ns / 0.180 ns; clk_core 3.757 / 0.872; scan_clk in
                             shift 3.788 / 0.923 (latest u_tracker.alt_read[30]_reg)
   signoff clocks, tt        12 of 9,902 register clock pins over 150 ps, worst 251 ps
                             (the earlier variant: 960, worst 319 ps)
   signoff electrical        port rule passes; slew at ss 863 pins and memory outputs up to
                             42 fF before any ECO; memory inputs at ff at most 0.153 ns

The smaller leaves answered the clock edges, but the late register's path ran through
``core_tree_1_3_7``, a last-but-one net that the repeated splits of its scattered sweep and
tracker registers had given 18 leaves: 350 fF, a 0.54 ns edge and 0.61 ns of stage delay at ss.
The splits now stop after one (``clock_leaf_span`` 400 um): at the tree stage that gives clk_core
3.276 ns and 0.437 ns, scan_clk 3.309 and 0.437 ns, at most five pins on a last-but-one net, and
leaf edges at tt of at most 0.115 ns on placement estimates. That tree has not been routed.

The current tree
----------------

Commit cd3ccaf (one split at most; the memory input buffers' nets, not the buffers, kept from
repair) through the flow's tree stage on signoff-7's placement at 8 threads. Keeping the buffers
themselves had stopped this stage: repair_design cannot buffer a net into a kept cell's input
(RSZ-3006 on net30560, an address net into u_pulse_list_1's buffer). With the nets kept it runs,
and all 444 buffers remain.

.. code-block:: text

   clock_tree_report (placement estimates)   clk_fe 2.853 / 0.189 ns, clk_core 3.247 / 0.437 ns,
                                             scan_clk in shift 3.279 / 0.437 ns: pass
   setup at ss after repair                  clk_core +0.986 ns, clk_fe +1.100 ns
   hold at ff after repair                   clk_core +0.056 ns, clk_fe +0.054 ns
   memory input transitions at ss            0.085 to 0.093 ns on six memories, 0.169 ns on the
                                             pulse lists

The same run went on through the flow's global route (repair included):

.. code-block:: text

   setup at ss            clk_core -0.047 ns (2 endpoints), clk_fe +0.015 ns
   hold at ff             clk_core +0.025 ns, clk_fe +0.076 ns
   clock_tree_report      clk_fe 2.923 / 0.177 ns; clk_core 3.776 / 0.904 ns; scan_clk in shift
   (global-route SPEF)    3.813 / 0.904 ns: fail
   clock edges at tt      13 register pins over 150 ps on 2 leaves, worst 0.206 ns

The latest register's path ran through ``core_tree_1_3``, whose buffer at (1,367, 789) um drives
ten pins about 220 um away by the track halves, at 292 fF on the global-route parasitics (about
110 fF expected from its length and pins), and ``core_tree_1_3_6`` below it at 223 fF: 0.64 and
0.61 ns a stage at ss. The global routes' detours round the macros and the track gap, which the
tree stage's estimates do not see, cost this tree 0.53 ns of insertion; the first routed variant
lost 0.16 ns at global route and 0.10 ns more in detailed routing. Where the groups' centroids
fall by the macros is the next thing to change; this tree's detailed route had not finished when
the record was written.

One ECO round with the clock balance, rerouted
----------------------------------------------

The first routed variant (leaves of 26 registers) through one round of the current ECO (commit
bee85d9: delay cells ahead of the early leaves, the 500 um wire limit, memory outputs over
16 fF buffered, every net routed again), on six threads, then its routes extracted and read by
tools/clock_tree_report:

.. code-block:: text

                          routed, before the ECO     after one ECO round
   clk_fe                 2.784 / 0.162 ns           2.838 / 0.179 ns
   clk_core               3.376 / 0.635 ns           3.487 / 0.399 ns
   scan_clk in shift      3.406 / 0.635 ns           3.520 / 0.579 ns (insertion over by 0.020)
   delay cells            -                          257 of 272 core leaves, none in the front end
   antenna nets           20 pins                    13, 1, then 0 nets after three rounds
   slew, load, fanout     881 pins (ECO's count)     12 pins after its repair, before the reroute

The delay cells took clk_core's skew inside the limit on the rerouted wires, and put 0.11 ns on
its insertion. The antenna rounds ended with no net left, where signoff-8's ECO left three, the
memory address nets among them: the buffers at the memory inputs keep those nets short at the
pins. A margin below the latest sink of 0.15 ns leaves insertion 0.013 ns inside the limit on
clk_core and 0.020 ns over on scan_clk in shift.

flow/eco_check.tcl on that round's extracted routes (run with one round set): 21 pins over a slew,
load or fanout limit at ss, which a second round would take; memory input transitions 0.091 to
0.108 ns on six memories and 0.446 and 0.454 ns on the pulse lists' edge pins (buf_8).

The current tree's detailed route finished (1,796 s at 8 threads, 0 violations, 2 antenna nets
after its round). tools/clock_tree_report on its routed wires, before any ECO: clk_fe 2.791 /
0.183 ns, clk_core 3.489 / 0.695 ns (func); the global routes' 3.776 ns did not carry over to the
detailed routes. The ECO's delay cells took the first variant's skew from 0.635 to 0.399 ns;
whether they do as much here, without pushing insertion past 3.5 ns, is for the next run.
