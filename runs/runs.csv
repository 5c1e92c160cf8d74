run,date,commit,stage_reached,wns_clk_core_ns,wns_clk_fe_ns,tns_ns,hold_wns_ns,overflow,drc,cell_area_um2,cells,record
synth-1,2026-12-23,85e9e96,synthesis,2.734,0.987,0.000,0.123,,,472496,57655,runs/synth-1.rst
place-1,2026-12-23,85e9e96,global and detailed placement,0.202,-2.932,-34.737,0.090,0.0998 (placement density),,,57655 before repair,runs/place-1.rst
cts-trial-1,2026-12-23,85e9e96,trial clock tree,,,,,,,,,runs/cts-trial-1.rst
place-2,2026-12-23,fbfd37d,global and detailed placement,0.596,-0.854,-4.267,0.090,"GR: H 4,145 / V 3,441",,469943 before scan,68021 after repair,runs/place-2.rst
cts-trial-2,2026-12-23,fbfd37d,trial clock tree,,,,,,,,,runs/cts-trial-2.rst
place-3,2026-12-23,80a456a,global and detailed placement (clean checkout),-0.070,-0.562,-1.777,0.090,,,470529 before scan,57433 after synthesis,runs/place-3.rst
mutants-1,2026-12-23,8316aae,mutation check,,,,,,,,,runs/mutants-1.rst
place-4,2026-12-23,2d04dd0,global and detailed placement,0.567,-0.774,-1.780,0.089,,,,,runs/place-4.rst
mutants-2,2026-12-23,07fa956,mutation check,,,,,,,,,runs/mutants-2.rst
synth-2,2026-12-23,679751e,synthesis,,,,,,,471933,57571,runs/synth-2.rst
place-5,2026-12-23,679751e,global and detailed placement,-0.418,1.033,-0.418,0.090,,,,57571 after synthesis,runs/place-5.rst
cts-1,2026-12-23,15f8dbe,clock trees and repair,-0.425,0.880,-0.425,0.088,,,,,runs/cts-1.rst
route-1,2026-12-23,15f8dbe,global routing (failed),,,,,"GR: 8,437 after 100 iterations",,,,runs/route-1.rst
place-6,2026-12-23,66ad7f6,placement and clock trees (fenced),-0.425,0.194,-2.541,,"GR 3 iterations: 20,057",,478391,58596 after synthesis,runs/place-6.rst
floorplan-2,2026-12-23,c3bb560,quick placement and short global route (four floorplans),,,,,"GR 3 iterations: 13,217 / 4,255 / 3,580 / 662",,,,runs/floorplan-2.rst
place-7,2026-12-24,17a04e1,placement and clock trees (east column),0.337,0.988,0.000,0.054,,,478391,58596 after synthesis,runs/place-7.rst
route-2,2026-12-24,ab05a4d,global routing with repair,-1.097,,-9.0,0.058,"GR: 44, then 49 after repair",,,,runs/route-2.rst
ci-function-3,2026-12-24,45f4853,mutation check in make ci_function (signoff 1.6d: 26 of 30 and 16 of 20),,,,,,,,,README.md
mutants-3,2026-12-24,3ded857,mutation check (signoff 1.6d),,,,,,,,,runs/mutants-3.rst
route-3,2026-12-24,15c4501,detailed routing (first pass; lost to a padding check after fill),-1.600,0.006,-23.5,,"GR: 44, then 50 after repair",0 after 64 iterations,,,runs/route-3.rst
place-8,2026-12-24,783863e,placement (track gap blocked; 1.0 ns repair margin),0.794,1.021,0.000,0.090,,,,,runs/route-4.rst
cts-3,2026-12-24,783863e,clock trees and repair,0.995,0.996,0.000,0.176,,,,,runs/route-4.rst
route-4,2026-12-24,783863e,global routing with repair,0.017,0.087,0.000,,"GR: 0, then 0 after repair",,,,runs/route-4.rst
signoff-1,2026-12-24,048e173,full signoff run (FAIL: antenna electrical slack clocks),,,,-0.081 (shift tt),,0 router markers,702036,72267,runs/signoff-1.rst
signoff-2,2026-12-24,7fd85af,make signoff from a clean checkout (FAIL: clocks; open: antenna slack electrical),,,,-0.091 (shift ff),,0 router markers,,,runs/signoff-2.rst
signoff-3,2026-12-24,ce9c84c,make signoff from a clean checkout (FAIL: slack clocks electrical record; open: antenna),-0.029,,-0.029,+0.030 (shift ff),,0 router markers,736185,79822,runs/signoff-3.rst
signoff-4,2026-12-24,65a7438,stages from the clock trees on over signoff-3 placement and make signoff --record (FAIL on stale pending rows: slack clocks record; electrical; open: antenna),0.062,,0.000,+0.030 (shift ff),,0 router markers,738277,79897,runs/signoff-4.rst
cts-trial-3,2026-12-25,67ab038,trial clock trees with larger leaf clusters (not kept),,,,,,,,,runs/cts-trial-3.rst
signoff-6,2026-12-25,20ee5c2,ECO and later stages over signoff-4's routes and make signoff --record (FAIL on stale pending rows: antenna electrical; partial run with its own rows: electrical open),0.071,,0.000,+0.030 (shift ff),,0 router markers,738683,79964,runs/signoff-6.rst
signoff-5,2026-12-25,67ab038,make signoff from a clean checkout (FAIL on stale pending rows: electrical; open: antenna),0.063,,0.000,+0.031 (shift ff),,0 router markers,738331,79643,runs/signoff-5.rst
signoff-7,2026-12-25,4210cec,make signoff from a clean checkout (FAIL: antenna with no row under it; open: electrical; with its own rows antenna and electrical open),0.124,,0.000,+0.031 (shift ff),,0 router markers,736769,79380,runs/signoff-7.rst
eco-trial-1,2026-12-25,4210cec with the ECO changes of 9629517 at a 22 fF memory threshold,two ECO rounds and later stages over signoff-4's routes; signoff --only antenna electrical slack,0.034,,0.000,+0.030 (shift ff),,0 router markers,,,runs/eco-trial-1.rst
cts-trial-4,2026-12-25,67ab038,trial clock trees with the builder's buffer distance (not kept),,,,,,,,,runs/cts-trial-4.rst
cts-trial-5,2026-12-25,9629517,trial clock trees (memory pins at full depth and front-end scan delay; kept) and the flow's tree to detailed route on signoff-7's placement,,,,,,,,,runs/cts-trial-5.rst
cts-trial-6,2026-12-25,"a89436e, b907f31 and 946dd29 (trial stages on signoff-7's placement)",clock trees of the flow's own: tree stage and global routing; two variants to detailed routing (clk_core 3.376 and 3.757 ns routed),-0.140,0.015,-0.200,-0.049 (ff),,"0 router violations, 1 antenna net after one round",,,runs/cts-trial-6.rst
repeat-1,2026-12-25,785eaf8,CI's placement against the clean run's placement of the same commit (equal),1.044,1.189,0.000,0.089,,,,68667 placed cells,runs/repeat-1.rst
ci-time-1,2026-12-25,5ae733a,CI on a fresh clone: 44:12 to 19:50,,,,,,,,,runs/ci-time-1.rst
signoff-8,2026-12-25,785eaf8,make signoff from a clean checkout stopped in the first ECO round (no verdict),-0.061,0.022,-0.091,+0.036 (ff),,"0 router violations, 3 antenna nets in ECO round 1",,,runs/signoff-8.rst
cts-trial-7,2026-12-25,2db7f55 (trial stages on signoff-7's placement),clock tree buffers kept 30 um clear of the macros: tree stage to detailed route (clk_core 3.418 ns routed),-0.090,0.018,-0.266,+0.057 (ff),,"0 router violations, 2 antenna nets after one round",,,runs/cts-trial-7.rst
eco-trial-2,2026-12-25,"62964f0, 2544048 (trial build on cts-trial-7's routes)","ECO of two rounds routing only the touched nets and the reset nets (40 minutes), final, views and sign-off: FAIL, 26 pass; clocks, electrical, rebuilt, record fail",0.106,0.585,0.000,+0.031 (shift ff),,"0 router violations, 0 antenna nets",728050,,runs/eco-trial-2.rst
cts-trial-8,2026-12-25,"6c4d6f2 (trial ECO on eco-trial-2's routes; a tree variant stopped at global route)","ECO moves the clock leaves whose registers see slow edges: edges at tt 252 -> 133 ps; every leaf at its centroid: clk_core 3.620/0.762 ns at global route, not kept",0.093,,0.000,+0.031 (shift ff),,"0 antenna nets",,,runs/cts-trial-8.rst
signoff-9,2026-12-25,a6d310d,"make signoff from a clean checkout: SIGNOFF OPEN, 27 pass; clocks (edges at tt), electrical (clk1 branch), rebuilt open under pending rows; own scripts all pass",0.106,,0.000,+0.031 (shift ff),0,"0 router violations, 0 antenna nets",728050,77825 placed cells,runs/signoff-9.rst
signoff-10,2026-12-26,f1e43bd,"make signoff on signoff-9's routed build (ECO onward redone): SIGNOFF OPEN, 28 pass; electrical (clk1 branch) and rebuilt open; views renewed after it",0.093,,0.000,+0.031 (shift ff),0,"0 router violations, 0 antenna nets",728014,77822 placed cells,runs/signoff-10.rst
cts-trial-8 (clk1 leaf),2026-12-26,"e4097a8 (trial ECO on signoff-9's routes, 7 threads)","ECO moves the u_track_range clk1 leaf half way to its branch buffer: leaf input 0.568 -> 0.342 ns at ss; sign-off electrical, clocks, slack, antenna pass; rebuilt finds the Liberty and SDC files changed",0.103,,0.000,+0.031 (shift ff),,"0 antenna nets",,,runs/cts-trial-8.rst
signoff-11,2026-12-26,6c91fe4,"make signoff from a clean checkout: SIGNOFF OPEN, 29 pass; only rebuilt open (handoff/ held signoff-10's views; with 283d4e9's views rebuilt passes 8 of 8); own scripts all pass",0.103,,0.000,+0.031 (shift ff),0,"0 router violations, 0 antenna nets",727938,77819 placed cells,runs/signoff-11.rst
ci-2,2026-12-26,283d4e9,".ci/run on a fresh clone with an empty HOME: pass in 12:45 (niced, beside the release run)",,,,,,,,,runs/release-1.0.rst
release-1.0,2026-12-26,283d4e9,"make signoff from a clean checkout of the release commit: SIGNOFF PASS, 30 pass, 4 not applicable; own scripts 15 of 15; signoff run --release on the same build: SIGNOFF PASS, 31 pass",0.103,,0.000,+0.031 (shift ff),0,"0 router violations, 0 antenna nets, DRC 0",727938,77819 placed cells,runs/release-1.0.rst
cts-trial-9,2026-12-26,"41c9ece and trials on release-1.0's placement, 8 threads","clock trees judged at global route: buf_16 above the leaves kept (clk_core latest register 3.473 -> 3.343 ns in T10); path-cost tree points and met2-met4 trunk routes dropped",,,,,,,,,runs/cts-trial-9.rst
ci-3,2026-12-26,1cf32a4,".ci/run on a fresh clone with an empty HOME: pass in 12:09 (niced, beside signoff-12)",,,,,,,,,runs/signoff-12.rst
signoff-12,2026-12-26,1cf32a4,"make signoff from a clean checkout: SIGNOFF FAIL, 29 pass, rebuilt failed (release-1.0's views committed; with this build's views 8 of 8); clock insertion 2.944/3.394/3.430 ns on the kit's rules; own scripts 13 of 15 (integration_check over its tolerance by 10 ps)",0.191,,0.000,+0.030 (shift ff),0,"0 router violations, 0 antenna nets, DRC 0",725625,77758 placed cells,runs/signoff-12.rst
views-1,2026-12-26,"333b7ba, on signoff-12's final database","timing models written again (inputs as tables over the pin's transition, clock pins at the neighbor's transition); integration_check PASS, model within 0.030 ns of flat at every corner, self-test PASS",,,,,,,,,runs/views-1.rst
eco-trial-3,2026-12-26,"1cf32a4 with the ECO's leaf moves on rows (not committed), on signoff-12's routed database, 8 threads","ECO and final: moved leaf legalized 0.2 um from its target (134 um in signoff-12); signoff --only timing FAIL on clock edges at tt 150.69 ps (5 pins, limit 150); clk_core 3.392/0.460, scan_clk shift 3.427/0.460 ns",0.193,,,+0.030,,,,,runs/eco-trial-3.rst
ci-4,2026-12-26,333b7ba,".ci/run on a fresh clone with an empty HOME: pass in 14:51 (niced, beside signoff-13 and eco-trial-3)",,,,,,,,,runs/signoff-13.rst
signoff-13,2026-12-26,333b7ba,"make signoff from a clean checkout (release 1.0.1 attempted): SIGNOFF FAIL, 29 pass, rebuilt failed on three working SDC files in the hand-off folder (every view byte-equal to handoff/); layout byte-equal to signoff-12; own scripts 14 of 15, integration_check PASS",0.191,,0.000,+0.030 (shift ff),0,"0 router violations, 0 antenna nets, DRC 0",725625,77758 placed cells,runs/signoff-13.rst
release-check-1,2026-12-26,"333b7ba's build (signoff-13), working files moved out as f8a3094 writes them","signoff run --release: SIGNOFF PASS, 31 passed, rebuilt 8 of 8, record 16 of 16; not a release run (the build is not f8a3094's own)",0.191,,,+0.030,,,,,runs/signoff-13.rst
ci-5,2026-12-26,f8a3094,".ci/run on a fresh clone with an empty HOME: pass in 12:29 (niced, beside release-check-1)",,,,,,,,,runs/signoff-13.rst
eco-trial-4,2026-12-26,"2e5b31e with a second leaf for the ECO's slow leaves whose sinks span over 400 um (not committed), on signoff-13's routed database, 8 threads","ECO round 1 stopped with EST-0104 after the split (network edits outside the resizer); dropped, the cause of the two-sided leaves lies in the tree stage's leaf split",,,,,,,,,runs/eco-trial-4.rst
release-1.0.1,2026-12-26,77a28f2,"make signoff from a clean checkout: SIGNOFF PASS, 30 pass, 4 not applicable; own scripts 15 of 15; --release on the build: SIGNOFF PASS, 31 pass, record 16 of 16; clock insertion 2.944/3.394/3.430 ns, skew 0.150/0.425/0.425 ns on the kit's rules; layout and views byte-equal to signoff-12; tag v1.0.1",0.191,,0.000,+0.030 (shift ff),0,"0 router violations, 0 antenna nets, DRC 0",725625,77758 placed cells,runs/release-1.0.1.rst
cts-trial-10,2026-12-26,"2e5b31e with the leaf split cut where its wider half is narrowest, the ECO's row check and an ECO edge threshold of 0.205 ns (not committed; runs/cts-trial-10.diff), on signoff-13's placement, 8 threads","tree stage to final; signoff --only timing: 8 checks pass, clock edges at tt 130.16 ps, port skew 0.111 ns; every moved leaf within 3 um of its target; clk_core 3.413/0.413, scan_clk shift 3.447/0.413 ns on the kit's rules (19 and 17 ps later than release-1.0.1)",0.228,,,+0.030,0,,,,runs/cts-trial-10.rst
ci-6,2026-12-26,d32cabe,".ci/run on a fresh clone with an empty HOME: pass in 15:31 (niced, beside cts-trial-10's timing checks)",,,,,,,,,runs/release-1.0.1.rst
eco1-1,2026-12-27,"e63186d's ECO scripts without the new nets' slew repair, on release-1.0.1's final database, 8 threads","ECO to final and sign-off: SIGNOFF FAIL (electrical: 243 pins over the slew limit and 8 over the load limit on new cells' nets at ss; slack: -2.727 ns setup at ss on u_threat_detector.level_change_reg); frozen and equiv pass; 259 cells added, 247 removed, 0 moved, 1,069 nets rerouted; own scripts 14 of 14",-2.727,,-4.888,+0.030 (shift ff),0,"0 router violations, 0 antenna nets",,,runs/eco1-1.rst
eco1-2,2026-12-27,"3ed4ab8 (slew and load repair of the new nets before routing), on release-1.0.1's final database, 8 threads","ECO to final; signoff --only without coverage, mutants, rtl, drc, rebuilt and record: SIGNOFF FAIL, 25 pass, electrical fails (143 pins over the slew limit at ss on released nets that new cells load, worst 0.739 ns); frozen, equiv, slack, LVS, gatesim and goals pass; 299 cells added, 247 removed, 0 moved, 1,070 nets rerouted",0.191,,0.000,+0.030 (shift ff),0,"0 router violations, 0 antenna nets",726360,,runs/eco1-2.rst
ci-7,2026-12-27,646db6b,".ci/run on a fresh clone with an empty HOME: pass in 16:15 (beside the ECO's route and sign-off)",,,,,,,,,runs/eco1-1.rst
ci-8,2026-12-27,540cc8b,".ci/run on a fresh clone with an empty HOME: pass in 11:09 (niced, beside signoff-14's detailed route)",,,,,,,,,runs/signoff-14.rst
signoff-14,2026-12-27,"layout 667a243 (first make at 331abd4 stopped with DRT-1231 in the antenna round), sign-off 4f1fdf2, 8 threads","release 1.1 laid out anew to GDS and views; make signoff --record: SIGNOFF PASS, 30 checks; own scripts 15 of 15; IR 0.41% at ss fed at the straps' ends",0.145,,0.000,+0.055 (shift ff),0,"0 router violations, 0 DRC markers, 0 antenna nets",725812,"58,432 after synthesis, 77,537 placed",runs/signoff-14.rst
ci-9,2026-12-27,eae316e,".ci/run on a fresh clone with an empty HOME: pass in 10:04 (niced, beside release-1.1's layout)",,,,,,,,,runs/release-1.1.rst
release-1.1,2026-12-27,"aff9f7d, clean checkout, 8 threads","make signoff --record from an empty build folder: GDS, netlist and views byte-equal to signoff-14's; SIGNOFF PASS, 30 checks; own scripts 15 of 15; 2 h 1 min",0.145,,0.000,+0.055 (shift ff),0,"0 router violations, 0 DRC markers, 0 antenna nets",725812,"58,432 after synthesis, 77,537 placed",runs/release-1.1.rst
ci-10,2026-12-28,ea071b9,.ci/run on a fresh clone with an empty HOME: pass in 16:53 (beside signoff-15's layout run),,,,,,,,,runs/signoff-15.rst
signoff-15,2026-12-28,"layout from a clean checkout of 9bda739, sign-off ea071b9, 8 threads","make signoff --record: views byte-equal to handoff/; SIGNOFF PASS, 30 checks; own scripts 15 of 15; mutants 26 of 30 and 17 of 20",0.145,,0.000,+0.055 (shift ff),0,"0 router violations, 0 DRC markers, 0 antenna nets",725812,"58,432 after synthesis, 77,537 placed",runs/signoff-15.rst
ci-11,2026-12-28,3732467,.ci/run on a fresh clone with an empty HOME: pass in 15:42 (alone),,,,,,,,,runs/signoff-15.rst
